.. ----------------------------------------------------------------------
.. run04_route_memory.rst  Raised FIFO macros, route out of memory
.. ----------------------------------------------------------------------

==================================================
Run 4: raised FIFO macros, route out of memory
==================================================

1 What was run
==============

Run 4 took the RTL of commit 0c219ba through the flow of commit 2598ecb:
the upper FIFO macros 32 nm higher on the M4 tracks, one tree leaf for each
FIFO clock pin, and the scan enable's buffer tree in the shift step. It ran
with 8 threads through global routing, and detailed routing was killed in
its second iteration. A second detailed route of the same database, with
nothing beside it, had not finished its first iteration when this record
was written, and it gave no result.

2 Clock tree
============

The tree stage's clock report (placement parasitics, no derates) gave the
figures below, against the plan of the specification's clock section.

=========================  ==========  ==========  ==========
figure                     SS          TT          FF
=========================  ==========  ==========  ==========
core_clk insertion         325.2 ps    254.3 ps    217.3 ps
core_clk skew              91.4 ps     79.7 ps     74.0 ps
trace_clk skew             96.8 ps     84.1 ps     77.1 ps
outbound macros, plan      -95.9, -70  -77.9, -55  -69.3, -48
inbound macros, plan       -57.0, -70  -49.4, -57  -46.5, -52
outbound loop, plan        -29.5, -30  -19.8, -21  -14.9, -17
inbound loop, plan         -13.9, -30  -5.9, -20   -1.7, -15
=========================  ==========  ==========  ==========

A FIFO read clock with a leaf of its own brought the core_clk skew at SS
from 123.0 to 91.4 ps, still over the 80 ps limit, and trace_clk skew stays
at 96.8 ps. The outbound macros are 26 ps earlier than planned at SS and
the inbound loop 16 ps later, so the report fails those two groups. The
outbound loop and the inbound macros are within 15 ps of their plan.

3 Repair and size
=================

===========================  ======================================
step                         result
===========================  ======================================
setup after the tree         292 endpoints, ended at +3.1 ps
hold after the tree          8,065 endpoints, 11,609 buffers, -27.5 ps
                             left against the 15 ps margin
scan enable                  1,053 buffers in 11 nets
shift hold                   -227.5 ps, 1,083 buffers, ended at +15.0 ps
setup after global route     173 endpoints, ended at +1.2 ps
hold after global route      715 endpoints, 776 buffers, ended at the
                             margin
===========================  ======================================

At the tree stage the block held 135,718 standard cells of 19,079 um2, with
12,692 hold buffers (4.85% of cell area, limit 8%), 7.89% SLVT cells (limit
28%) and 56.25% utilization (``make check-cells`` run on 4_cts.odb).

4 Global route
==============

Global routing gave no overflow, and the scan enable no longer shows as a
large net.

=====  ========  ========
layer  usage     overflow
=====  ========  ========
M2     53.58%    0
M3     44.62%    0
M4     37.42%    0
M5     17.01%    0
M6     18.62%    0
M7     2.03%     0
=====  ========  ========

Total wire length was 1,301,424 um over 135,603 nets.

5 Detailed route
================

No pin was off the routing grid, so the FIFO fix holds. The first iteration
ended with 63,306 violations after 35 minutes. The second iteration was
killed by the kernel::

    Command terminated by signal 9
    Elapsed time: 1:05:18[h:]min:sec. CPU time: user 29541.91 sys 380.60 (763%). Peak memory: 45552400KB.

The router's own peak was 45.5 GB at 135,600 nets with 8 threads, and three
clock report sessions and a cell check that ran beside it took the rest of
the machine's 47 GB. Detailed routing must run with nothing beside it at
this size, and even then it leaves little room, so fewer threads or a
smaller design are the safer course.

6 Next run
==========

The next run routes with nothing beside it, then runs the finishing stage,
the clock report on the routed block and the whole sign-off run.

The tree's latencies at SS show where the skew comes from. On core_clk the
bulk of the registers lies between 280 and 360 ps, and 1,878 registers of
the inbound banks' entries lie between 360 and 370 ps, under the upper nets
that the group roots load with their long input wires. On trace_clk the
registers lie between 160 and 190 ps, one prefetch register hangs on an
upper net at 138 ps, and the four FIFO read clocks arrive at 214 to 235 ps
even on leaves of their own, because a macro clock pin at the end of a
leaf's wire is slow. The tree stage should therefore give each group root
a driver at its source net, so that the long wire no longer loads the upper
net, and build the FIFO clock pins like a group with an offset of zero.
