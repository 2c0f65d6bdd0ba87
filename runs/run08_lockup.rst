.. ----------------------------------------------------------------------
.. run08_lockup.rst  Scan lockup latch beside the flop it feeds
.. ----------------------------------------------------------------------

=======================================
Run 8: lockup latch beside its capture
=======================================

1 What changed
==============

Run 7 missed setup in the functional mode on one endpoint, the scan step
of chain 15 from the core_clk lockup latch to trace_data[21]_reg/SI, by
126.1 ps at SS. The latch stood by the chain's last core_clk flop and
reached the trace register over a long wire. Run 8 is one ``make signoff
SIGNOFF_FLAGS=--record HOLD_RUN="run 8"`` of commit 8ad87aa in a fresh
clone whose build folder was empty. Its one change to run 7 is in the scan
stitching, which places each lockup latch beside the flop that it feeds,
so that the long wire moves to the latch's input, which has a whole
core_clk cycle.

2 Stages
========

The stages took the times below (``build/flow/stage_times.txt``).

==============  ==========
stage           wall time
==============  ==========
synthesis       349 s
floorplan       91 s
global place    627 s
placement       188 s
tree stage      636 s
shift step      1,611 s
global route    745 s
detailed route  11,414 s
fill cells      19 s
finishing       440 s
==============  ==========

The global route had no overflow (1,280,146 um of wire). The detailed
route converged in eight iterations to no violation (58,946, 11,202,
9,315, 261, 24, 11, 11, 0) and peaked at 47.3 GB with 6 threads, with up
to 12 GB in swap while a trial of the next flow ran beside it up to
global route (section 4).

.. image:: run08_layout.png

3 Sign-off run
==============

The sign-off run of ``make signoff`` ended::

    SIGNOFF OPEN navelwort_trc (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open check holds two misses::

    setup/func/SS  -0.013801 ns (at least 0), scan_lockup_15_401/Q to trace_data[21]_reg/SI; 1 of 40085 endpoints miss
    hold/func/FF   -0.006031 ns (at least 0), u_tracker.u_inbound_bank3.u_entries.g_wrap.wrap[14]_reg/QN to u_tracker.u_inbound_bank2.t2_key_match_reg/SI; 3 of 40084 endpoints miss

Without the wire, the setup miss fell from 126.1 to 13.8 ps, and TT and FF
now pass (+44.6 and +76.4 ps). What is left is the difference between the
trees. The latch opens on the falling core_clk edge, and the functional SDC
gives it as little as 250 ps to the next trace_clk edge (3.5 ns to 3.75 ns),
while core_clk reaches its registers 289 ps after the port at SS and
trace_clk only 163 ps. The flow's report after global route showed the
same path at -29.9 ps, with the latch's clock at 352 ps and the trace
register's at 158 ps.

The three hold misses (-6.0, -3.0 and -1.7 ps at FF, the same in the shift
mode) end on SI and D pins of the inbound loop group in bank 2, whose
clock is scheduled early. Global route had shown them met within the flow's
hold margin, and the extracted wires took the rest. They are what the ECO
stage repairs, and that stage is not part of the release flow.

The table compares run 7 and run 8 by class.

=====================================  ===========================  ===========================
class                                  run 7                        run 8
=====================================  ===========================  ===========================
setup, func at SS                      -126.1 ps, 1 endpoint        -13.8 ps, the same endpoint
setup, func at TT and FF               -48.5 and -6.9 ps            +44.6 and +76.4 ps
hold, func and shift (worst corner)    +6.8 and +2.4 ps at FF       -6.0 ps at FF, 3 endpoints
slew over 0.25 ns at SS                none (worst 0.224 ns)        none (worst 0.218 ns)
clock slew at TT                       27.8 ps                      39.9 ps (lockup latch CLK)
core_clk skew at SS, clock report      56.5 ps                      59.5 ps (trace_clk 22.9 ps)
group offsets against plan             within 9.5 ps                within 8.2 ps
static IR drop, VDD and VSS            1.42% and 1.85%              1.42% and 1.73%
hold buffers                           3,761, 1.45% of area         3,710, 1.43% of area
placed standard cells                  128,594                      128,512
SLVT share                             8.07%                        8.04%
route violations                       0                            0
power at TT, workload                  119.8 mW                     119.8 mW
=====================================  ===========================  ===========================

The own checks all passed: the floorplan check, the scan shift simulation
and chain trace on the final netlist, the four-state check, the clock
report (insertion 289.0 ps on core_clk at SS, every group within 15 ps of
plan at SS, TT and FF), the cell check (55.80% utilization) and the hold
budget.

4 The next attempt
==================

No lockup latch clocked by core_clk can meet the step into trace_clk
while the core tree is about 125 ps later, wherever it is placed. From
trace_clk into core_clk the step has at least 125 ps plus that
difference. The scan stitching on main therefore takes core_clk's flops
last and starts each domain's serpentine at the end nearer the domain
before it, and puts each latch back beside the last flop of its own clock.
A trial of that flow from synthesis to global route, in a checkout of its
own beside run 8's detailed route, stitched chain 0 through apb_pclk,
trace_clk and core_clk with two latches, and the flow's report after global
route gave::

    scan_lockup_0_906  trace_clk to core_clk  setup +81.9 ps at SS, hold +18.5 ps
    scan_lockup_0_81   apb_pclk to trace_clk  setup +1034.8 ps at SS, hold +39.7 ps at FF
    worst setup +40.1 ps, worst hold +15.0 ps, no overflow, 1,278,734 um of wire

It has not been routed or signed off.

5 Not run
=========

The ECO stage and the hand-off views were not run on run 8, so the
release views stay those of run 7. The sign-off's DRC markers in the
rules that stock blocks also break were set aside by the sign-off and not
read one by one.
