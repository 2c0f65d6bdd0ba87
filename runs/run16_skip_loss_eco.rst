.. ----------------------------------------------------------------------
.. run16_skip_loss_eco.rst  Run 16, the release 1.4 ECO on run 15's block
.. ----------------------------------------------------------------------

=====================================================
Run 16: the release 1.4 ECO on release 1.3's block
=====================================================

1 The change
============

Release 1.3 kept the coder's pending skip count through a loss, so the
first header skip field or skip record after a loss marker could count
slots skipped before the loss. Release 1.4 clears the count together with
the dictionaries at every loss, and holds back a skip record that would
start in the clear cycle, since it would leave in the new epoch with the
count that the clear takes away (interface specification, sections 3.6 and
3.9). The RTL patch changes two lines of the dictionary coder. It gives a
new next state to 34 registers: the 32 bits of the count, its pending flag
and the skip record's encode flag.

The ECO ran on a copy of run 15's final database (release 1.3, commit
d27f7bf), with the ECO scripts of commits 628fb64 and e734545. Release 1.3's RTL, testbench, constraints and flow are those of
the lock, so ``make`` still builds run 15's block. Run 16 is not one
``make signoff`` from an empty build folder. Its steps ran one by one on
run 15's results, and the route ran in six attempts, as section 4 gives.

2 Testbench
===========

The testbench patch extends ``+test=trace_reset`` with directed cases for
each outcome of the interface specification's case table (a count pending
at the trace reset, slots skipped while the trace side stays in reset, a
skip next to the loss, a second trace reset or a core reset before the
marker) and a sustained workload with twelve trace resets under load. Its
decoder also checks, in every run, that no skip count after a loss marker
counts a slot skipped before the loss. No existing check changed. The
sign-off tool allows twelve runs, so the new cases run inside
``+test=trace_reset`` and the run count stays at twelve.

On release 1.3's RTL the extended run fails, as it must::

    BENCH FAIL at 1326.500 ns: count pending at the trace reset, IDLE_CYCLES 64: the first skip record after the loss marker counts 920 slots, expected -1 to -1
    BENCH FAIL at 6691.500 ns: count pending at the trace reset, IDLE_CYCLES 1000: the first header after the loss marker announces 3 skipped slots, expected 0 to 0
    BENCH FAIL at 8000.500 ns: slots skipped in the trace reset: the first skip record after the loss marker counts 912 slots, expected 72 to 72
    BENCH FAIL at 2234.745 ns: the first header behind loss marker 3 announces 3 skipped slots, expected 0 to 0 skipped since the loss
    BENCH FAIL at 1827.245 ns: the first header behind loss marker 2 announces 3 skipped slots, expected 0 to 0 skipped since the loss

The lines above come from the two runs in which the cases were first
written (55 failures in the directed cases, 6 in the workload) and from
release 1.3's own trace reset sequence with the new decoder check (1
failure). On the patched RTL the run passes with seeds 1, 2 and 3, in
3.5 s, and the other eleven runs pass unchanged. An earlier form of the RTL
patch that let a skip record start in the clear cycle failed the sweep of
skip records around the loss with ``a skip record counts no skipped slot``.

3 Netlist change
================

The patched RTL was synthesized by the flow's own synthesis script (4 min
30 s, 0.9 GB). Synthesis maps much of the unchanged logic differently as
well: 14,470 other registers have a fan-in cone of another structure in the
new netlist, so the changed registers are named from the RTL patch, and the
sign-off's equivalence check of the ECO's block against the new netlist
proves the choice.

``eco/skip_loss_cone.py`` walks the 34 registers' fan-in cones in the new
netlist back to registers, ports and nets whose structure the block
already has. It found 199 cells to bring in and 75 nets of the block to
reuse. The ECO script then:

- created the 199 cells and connected them, and moved 24 of their inputs
  from a net of the block to a buffered copy of it whose driver lies
  nearer the changed registers, so that no new wire reaches back to a
  reset synchronizer or a test port;
