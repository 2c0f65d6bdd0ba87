.. ----------------------------------------------------------------------
.. run13_release.rst  Run 13, release build from an empty folder
.. ----------------------------------------------------------------------

==============================================
Run 13: release build from a clean checkout
==============================================

1 What was built
================

Run 13 is one ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 13"`` of
commit 869b229 in a fresh clone whose build folder was empty, followed by
the same command of commit 35a1469 in the same clone. The first built
every stage from synthesis to finishing. Its ECO stage found 0.5 ps of
setup missing at SS, which it had no means to repair, so its sign-off run
was stopped before a verdict and the stage was changed (section 3). The
second found every stage up to the detailed route unchanged by content
and built the ECO stage, finishing and the sign-off run again. Commit
35a1469 changes only flow/eco.tcl and a comment in mk/eco.mk.

The second sign-off run failed, because the stage's threshold-voltage
swaps had removed the wires of the six nets on the two swapped cells
(section 4). Run 13 is therefore not a release. The release run and ``make
handoff`` were started beside it on its final database and stopped once
the open nets were found.

2 Stages
========

The stages took the times below (``build/flow/stage_times.txt``), with 8
threads and 6 in the detailed route. The ECO stage and finishing are those
of the second invocation.

==============  ==========  ==========
stage           run 11      run 13
==============  ==========  ==========
synthesis       337 s       282 s
floorplan       84 s        75 s
global place    603 s       489 s
placement       156 s       124 s
tree stage      595 s       434 s
shift step      1,632 s     1,345 s
global route    632 s       633 s
detailed route  11,797 s    12,269 s
ECO stage       --          1,094 s
finishing       463 s       437 s
==============  ==========  ==========

Up to global route the run repeated trial 12a of run 12 exactly: the tree
stage inserted 2,813 and 80 hold buffers (run 11: 3,941), the shift step
817 (816) and global routing 193 and 5 (197), and the global route had no
overflow at 1,279,375 um. The detailed route ended with no violation after
eight passes (58,890, 11,062, 9,082, 372, 10, 1, 1, 0), with 1,037,760 um
of wire, and peaked at 47.8 GB by the router's count and 48.9 GB resident::

    [INFO DRT-0267] cpu time = 18:45:19, elapsed time = 03:15:46, memory = 38874.88 (MB), peak = 47780.80 (MB)
    Elapsed time: 3:24:28[h:]min:sec. CPU time: user 68818.98 sys 1465.90 (572%). Peak memory: 48927544KB.

.. image:: run13_layout.png

3 ECO stage
===========

The stage found no hold or design-rule repair to make (worst hold 8.8 ps
at FF in both modes against its 5 ps margin), but with the extracted wires
one functional path at SS missed setup by 0.5 ps::

    before     func   SS          -0.5      19.1       0       0       0
    before     func   FF          84.3       8.8       0       0       0

The endpoint was u_filter.compare_match[20]_reg/D, one of the filter's
first-stage comparisons, at +40.3 ps in the global route's estimate. The
stage's full setup repair is left off, because its undo journal stops the
session on a routed block (ODB-0445), so commit 869b229 had no means to
repair the path, and its sign-off run was stopped.

The cells of the kit's three threshold-voltage families have the same
outline and pin shapes, so a swap between them moves no cell and no wire.
The stage now repairs setup with swaps alone (``repair_timing -setup
-sequence vt_swap``, to its 10 ps setup margin), and it tells a swapped
cell from a resized one by its master's outline and pin shapes, so that a
swap neither legalizes the cell nor routes its nets again. On run 13's
routed database it swapped two cells and kept every wire::

    after      func   SS          34.9      19.1       0       0       0
    after      func   FF          84.3       8.8       0       0       0
    cells swapped            2
    nets routed again        0
    swapped _114903_ INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL
    swapped _209095_ AOI21x1_ASAP7_75t_R AOI21x1_ASAP7_75t_SL

With no cell added, moved or resized, the stage took the route's
extracted parasitics as they were. It took 71 s of extraction and 1,023 s
of timing, repair and fill.

4 Sign-off run
==============

