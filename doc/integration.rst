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

Release 1.5 delivers the block of run 18, built whole from its RTL by one
sign-off run from a clean checkout. Each figure of these notes names the run
that gave it, run 18 or an earlier one such as run 15, release 1.3's block
of the same floorplan, grid and clock plan.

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
at 1.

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

A trace reset is a loss of its own, with its own loss marker, only when
trace_rst_n was high for at least three trace_clk cycles (3.75 ns) before
it. The release needs two trace_clk cycles through the trace-side
synchronizer and one core_clk cycle through the core side's, and the rest
covers the flops' windows. After a shorter release the reset can merge with
the one before it into one loss, whose marker stands for both resets and
whose skip counts begin after the first. After a release shorter than one
trace_clk cycle it always merges (interface specification, section 5).

A reset of one domain in mid-traffic leaves the other two running. The
table below gives what the block does, in brief, and the interface
specification, section 5, gives the full rules that the testbench checks.

============  ================================================================
reset alone   what the block does
============  ================================================================
core_rst_n    drops the slots presented while it is low, clears the filter,
              coder, tag tracker, packer, registers and counters, and answers
              APB accesses with PSLVERR and read data 0; the trace side sees
              the reset within three trace cycles, lets the words presented
              until then leave as usual and flushes the unread FIFO words,
              and the first word after the release begins with a loss marker
trace_rst_n   sets trace_valid to 0 as it asserts and clears the FIFO read
              side, the prefetch buffer and the output register, whose word
              is not transferred; the core side writes no words and counts
              the discarded and closed words as lost, and the first word
              after the release begins with a loss marker
apb_presetn   holds apb_pready at 0; the core registers keep their values,
              and an access whose request has reached the core completes there
============  ================================================================

The first slot, word or APB transfer after each release is handled as
the interface specification, section 5, gives. The testbench asserts each
reset alone in mid-traffic and makes an access in the first cycle after
each release, in all three domains.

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
build/handoff/ and checks each one as section 11 describes.

========  =============================  ==========================================
view      file                           contents
========  =============================  ==========================================
GDS       navelwort_trc.gds              routed layout, macros referenced by cell
                                         name
LEF       navelwort_trc.lef              outline, pins, obstructions on M1 to M7,
                                         supply pins on M8 and M9
Liberty   navelwort_trc.ss.early.lib,    early and late timing models of the port
          navelwort_trc.ss.late.lib,     paths at SS, TT and FF, func mode
          navelwort_trc.tt.early.lib,
          navelwort_trc.tt.late.lib,
          navelwort_trc.ff.early.lib,
          navelwort_trc.ff.late.lib
netlist   navelwort_trc.v,               routed netlist with scan chains, without
          navelwort_trc.pg.v             and with supply pins
SPEF      navelwort_trc.ss.spef,         parasitics extracted from the routed
          navelwort_trc.tt.spef,         layout for each corner
          navelwort_trc.ff.spef
SDC       navelwort_trc.func.sdc,        constraints of the func and shift modes,
          navelwort_trc.shift.sdc        as signed off
notes     notes.rst                      the run and commit that built the views,
                                         and their estimates
========  =============================  ==========================================

The register-file macros have LEF and Liberty views only, so the GDS
references them by name and the chip merges their layout. Their Liberty is
typical only, and the block's timing model, its power and its IR drop are
estimates wherever they rest on the macros (section 8).

7 Clock offset table
====================

The tag tracker has four scheduled clock groups, clocked apart from the
nominal latency by planned offsets of at most 120 ps either way, and each
offset must lie within 15 ps of its plan at each corner. The offset table
is written by ``make clock-report`` from the final database with its
extraction, one corner a session and without the OCV derates, into
build/flow/clock/clock_groups.rst, whose committed copy is
scripts/clock_groups.rst, beside its generator. The tables below are run 18's.

