.. ----------------------------------------------------------------------
.. run05_routed.rst  First routed block, GDS and full sign-off run
.. ----------------------------------------------------------------------

=================================================
Run 5: first routed block and full sign-off run
=================================================

1 What was run
==============

Run 5 routed the global-route database of run 4 (RTL 0c219ba) with the
flow of commit 201518b, which differs from run 4's only in the detailed
route's thread count and the IR drop's feed points. The content keys of
synthesis to global route were unchanged, so those stages were not rerun.
Detailed routing ran with 6 threads and nothing beside it, then the
finishing stage wrote fill and the GDS. ``make signoff SIGNOFF_FLAGS=--record``
then ran the whole sign-off run beside the own checks, from a clean checkout
of commit 201518b with the flow's results of the same content keys in
``build/``.

.. image:: run05_layout.png

The picture shows the signal metals M2 to M7 of the final GDS (``make
layout-picture``). The six tag-table macros sit along the bottom left, and
the four FIFO macros stand at the right edge.

2 Detailed route
================

The router converged in six passes. Its violations fell as follows.

=========  ==========  ===========  ==========
iteration  violations  elapsed      memory
=========  ==========  ===========  ==========
0          63,306      38 min 40 s  41.2 GB
1          12,545      45 min 39 s  42.8 GB
2          10,947      45 min 20 s  41.2 GB
3          383         32 min 27 s  40.0 GB
4          13          5 min 13 s   38.4 GB
5          0           20 s         38.4 GB
=========  ==========  ===========  ==========

Most of the first pass's violations were M2 end-of-line keep-outs (22,812)
and M2 and M3 shorts and spacing. The stage ended with no antenna
violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 2:56:59[h:]min:sec. CPU time: user 60392.03 sys 723.20 (575%). Peak memory: 45727516KB.

The router's peak was 45.7 GB with 6 threads, against 45.5 GB with 8 in
run 4, so the memory follows the design rather than the thread count. The
machine has 47 GB, and 48 GB of swap space was added during the first
iteration as a guard.
Routing took 1,061,538 um of wire and 1,704,610 vias, with nothing on M1,
M8 or M9.

=====  ==========  =====================
layer  wire (um)   global-route usage
=====  ==========  =====================
M2     221,077     53.58%
M3     360,295     44.62%
M4     289,407     37.42%
M5     104,735     17.01%
M6     77,486      18.62%
M7     8,538       2.03%
=====  ==========  =====================

The congestion map of the flow's final report is densest in two patches in
the upper middle of the core and to the right of it, and beside the
tag-table macros. No global-route cell overflowed.

3 Clock tree on the routed block
================================

``make clock-report`` on the final database with its extracted parasitics,
one corner a session, gave the figures below.

=========================  ==========  ==========  ==========
figure                     SS          TT          FF
=========================  ==========  ==========  ==========
core_clk insertion         297.1 ps    233.5 ps    200.1 ps
core_clk skew              82.6 ps     71.3 ps     66.6 ps
trace_clk skew             84.8 ps     72.3 ps     65.5 ps
outbound macros, plan      -91.9, -70  -75.5, -55  -67.6, -48
inbound macros, plan       -60.0, -70  -52.0, -57  -48.8, -52
outbound loop, plan        -35.9, -30  -25.7, -21  -20.5, -17
inbound loop, plan         -23.5, -30  -14.4, -20  -9.6, -15
=========================  ==========  ==========  ==========

Insertion meets 350 ps at every corner. Skew misses 80 ps at SS by 2.6
and 4.8 ps and meets it at TT and FF. Three groups lie within 15 ps of their
plan at every corner, and the outbound macros are 20 to 22 ps early at all
three. ``make clock-report-fault`` then failed the outbound loop on a plan
moved 20 ps late, where it passes on its own plan.

4 Timing
========

The sign-off run timed the final netlist with its extracted parasitics,
5% OCV and the specification's uncertainty. The worst slack in each mode
and corner was as follows (ps).

=====  ======  =======  ======  =================================================
mode   corner  setup    hold    worst hold endpoint
=====  ======  =======  ======  =================================================
func   SS      -50.0    +12.1   rules[675]_reg/SI
func   TT      +250.7   +8.9    rules[675]_reg/SI
func   FF      +394.5   +3.4    u_capture.tap_status[8]_reg/SI
shift  SS      +984.8   +12.1   rules[675]_reg/SI
shift  TT      +989.7   +7.5    u_tracker.u_inbound_bank3.u_queue.entries[232]_reg/SI
shift  FF      +992.0   -2.9    u_tracker.u_outbound_bank0.u_entries.traced[116]_reg/SI
=====  ======  =======  ======  =================================================

