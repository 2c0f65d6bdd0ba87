.. ----------------------------------------------------------------------
.. run15_release.rst  Run 15, release 1.3 build from an empty folder
.. ----------------------------------------------------------------------

=================================================
Run 15: release 1.3 build from a clean checkout
=================================================

1 What was built
================

Run 15 is one ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 15"`` of
commit d27f7bf in a fresh clone whose build folder was empty. It built
every stage from synthesis to the final database, the ECO stage included,
in one invocation, and then ran the own checks and the sign-off run. Its
flow and RTL files equal those of run 14 (commit cb367e6); the commits
since then change only documents, the recorded figures and the generated
offset table.

2 Stages
========

The stages took the times below (``build/flow/stage_times.txt``), with 8
threads and 6 in the detailed route.

==============  ==========  ==========
stage           run 11      run 15
==============  ==========  ==========
synthesis       337 s       359 s
floorplan       84 s        89 s
global place    603 s       569 s
placement       156 s       176 s
tree stage      595 s       539 s
shift step      1,632 s     1,682 s
global route    632 s       781 s
detailed route  11,797 s    10,873 s
ECO stage       --          1,004 s
finishing       463 s       383 s
==============  ==========  ==========

Up to global route the run repeated run 13: the tree stage inserted 2,813
and 80 hold buffers, the shift step 817 and global routing 193 and 5, and
the global route had no overflow at 1,279,375 um. The detailed route did
not repeat run 13's passes exactly. It ended with no violation after eight
passes (58,499, 10,851, 9,002, 290, 4, 1, 1, 0), with 1,037,662 um of
wire, in 2 h 52 min, and peaked at 47.7 GB by the router's count and
48.9 GB resident::

    [INFO DRT-0267] cpu time = 16:30:10, elapsed time = 02:51:52, memory = 40490.52 (MB), peak = 47735.85 (MB)
    Elapsed time: 3:01:12[h:]min:sec. CPU time: user 61044.53 sys 1324.68 (573%). Peak memory: 48881508KB.

The whole ``make signoff`` took 5 h 11 min from an empty folder, 37 min
of it in the own checks and the sign-off run after the final database.

.. image:: run15_layout.png

3 ECO stage
===========

With the route's extracted wires, one functional path at SS had 0.2 ps of
setup slack, under the stage's 10 ps setup margin. The stage swapped the
first cell along it to SLVT of the same size and kept every wire::

    before     func   SS           0.2      18.3       0       0       0
    before     func   FF          85.4       8.6       0       0       0
    after      func   SS          31.0      18.3       0       0       0
    after      func   FF          85.4       8.6       0       0       0
    cells swapped            1
    nets routed again        0
    swapped _209102_ OR3x1_ASAP7_75t_R OR3x1_ASAP7_75t_SL

The endpoint and the swapped cell are those of run 14. Hold at FF was
8.6 ps in both modes, above the stage's 5 ps margin, and no slew,
capacitance or fanout limit was broken, so nothing else was repaired. The
stage took 65 s of extraction and 939 s of timing, repair and fill.

4 Sign-off run
==============

The sign-off run passed, and every own check passed beside it (floorplan
check, scan shift simulation, chain trace, four-state check, clock report,
cell check, hold budget and the ECO stage's wire check)::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.031049 ns (at least 0), capture_slots[429]_reg/QN to u_filter.compare_match[20]_reg/D
    setup/func/TT  0.075706 ns (at least 0), scan_lockup_0_906/Q to fifo_word[129]_reg/SI
    hold/func/FF   0.008649 ns (at least 0), u_trace_fifo.read_pointer[4]_reg/QN to u_trace_fifo.u_slice3.u_macro/raddr_in[4]
    drop/VDD       1.4373 % (at most 2), 10.1 mV at clkgroup_208 (273.564, 55.89)
    drop/VSS       1.8009 % (at most 2), 12.6 mV at clkgroup_204 (273.564, 27.54)
    compared 128601 nets kept, 0 routed again, 0 removed
    PASS eco wires: all 128601 kept nets have their routed wires

The DRC deck ran on 87 of the die's 435 windows, as in every earlier
sign-off run. The table compares run 15's sign-off figures with run 11's
and run 14's.

=====================================  =====================  =====================  =====================
class                                  run 11                 run 14                 run 15
=====================================  =====================  =====================  =====================
setup, func, SS / TT / FF              +28.6 / +76.6 / +86.1  +31.2 / +74.6 / +84.3  +31.0 / +75.7 / +85.4
hold, func and shift, worst at FF      +7.9 ps                +8.8 ps                +8.6 ps
clock slew at TT                       26.8 ps                25.3 ps                25.8 ps
core_clk insertion / skew at SS        290.4 / 75.9 ps        290.1 / 75.9 ps        290.0 / 74.6 ps
groups against plan, worst             10.6 ps                10.8 ps                11.0 ps
IR drop, VDD / VSS                     1.44% / 1.79%          1.44% / 1.80%          1.44% / 1.80%
power                                  119.8 mW               119.8 mW               119.8 mW
placed cells                           129,778                128,741                128,741
hold buffers, of cell area             4,969, 1.91%           3,923, 1.51%           3,923, 1.51%
SLVT share                             7.98%                  8.09%                  8.09%
=====================================  =====================  =====================  =====================

The run wrote its figures to runs/signoff.csv, which now holds run 15's,
and the clock report wrote scripts/clock_groups.rst again.

5 Hold budget
=============

``make hold-budget HOLD_RUN="run 15"`` classed the buffers of run 15's
final database as follows, against run 11, the block of release 1.2.

============================  =====  =============  =============
path class                    mode   run 11         run 15
============================  =====  =============  =============
scan inputs (SI, lockup D)    shift  1,941          882
register data pins            shift  339            339
macro inputs                  func   1,134          1,049
paths from input ports        func   1,047          1,048
register data pins            func   508            605
all hold buffers                     4,969, 1.91%   3,923, 1.51%
============================  =====  =============  =============

The loop registers' 28 ps of hold uncertainty reaches only their
functional inputs, which took 1,059 buffers off the scan inputs. The
functional register data pins, where the loop registers' functional
inputs are counted, took 97 more. Run 13 held the same 3,923 buffers
but classed two more as macro inputs and two fewer as functional register
data pins. The classes come from each database's own timing, and the two
detailed routes differ.

6 Items of release 1.3
======================

The table compares each item of this release's work with run 11, the
block of release 1.2.

=========================  ================================  ====================================
item                       run 11                            run 15
=========================  ================================  ====================================
whole build                SIGNOFF PASS, without the ECO     SIGNOFF PASS, with the ECO stage, in
                           stage                             one invocation from an empty folder
Liberty models             one model a corner, outputs 9.4   early and late models, never
                           to 34.4 ps optimistic for hold    optimistic and at most 5 ps
                                                             pessimistic at every port
scan-input hold buffers    1,941 (1,137 on loop registers)   882
detailed route memory      47.8 GB, 48.9 GB resident         47.7 GB, 48.9 GB resident
ECO stage                  not in the flow                   one swap, +0.2 to +31.0 ps at SS,
                                                             every wire kept
=========================  ================================  ====================================

7 Not run
=========

The DRC deck ran on 87 of the 435 windows and not on the rest. The
ECO stage's branch that adds cells was not exercised, since the stage had
nothing to add. The release run, ``make handoff`` and ``make
handoff-fault`` ran on this build and are recorded in the release 1.3
record.
