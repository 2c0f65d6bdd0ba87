.. ----------------------------------------------------------------------
.. run12_trials.rst  Run 12, trials on run 11's databases
.. ----------------------------------------------------------------------

=========================================
Run 12: trials on run 11's databases
=========================================

1 What was run
==============

Run 12 is a set of trials on copies of run 11's databases, each in a build
folder of its own, with the flow of the commit named in each section. No
whole ``make signoff`` was run. The trials are named 12a to 12d below.

=====  ===============================  ================================  ==========
trial  input                            what changed                      commit
=====  ===============================  ================================  ==========
12a    run 11's placed database         loop hold margin, global route    701515c
12b    run 11's routed database         ECO stage, untouched block        5763abe
12c    run 11's global-route database   detailed route, first pass        --
12d    run 11's routed database, with   ECO stage with a repair to make   70619bc
       its eight longest hold chains
       removed
=====  ===============================  ================================  ==========

2 ECO stage and the router's patches
====================================

A rebuild of commit 718bfb9, the first with the ECO stage in the flow,
failed routing, drc and lvs although its detailed route ended with no
violation. The stage had extracted the routed block in the session that
then saved it, and the extraction drops the patches that the router adds
to its wires. The cause was confirmed on run 10's routed database, whose
wires held 249,430 patches before ``extract_parasitics`` and none after it
in the same session, and whose ECO output of release 1.2's flow held none.

The extraction now runs in a session of its own (``flow/eco_extract.tcl``),
and the stage reads its SPEF. A new own check, ``make eco-wires``, compares
every net that the stage did not route again with the routed database,
opcode by opcode of its wire. It fails on the old stage's output of run
10's database and on ``make eco-wires-fault`` (a block saved after its
extraction)::

    patches 249237 before, 0 after
    FAIL eco wires: 129624 of 129638 kept nets have other wires

Trial 12b ran the fixed stage and finishing on run 11's routed database.
The stage found nothing to repair (worst hold 7.9 ps at FF in both modes)
and took 75 s of extraction and 855 s of repair and fill. Its output passed
the wire check, and ``signoff run --only routing,drc,lvs`` passed on the
finished GDS::

    PASS eco wires: all 129638 kept nets have their routed wires
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  drc          3 of 3 items passed, 823 s
    PASS  routing      5 of 5 items passed, 1419 s

3 Loop hold margin on the functional inputs only
================================================

The loop registers' clock pins carry 28 ps of hold uncertainty during the
tree stage's and global routing's hold repair, and that uncertainty reached
their scan inputs too. While it is set, the scan inputs of those registers
are now taken out of the repair, and a second hold repair with the
constraints' 8 ps follows (specification, section 11.3). Trial 12a rebuilt
the tree stage, the shift step and global routing of run 11's placed
database with that change.

===========================  =========  =========
hold buffers inserted        run 11     trial 12a
===========================  =========  =========
tree stage                   3,941      2,813 + 80
shift step                   816        817
global route                 197        193 + 5
===========================  =========  =========

The budget by path class on the two global-route databases (``make
hold-budget``, placement estimates at FF) is in the specification's section
11.3: 4,969 hold buffers (1.91% of cell area) against 3,923 (1.51%), and on
scan inputs 1,950 against 877. The global route's repair ended at +15.0 ps
of hold at FF, the flow's margin, and +40.3 ps of setup at SS, as in run 11.
Hold with extracted parasitics comes from the next whole build.

4 Detailed routing memory
=========================

Run 11's detailed route grew from 4.4 GB after track assignment to 45.3 GB
at the end of its first pass and peaked at 47.8 GB by its own count (48.9
GB resident), with 6 threads. Trial 12c ran the first pass of the same
route on run 11's global-route database with 6 threads, beside other
trials, and stopped it at 20 to 40% of that pass. Run 11's route used the
memory below at each tenth of its first pass::

    10%  15.6 GB     40%  34.5 GB     70%  38.6 GB    100%  45.3 GB
    20%  29.6 GB     50%  37.1 GB     80%  43.2 GB
    30%  34.3 GB     60%  38.1 GB     90%  43.8 GB