Nine endpoints miss setup at SS, all in the register read of the APB
registers on core_clk, where the flow had estimated +1.2 ps after global
route. The worst path runs from a register address bit through two fanout
buffers and the read multiplexer::

    0.3208 ^ u_apb_regs.access_address[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
    0.4285 ^ u_apb_regs.access_address[1]_reg/QN (SDFHx1_ASAP7_75t_L)
    0.6148 ^ place20455/Y (BUFx3_ASAP7_75t_L)
    0.7238 ^ place20454/Y (BUFx3_ASAP7_75t_L)
    1.3093 v u_apb_regs.response_data[31]_reg/D (SDFHx1_ASAP7_75t_L)
                                       -0.0500   slack (VIOLATED)

The one hold miss runs from the scan_in[5] port straight to a scan input.
The shift step had repaired shift hold to its 15 ps margin on the tree
stage's estimates, and no later stage repairs in the shift mode, so the
routed wires took the margin away there.

5 Sign-off run
==============

The run ended::

    SIGNOFF FAIL navelwort_trc (not signed off): 7 passed; failed: gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, record; open: structure, crossings, ir, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" passed its own items and failed only because
the pending list still named it from the time before a routed database
existed, so those rows were removed. The open checks are listed below.

===========  ============================================================
check        result of run 5
===========  ============================================================
structure    two lockup latches and 14 unread header and APB address bits
             were not yet listed; listed since, and the check passes in
             a run of structure and crossings alone
crossings    the trace FIFO pointers carry the synchroniser inputs' names in
             the final netlist; listed since, and the check passes
slack        setup -50.0 ps at SS (9 endpoints), hold -2.9 ps in shift at FF
clocks       clock slew 64.6 ps against 60 at TT on 7 pins of one leaf
electrical   3,833 pins over 0.25 ns at SS, 204 at TT and FF, the worst
             2.45 ns on the test_mode net
ir           10.05% on VDD and 9.72% on VSS against 2%
===========  ============================================================

DRC found no violation in the 87 of 435 windows that its deck ran on, and
set aside 43,477 markers in 18 rules that stock blocks also break. LVS
passed, with the register-file macros taken as black boxes by their LEF
pins and no device extracted, since the kit has no LVS deck. The own checks
gave the following on the final database: the scan shift simulation passed
through all 16 chains, the four-state check passed, the floorplan check
passed, the cell check gave 5.13% hold-buffer area (13,468 buffers), 7.87%
SLVT cells and 56.40% utilization against 52.48% at the floorplan, and the
clock report failed as section 3 says.

6 Power and IR drop
===================

The workload run gave 119.1 mW at TT: 66.1 mW in the macros (their Liberty
power and the limits' macro figures), 22.0 mW in the clock network and 1.6
mW of leakage. The static drop was measured from 21 VDD and 18 VSS bump
points on the M9 straps, 43.2 um apart across the straps and 46.4 um along
them (integration notes, section 9).

=================================  ===========  ===========
figure                             VDD          VSS
=================================  ===========  ===========
worst drop                         10.05%       9.72%
=================================  ===========  ===========

On VDD the worst standard cell drops 7.9% and the median pin 1.8%. The
block draws 2.9 W/mm2. Both rails are worst at (278.78, 16.08) on the FIFO
slice 2 macro. The worst places lie in the bottom rows and on the
macros, 10 to 20 um below the lowest row of bumps at y = 25.4 um. The
solver's currents put up to 16.9 mA into one M9 strap segment beside a bump
and up to 11.6 mA into an M8 strap. With the kit's 0.401 ohm a square, a
1.6 um strap has 0.25 ohm per um, so it drops about 4 mV per um at that
current, and the M8 and M9 straps take a large share of the drop. They carry
no signals, since routing stops at M7.

A trial on a copy of run 5's final database widened every M8 and M9 strap
from 1.6 to 8.0 um, away from its partner strap, and changed nothing else.
The sign-off run's IR check alone on that copy read the figures below.

=====================  ==========  ===========
figure                 run 5       wide trial
=====================  ==========  ===========
worst drop, VDD        10.05%      5.33%
worst drop, VSS        9.72%       5.57%
worst standard cell    7.9%        3.0%
median pin, VDD        1.8%        0.57%
=====================  ==========  ===========

The trial still fails, and its worst places are the supply pins of the FIFO
and tag-table macros, so the macro grid and the straps below M8 come next.

7 Next run
==========

- The shift step now lifts the case analysis of test_mode as well as of
  scan_en before its repair_design. Tried on run 4's tree-stage database,
  it buffered 13 nets with 1,068 buffers, against 11 nets with 1,053
  before, and the test_mode net and its inverter's net then drive 3 and 5
  loads. The change reruns the flow from the shift step.
- Repair now aims 20% under the slew limit (SLEW_MARGIN, also in the
  shift step's repair_design) and 40 ps over the setup limit
  (SETUP_SLACK_MARGIN). A trial build of commit 920a040 with these changes
  in a scratch folder, from synthesis to global route, reproduced the
  synthesized netlist exactly and ended global route with +40.0 ps of
  estimated setup slack, hold at its 15 ps margin and no overflow (M2
  53.73%). Placement inserted 173 buffers against 95, the tree stage 11,929
  hold buffers against 11,609, and the shift step took 27.6 min against 2.9
  with 2,171 buffers on 16 nets. It was not routed.
- An ECO stage on the routed database: repair slew to 0.25 ns at SS,
  including the scan enable's 33-load fanout buffers, repair setup on the
  nine APB read endpoints and the hold miss at scan_in[5], then route the
  touched nets incrementally.
- The power grid: M8 and M9 straps widened to most of their 21.6 um pitch,
  as in the trial above, and a stronger grid over the macros and below M8,
  with the drop judged again before the next detailed route.
- The tree: a driver for each group root at its source net, and the FIFO
  clock pins built like a group with no offset, to bring skew under 80 ps
  at SS and the outbound macros onto their plan. The builder's own final
  offsets in run 4's tree-stage log (-65.9, -52.9, +13.6 and +36.3 ps for
  the four groups) differ from the clock report's on that stage by 4 to 50
  ps. The builder measures before the setup and hold repair and with both
  corners loaded, and which of the two moves its figures was not found.
- The scan chains ordered by clock arrival within each region, so that a
  chain step does not run from an early flop to a late one; most of the
  functional hold buffers sit on scan inputs.
