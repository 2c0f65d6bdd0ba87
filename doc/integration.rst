.. ----------------------------------------------------------------------
.. integration.rst  Notes for root port integration
.. ----------------------------------------------------------------------

===============================
Navelwort-TRC integration notes
===============================

1 Block
=======

Navelwort-TRC is delivered as one routed hard block, ``navelwort_trc``, one
instance for each root port. It abuts the controller along its north edge.
The die is a 2:1 rectangle with the long side north, 287.28 by 143.64 um
(41,265 um2) around a core of 278.64 by 139.32 um, frozen with the RTL. The
block uses M1 to M7 for signals and M8 and M9 for its supply straps, and the
LEF view carries the obstructions.

The block's GDS holds the standard cells, the grid and the routing. The ten
register-file macros are the platform's fakeregfile models, which have no
layout of their own, so the GDS leaves their outlines empty and the chip
must merge a real memory layout in their place.

2 Pins
======

The pins lie on the sides listed below.

=========  ======  ==============================================================
side       pins    contents
=========  ======  ==============================================================
north      846     receive tap, core_clk, core_rst_n, transmit tap, trace_clk,
                   trace_rst_n and trace port, in the controller's order from
                   west to east, on M5 and M7 alternately
west       117     APB ports, apb_pclk, apb_presetn, test_mode, scan_en, scan_in
                   and scan_out
south      none
east       none
above      VDD,    M8 and M9 straps over the whole block
           VSS
=========  ======  ==============================================================

The north pins follow the controller's order (receive tap, core_clk and
core_rst_n, transmit tap, trace_clk and trace_rst_n, trace port), and within
a tap slot 0 comes before slot 1. Their positions are given by the LEF view.
The ports and their functions are specified in the Navelwort-TRC interface
specification, section 1.

3 Clocks
========

The block takes three clocks, which are unrelated in functional use.

==========  =============  ==========  ==========================================
clock       source         frequency   notes
==========  =============  ==========  ==========================================
core_clk    controller     1.0 GHz     times the taps and core_rst_n
trace_clk   trace fabric   800 MHz     asynchronous to core_clk, times the trace
                                       port
apb_pclk    system APB     100 MHz     asynchronous to both, times the APB port
==========  =============  ==========  ==========================================

The insertion delay on core_clk and trace_clk is at most 350 ps at the slow
corner. The port delays in section 5 count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore balance the
launching and capturing registers outside the block against that mean, which
the clock report gives for each clock and corner. In the shift mode the tester
drives the three clock ports in phase at 100 MHz, with test_mode and scan_en
at 1. In functional use both are tied to 0.

4 Resets
========

Each reset is active low and may be asserted at any time. A reset of one
domain alone is supported, and the resets need no order among themselves.

============  ============  ==============================================
reset         assertion     release
============  ============  ==============================================
core_rst_n    asynchronous  synchronous to core_clk, 30 to 400 ps after
                            the edge, from a core_clk register
trace_rst_n   asynchronous  asynchronous
apb_presetn   asynchronous  asynchronous
============  ============  ==============================================

core_rst_n must be released synchronously, because the first slot after the
release is accepted only when two core_clk edges separate the release from
the filter's first active cycle. Its release is timed in the block's
constraints with the input delay above. The clocks must run while any reset
is asserted, and each reset must be held for at least four cycles of its own
clock and of core_clk.

5 Boundary timing
=================

The block is closed against the external delays below, counted from the
mean clock arrival at its registers. The chip must meet the same figures on
its side.

==========================  ============  ====================================
ports                       delay         provided by
==========================  ============  ====================================
rx_tap_*                    30 to 400 ps  controller, input to the block
tx_tap_*                    30 to 450 ps  controller, input to the block
trace_valid, trace_data     600 ps        trace funnel, path to its register
trace_ready                 up to 550 ps  trace funnel, input to the block
APB inputs and outputs      4 ns          system APB
==========================  ============  ====================================

trace_ready is used in the cycle in which it arrives. It loads the output
register and steers the prefetch buffer, so the trace funnel must drive it
within 550 ps of the trace_clk edge. The funnel's own path from trace_valid
and trace_data to its register, setup included, must fit in the 600 ps
output delay.