The sign-off run ended::

    SIGNOFF FAIL navelwort_trc (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  routing      4 of 5 items passed, 2259 s
            fail opens: 6 of 128601 signal nets open: _005331_ (place27741/A on M1 at 164.565 89.505 um does not reach _114903_/A), ...
    FAIL  lvs          6 of 7 items passed, 634 s
            fail opens: 6 of 128603 nets open: _005331_ (place27741/A on M1 at 164.575 89.442 um does not reach _114903_/A), ...
    FAIL  parasitics   0 of 3 items passed, 807 s
            fail SS: 6 of 128587 loaded nets have no or partial parasitics (unrouted or open?): _005331_, _055778_, _055832_, _055915_, _055916_ and 1 more

The own check of the stage's wires failed on the same six nets, which are
the nets of the two swapped cells (two on the inverter, four on the
AOI21)::

    compared 128601 nets kept, 0 routed again, 0 removed
    patches 248238 before, 248224 after
    FAIL eco wires: 6 of 128601 kept nets have other wires

In 5_4_eco.odb the six nets have no wire at all. A swap of the master by
hand on run 13's routed database, with or without the incremental global
route begun, and ``replace_cell`` of the resizer each kept the wires of
those nets, so the wires are lost inside ``repair_timing`` itself. The
stage's trial on a copy of the routed database (section 3) ran only the
stage's own report and not the wire check, so the loss was not seen
before the release build. Every other own check passed: the floorplan
check, the scan shift simulation, the chain trace, the four-state check,
the clock report, the cell check and the hold budget.

The stage now makes the swaps itself (commit 67fa8bd). It takes the worst
failing path at SS, swaps the first cell along it that is neither a
register nor on a clock net to the SLVT cell of the same size, keeps the
swap only where the path's slack grows, and repeats until no path is
below the margin. On a copy of run 13's routed database it swapped one
cell and kept every wire, and the wire check's script passed on its
output::

    eco: swapped _209102_ to OR3x1_ASAP7_75t_SL, 31.2 ps at u_filter.compare_match[20]_reg/D
    eco: after func SS 31.2 19.1 0 0 0
    compared 128601 nets kept, 0 routed again, 0 removed
    patches 248238 before, 248238 after
    PASS eco wires: all 128601 kept nets have their routed wires

The slack check passed with +37.8 ps of setup and +8.8 ps of hold, but
the six nets were timed without parasitics, so these are not sign-off
figures. The table below gives run 13's timing as the ECO stage read it
with the route's extracted wires. The run wrote its figures to
runs/signoff.csv in its own clone, and they were not committed, so the
recorded figures stay run 11's.

=====================================  ===========================  ===========================
class                                  run 11                       run 13
=====================================  ===========================  ===========================
setup, func, SS                        +28.6 ps (sign-off)          -0.5 ps before the swaps,
                                                                    +34.9 ps after (ECO stage)
hold, func and shift, worst            +7.9 ps at FF (sign-off)     +8.8 ps at FF (ECO stage)
core_clk insertion at SS               290.4 ps                     290.1 ps
skew outside the groups at SS          75.9 ps core, 24.2 trace     75.9 ps core, 25.5 trace
groups against plan, worst             10.6 ps                      10.8 ps (outbound_loop, FF)
hold buffers, of cell area             4,969, 1.91%                 3,923, 1.51%
SLVT share                             7.98%                        8.09%
placed cells                           129,778                      128,741
cell area                              18,995.7 um2                 18,920.4 um2
utilization                            56.04%                       55.84%
detailed route                         0 violations, 48.9 GB        0 violations, 48.9 GB
=====================================  ===========================  ===========================

5 Hold budget
=============

``make hold-budget HOLD_RUN="run 13"`` classed the buffers of run 13's
final database as follows, against run 11, the last release.

============================  =====  =============  =============
path class                    mode   run 11         run 13
============================  =====  =============  =============
scan inputs (SI, lockup D)    shift  1,941          882
register data pins            shift  339            339
macro inputs                  func   1,134          1,047
paths from input ports        func   1,047          1,048
register data pins            func   508            607
all hold buffers                     4,969, 1.91%   3,923, 1.51%
============================  =====  =============  =============

The loop registers' 28 ps of hold uncertainty now reaches only their
functional inputs, which took 1,059 buffers off the scan inputs. The
functional register data pins took 99 more, which is where the loop
registers' functional inputs are counted. Hold at FF stayed above the
ECO stage's 5 ps margin in both modes.

6 Changes against run 11
========================

The table compares the items of this release's work with run 11.

=========================  ================================  ====================================
item                       run 11                            run 13 and its trials
=========================  ================================  ====================================
Liberty models             one model a corner, outputs 9.4   early and late models, within 0.1 ps
                           to 34.4 ps optimistic for hold    of flat at every port on run 11's
                                                             views (run 12); not built on run 13
scan-input hold buffers    1,941 (1,137 on loop registers)   882 (run 13)
detailed route memory      47.8 GB, 48.9 GB resident         47.8 GB, 48.9 GB resident (run 13);
                                                             26.8 GB at a fifth of the first pass
                                                             with another allocator (trial 13a)
ECO stage                  not in the flow                   in the flow; setup by the resizer's
                                                             swaps, which lost the wires of 6 nets
                                                             (run 13); by the stage's own swaps,
                                                             all wires kept (copy of run 13)
=========================  ================================  ====================================

7 Router memory with another allocator
======================================

The detailed route's memory was traced to the router's own heap in run 12,
where the C library's allocator kept 229 thread heaps. Trial 13a ran the
first pass of run 11's detailed route again on run 11's global-route
database with 6 threads, with the jemalloc allocator of the system
(``LD_PRELOAD`` of libjemalloc.so.2, freed pages returned after 1 s),
beside the tree stage and global route of run 13. It was stopped at half
of the first pass, when run 13 started its own detailed route. The
router's own count is given below against run 11's route, in GB.

================================  =========  =========
point                             run 11     trial 13a
================================  =========  =========
pin access                        7.0 min    4.4 min
after track assignment            4.2        1.8
10% of the first pass             15.6       13.6
20%                               29.6       26.8
30%                               34.3       8.9
40%                               34.5       22.9
50%                               37.1       34.0
time to 50%                       16.5 min   14.3 min
================================  =========  =========

With this allocator the memory falls back to 8.9 GB between two groups of
workers and climbs again within the next, so the router's data is live
while a group of workers runs, and the C library's allocator keeps the
freed part for good. The peak of a whole first pass was not reached in the
trial, and a figure under 40 GB is not shown. The allocator is not part of
the flow.

8 Not run
=========

The sign-off run of commit 869b229 was stopped before its verdict. The
release run and ``make handoff`` on run 13's final database were stopped
before they ended, and ``make handoff-fault`` was not run, because the
database has six open nets. The stage's own swaps (commit 67fa8bd) were
then built with finishing and the sign-off run in run 14 (section 9).

9 Run 14: the stage's own swaps in the whole build
==================================================

Run 14 is ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 14"`` of
commit cb367e6 in run 13's clone. The stage keys found every stage up to
the detailed route unchanged by content, so it built the ECO stage,
finishing and the sign-off run on run 13's routed database. The stage
took 74 s of extraction and 913 s of timing, repair and fill, and
finishing 415 s. It swapped one cell and kept every wire::

    before     func   SS          -0.5      19.1       0       0       0
    after      func   SS          31.2      19.1       0       0       0
    after      func   FF          84.3       8.8       0       0       0
    cells swapped            1
    nets routed again        0
    swapped _209102_ OR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_SL

The sign-off run passed, and every own check passed beside it, the wire
check among them::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.031197 ns (at least 0), capture_slots[429]_reg/QN to u_filter.compare_match[20]_reg/D
    setup/func/TT  0.074575 ns (at least 0), scan_lockup_0_906/Q to fifo_word[129]_reg/SI
    hold/func/FF   0.008839 ns (at least 0), u_trace_fifo.read_pointer[4]_reg/QN to u_trace_fifo.u_slice3.u_macro/raddr_in[4]
    drop/VDD       1.4377 % (at most 2), 10.1 mV at clkgroup_208 (273.564, 55.89)
    drop/VSS       1.8003 % (at most 2), 12.6 mV at clkgroup_204 (273.564, 27.54)
    PASS eco wires: all 128601 kept nets have their routed wires

The table compares run 14's sign-off figures with run 11's.

=====================================  ===========================  ===========================
class                                  run 11                       run 14
=====================================  ===========================  ===========================
setup, func, SS / TT / FF              +28.6 / +76.6 / +86.1 ps     +31.2 / +74.6 / +84.3 ps
hold, func and shift, worst            +7.9 ps at FF                +8.8 ps at FF
clock slew at TT                       26.8 ps                      25.3 ps
IR drop, VDD / VSS                     1.44% / 1.79%                1.44% / 1.80%
power                                  119.8 mW                     119.8 mW
placed cells                           129,778                      128,741
hold buffers, of cell area             4,969, 1.91%                 3,923, 1.51%
SLVT share                             7.98%                        8.09%
=====================================  ===========================  ===========================

The run wrote its figures to runs/signoff.csv, which now holds run 14's,
and the clock report rewrote scripts/clock_groups.rst. Run 14 is not
release 1.3: its stages up to the detailed route come from run 13's
invocation of commit 869b229, whose flow files up to that stage equal
cb367e6's, and the release run was not run on it. ``make handoff HANDOFF_RUN="run 14"`` built the views from its final
database in a second clone (``HANDOFF_DB_DIR`` naming run 14's results
folder) and every check passed::

    PASS 963 signal pins (846 north, 117 west) and 2 supply pins match 965 netlist ports and 967 GDS labels
    PASS func: navelwort_trc.func.sdc reads without a warning, clocks apb_pclk core_clk trace_clk
    PASS SS models never optimistic and at most 5.0 ps pessimistic against flat at every port
    PASS TT models never optimistic and at most 5.0 ps pessimistic against flat at every port
    PASS FF models never optimistic and at most 5.0 ps pessimistic against flat at every port

``make handoff-fault`` then failed each check on its broken copy::

    FAIL LEF pin trace_ready_n is no port of the netlist
    FAIL TT setup trace_valid: model 425.8 ps, flat 475.8 ps, 50.0 ps pessimistic, over 5.0
    FAIL TT hold trace_valid: model 135.8 ps, flat 132.8 ps, 3.0 ps optimistic
    FAIL func: Warning 366: navelwort_trc.func.sdc line 86, port 'trace_ready_n' not found.

.. image:: run14_layout.png