The nominal latency is the insertion delay of the registers and FIFO
macro clock pins outside the groups, and skew is the spread of those
latencies, in ps. Both are limited at SS, to 350 ps and 80 ps.

=========  ======  =====  =========  ====  ======
clock      corner  sinks  insertion  skew  result
=========  ======  =====  =========  ====  ======
core_clk   SS      18017  292.3      60.2  pass
core_clk   TT      18017  228.0      54.7  pass
core_clk   FF      18017  193.7      52.7  pass
trace_clk  SS      837    156.6      23.4  pass
trace_clk  TT      837    121.2      19.6  pass
trace_clk  FF      837    102.4      17.9  pass
=========  ======  =====  =========  ====  ======

Each group's offset is its mean latency less the nominal latency at the
same corner, in ps, and the plan is given by scripts/clock_offsets.tcl.

===============  ======  =======  =====  ========  ==========  ======
group            corner  nominal  plan   achieved  difference  result
===============  ======  =======  =====  ========  ==========  ======
outbound_macros  SS      292.3    -70.0  -71.4     -1.4        pass
outbound_macros  TT      228.0    -54.1  -55.1     -1.0        pass
outbound_macros  FF      193.7    -46.2  -46.8     -0.6        pass
inbound_macros   SS      292.3    -70.0  -71.5     -1.5        pass
inbound_macros   TT      228.0    -52.5  -53.3     -0.8        pass
inbound_macros   FF      193.7    -43.4  -44.0     -0.6        pass
outbound_loop    SS      292.3    -30.0  -26.0     +4.0        pass
outbound_loop    TT      228.0    -22.4  -16.5     +5.9        pass
outbound_loop    FF      193.7    -19.1  -11.8     +7.3        pass
inbound_loop     SS      292.3    -30.0  -29.4     +0.6        pass
inbound_loop     TT      228.0    -20.4  -19.3     +1.1        pass
inbound_loop     FF      193.7    -15.9  -14.3     +1.6        pass
===============  ======  =======  =====  ========  ==========  ======

The reason for each offset is the path class that sets it, and the slack
bought is the achieved offset at the corner where that class binds. The
class that pays gives up the offset at every corner.

===============  ==================================  =============  ==================================
group            set by                              slack bought   paid by
===============  ==================================  =============  ==================================
outbound_macros  macro input hold                    46.8 ps at FF  write path, read register to macro
inbound_macros   macro input hold                    44.0 ps at FF  write path, read register to macro
outbound_loop    write path, read register to macro  26.0 ps at SS  read path, macro to read register
inbound_loop     write path, read register to macro  29.4 ps at SS  read path, macro to read register
===============  ==================================  =============  ==================================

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
each on a 2.0 um square centred on its strap. At each of these rows a VSS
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

The sign-off's static IR check of run 18, at the workload's 119.9 mW at TT
(66.1 mW of it in the macros, an estimate, section 8), gave the drops
below from these feed points, in mV, against a limit of 2% of 0.7 V on
each rail.

=====  ====  =====  ==========================================
rail   mV    share  worst place
=====  ====  =====  ==========================================
VDD    10.0  1.42%  clock group buffer at (273.6, 55.9) um
VSS    12.6  1.80%  clock group buffer at (273.6, 27.5) um
=====  ====  =====  ==========================================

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
- test_mode, scan_en and scan_in held at 0 in functional use, as the
  functional constraints assume, and the scan ports connected to the chip's
  test access

11 Hand-off view build
======================

``make handoff`` builds the views of section 6 from the flow's final
database (6_final.odb and 6_final.gds) into build/handoff/, with an
early and a late Liberty model and one SPEF file for each corner, and
checks each view once after building it. The table gives the files and
what each is written from.

==========================================  ===========================================  =============================
file                                        written by                                   from
==========================================  ===========================================  =============================
navelwort_trc.gds                           copy                                         6_final.gds
navelwort_trc.lef                           write_abstract_lef, obstructions on M1 to    6_final.odb
                                            M7 only