- connected the registers' D pins to the new next-state nets;
- removed the 133 cells, with their nets, that no longer drove anything;
- placed the new cells at the centre of their pins and legalized them with
  every other cell locked, took out the 192 filler cells that the new
  cells overlap, and filled the rest of their sites with 186 filler cells.

With the routed block's extracted parasitics for the nets that kept their
pins and placement estimates for the 300 nets whose pins changed, the
paths through the new cells had +47.8 ps of setup at SS and +38.6 ps of
hold at FF in the functional mode, so no timing repair was needed.

4 Route around held wires
=========================

The router rips up any wire it meets at a violation, which in trial 12d
routed 627 untouched nets again. The ECO therefore routes in a scratch
session read from the placed DEF. Around the changed nets it keeps a window
(102.9 to 252.5 um by 0 to 118.1 um), makes each of the 68,420 other nets
in it a special net with its 1.59 million shapes as special wires, fences
the rest of the die with obstructions, and routes only the changed nets.
Their wires are then encoded into the ECO's database step by step, and
every other wire of the block stays as it was.

A new cell can land under a held wire that covers every access to its
pins. The router then leaves a short that it cannot mend::

    violation type: Short
        srcs: net:net20837 net:skip_loss_net_2
        bbox = (175.4590, 21.6720) - (175.5230, 21.6900) on Layer M2

Each attempt therefore lists the held signal nets at its violations, and
the next attempt routes them with the changed ones. A clock net is routed
again only at a leaf of the tree, with the default rule.

=======  ===========  =========  ==========  =========  =======
attempt  nets routed  held nets  violations  wall time  peak
=======  ===========  =========  ==========  =========  =======
1        300          0          33          12.4 min   14.0 GB
2        320          20         4           11.5 min   14.0 GB
3        --           --         --          stopped    --
4        323          23         1           8.7 min    10.7 GB
5        324          24         0           8.1 min    10.7 GB
6        329          29         0           9.9 min    11.3 GB
=======  ===========  =========  ==========  =========  =======

Attempt 3 was stopped, because a clock leaf blocked it and the script did
not yet route clock leaves. The peaks are resident memory of the whole
step by GNU time for attempts 1 and 2, and the router's own count for
attempts 4 to 6.

The sign-off's rule deck then found corner-to-corner spacings under 20 nm
between new vias and vias of held nets, which the router does not check
against special wires::

    fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (190.07, 32.03) in navelwort_trc, (189.86, 32.50) in navelwort_trc, (190.72, 33.92) in navelwort_trc and 1 more; stock blocks have none
    fail rule/M3.S.6: 4 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (191.73, 34.46) in navelwort_trc, (191.69, 37.90) in navelwort_trc, (188.52, 34.16) in navelwort_trc and 1 more; stock blocks have none

The five held nets at those markers were added to the committed list
(``eco/skip_loss_neighbours.txt``), and attempt 6 routed 329 nets, 29 of
them held, with no violation in the router's count. The deck then found six
such markers at other vias (section 5), so listing held nets from the
deck's markers does not converge. The held nets' vias must keep their
corner spacing in the router's view, for example as enlarged special
shapes, before the route can close. That was not tried.

The removed cells' sites had been left empty, which broke eight n-wells
between their taps (``fail wells: 8 n-wells reach no tap (fill every row)``
in LVS, and FIN.W.2 and WELL.W.1 in the deck). The splice step now fills
those sites with filler cells too.

5 Sign-off
==========

``make skip-loss-signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 16"`` ran the
ECO's sign-off configuration on the finished block, with its own checks
beside it, in 38 min::

    SIGNOFF FAIL navelwort_trc-skip_loss (not signed off): 26 passed; failed: routing, drc, goals; not applicable: antenna, rebuilt, levels, faults, record
    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (191.96, 36.89) in navelwort_trc; stock blocks have none
    fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (192.56, 33.31) in navelwort_trc, (192.88, 37.90) in navelwort_trc, (193.53, 36.86) in navelwort_trc and 2 more; stock blocks have none
    fail rules/Corner_Spacing/M3: 41 in .../routing/violations.txt: _001289_ and _077622_ at 177.003 20.820 um, _006885_ and skip_loss_net_158 at 174.591 19.627 um, ...
    fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: net25138 and net26919 at 188.064 73.569 um, ...
    fail nets_rerouted: 461 (at most 320)
    setup/func/SS  0.013235 ns (at least 0), u_dict.encode_skipped[2]_reg/QN to u_dict.skips_since[2]_reg/D

