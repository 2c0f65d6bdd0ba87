.. ----------------------------------------------------------------------
.. release_1.2.rst  Release 1.2 record
.. ----------------------------------------------------------------------

==========================
Navelwort-TRC release 1.2
==========================

1 Release
=========

Release 1.2 is the commit on main that adds this record. Its block is run
11 (``runs/run11_release.rst``), one ``make signoff SIGNOFF_FLAGS=--record
HOLD_RUN="run 11"`` of commit 90f1fc2 in a fresh clone whose build folder
was empty, followed by ``make handoff HANDOFF_RUN="run 11"`` on the same
build. Its flow and RTL are those of release 1.1 (flow of commit 7129ec1,
RTL of commit 24cf2d2), now built from synthesis on in one invocation. The
commits since 90f1fc2 change only documents, the recorded figures
(``runs/signoff.csv``) and the generated offset table, none of which is an
input of the flow's stages.

2 Release run
=============

``signoff run signoff/navelwort_trc.toml --release`` was run once on
commit 90f1fc2, in a second clone whose build folder was run 11's, beside
the sign-off run of ``make signoff`` and once the flow had written the
final database. Its inputs other than the build are those of the release
commit, except the recorded figures, which were still run 10's. It
ended::

    SIGNOFF PASS navelwort_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, the record check among them,
with run 11's figures within 2% of run 10's recorded ones. No project
fault is listed, so the faults check did not apply.

3 Hand-off views
================

``make handoff HANDOFF_RUN="run 11"`` built the views from run 11's final
database and checked each one. The LEF check matched 963 signal pins (846
north, 117 west) and the two supply pins to 965 netlist ports and 967 GDS
labels, both SDC files read without a warning, and each Liberty model
agreed with flat timing within 3 ps at the worst port slacks and every
input and within 45 ps at every output. ``make handoff-fault`` then failed
each check on its broken copy (integration notes, section 11).

4 Open items
============

The open items are listed in ``signoff/pending`` and in the README's
status.

=====================  ====================================================
item                   best figure and reason
=====================  ====================================================
ECO stage              not in the release flow; its route needs a full
                       detailed route's memory and has not completed on
                       this block
scan input hold        1,137 of the 1,941 scan input hold buffers sit on
buffers                the loop registers' scan inputs, from their 28 ps
                       hold uncertainty (run 11), 0.44% of cell area
Liberty outputs        hold 18.9 to 34.4 ps optimistic at SS against flat
                       timing (run 11); the chip times block outputs flat
                       or keeps 40 ps of margin
size                   129,778 placed cells against the requirements'
                       estimate of about 48,000 (run 11), a miss against
                       the estimate, not a limit
bank queue drops       lookups are dropped at a sustained two completions a
                       cycle to one bank (design review S5), counted and
                       recovered
=====================  ====================================================
