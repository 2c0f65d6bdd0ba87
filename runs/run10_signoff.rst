.. ----------------------------------------------------------------------
.. run10_signoff.rst  Run 10, the first block signed off
.. ----------------------------------------------------------------------

==========================================
Run 10: loop register hold and stitching
==========================================

1 What changed
==============

Run 10 builds two changes to run 8, both aimed at its misses:

- the scan stitching of commit dfd3e8e, which takes core_clk's flops last
  in every chain, so that no chain leaves core_clk and the lockup step
  that missed setup in runs 7 and 8 is gone;
- 28 ps of hold uncertainty, in place of the constraints' 8 ps, on the 786
  clock pins of the loop registers during the tree stage's and global
  routing's hold repair, with the hold margin back at 15 ps (commit
  7129ec1, run 9's record).

It is ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 10"`` in run 9's
clone, whose build folder started empty at commit 8f6e1f5. The content
keys of synthesis, floorplan and placement did not change between the two
commits, so those stages were kept from run 9, and everything from the
tree stage on was built from commit 7129ec1.

2 Stages
========

The stages from the tree stage on took the times below
(``build/flow/stage_times.txt``).

==============  ==========
stage           wall time
==============  ==========
tree stage      590 s
shift step      1,726 s
global route    650 s
detailed route  11,300 s
fill cells      22 s
finishing       545 s
==============  ==========

The tree stage's repair found 2,695 endpoints under the margin and
inserted 3,941 hold buffers (run 8: 1,615 and 2,786), the shift step 816
and global routing 197. At global route every loop register endpoint held
by at least 35.1 ps at FF with the constraints' uncertainty, in the
flow's estimate. The global route had no overflow (1,281,047 um of wire). The detailed route converged in nine
iterations to no violation (58,777, 11,013, 9,414, 318, 36, 6, 5, 5, 0)
and peaked at 48.8 GB with 6 threads.

.. image:: run10_layout.png

3 Sign-off run
==============

The first sign-off run of ``make signoff`` passed every timing item in both
modes at every corner, and failed the slack check only because the pending
list still held its row::

    FAIL  slack        48 of 49 items passed, 645 s
            fail pending/*: nothing fails under the pending row navelwort_trc:slack: remove the row
    SIGNOFF FAIL navelwort_trc (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The row was removed (commit 190fb44) and ``make signoff
SIGNOFF_FLAGS=--record HOLD_RUN="run 10"`` ran again on the same build,
in which every stage was up to date, so only the sign-off run and the own
checks ran. Its verdict is given in section 5.

The worst timing items were::

    setup/func/SS  0.031872 ns (at least 0), capture_slots[483]_reg/QN to u_filter.compare_match[19]_reg/D
    setup/func/TT  0.077744 ns (at least 0), scan_lockup_0_906/Q to fifo_word[129]_reg/SI
    hold/func/SS   0.012992 ns (at least 0), rx_tap_hdr[35] to u_capture.decoded[23]_reg/D
    hold/func/FF   0.007259 ns (at least 0), u_tracker.u_inbound_bank2.live_data[45]_reg/QN to u_tracker.u_inbound_bank2.u_sram.u_macro/wdata_in[45]
    drop/VDD       1.4367 % (at most 2), 10.1 mV at clkgroup_208 (273.564, 55.89)
    drop/VSS       1.7937 % (at most 2), 12.6 mV at clkgroup_204 (273.564, 27.54)

The new step from trace_clk to core_clk, from the lockup latch
scan_lockup_0_906 to fifo_word[129]_reg/SI, is the worst setup path at TT
and FF and holds at SS. The worst hold at FF is now a macro write input of
inbound bank 2, not a loop register.

The table compares run 8 and run 10 by class.

=====================================  ===========================  ===========================
class                                  run 8                        run 10
=====================================  ===========================  ===========================
setup, func, SS / TT / FF              -13.8 / +44.6 / +76.4 ps     +31.9 / +77.7 / +87.0 ps
setup, shift, SS                       +980.9 ps                    +982.6 ps
hold, func and shift, worst            -6.0 ps at FF, 3 endpoints   +7.3 ps at FF
slew, capacitance, fanout              none over                    none over, worst 0.237 ns
clock slew at TT                       39.9 ps                      26.9 ps
IR drop, VDD / VSS                     1.42% / 1.73%                1.44% / 1.79%
power                                  119.8 mW                     119.8 mW
core_clk insertion at SS               289.0 ps                     290.4 ps
skew outside the groups at SS          59.5 ps core, 22.9 trace     76.9 ps core, 24.2 trace
groups against plan                    within 8.2 ps                within 11.0 ps
hold buffers, of cell area             3,710, 1.43%                 4,969, 1.91%
SLVT share                             8.04%                        7.98%
placed cells                           128,512                      129,778
utilization                            55.80%                       56.04%
detailed route                         0 violations, 47.3 GB        0 violations, 48.8 GB
=====================================  ===========================  ===========================

Insertion delay, skew and the groups are from the clock report
(``make clock-report``), the hold buffers, SLVT share and utilization from
``make check-cells``, and the rest from the sign-off run. The skew outside
the groups rose to 76.9 ps at SS, within the 80 ps limit but with 3.1 ps to
spare, and the outbound loop group lay 11.0 ps from its plan at FF.

The hold budget (``make hold-budget HOLD_RUN="run 10"``) classed the
buffers as follows. The scan inputs took 1,955 buffers against 879 in run
7; the cause, the new stitching or the loop registers' uncertainty, was
not traced.

============================  =====  =======  ========
path class                    mode   buffers  area um2
============================  =====  =======  ========
scan inputs (SI, lockup D)    shift  1,955    142.5
register data pins            shift  339      24.7
macro inputs                  func   1,120    81.6
paths from input ports        func   1,047    76.3
register data pins            func   508      37.0
============================  =====  =======  ========

4 Drop by layer
===============

``make ir-layers IR_RUN="run 10"`` split the worst drop of each rail on
the final database with the sign-off run's instance power, in mV. Both
worst points are clock group buffers at x = 273.6 um, as in run 8.

==========================  ======  ========  ========
part                        budget  VDD       VSS
==========================  ======  ========  ========
bump entry and spreading    10.0    4.08      8.31
strap to rail               0.5     0.14      0.19
via stacks                  0.5     0.86      0.50
rails                       1.0     5.03      3.41
macro straps and rails      1.5     -0.05     0.15
total                       14.0    10.06     12.56
==========================  ======  ========  ========

The rails exceed their share on both rails (5.03 and 3.41 mV against
1.0), which the bump part covers on VDD but not on VSS, where 1.44 mV of
the 2.0 mV margin is used.

5 Verdicts
==========

The second sign-off run of ``make signoff`` ended::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed beside it: the floorplan check, the scan shift
simulation through all 16 chains of the final netlist, the chain trace,
the four-state check, the clock report, the cell check and the hold
budget. The recorded figures are in ``runs/signoff.csv``.

6 Not run
=========

The ECO stage did not run, since it is not part of the release flow, and
``make handoff-fault`` did not run on this build.