navelwort_trc.v                             write_verilog, without fill, decap and tap   6_final.odb
                                            cells
navelwort_trc.pg.v                          write_verilog -include_pwr_gnd, every cell   6_final.odb
navelwort_trc.{ss,tt,ff}.spef               OpenRCX with the kit's rules                 6_final.odb
navelwort_trc.{ss,tt,ff}.{early,late}.lib   write_timing_model, one corner a session,    netlist, SPEF, func SDC
                                            with the clock-to-output tables set to the   without set_driving_cell
                                            flat arrivals
navelwort_trc.{func,shift}.sdc              constraints/func.sdc and shift.sdc with      netlist, SPEF at SS, TT
                                            each budget's reference register named       and FF
notes.rst                                   scripts/handoff_notes.py                     views, check logs
==========================================  ===========================================  =============================

The kit's RCX rules hold a single model, so the three SPEF files are one
extraction, and the corners differ only in the cells' Liberty. On run 5
that extraction equals the flow's 6_final.spef but for its date line.

The block's SDC takes the reference register of each port budget from the
sign-off helper, which the chip does not have. The hand-off SDC names the
register that the helper chooses on the routed block with SS, TT and FF
loaded, so it must be read on the final netlist, and it sets the clocks
propagated. On run 5 these are capture_slots[477]_reg for core_clk,
trace_data[9]_reg for trace_clk and u_apb_regs.request_data[31]_reg for
apb_pclk in the func mode.

The Liberty models are written from the functional SDC without its
set_driving_cell, because write_timing_model would count the clock port's
driver into every arc. They hold the functional mode only and carry no
derate, since write_timing_model leaves the derates out, so the 10% that
sign-off adds to the register files is not in them. Their arcs include the
block's clock insertion, so the chip times them with propagated clocks.
With an ideal clock OpenSTA takes the model's shortest insertion for setup
and its longest for hold (138 and 252 ps on core_clk at TT, run 5), which
is pessimistic.

Each corner has an early and a late model. The chip reads the early one
with ``read_liberty -min`` and the late one with ``read_liberty -max``, so
that hold is timed with the early model and setup with the late one. The
late model alone is optimistic for hold at the outputs. Both models start
from the one that write_timing_model writes, which misplaces the outputs'
clock-to-output delays in three ways, each traced on run 11.

- It keeps one delay for the early and the late path of each arc, the
  latest. The flat earliest arrival of an output edge lies 8.3 to 30.6 ps
  before its latest at SS, 6.0 to 17.8 ps at TT and 4.2 to 13.3 ps at FF,
  without derates. The early analysis takes each cell pin's smallest
  capacitance from the cells' Liberty ranges, which lowers a port net's
  capacitance by up to 22% at SS, and at some outputs its path starts at
  another register.
- Each of its tables passes through the flat latest arrival at the output
  pin's capacitance alone, which is the port net's wire, within 0.0002 ps
  at all 614 tables of each corner. That arrival was timed with the SDC's
  4 fF port load as well, and the chip reads the table at the pin
  capacitance plus its own load, so the 4 fF is counted twice. It adds
  8.0 to 11.7 ps at SS, 5.7 to 7.6 ps at TT and 4.2 to 5.4 ps at FF.
- Its tables follow the output driver's delay into a lumped load and
  leave out the port net's resistance. Away from the 4 fF load, once the
  first two faults were mended, the models' output arrivals at TT lay up
  to 1.1 ps later than flat with a 1 fF port load and up to 4.0 ps
  earlier with 20 fF.

