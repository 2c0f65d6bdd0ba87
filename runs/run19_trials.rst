.. ----------------------------------------------------------------------
.. run19_trials.rst  Run 19, trials on run 18's databases
.. ----------------------------------------------------------------------

=========================================
Run 19: trials on run 18's databases
=========================================

1 What was run
==============

Run 19 is two trials, each on a copy of a database of run 18's flow in a
build folder of its own, with the flow of commit 562d0b1 and one change.
No sign-off ran, and neither change is in the flow.

=====  ==================================  =================================
trial  input                               what changed
=====  ==================================  =================================
19a    run 18's build up to the shift      global-route layer adjustments,
       step (``4_cts.odb``)                global and detailed route
19b    a CI build's floorplan of the same  global placement without the
       commit                              routability loop
=====  ==================================  =================================

2 Trial 19a: global-route layer adjustments
===========================================

Run 18's detailed route took 3 h 48 min of the 6 h 50 min of its
``make signoff``. Its first pass left 56,786 violations, 38,078 of them on
M2, where the global route had used 51% of the resource and M5 to M7 only
17%, 20% and 3%. The platform sets one adjustment of 0.25 on M2 to M7 at
the floorplan. Trial 19a moved wires from M2 and M3 to the upper layers,
to see whether fewer first-pass violations shorten the route. The
global-route stage's first script set the adjustments below before
routing. Global routing and its repairs ran as in the flow, and detailed
routing with 6 threads, as the flow sets.

::

    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.15

2.1 Global route
----------------

The global route needed nine extra rounds to remove overflow and ended
with none. Demand moved as planned, and the wire grew by 1.3%.

=========  ====================  ====================
layer      run 18 usage          run 19 usage
=========  ====================  ====================
M2         488,483 (51.4%)       366,730 (58.2%)
M3         641,696 (48.0%)       574,270 (51.6%)
M4         348,660 (33.9%)       422,039 (41.1%)
M5         168,163 (16.9%)       248,056 (22.4%)
M6         89,248 (19.9%)        130,564 (26.4%)
M7         14,965 (3.3%)         27,164 (5.4%)
wire       1,270,309 um          1,286,983 um
=========  ====================  ====================

The stage's repairs ended at the same slack. Before repair the worst setup
slack at the global-route estimate was -7.8 ps against run 18's -4.0 ps,
and the repair added 243 hold buffers against 186. The stage took 1,554 s
against 952 s: the global route itself 288 s against 51 s, and the timing
repair 421 s against 250 s.

===================================  ============  ============
figure after the global-route stage  run 18        run 19
===================================  ============  ============
setup slack at SS, after repair      +40.1 ps      +40.1 ps
hold slack, after repair             +15.0 ps      +15.0 ps
standard cells                       129,535       129,652
standard cell area                   19,008.5 um2  19,019.5 um2
===================================  ============  ============

2.2 Detailed route
------------------

The first two passes left a fifth to a quarter fewer violations, and M2
eolKeepOut markers fell from 19,656 to 15,552 in the first pass. The passes
took as long as run 18's, and the router's memory peaked at the same
47.7 GB::

    [INFO DRT-0199]   Number of violations = 45186.
    [INFO DRT-0267] cpu time = 05:18:51, elapsed time = 00:56:02, memory = 44649.11 (MB), peak = 45753.61 (MB)
    [INFO DRT-0199]   Number of violations = 7775.
    [INFO DRT-0267] cpu time = 06:44:41, elapsed time = 01:10:47, memory = 45127.86 (MB), peak = 47741.14 (MB)

=====================  ====================  ====================
pass                   run 18                run 19
=====================  ====================  ====================
first, violations      56,786                45,186
first, time            51 min                56 min
second, violations     10,721                7,775
second, time           69 min                71 min
peak memory            47.8 GB               47.7 GB
=====================  ====================  ====================

The time of a pass did not follow its count of violations. The route was
stopped after the second pass, 7 min behind run 18's. With the slower
global route it was 17 min behind, which the passes left would have had to
make up, and the first two had not been any shorter.

2.3 Decision
------------

The adjustments stay out of the flow. They cut violations but not the
route's time or memory, and they lengthen the global-route stage by 10
min. The route's length remains an open item with route_memory. The
global-route database and the router's log of the trial are in the trial's
build folder only.

3 Trial 19b: global placement without the routability loop
==========================================================

In two CI runs the global_placement command took 785 and 912 s against
628 s in run 18's flow, and in the second, beside other work, the routability
loop took about 320 s by the log's progress. Its twelve rounds each went
back to a snapshot, the loop ended at the ninth round's placement, and it
added 0.68% of area by inflation. Trial 19b ran global placement and the
placement stage with the routability loop left out
(``GPL_ROUTABILITY_DRIVEN`` 0), on the synthesized netlist and floorplan
of a CI build of commit cd77f1d, whose inputs are run 18's. Nothing else
ran on the machine.

=====================================  ============  ============
figure of global placement             run 18        trial 19b
=====================================  ============  ============
iterations                             1,553         438
final HPWL                             738,824 um    738,538 um
timing-driven area                     +4.29%        +4.32%
global_placement command               628 s         575 s
user CPU time of the step              1,593 s       1,152 s
global placement stage                 706 s         684 s
=====================================  ============  ============

Without the loop the placement took 53 s less than run 18's, which had two
CI runs beside it. The loop is therefore not where CI's time goes. The
three runs wrote the same placed database (its hash begins 7ba332ae), so
the spread from 628 to 912 s is not in the work done, and its cause was
not traced. The trial was stopped in the placement stage, so its effect on
routing was not measured. The loop stays in the flow.
