.. ----------------------------------------------------------------------
.. run01_trial_placement.rst  First full-size run through placement
.. ----------------------------------------------------------------------

====================================
Run 1: trial synthesis and placement
====================================

1 What was run
==============

Run 1 took the whole RTL as it stood before the packer's admission change
(DICT_DEPTH 16, bank queues of 8, tracker files not yet committed) through
the project's synthesis script, the floorplan, power grid, scan swap and
stitching, global placement, repair_design and detailed placement, with
8 threads and the functional SDC. It was the first count of cells (design
review R11) and fixed the outline in the flow settings.

2 Size
======

The first synthesis gave three times the plan's cell count.

===========================  ===========  ========
figure                       run 1        plan
===========================  ===========  ========
synthesized cells            141,243      45,000
synthesized cell area        18,511 um2   7,000
flops                        19,993       12,800
placed standard cells        137,925      48,000
growth, placed/synthesized   0.98         1.2
SLVT share (placed)          10.2%        28% max
===========================  ===========  ========

Growth came out below 1 because the placer removed 16,578 of ABC's buffers
and placed 9,750 again, and no tree or hold buffers exist yet. The flops
by unit were tracker 9,226 (inbound banks 5,848, outbound 2,454, mostly the
bank queues and per-entry state), dictionary coder 2,235, rule registers
1,416, packer 1,279 and filter 805. The design was then cut where the
function allows it: DICT_DEPTH went to 8, the lowest the specification
allows, and the bank queues back to the 4 entries of the plan, because the
queue analysis in the specification (section on tracker capacity) shows that
no practical depth removes drops at critical load. The size miss against
48,000 cells stays open; its causes are the 64 address compares of the
filter, the coder's four-slot intra-cycle forwarding, and the tracker's
per-bank queues and entry flops.

3 Outline and placement
=======================

The die is 303.48 x 151.74 um (core 294.84 x 147.42 um, 546 rows), which
gives 52.0% starting utilization with the scan-swapped cells and the
macros. The layout below is the detailed placement: the three tag-table
macro pairs along the south edge with their channels, and the FIFO macros in
two columns at the south-east corner.

.. image:: run01_placement.png

4 Timing
========

Placed timing at SS with ideal clocks, before any setup repair:

=========  =========  =========  =========
clock      WNS ps     TNS ns     failing
=========  =========  =========  =========
core_clk   -68        -18.4      990
trace_clk  met        0          0
apb_pclk   met        0          0
=========  =========  =========  =========

The failing core_clk endpoints were in the tracker (outbound bank 0 620,
inbound banks 342) and a few in the packer and the coder's address table.
The worst path runs 17 levels from the outbound bank's T2 valid flag into a
bank queue entry::

    u_tracker.u_outbound_bank0.t2_valid_reg/QN (SDFHx1)       124.9  124.9 ^
    place29867/Y (BUFx5, fanout 32)                             70.0  527.9 v
    place27923/Y (BUFx3, fanout 30)                             61.0  875.3 v
    u_tracker.u_outbound_bank0.u_queue.entries[510]_reg/D            1002.8 ^
    data required time                                                934.9
    slack (VIOLATED)                                                  -67.9

This is the write-port reservation fanning out to the queue's shift enables.
The 4-entry queues of the next run shorten it. The -68 ps misses the trial
target of -50 ps by 18 ps before any repair.

5 Failures and fixes
====================

- The floorplan stopped in macro placement (STA-0562, an empty
  set_max_delay -from). The scan swap deletes each flop and creates its
  twin, and the timer emptied every exception that named a deleted flop.
  The scan swap script now clears the timer and reads the SDC again.
- Detailed placement failed (DPL-0036, about 390 cells in the tag-table
  channels), because the channel blockages were hard. They are now created
  soft, with a maximum density of 60%.
- scan_en and test_mode had no port buffer, since buffer_ports passes over
  inputs under case analysis. The stitching script now adds one to each.

6 Checks
========

The CI placement checks, the floorplan and scan check and the early
sign-off run (lock, placement, exceptions, constrained and sdc passed,
SIGNOFF PARTIAL) were run on this database. Nothing after detailed
placement was run.