6 Hand-off views
================

``make handoff`` builds the views below from the routed database into
build/handoff/.

========  =========================  ============================================
view      file                       contents
========  =========================  ============================================
GDS       navelwort_trc.gds          routed layout, macros referenced by cell
                                     name
LEF       navelwort_trc.lef          outline, pins, obstructions on M1 to M7,
                                     supply pins on M8 and M9
Liberty   navelwort_trc.ss.lib,      timing model at the slow and fast corners
          navelwort_trc.ff.lib
netlist   navelwort_trc.v            routed netlist with scan chains
SPEF      navelwort_trc.spef         parasitics extracted from the routed layout
SDC       navelwort_trc.func.sdc,    constraints of the func and shift modes, as
          navelwort_trc.shift.sdc    signed off
========  =========================  ============================================

The register-file macros have LEF and Liberty views only, so the GDS
references them by name and the chip merges their layout. Their Liberty is
typical only, and the block's timing model, its power and its IR drop are
estimates wherever they rest on the macros (section 8).

7 Clock offset table
====================

The tag tracker has four scheduled clock groups, clocked apart from the
nominal latency by planned offsets of at most 120 ps either way. Each
offset is achieved within 15 ps of its plan at each corner. The first
clock-tree run writes the offset table that is handed off with the block,
and the values are set by that run. The table has the columns below.

======================  ==================================================
column                  content
======================  ==================================================
group                   one of the four scheduled groups
sinks                   the clock pins or registers in the group, and
                        their count
corner                  SS, TT or FF, one row per group and corner
nominal latency         mean latency of the registers outside the groups,
                        in ps
planned offset          the offset that the plan gives for this corner, in
                        ps
achieved offset         the offset measured on the routed block, in ps
difference              achieved less planned, at most 15 ps
reason                  the path class that sets the offset
======================  ==================================================

8 Estimates
===========

Every figure that rests on the register-file models is an estimate. That
covers the timing of each path to or from a macro, which sign-off derates by
10% over the typical-only Liberty, and the static IR drop, which assumes
1.5 mW on each of the six tag-table macros and 1.0 mW on each of the four
FIFO macros. These figures are marked as estimates wherever they are
reported.

9 Power and IR drop
===================

The supply pins are the M8 and M9 straps over the block. The M9 straps are
2.0 um wide, a VSS and a VDD strap in every 7.2 um, and the M8 straps are
1.9 um wide, a pair in every 5.8 um. Inside the block the static IR drop is
at most 2% of the supply on each rail. It is measured from the chip's bumps,
which are taken to land on every sixth M9 strap of each rail, 43.2 um apart
across the straps and 46.4 um along them, at y = 25.4, 71.8 and 118.2 um,
each on a 1.6 um square centred on its strap. At each of these rows a VSS
M8 strap (centre 1.45 um below) and a VDD M8 strap (1.45 um above) reach
under the bumps. The table gives the straps that carry feed points.

=====  ===================================================================
rail   M9 strap centres with feed points (x, um)
=====  ===================================================================
VDD    12.92, 56.12, 99.32, 142.52, 185.72, 228.92, 272.12
VSS    31.32, 74.52, 117.72, 160.92, 204.12, 247.32
=====  ===================================================================

A chip whose bumps are further apart, or which feeds the straps from their
ends only, sees more drop than the block's report gives. At chip level the drop in the chip's grid adds to the block's own, so
the integrator divides the chip's IR budget between the chip grid and the
block, and the block's measured drop is given in its sign-off report.

10 Integration requirements
===========================

The chip must provide the following:

- power bumps on the block's M9 supply straps at the feed points of
  section 9 or closer, sized for the chip grid's share of the IR budget
- core_clk and the two taps from the controller, with the controller's pin
  order unchanged and the tap delays of section 5
- core_rst_n from a core_clk register, released 30 to 400 ps after the edge
- trace_clk and trace_rst_n from the trace fabric, and a trace funnel that
  meets the trace_ready and output timing of section 5
- apb_pclk, apb_presetn and the APB port at 100 MHz with 4 ns delays
- test_mode and scan_en tied to 0 in functional use, and the scan ports
  connected to the chip's test access
