.. ----------------------------------------------------------------------
.. run19_route_layers.rst  Run 19, global-route layer adjustments trial
.. ----------------------------------------------------------------------

===========================================================
Run 19: global-route layer adjustments on run 18's tree
===========================================================

1 What was run
==============

Run 18's detailed route took 3 h 48 min of the 6 h 50 min of its
``make signoff``. Its first pass left 56,786 violations, 38,078 of them on M2,
where the global route had used 51% of the resource and M5 to M7 only 17%,
20% and 3%. The platform sets one adjustment of 0.25 on M2 to M7 at the
floorplan. Run 19 tried to move wires from M2 and M3 to the upper layers,
to see whether fewer first-pass violations shorten the route.

Run 19 is a trial on a copy of run 18's build up to the shift step
(``4_cts.odb``), with the flow of commit 562d0b1 and one change: the
global-route stage's first script set the adjustments below before
routing. Global routing and its repairs ran as in the flow, and detailed
routing with 6 threads, as the flow sets. No sign-off ran, and the change
is not in the flow.

::

    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4 0.25
    set_global_routing_layer_adjustment M5-M7 0.15

2 Global route
==============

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

3 Detailed route
================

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

4 Decision
==========

The adjustments stay out of the flow. They cut violations but not the
route's time or memory, and they lengthen the global-route stage by 10
min. The route's length remains an open item with route_memory. The
global-route database and the router's log of the trial are in the trial's
build folder only.
