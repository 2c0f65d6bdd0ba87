.. ----------------------------------------------------------------------
.. run02_depth8_placement.rst  Placement at DICT_DEPTH 8 with admission
.. ----------------------------------------------------------------------

=========================================
Run 2: placement at DICT_DEPTH 8
=========================================

1 What was run
==============

Run 2 took the RTL of commit 2ed579e (DICT_DEPTH 8, bank queues of 4, the
packer's admission before coding, the committed tag tracker) through the
project's synthesis, floorplan, grid, scan swap and stitching, global
placement, repair_design and detailed placement, with 8 threads and the
functional SDC. The later fix of the tracker's record-queue drop flag
(commit 0c219ba, a few flops) is not in this netlist. The outline was derived
again from this synthesis, as the settings of the floorplan stage show.

2 Size
======

The table below compares the two runs.

===========================  ================  ================
figure                       run 1             run 2
===========================  ================  ================
synthesized cells            141,243           121,849
flops                        19,993            19,369
synthesized cell area        18,511 um2        16,182 um2
placed standard cells        137,925           117,757
placed cell area             19,893 um2        17,404 um2
growth, placed/synthesized   0.98              0.97
SLVT share (placed)          10.2%             8.1%
die                          303.5 x 151.7 um  287.3 x 143.6 um
starting utilization         52.0%             52.1%
scan chain lengths           1,249 to 1,250    1,210 to 1,211
===========================  ================  ================

The placed count is 2.5 times the planned 48,000 at the smallest dictionary
depth that the specification allows.

3 Timing
========

Placed timing at SS with 5% OCV, the 10% macro derate and the
specification's uncertainty, placement parasitics and ideal clocks, before
any setup repair:

=========  =========  =========  =========  =================
clock      WNS ps     TNS ps     failing    trial target
=========  =========  =========  =========  =================
core_clk   -21.8      -130       17         at least -50 ps
trace_clk  -12.7      -12.7      1          at least -62 ps
apb_pclk   met        0          0          met
=========  =========  =========  =========  =================

All three clocks meet the trial targets. Every failing core_clk endpoint is in
the packer. The worst path is the latency-queue valid flag, which selects
the data of about 240 word bits through a chain of eight placement buffers::

    u_packer.latency_valid[0]_reg/QN (SDFHx1)                  72.4    72.4 ^
    place23470/Y (BUFx5, fanout 30)                             52.9   125.2 ^
    ...
    place23461/Y (BUFx2, fanout 32)                             81.0   634.1 ^
    fifo_word[231]_reg/D (SDFHx1)                                      962.7 ^
    data required time                                                 941.0
    slack (VIOLATED)                                                   -21.8

The fix is a copy of that flag for each group of word bits in the RTL, or a
register duplication in repair. It has not been made.

4 Layout
========

.. image:: run02_placement.png

5 Checks
========

The floorplan and scan check passed on this run::

    utilization  52.1% (20243 um2 of cells and macros in 38820 um2)
    die          287.28 x 143.64 um
    core         278.64 x 139.32 um
    routing      M2 to M7
    chains       16 of 1210 to 1211 flops
    check_floorplan.tcl: floorplan and scan targets met

Stage times with 8 threads were 730 s for synthesis, 430 s for the
floorplan, 1,237 s for global placement and 1,204 s for repair and detailed
placement. The early sign-off run on this database passed lock, placement
(taps), constrained, exceptions and sdc (SIGNOFF PARTIAL, 79,824 timed
endpoints, 30 exceptions). The CI placement checks were not repeated on it.
Nothing after detailed placement was run.
