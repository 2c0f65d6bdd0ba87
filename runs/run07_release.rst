.. ----------------------------------------------------------------------
.. run07_release.rst  Release run from a clean checkout
.. ----------------------------------------------------------------------

=================================
Run 7: release run, clean build
=================================

1 What was run
==============

Run 7 is one ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 7"`` of
commit ba8481e, started in a fresh clone whose build folder was empty. It
builds the RTL of commit 24cf2d2 with every closure change of run 6: the
two-step APB register read, the fixes of design review rows A1 to A5, the
wire estimate fitted to run 5's extraction, the power grid built from its
drop budget, the clock groups built from the report's own measurement and
the scan chains ordered by clock arrival. Its flow is run 6's up to global
route, and its global route repeated run 6's to the unit (1,279,948 um of
wire, the same layer usage), so the stages are deterministic at their
pinned thread counts.

The ECO stage is not part of this run. Its incremental route keeps the
wires of the unchanged nets, but track assignment takes every guide and
the first three iterations visit every tile of the die, so on this block
it needs the memory of a full detailed route. On an 8,673-cell test block
of chained gcd copies the ECO route took 9 min 23 s against 25 min 19 s for
the full route, at the same 2.3 GB of peak memory in its first iteration,
and removing the guides of unchanged nets shortened track assignment but
not the first iteration. On this block the stage would therefore take
roughly a third of the detailed route's three hours and the whole machine,
which a release run could not hold in one session, so finishing reads the
detailed route (``ECO_IN_FLOW`` is 0) and the stage stays a target of its
own.

2 Stage times and detailed route
================================

The stages took the times below (``build/flow/stage_times.txt``).

==============  ==========
stage           wall time
==============  ==========
synthesis       313 s
floorplan       85 s
global place    673 s
placement       153 s
tree stage      672 s
shift step      1,739 s
global route    772 s
detailed route  14,006 s
fill cells      20 s
finishing       589 s
==============  ==========

The global route had no overflow, and the detailed route converged in
eight passes to no violation and no antenna violation.

=========  ==========  ===========  ==========
iteration  violations  elapsed      memory
=========  ==========  ===========  ==========
0          58,901      46 min 7 s   45.4 GB
1          10,922      72 min 31 s  41.2 GB
2          8,969       52 min 12 s  40.4 GB
3          345         43 min 1 s   39.3 GB
4          6           6 min 1 s    39.3 GB
5 to 7     0           3 min 45 s   38.9 GB
=========  ==========  ===========  ==========

The router peaked at 47.7 GB by its own count and 48.8 GB resident with 6
threads, against 45.7 GB in run 5, and used about 1.6 GB of the swap
space. The whole route took 3 h 53 min against 2 h 57 min in run 5; the
first two iterations were the slower ones, and a probe of the ECO route
used up to 6.4 GB beside the first of them.

.. image:: run07_layout.png

The picture (``make layout-picture``) shows the signal metals M2 to M7,
the M8 and M9 supply straps and the outlines of the ten macros.

3 Sign-off run
==============

The sign-off run of ``make signoff`` ended::

    SIGNOFF FAIL navelwort_trc (not signed off): 24 passed; failed: ir, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks under "failed" passed every item of their own and failed only
because the pending list still held their rows from run 5, which were
then removed. One miss is left, under slack: setup in the functional mode
on a single endpoint::

    setup/func/SS  -0.12611 ns (at least 0), scan_lockup_15_401/Q to trace_data[21]_reg/SI; 1 of 40085 endpoints miss
    setup/func/TT  -0.048536 ns, the same endpoint
    setup/func/FF  -0.006884 ns, the same endpoint

The step is the scan chain's crossing from core_clk to trace_clk in chain
15. Its lockup latch is placed by the last core_clk flop of the chain, at
(272.3, 10.5) um, and reaches the first trace_clk flop over a long wire.
The functional SDC holds scan_en low, which disables the SI path through
the flop's multiplexer but not the setup check at the SI pin, so the
step is timed between the two clocks in the functional mode. Run 6 showed
it at -159.5 ps after global route, and it was taken there for a flow-only
figure, which this run shows to be wrong. The fix is in the placement of
the latch or the chain order, and needs a new run from placement.

The table compares run 5 and run 7 by class.

=====================================  ===========================  ===========================
class                                  run 5                        run 7
=====================================  ===========================  ===========================
setup, func at SS                      -50.0 ps, 9 endpoints        -126.1 ps, 1 endpoint (scan
                                       (APB read)                   lockup step)
setup, func at TT and FF               +250.7 and +394.5 ps         -48.5 and -6.9 ps, the same
                                                                    endpoint
hold, func (worst corner)              +3.4 ps at FF                +6.8 ps at FF
hold, shift (worst corner)             -2.9 ps at FF                +2.4 ps at FF
slew over 0.25 ns at SS                3,833 pins                   none (worst 0.224 ns)
clock slew at TT                       64.6 ps on 7 pins            27.8 ps
core_clk skew at SS                    82.6 ps                      56.5 ps
group offsets against plan             outbound macros 20 ps off    within 9.5 ps at every
                                                                    corner
static IR drop, VDD and VSS            10.05% and 9.72%             1.42% and 1.85%
hold buffers                           13,468, 5.13% of area        3,761, 1.45% of area
placed standard cells                  136,508                      128,594
route violations, DRC, LVS             0, pass, pass                0, pass, pass
power at TT, workload                  119.1 mW                     119.8 mW
=====================================  ===========================  ===========================

The own checks all passed beside the sign-off run: the floorplan check,
the scan shift simulation through all 16 chains of the final netlist, the
chain trace, the four-state check, the clock report (every group within
15 ps of plan at SS, TT and FF), the cell check (1.45% hold-buffer area,
8.07% SLVT, 55.81% utilization) and the hold budget. The clock report's
offset table is committed as ``scripts/clock_groups.rst``.

4 Hand-off views
================

``make handoff`` built and checked the views from run 7's final database
in 1,298 s of step time on two threads. The LEF check matched 963 signal
pins and the two supply pins to 965 netlist ports and 967 GDS labels, both
SDC files read without a warning, and each Liberty model agreed with flat
timing within 3 ps at the worst port slacks and every input and within
45 ps at every output (outputs 9.5 to 33.8 ps optimistic for hold).

5 Not run
=========

The ECO stage did not run on this block (section 1). The scan lockup
step was not fixed, since its fix changes the placement and the session
could not hold another run. The sign-off's DRC deck ran 258 rules on 87 of the
die's 435 windows, and its 262,311 markers in 16 rules that stock blocks
also break were set aside by the sign-off and not read one by one.
