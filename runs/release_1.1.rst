.. ----------------------------------------------------------------------
.. release_1.1.rst  Release 1.1 record
.. ----------------------------------------------------------------------

==========================
Navelwort-TRC release 1.1
==========================

1 Release
=========

Release 1.1 is the commit on main that adds this record. Its block is run
10 (``runs/run10_signoff.rst``), ``make signoff SIGNOFF_FLAGS=--record
HOLD_RUN="run 10"`` in a clone whose build folder started empty at commit
8f6e1f5, with synthesis to placement kept by their content keys and every
later stage built from commit 7129ec1, followed by ``make handoff
HANDOFF_RUN="run 10"`` on the same build. The commits since 7129ec1 change
only documents, scripts outside the flow's stages, the pending list and
the recorded figures (``runs/signoff.csv``), none of which is an input of
the flow's stages.

2 Release run
=============

``signoff run signoff/navelwort_trc.toml --release`` was run once on
commit 190fb44 with run 10's build, beside the second sign-off run of
``make signoff``. It ended::

    SIGNOFF PASS navelwort_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passed under the release bars, the record check among them
(the figures of ``runs/signoff.csv``). No project fault is listed, so the
faults check did not apply.

3 Hand-off views
================

``make handoff`` built the views from run 10's final database and checked
each one. The LEF check matched 963 signal pins (846 north, 117 west) and
the two supply pins to 965 netlist ports and 967 GDS labels, both SDC files
read without a warning, and each Liberty model agreed with flat timing
within 3 ps at the worst port slacks and every input and within 45 ps at
every output. ``make handoff-fault`` was not run on run 10's views; it ran
on run 7's (integration notes, section 11).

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
Liberty outputs        hold 18.9 to 34.4 ps optimistic at SS against flat
                       timing (run 10); the chip times block outputs flat
                       or keeps 40 ps of margin
size                   129,778 placed cells against the requirements'
                       estimate of about 48,000 (run 10), a miss against
                       the estimate, not a limit
bank queue drops       lookups are dropped at a sustained two completions a
                       cycle to one bank (design review S5), counted and
                       recovered
=====================  ====================================================
