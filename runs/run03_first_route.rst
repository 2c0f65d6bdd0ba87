.. ----------------------------------------------------------------------
.. run03_first_route.rst  Clock tree, global route and a stopped route
.. ----------------------------------------------------------------------

==================================================
Run 3: clock tree, global route, stopped route
==================================================

1 What was run
==============

Run 3 took the RTL of commit 0c219ba through the whole flow for the first
time, with the tree stage of commit e43eec8: the macro clock pins taken off
before the tree and hung on the register tree after it, the four scheduled
groups built bank by bank, setup and hold repair in the functional mode, and
a shift step with hold repair under the shift SDC. The flow ran with 8
threads. Detailed routing stopped in its first iteration, so the run has no
routed database.

2 Clock tree
============

The tree uses SLVT BUFx12 on the M5 wire model. The tree stage's clock
report (``make clock-measure``, placement parasitics, no derates) gave the
figures below.

==========  ==================  ==============  =================
corner      core_clk insertion  core_clk skew   trace_clk skew
==========  ==================  ==============  =================
SS          324.9 ps            123.0 ps        101.0 ps
TT          252.7 ps            99.4 ps         84.8 ps
FF          214.8 ps            86.6 ps         76.7 ps
==========  ==================  ==============  =================

Insertion meets the 350 ps limit, and skew misses the 80 ps one at SS. The
bulk of the core_clk registers lies between 280 and 362 ps at SS. Fifteen
coder registers hang on an upper net of the tree at 240 ps, and the late end
is the inbound bank 3 entries at 362 ps, under upper nets that also feed
the group roots' long input wires. On trace_clk all four FIFO read clocks
had taken one leaf, at 238 to 261 ps against 160 ps for the trace
registers.

The groups came out as follows at SS against the targets of the plan.

================  ========  ========  =========
group             target    achieved  builder
================  ========  ========  =========
outbound macros   -70 ps    -91.0 ps  -69.6 ps
inbound macros    -70 ps    -53.3 ps  -59.7 ps
outbound loop     -30 ps    -53.9 ps  -25.6 ps
inbound loop      -30 ps    -28.4 ps  +7.3 ps
================  ========  ========  =========

The builder's own figures (derated, before repair) differ from the clock
report's, because setup and hold repair and the shift step come after it.
The first two builder versions, a head buffer on each cluster with delay
trims and then a head on any nearby tree net, swung between moves and never
settled. The bank-by-bank subtrees kept the spread inside a bank to 11 to 18
ps, but roots that share an upper net move each other, and the late inbound
loop roots had no earlier net within reach.

3 Repair and size
=================

Setup repair after the tree started from -88 ps at clock-gate enables of
the rule registers and ended at +9.6 ps. Hold repair in the functional
mode found 8,179 endpoints, nearly all scan inputs, and inserted 11,611
buffers, leaving -23.3 ps against its 15 ps margin. The shift step found
shift hold at -219.4 ps and inserted 887 buffers to reach its margin.

===========================  =================
figure (4_cts.odb)           value
===========================  =================
standard cells               134,483
cell area                    18,927 um2
hold buffers                 12,498, 4.81%
SLVT share                   7.96%
utilization                  55.86%
===========================  =================

4 Global route
==============

Global routing gave no overflow on any layer.

=====  ========  ==================
layer  usage     overflow
=====  ========  ==================
M2     53.86%    0
M3     45.02%    0
M4     37.48%    0
M5     16.78%    0
M6     18.64%    0
M7     1.70%     0
=====  ========  ==================

Total wire length was 1,304,247 um over 135,388 nets. The repair after
global routing ended at +2.0 ps of setup slack.

The first global route warned about one net::

    [WARNING GRT-0281] Net scan_en_buffered has a large fanout of 19442 terminals.

The scan enable is under case analysis in both SDC files, and the resizer
passes over a constant net, so it had no buffer tree. The shift step now
lifts the case for repair_design, which inserted 1,047 buffers in 10 nets,
and the second global route above is the one with the tree.

5 Detailed route
================

Detailed routing stopped in its first iteration::

    [WARNING DRT-0418] Term u_trace_fifo.u_slice1.u_macro/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_trace_fifo.u_slice1.read_data\[27\] in worker of routeBox ( 247380 31920 ) ( 251370 35910 ).

Only the two upper FIFO macros (slices 1 and 3) were affected, with 204
terms each off the grid. A macro is 28 um high, which is no multiple of the
48 nm M4 pitch, so stacking it flush on the lower macro moved its M4 pins
off the tracks that the lower macro's pins lie on. The upper macros now stand
32 nm higher (commit 2598ecb).

6 Next run
==========

The next run takes the raised FIFO macros, the buffered scan enable and
one leaf for each FIFO clock pin through to GDS. It keeps the group builder
as it is, so the skew and the groups' misses above are expected again.
Left for a later run are the roots' placement near their source nets, so
that the long wires do not load the upper nets, and the fifteen coder
registers on an upper net.
