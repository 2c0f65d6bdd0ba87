.. ----------------------------------------------------------------------
.. run06_closure_trial.rst  Closure changes judged up to global route
.. ----------------------------------------------------------------------

=================================================
Run 6: closure changes judged up to global route
=================================================

1 What changed and why
======================

Run 5, the first routed block, ended its sign-off run with SIGNOFF FAIL on
setup, hold in shift, slew, clock slew, skew and IR drop. Run 6 carries a
fix for each class at its cause and was built from synthesis to global route
in ``build/run06``, where each change was judged before any detailed route.
The changes are listed below with the evidence that led to each.

- The APB register read selects among about 1,500 register flops. It now
  takes two registered steps in the core half of the bridge, and the
  acknowledge toggle leaves one core cycle later. An APB access still takes
  five apb_pclk cycles in the bench.
- The admission review's five findings are fixed in the packer, the coder
  and the trace FIFO, with the rules settled in the interface
  specification, the reference model and the bench (design review rows A1
  to A5).
- The wire estimate used in every stage's repair was fitted to run 5's
  sign-off extraction (section 2).
- The power grid was rebuilt from a drop budget (section 3).

2 Estimated against extracted delay
===================================

Run 5's global route estimated +1.2 ps of setup slack at SS where the
sign-off's extraction gave -50.0 ps. The 400 worst extracted setup paths of
run 5 were timed both ways on the same cells, with the global-route
database and its estimate, and with the final database and the sign-off's
SS extraction.

====================================  ===============  ==============
error (estimated - extracted, ps)     mean / sd        nine worst
====================================  ===============  ==============
platform's layer parasitics           +0.8 / 14.5      +44.9
fitted layer parasitics               -5.6 / 12.0      +24.5
====================================  ===============  ==============

The layers' resistance and capacitance per um were within about 10% of the
extraction. The error came from four other places.

- The extraction lumps a long straight wire's coupling on its far node, so
  its wire delay is 1.18 to 1.24 times that of a distributed line with the
  same R and C. The fitted file carries that factor in the resistance of
  M3, M6 and M7.
- The APB response bus ran as parallel wires of about 100 um on M6 with
  0.274 fF/um, against the layer's 0.176, most of it coupling to the
  neighbours. The RTL change above moves the select away from that path.
- The clock trunk is routed with double spacing and extracts at 0.73 times
  the estimated capacitance, so the estimate's clock is about 45 ps slow
  on both launch and capture. What is left in slack is -4.8 +- 6.9 ps.
- Detailed routes are 4.5% longer than the global routes, and move wire
  from M2 to M4.

The fitted values are in ``flow/wire_rc.tcl``, which the flow reads as its
layer parasitics file in every stage. The estimate still reads -5.3 ps on
the endpoint that extracted at -50.0 ps, so the 40 ps setup margin of the
tree stage stays.

3 Power grid
============

The grid was redesigned from a 14 mV budget per rail (block specification,
section 12). On a copy of run 5's final database with its supply wiring
rebuilt by the new grid script, the sign-off's ir check read 1.14% on VDD
and 1.72% on VSS, against 10.05% and 9.72% with run 5's grid. VSS is limited
by the spreading current from the bumps to the FIFO macros in the
south-east corner, where no VSS bump lies within 36 um of the east edge.

4 Scan order and hold buffers
=============================

Run 5 held 13,468 hold buffers, 5.13% of its cell area, and
``make hold-budget`` on its final database with the sign-off's FF
extraction sorted them as follows.

==============================  =====  =======  =========  =========
path class                      mode   buffers  area um2   cell area
==============================  =====  =======  =========  =========
scan inputs                     shift  9,895    721.3      3.77%
register data pins              shift  306      22.3       0.12%
macro inputs                    func   1,249    91.1       0.48%
paths from input ports          func   1,265    92.2       0.48%
register data pins              func   753      54.9       0.29%
all                                    13,468   981.8      5.13%
==============================  =====  =======  =========  =========