Every function check passed on the patched design: lock, design, bench
(twelve runs), coverage, mutants, gate-level simulation, equivalence of the
block against the patched netlist, the RTL check, structure and crossings.
So did frozen (ports, pins, pin order, outline, placement and clock tree
against run 15's database), placement, macros, grid, electrical, slack in
every mode and corner, clocks, SDC, IR drop and power. The routing and drc
checks failed on the via corner spacings of section 4, and the goal of 320
rerouted nets failed because the figure counts removed nets and held
nets as well. Its parts do not add up exactly: the wire check found 329
nets routed again (300 whose pins changed and 29 held) and 133 removed,
462 together, against the figure's 461. The difference of one net was not
traced, and run 16's databases are no longer at hand to trace it.

The own checks passed: clock report and offset table, hold budget, cell
check, scan shift simulation, chain trace, wire check (128,338 nets kept
with their wires, 329 routed again, 133 removed), IR drop by layer and the
four-state check. The four-state check first ran on the block's final
netlist, where the scan outputs come from flops without reset and read X,
and was then run on the patched netlist, as for release 1.3's block.
``make handoff HANDOFF_RUN="run 16"`` built the views from the ECO's block
and passed every check, with the models never optimistic and at most 5 ps
pessimistic against flat timing at SS, TT and FF.

The table compares run 16's figures with run 15's.

====================================  ==========================  ==========================
figure                                run 15 (release 1.3)        run 16 (ECO)
====================================  ==========================  ==========================
setup, func, SS / TT / FF             +31.0 / +75.7 / +85.4       +13.2 / +75.9 / +85.5
setup, shift, SS / TT / FF            +982.6 / +987.9 / +990.6    +982.6 / +987.9 / +990.6
hold, func and shift, SS / TT / FF    +17.3 / +15.7 / +8.6        +17.4 / +15.9 / +8.6
core_clk insertion / skew at SS       290.0 / 74.6 ps             289.9 / 74.8 ps
IR drop, VSS                          1.80%                       1.80%
power at TT                           119.8 mW                    119.8 mW
placed cells                          128,741                     128,807
cells added / removed / resized       --                          199 / 133 / 0
cells moved                           --                          0
nets routed again                     --                          329, and 133 removed (461 by the figure)
hold buffers, of cell area            3,923, 1.51%                3,923, 1.51%
SLVT share                            8.09%                       8.13%
wire length                           1,037,663 um                1,038,528 um
====================================  ==========================  ==========================

The shift row gives the report's figure setup_slack_shift_SS_ns and its
TT and FF forms, which take the recovery items' +982.6 ps; run 15's worst
shift setup item read +4,632 ps at SS.

The worst setup path at SS is now the ECO's own, from the encode stage's
skipped-slot register to the count, at +13.2 ps. No timing repair was
needed, so the ECO adds no buffer.

The steps' times were: synthesis of the patched RTL 4 min 30 s, the cone
6 s, the netlist change and placement 5 min, one route attempt 8 to 12 min
at 10.7 to 14.0 GB, the splice 4 s and the finishing (extraction, reports
and GDS) 6 min 35 s at 5.1 GB. With the committed list of held nets a
rebuild needs one route attempt, about 30 min in all, but that was not
run. Nothing used swap.

6 What was not checked
======================

- ``make signoff`` from an empty build folder with both blocks was not run,
  so neither its time nor the ECO stage's time in one piece was measured.
- The sign-off's release bars (``--release``) and ``make handoff-fault`` were
  not run on the ECO's block.
- The DRC deck ran on 87 of the die's 435 windows, as in every sign-off
  run.
- The corner-spacing markers were not mended, and the ECO's sign-off does
  not pass.