At trace_valid at TT on run 11, for example, the flat latest arrival is
259.7 ps (rising) and the earliest 246.6 ps (falling), where the single
model read 267.0 and 265.0 ps, 7.3 ps pessimistic for setup and 18.4 ps
optimistic for hold. The hand-off step therefore moves each clock-to-output
table of the late model to meet the flat latest arrival at the pin
capacitance plus the SDC's port load, and each of the early model to meet
the earliest there. It adds a slope in load to each table so that it meets
the flat arrival with a 20 fF port load as well (HANDOFF_SLOPE_LOAD), which
added 0.035 to 0.297 ps per fF over the three corners of run 11. Timed once
at TT against flat sessions with 1, 10 and 20 fF port loads, the models'
output arrivals then lay within 0.4 ps of flat. It scales the transition
tables to the flat slew at the SDC's load, which write_timing_model's
tables understated by a factor of up to 1.45 at FF on run 11, and the early
model takes each pin's smallest capacitance.

OpenSTA keeps each net's reduced parasitics with the port load that they
were reduced with. A flat timing that changes set_load after the first
timing update must therefore read the SPEF again, as the hand-off step
does for its second load, or it keeps timing the old load.

11.1 Checks
-----------

Each check is a script that exits nonzero with a message on a fault or on
an input that it cannot read. The table gives what each compares.

=======  ==================================================================
check    fails on
=======  ==================================================================
LEF      a LEF pin that is no port of the netlists or has no GDS label on
         its layer and shape, a port without a pin, a direction that
         differs, a pin off the north (M5, M7) or west (M4, M6) edge, a
         supply pin off M8 and M9, obstructions on other layers than M1 to
         M7, or a size other than the GDS's
SDC      any warning or error while OpenSTA reads the SDC on the final
         netlist, or clocks other than core_clk, trace_clk and apb_pclk
Liberty  a setup or hold slack of the models at any port, input or
         output, that lies above the flat slack, read to 0.1 ps, or more
         than 5 ps below it
=======  ==================================================================

The Liberty check times every port of the block flat, with the netlist,
the SPEF of the corner and the hand-off SDC without derates, and times the
early and late models, read with ``-min`` and ``-max``, in a wrapper under
the same budgets, each moved by its reference register's clock arrival.
trace_rst_n, apb_presetn and scan_out are bounded only by set_max_delay
without a clock, which a model does not carry, and are left to flat
timing. The worst port slacks of run 18 are given below,
in ps.

======  ===========  ============  ==========  ===========
corner  setup, flat  setup, model  hold, flat  hold, model
======  ===========  ============  ==========  ===========
SS      269.6        269.6         34.8        34.8
TT      395.1        395.1         33.2        33.2
FF      458.3        458.3         18.8        18.8
======  ===========  ============  ==========  ===========

At every port of runs 11, 15 and 18, input and output, the models' setup and
hold slacks equal the flat slacks to 0.1 ps at SS, TT and FF, so the chip
times the block's outputs through the models without a margin of its
own. The single model that came before read the outputs of run 11 4.4 to
11.7 ps pessimistic for setup and 9.4 to 34.4 ps optimistic for hold. The
check holds the models at the SDC's 4 fF port load only. The slacks are
without derates and so differ from the sign-off run's.

Each check is seen to fail on a broken copy of its view by ``make
handoff-fault``, as listed below for run 18.

============================  ======================================  ==============================================
target                        broken copy                             failing line
============================  ======================================  ==============================================
handoff-lef-fault             LEF with trace_ready renamed            FAIL LEF pin trace_ready_n is no port of the
                              trace_ready_n                           netlist
handoff-lib-fault             TT late model with trace_valid's        FAIL TT setup trace_valid: model 366.9 ps,
                              clock-to-output arc 50 ps slower        flat 416.9 ps, 50.0 ps pessimistic, over 5.0
handoff-lib-optimistic-fault  TT early model with trace_valid's       FAIL TT hold trace_valid: model 133.2 ps, flat
                              clock-to-output arc 3 ps slower         130.2 ps, 3.0 ps optimistic