The chains were stitched by location before the tree, so a step often ran
from an early leaf to a late one. A step inside one leaf net needed a hold
buffer in 30 of 4,817 cases, against 6,598 of 14,536 steps between leaf
nets. The tree stage now reorders each chain by leaf net and arrival before
its hold repair (``flow/scan_order.tcl``), keeping each lockup latch with
its neighbours and each synchronizer's two stages. In a trial on run 6's
placement the tree and shift steps then needed 5,583 hold buffers against
12,981, 936 of them on scan inputs against 9,188, and the scan wire fell
from 104,176 to 48,677 um. The shift simulation and the new chain trace
pass on the reordered chains.

5 Clock groups
==============

The group builder measured the nominal latency once, before it built its
roots, and the roots' long wires then made the nominal 38.8 ps later, which
accounts for the whole difference between the builder's offsets and the
clock report's in run 4. The derates moved the macro groups by about 5 ps,
and loading both corners changed nothing. The tree stage's own repair then
resized 15 tree buffers and moved the groups by up to 51 ps. The builder now
reads latency as the report does and reads the nominal again every round,
drives each group root from its own buffer at the source net, builds the
FIFO macro clock pins at the nominal, splits every leaf of more than 16
registers, and holds the tree during the stage's repair. The slow leaf of
run 5's clock slew, 21 registers under one BUFx12 at the corner of their
spread, is one of the split leaves.

6 ECO stage
===========

The new stage (``make eco``) reads the routed database, extracts it,
repairs slew, capacitance, fanout and hold in the shift mode, then the
functional mode, then the shift mode again, legalizes only the new and
resized cells and routes the changed nets. On a copy of run 5's routed
database the repairs added 981 buffers and resized 249 cells, and on
estimates of the 1,662 changed nets the slew misses fell from 3,833 to 0
and shift hold at FF rose from +0.3 to +15.0 ps. Setup repair stopped the
session with ODB-0445 and is left off. The incremental route took up the
whole block: its track assignment covered about 1.37 million wires, and
its first iteration grew like the full detailed route's. A first trial was
stopped at 21.6 GB, and a second, run beside run 6's global route with a
guard at 40 GB, at 42.0 GB in the first iteration. The stage therefore
needs the whole machine like the detailed route, and no trial has yet
completed it, so its routed figures and its DRC count are not known.

7 Global route
==============

Run 6 was built from synthesis to global route at commit 42ad77d's flow
(RTL of commit 24cf2d2) in a scratch folder, with the new grid, the fitted
wire estimate, the new tree builder and the scan order. Stage times were
floorplan 74 s, global placement 549 s, placement 143 s, tree stage 511 s,
shift step 1,282 s and global route 787 s. The global route ended with no
overflow::

    M2  50.82%   M3  48.53%   M4  34.35%   M5  18.20%   M6  19.81%   M7  3.34%
    [INFO GRT-0018] Total wirelength: 1279948 um

The tree stage's hold repair inserted 2,773 buffers, the shift step 692
and 9 port delay cells, and the global route's repair 287, so the block
holds about 3,760 hold buffers against 13,468 in run 5, and 128,594 cells
in all after the global route. Hold was met at the 15 ps margin. The
flow's setup repair ended with one violating endpoint, -159.5 ps at
trace_data[21]_reg/SI, whose data comes from the lockup latch
scan_lockup_15_401 on core_clk over a long wire. The flow's SDC leaves
scan_en free, so this scan-only step between the two unrelated clocks is
timed there; the sign-off's functional mode holds scan_en low and the shift
mode times it at 10 ns. Its wire was not shortened and is an open item for
the next run. The other estimated setup figures, the clock report on this
database and the cell check were started but not read before this record
was written.

8 Not run
=========

Run 6 was not routed, so nothing here has been extracted or judged by the
sign-off. The ECO stage has not completed on any database.
