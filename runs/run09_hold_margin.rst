.. ----------------------------------------------------------------------
.. run09_hold_margin.rst  Hold margin of 25 ps, stopped after global route
.. ----------------------------------------------------------------------

=========================================
Run 9: 25 ps hold margin, stopped early
=========================================

1 What changed
==============

Run 8 ended with three hold misses at FF (-6.0, -3.0 and -1.7 ps, the
same in the shift mode) on SI and D pins of inbound bank 2's loop
registers. Run 9 is ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run
9"`` of commit 8f6e1f5 in a fresh clone whose build folder was empty. It
built two changes to run 8 for the first time:

- the scan stitching of commit dfd3e8e, which takes core_clk's flops last
  in every chain, so that no chain leaves core_clk;
- a hold margin of 25 ps in place of 15 ps for every repair of the flow.

The run was stopped two minutes into detailed routing, because global
route showed that the margin cost far more than it bought (section 3).

2 Tree stage and global route
=============================

The margin multiplied the hold repair of the tree stage and the shift
step, as the table below shows. The scan chains are ordered by clock
arrival so that most scan inputs hold by 15 to 25 ps without a buffer,
and the wider margin put a buffer in front of nearly all of them.

==========================================  ==========  ==========
figure                                      run 8       run 9
==========================================  ==========  ==========
tree stage, endpoints under the margin      1,615       17,605
tree stage, hold buffers                    2,786       17,354
shift step, endpoints under the margin      89          864
shift step, hold buffers                    625         1,575
hold buffers at global route                --          19,350
of cell area, at global route               --          7.05%
global route, wire                          1,280,146   1,304,328
global route, overflow                      0           0
==========================================  ==========  ==========

The tree stage's repair reported::

    [INFO RSZ-0046] Found 17605 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 17354 hold buffers.

After global route, the flow's repair left setup at +40.1 ps, its margin,
and hold at +17.2 ps on its estimate, with 400 endpoints that it could not
bring to 25 ps. The new stitching's step from trace_clk to core_clk
(scan_lockup_0_906 to fifo_word[129]_reg/SI) read +82.0 ps setup at SS
and +18.8 ps hold at FF.

3 Why the margin was the wrong fix
==================================

Each endpoint's hold slack at FF on run 8's global-route database
(estimated parasitics) was set against its slack in run 8's sign-off run
(extracted parasitics). The loss between the two is given below by
endpoint class.

=====================  =========  ========  ==============  ============
class                  endpoints  max loss  loss, 99th pct  over 15 ps
=====================  =========  ========  ==============  ============
loop registers         1,572      28.3      17.8            18
macro inputs           792        20.3      18.2            56
other endpoints        37,720     24.8      11.3            144
=====================  =========  ========  ==============  ============

Every loss over 20 ps on an endpoint that ended under 25 ps was on inbound
bank 2's loop registers. The worst, t2_key_match_reg/SI, read +22.3 ps at
global route and -6.0 ps at sign-off. Its capture clock arrived 9.9 ps
later than estimated, through the group's long feed wire, and its launch
clock, on the ordinary tree, 16.3 ps earlier. The same endpoint read
+26.4 ps at run 9's global route, so with run 8's loss it would have ended
near -2 ps. The 25 ps margin thus added about 15,600 buffers to run 8's
count, nearly all on paths that did not need them, and still left the
paths that did at risk.

4 Next
======

Run 10 keeps the 15 ps margin and gives the 786 clock pins of the loop
registers 28 ps of hold uncertainty in place of the constraints' 8 ps,
for the tree stage's repair and global routing's only. A probe on run 9's
global-route database read t2_key_match_reg/SI at +26.4 ps with the
constraints and +6.4 ps with the wider uncertainty, so the repair adds
20 ps there.

5 Not run
=========

Detailed routing, finishing, the sign-off run and the own checks did not
run.
