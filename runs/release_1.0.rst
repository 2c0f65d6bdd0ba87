.. ----------------------------------------------------------------------
.. release_1.0.rst  Release 1.0 record
.. ----------------------------------------------------------------------

==========================
Navelwort-TRC release 1.0
==========================

1 Release
=========

Release 1.0 is the commit on main that adds this record. Its block is run
7, one ``make signoff SIGNOFF_FLAGS=--record HOLD_RUN="run 7"`` of commit
ba8481e in a clean checkout with an empty build folder, followed by ``make
handoff`` and ``make handoff-fault`` on the same build. The commits since
ba8481e change only documents, the pending list and the recorded figures
(``runs/signoff.csv``), none of which is an input of the flow's stages.

2 Release run
=============

``signoff run signoff/navelwort_trc.toml --release`` was run once on
commit 18e3b71, which holds run 7's recorded figures and the pending list
after run 7, with run 7's build. It ended::

    SIGNOFF FAIL navelwort_trc (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars a pending row does not hold a check open, so slack
fails on its one pending miss, setup in the functional mode at the scan
lockup step of chain 15 (scan_lockup_15_401/Q to trace_data[21]_reg/SI),
-126.1 ps at SS, -48.5 ps at TT and -6.9 ps at FF on one of 40,085
endpoints. Every other check passed, the record check among them (16 of 16
figures within their bounds of ``runs/signoff.csv``). No project fault is
listed, so the faults check did not apply.

3 Open items
============

The block is not signed off. The open items are listed in
``signoff/pending`` and in the README's status.

=====================  ====================================================
item                   best figure and reason
=====================  ====================================================
setup, scan lockup     -126.1 ps at SS on one endpoint (run 7). The latch
step                   sits by the last core_clk flop of chain 15 and drives
                       a long wire to the first trace_clk flop; the fix
                       changes the placement and needs a new run
ECO stage              not in the release flow; its route needs a full
                       detailed route's memory and has not completed on
                       this block
Liberty outputs        hold up to 33.8 ps optimistic against flat timing
                       (run 7); the chip times block outputs flat or keeps
                       40 ps of margin
size                   128,594 placed cells against the requirements'
                       estimate of about 48,000 (run 7), a miss against the
                       estimate, not a limit
bank queue drops       lookups are dropped at a sustained two completions a
                       cycle to one bank (design review S5), counted and
                       recovered
=====================  ====================================================
