.. ----------------------------------------------------------------------
.. release_1.3.rst  Release 1.3 record
.. ----------------------------------------------------------------------

==========================
Navelwort-TRC release 1.3
==========================

1 Release
=========

Release 1.3 is the commit on main that adds this record. Its block is run
15 (``runs/run15_release.rst``), one ``make signoff SIGNOFF_FLAGS=--record
HOLD_RUN="run 15"`` of commit d27f7bf in a fresh clone whose build folder
was empty, followed by the release run, ``make handoff HANDOFF_RUN="run
15"`` and ``make handoff-fault`` on the same build. The commits since
d27f7bf change only documents, the recorded figures
(``runs/signoff.csv``) and the generated offset table, none of which is an
input of the flow's stages.

2 Release run
=============

``signoff run signoff/navelwort_trc.toml --release`` was run once on
commit d27f7bf, in a second clone whose three sign-off inputs (the
synthesized netlist, the final database and the GDS) were run 15's, beside
the sign-off run of ``make signoff`` and once the flow had written the
final database. Its inputs other than the build are those of the release
commit, except the recorded figures, which were still run 14's. It
ended::

    SIGNOFF PASS navelwort_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

Every check passed under the release bars, the record check among them,
with run 15's figures within its bounds of run 14's recorded ones. No
project fault is listed, so the faults check did not apply.

3 Hand-off views
================

``make handoff HANDOFF_RUN="run 15"`` built the views from run 15's final
database in the second clone (``HANDOFF_DB_DIR`` naming run 15's results
folder) and checked each one. It took 44 minutes on 2 threads, beside the
sign-off and release runs::

    PASS 963 signal pins (846 north, 117 west) and 2 supply pins match 965 netlist ports and 967 GDS labels
    PASS func: navelwort_trc.func.sdc reads without a warning, clocks apb_pclk core_clk trace_clk
    PASS shift: navelwort_trc.shift.sdc reads without a warning, clocks apb_pclk core_clk trace_clk
    PASS SS models never optimistic and at most 5.0 ps pessimistic against flat at every port
    PASS TT models never optimistic and at most 5.0 ps pessimistic against flat at every port
    PASS FF models never optimistic and at most 5.0 ps pessimistic against flat at every port

At each corner the early and late models gave every one of the 1,820
port checks (619 inputs and 291 outputs, setup and hold) within 0.1 ps of
flat timing, and 18 bounds without a clock were left to flat timing. The
worst port slacks follow, in ps.

======  ===========  ============  ==========  ===========
corner  setup, flat  setup, model  hold, flat  hold, model
======  ===========  ============  ==========  ===========
SS      194.0        194.0         28.6        28.6
TT      338.7        338.7         26.7        26.7
FF      415.7        415.7         19.3        19.3
======  ===========  ============  ==========  ===========

``make handoff-fault`` then failed each check on its broken copy::

    FAIL LEF pin trace_ready_n is no port of the netlist
    FAIL TT setup trace_valid: model 424.9 ps, flat 474.9 ps, 50.0 ps pessimistic, over 5.0
    FAIL TT hold trace_valid: model 136.6 ps, flat 133.6 ps, 3.0 ps optimistic
    FAIL func: Warning 366: navelwort_trc.func.sdc line 86, port 'trace_ready_n' not found.

4 Items of the release
======================

The table gives each item of this release's work, its figure and where it
stands.

=========================  =============================================  ==========
item                       figure                                         state
=========================  =============================================  ==========
whole build passes         run 15, one ``make signoff`` from an empty     met
                           folder: SIGNOFF PASS and every own check
Liberty models             early and late models never optimistic and     met
                           at most 5 ps pessimistic against flat timing
                           at every port at SS, TT and FF (run 15)
scan-input hold buffers    882 against run 11's 1,941, all hold           met
                           buffers 3,923, 1.51% (run 15)
detailed route memory      47.7 GB by the router's count, 48.9 GB         missed,
                           resident, with 6 threads (run 15), against     listed
                           40 GB
ECO stage                  in the build; one threshold-voltage swap,      partly met,
                           setup at SS +0.2 to +31.0 ps, every wire       listed
                           kept (run 15); the branch that adds cells
                           routes untouched nets again (run 12)
generated offset table     names its database and parasitics relative     met
                           to the checkout
=========================  =============================================  ==========

5 Open items
============

The open items are listed in ``signoff/pending`` and in the README's
status.

=====================  ====================================================
item                   best figure and reason
=====================  ====================================================
ECO repair branch      the repair branch with new cells routes untouched
                       nets again (627 of 128,601 in trial 12d) and needs
                       a full detailed route's memory
route memory           48.9 GB resident, 47.8 GB by the router's count,
                       with 6 threads (run 13), against an aim of 40 GB;
                       four attempts missed it
size                   128,741 placed cells against the requirements'
                       estimate of about 48,000 (run 15), a miss against
                       the estimate, not a limit
bank queue drops       lookups are dropped at a sustained two completions a
                       cycle to one bank (design review S5), counted and
                       recovered
=====================  ====================================================