handoff-sdc-fault             func SDC naming trace_ready_n           FAIL func: Warning 366: navelwort_trc.func.sdc
                                                                      line 86, port 'trace_ready_n' not found.
============================  ======================================  ==============================================

11.2 Estimates
--------------

The figures of section 8 that rest on the register-file models are
estimates in the hand-off views too: the timing of every path to or from a
macro, the macros' power and the static IR drop. In run 5 no port path
passes through a macro at any corner, so the models' port arcs do not rest
on the register files' Liberty. notes.rst in the hand-off folder repeats
these marks next to the views that it lists.

11.3 Rebuilding
---------------

``make handoff`` rebuilds every view that is older than 6_final.gds or
than its script, and builds the flow to 6_final.gds first when its inputs
have changed. One view is rebuilt by naming its file, for example
``make $PWD/build/handoff/navelwort_trc.ss.late.lib``. The views of another
results folder are built without the flow by ``make handoff
BUILD=folder HANDOFF_DB_DIR=results``, and ``make handoff-clean`` removes
the views and the checks' work files. A whole build of run 11's views and
checks with the early and late models took 28 minutes on two threads
(1,654 s of wall time, 1,637 s by the sum of its step times), of which
each corner's models took about 2 minutes and each Liberty check 4 to
4.5 minutes. Run 5's build needed at most 4.7 GB of memory.

12 Hold budget
==============

Hold buffers are the delay cells that the tree stage, the shift step and
the global route's repair insert for hold, and the delay cells at the scan
input ports. ``make hold-budget`` sorts them by the mode and path class
whose hold they serve, at the fast corner with the flow's extraction of
the final database. The figures of run 18 are given below.

==============================  =====  =======  =========  =========
path class                      mode   buffers  area um2   cell area
==============================  =====  =======  =========  =========
scan inputs (SI, lockup D)      shift  859      62.6       0.33%
register data pins              shift  347      25.3       0.13%
macro inputs                    func   1,134    82.7       0.43%
paths from input ports          func   1,041    75.9       0.40%
register data pins              func   648      47.2       0.25%
all                                    4,029    293.7      1.55%
==============================  =====  =======  =========  =========

The limit is 8% of the cell area. 9,652 of the 129,535 standard cells
(7.45%) are SLVT, against at most 28%, and no hold buffer is SLVT.

In release 1.2 (run 11) the loop registers' wider hold uncertainty applied
to every path that they capture, their scan inputs included, and the block
held 4,969 hold buffers (1.91%), 1,941 of them on scan inputs. Since then
it reaches only their functional inputs (specification, section 11.3). In
run 5, before the scan chains were ordered by clock arrival, the block held
13,468 hold buffers (5.13%), 9,895 of them on scan inputs.

13 Not checked
==============

The checks below were not run on the block, and the chip's own sign-off
must cover them where they matter.

- Device-level LVS. The kit has no LVS deck that runs here, so LVS
  compares the GDS with the routed database (cells, wires, pins, labels,
  shorts, opens and wells), with the register-file macros taken as black
  boxes by their LEF pins.
- The macros' layout, timing and power beyond their LEF and typical-only
  Liberty (section 8).
- DRC outside the sign-off's windows. The sign-off runs the kit's DRC deck
  on 87 of the die's 435 windows, and the other windows were not checked
  (run 18).
- Crosstalk, dynamic IR drop and electromigration. Timing is static
  without crosstalk delay, and the drop is static at the workload's
  average power.
- The RC corners. The kit's extraction rules hold one model, so the three
  SPEF files are one extraction and the corners differ only in the cells.
- The repair stage (``make eco``). The build leaves it out, so run 18's
  block has none. In run 15, the whole build of release 1.3, the stage
  swapped one cell and kept every wire. Where it repaired 59 removed hold
  buffers on a copy of run 11's routed database it also routed 627 untouched
  nets again (run 12), so a repair that adds cells has not passed the wire
  check.
