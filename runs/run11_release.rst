.. ----------------------------------------------------------------------
.. run11_release.rst  Run 11, release build from an empty folder
.. ----------------------------------------------------------------------

==============================================
Run 11: release build from a clean checkout
==============================================

1 What was built
================

Run 11 is one ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 11"`` of
commit 90f1fc2 in a fresh clone whose build folder was empty, so every
stage from synthesis to the sign-off run was built in one invocation. Its
flow is that of commit 7129ec1 and its RTL that of commit 24cf2d2, the
same as run 10, which had kept synthesis to placement from run 9. The
commits after 7129ec1 change documents, scripts outside the flow's stages
and the recorded figures only.

2 Stages
========

The stages took the times below (``build/flow/stage_times.txt``), with 8
threads and 6 in the detailed route.

==============  ==========
stage           wall time
==============  ==========
synthesis       337 s
floorplan       84 s
global place    603 s
placement       156 s
tree stage      595 s
shift step      1,632 s
global route    632 s
detailed route  11,797 s
fill cells      20 s
finishing       463 s
==============  ==========

Up to global route the run repeated run 10 exactly: the tree stage
inserted 3,941 hold buffers, the shift step 816 and global routing 197, and
the global route had no overflow at 1,281,047 um. The detailed route took
a slightly different course (58,974, 11,447, 9,137, 426, 20, 0 violations
over six iterations, against nine in run 10) and peaked at 48.9 GB with 6
threads.

.. image:: run11_layout.png

3 Sign-off run
==============

The sign-off run of ``make signoff`` ended::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply to a run that writes ``runs/signoff.csv``.
Every own check passed beside it: the floorplan check, the scan shift
simulation, the chain trace, the four-state check, the clock report, the
cell check and the hold budget. The worst timing items were::

    setup/func/SS  0.028648 ns (at least 0), u_tracker.g_slot[2].u_slot.inbound_select[2]_reg/QN to u_tracker.u_inbound_bank1.allocate_data[29]_reg/D
    setup/func/TT  0.076613 ns (at least 0), scan_lockup_0_906/Q to fifo_word[129]_reg/SI
    hold/func/FF   0.007929 ns (at least 0), u_tracker.u_inbound_bank2.live_data[45]_reg/QN to u_tracker.u_inbound_bank2.u_sram.u_macro/wdata_in[45]
    drop/VDD       1.438 % (at most 2), 10.1 mV at clkgroup_208 (273.564, 55.89)
    drop/VSS       1.7937 % (at most 2), 12.6 mV at clkgroup_204 (273.564, 27.54)

The table compares run 10 and run 11.

=====================================  ===========================  ===========================
class                                  run 10                       run 11
=====================================  ===========================  ===========================
setup, func, SS / TT / FF              +31.9 / +77.7 / +87.0 ps     +28.6 / +76.6 / +86.1 ps
setup, shift, SS                       +4,631 ps                    +4,631 ps
hold, func and shift, worst            +7.3 ps at FF                +7.9 ps at FF
slew, worst at SS                      0.237 ns                     0.234 ns
clock slew at TT                       26.9 ps                      26.8 ps
IR drop, VDD / VSS                     1.44% / 1.79%                1.44% / 1.79%
power                                  119.8 mW                     119.8 mW
core_clk insertion at SS               290.4 ps                     290.4 ps
skew outside the groups at SS          76.9 ps core, 24.2 trace     75.9 ps core, 24.2 trace
groups against plan                    within 11.0 ps               within 10.6 ps
hold buffers, of cell area             4,969, 1.91%                 4,969, 1.91%
SLVT share                             7.98%                        7.98%
placed cells                           129,778                      129,778
utilization                            56.04%                       56.04%
detailed route                         0 violations, 48.8 GB        0 violations, 48.9 GB
=====================================  ===========================  ===========================

Run 10's record gave the shift mode's setup as +982.6 ps, which is not the
sign-off run's figure; its report gives +4,631 ps at SS for both runs.

4 Hold budget
=============

``make hold-budget HOLD_RUN="run 11"`` classed the buffers as follows.

============================  =====  =======  ========
path class                    mode   buffers  area um2
============================  =====  =======  ========
scan inputs (SI, lockup D)    shift  1,941    141.5
register data pins            shift  339      24.7
macro inputs                  func   1,134    82.7
paths from input ports        func   1,047    76.3
register data pins            func   508      37.0
============================  =====  =======  ========

The scan inputs took more than twice run 7's 879 buffers, and the chain
list of the budget shows why. 640 of the 786 loop registers have hold
buffers on their scan input, 1,137 buffers in all, against 804 on the scan
inputs of the other 18,800 flops. The tree stage repairs hold under the
functional constraints, which time every scan input, and the 28 ps of hold
uncertainty on the loop registers' clock pins applies to every path that
they capture, the scan path from the flop before them included. Run 7 had
no such uncertainty. The buffers take about 83 um2, 0.44% of the cell
area, and the uncertainty is needed only on the loop registers' functional
inputs.

5 Drop by layer
===============

``make ir-layers IR_RUN="run 11"`` split the worst drop of each rail in
mV. It equals run 10's split within 0.01 mV.

==========================  ======  ========  ========
part                        budget  VDD       VSS
==========================  ======  ========  ========
bump entry and spreading    10.0    4.08      8.31
strap to rail               0.5     0.14      0.19
via stacks                  0.5     0.86      0.50
rails                       1.0     5.03      3.41
macro straps and rails      1.5     -0.05     0.15
total                       14.0    10.07     12.56
==========================  ======  ========  ========

6 ECO stage on run 10's routed database
=======================================

The ECO stage was run by hand, outside this build, on a copy of run 10's
routed database, with zero margins and a stop after the repair. Its
extracted timing gave the sign-off run's worst setup at SS and FF and its
worst hold at FF (+31.9, +87.0 and +7.3 ps), and no slew, load or fanout
violation in either mode. The shift pass repaired nothing, and the
functional pass after the change of mode stopped in repair_design with
signal 11::

    Signal 11 received
     2# sta::GraphDelayCalc::seedNoDrvrSlew(...)
     5# rsz::RepairDesign::repairNet(...)

The stage was then changed so that each repair runs only where its mode
shows a violation, hold has its own 5 ps margin, and a block that needs no
repair keeps its wires and is only filled. On the same copy it found
nothing to repair in either mode and wrote a database with the same 301,540
instances, the same places and the same 129,624 routed nets as the fill
stage, in 21 min. That change is not part of run 11.

7 Not run
=========

The ECO stage did not run in this build, since the release flow leaves it
out. The repair branch of the changed ECO stage, with legalization and the
incremental route, has not run on this block.