A debugger attached to the router showed where the memory is. Each routing
worker allocates one grid graph of 180 to 190 MB (``FlexGridGraph::initGrids``)
and frees it when it ends, so that about one graph a thread is resident. At
a tenth of the ECO route's first pass (section 5) the main heap held 11.6 GB
and 229 thread heaps 14.3 GB, while the graphs took 1.4 GB. The growth is
the router's own data, which grows with every worker that ends and stays
through the later passes. It grows at the same rate when the workers keep
every routed wire and route almost nothing (19.5 GB at 10% and 45.2 GB at
30% of a first pass in the router's rip-up mode 3 on run 11's routed
block), so it follows the number of workers, not the routing done.

Three changes were tried, each against that cause.

==========================================  ==============  =====================
attempt                                     memory at 20%   result
==========================================  ==============  =====================
none (run 11)                               29.6 GB
freed blocks returned at once               28.2 GB         no material change
(``MALLOC_MMAP_THRESHOLD_``)
two allocator arenas                        --              pin access took twice
(``MALLOC_ARENA_MAX``)                                      as long, stopped
tracks in the preferred direction only on   27.8 GB         graph 135 MB, no
M3 to M7                                                    material change
==========================================  ==============  =====================

None of them brings the peak near 40 GB, and none was adopted. The figure
stands at 47.8 GB (run 11) with 6 threads, and the detailed route needs the
whole machine with swap space as a guard. The size of the router's
workers, which sets their number, is fixed in the router's own schedule of
passes, and a full route stepped pass by pass with larger workers was not
tried.

5 ECO stage with a repair to make
=================================

``make eco-trial`` wrote a copy of run 11's routed database without its
eight longest hold buffer chains (59 buffers, seven or eight a chain, all on
shift paths), with each chain's load joined again to the net that fed it.
The eight joined nets keep their global routes and lose their wires. Trial
12d put that copy in place of a build's routed database and ran the ECO
stage and finishing on it with 6 threads. The router's own schedule rips up
and routes every net again in its first passes, so the stage now steps the
route: a first pass in rip-up mode 3 routes the nets without wires and
keeps the other wires, and violation-only passes follow until none is left.
The stage's report gave::

    before     shift  FF         990.6     -56.2       0       0       0
    after      func   SS          28.5      14.4       0       0       0
    after      func   FF          86.7       7.9       0       0       0
    after      shift  SS         982.6      17.6       0       0       0
    after      shift  FF         990.6       7.9       0       0       0
    cells added              47
    nets open at the start   8
    nets routed again        94
    route violations         0

=================================  ==========================================
figure                             trial 12d
=================================  ==========================================
hold repair                        47 buffers, shift hold -56.2 to +7.9 ps
                                   at FF with extracted wires
legalization                       the 47 new cells only, 86.5 um in all,
                                   3.0 um at most
route passes                       714, 33, 2 and 0 violations, in 36.3,
                                   33.0, 3.0 and 0.4 min
stage wall time                    78 s extraction, 6,127 s repair and route
peak memory                        47.7 GB by the router's count, 48.9 GB
                                   resident, 8 GB of it in swap
wires kept                         129,532 nets compared, 627 of them routed
                                   again by the violation passes
=================================  ==========================================

The stage repairs, legalizes the new cells alone and routes the open and
changed nets, but it does not leave the rest of the routing as it was:
the violation passes routed 627 untouched nets again (0.48%), and
``make eco-wires`` fails on its output::

    compared 129532 nets kept, 94 routed again, 0 removed
    patches 249172 before, 249308 after
    FAIL eco wires: 627 of 129532 kept nets have other wires

Its memory is that of a full detailed route, because every pass visits
every worker of the block (section 4), and it does not fit the machine
without swap.

Finishing then ran on the repaired copy, and ``signoff run --only
slack,electrical,routing,drc,lvs`` passed on it, with setup +28.5 ps and
hold +7.9 ps worst over both modes and three corners::

    PASS  lvs          7 of 7 items passed, 263 s
    PASS  drc          3 of 3 items passed, 518 s
    PASS  electrical   19 of 19 items passed, 610 s
    PASS  slack        48 of 48 items passed, 611 s
    PASS  routing      5 of 5 items passed, 1220 s
    figures: wire_length_um=1.0383e+06 period_ns=1 setup_slack_ns=0.028544 hold_slack_ns=0.007929

6 Not run
=========

No whole ``make signoff`` was run, so the sign-off figures of the changed
flow, the hold budget of a release build, and the ECO stage inside a whole
build come from the next run.
