.. ----------------------------------------------------------------------
.. run18_signoff.rst  Run 18, release 1.5 sign-off from a clean checkout
.. ----------------------------------------------------------------------

======================================================
Run 18: release 1.5 sign-off from a clean checkout
======================================================

1 The run
=========

Run 17 built release 1.5's block with ``make final`` of one commit and
signed it off with ``make signoff`` of another on the same build, so no
single sign-off run of one commit had passed. Run 18 is one ``make signoff
SIGNOFF_FLAGS=--record HOLD_RUN="run 18"`` of commit 39fa656 in a fresh
clone whose build folder was empty. The RTL, constraints and flow of
39fa656 are run 17's, and the ECO stage is left out by default
(``ECO_IN_FLOW`` 0). The commit changes two comments (the north pins'
spacing and the bumps' straps) and the status texts.

Beside the sign-off run, ``make handoff HANDOFF_RUN="run 18"`` built the
views and ``make handoff-fault`` followed it. The release run (``signoff
run signoff/navelwort_trc.toml --release``) ran in a second clone of
39fa656 whose three sign-off inputs (the synthesized netlist, the final
database and the GDS) were copied from run 18's build once the flow had
written them.

2 Stages
========

The stages took the times below (``build/flow/stage_times.txt``), against
run 17. Up to global routing every stage's log reads as run 17's apart
from its times, and global routing again had no overflow at 1,270,309 um.
Synthesis to the tree stage ran beside two CI runs from fresh clones. The
shift step and the global route ran alone and still took 23% and 18% longer
than in run 17, and the cause was not traced.

==============  ==========  ==========
stage           run 17      run 18
==============  ==========  ==========
synthesis       381 s       444 s
floorplan       93 s        90 s
global place    640 s       706 s
placement       167 s       181 s
tree stage      618 s       685 s
shift step      1,957 s     2,407 s
global route    804 s       952 s
detailed route  11,860 s    14,438 s
ECO stage       stopped     left out
finishing       659 s       767 s
==============  ==========  ==========

The detailed route does not repeat exactly at 6 threads. Its first pass
left 56,786 violations against run 17's 57,186, and it needed eight
passes (56,786, 10,721, 9,084, 367, 13, 1, 1, 0) against six, ending with
no violation and 1,027,430 um of wire. The router took 3 h 48 min and
peaked at 47.8 GB by its own count and 48.9 GB resident::

    [INFO DRT-0267] cpu time = 21:39:07, elapsed time = 03:48:22, memory = 39318.77 (MB), peak = 47785.73 (MB)
    Elapsed time: 4:00:35[h:]min:sec. CPU time: user 79993.26 sys 1718.08 (566%). Peak memory: 48932584KB.

3 Sign-off
==========

The sign-off run took 66 min beside ``make handoff``, the release run and
``make handoff-fault``, and every own check passed beside it (floorplan
check, scan shift simulation, chain trace, four-state check, clock report,
cell check, hold budget). ``make signoff`` ended with status 0::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.013121 ns (at least 0), capture_slots[428]_reg/QN to u_filter.compare_match[22]_reg/D
    hold/func/FF   0.002884 ns (at least 0), u_tracker.u_inbound_bank2.live_data[0]_reg/QN to u_tracker.u_inbound_bank1.t2_data[34]_reg/SI
    output_setup/func/SS  0.3081 ns (at least 0), u_trace_reset_sync.stage2_n_reg/QN to trace_valid
    setup/shift/SS  4.6256 ns (at least 0), u_apb_regs.request_data[8]_reg/QN to scan_lockup_0_81/D
    recovery/shift/SS  0.98092 ns (at least 0), apb_presetn to u_apb_reset_core_sync.stage2_n_reg/RESETN
    drop/VDD       1.4246 % (at most 2), 9.97 mV at clkgroup_203 (273.564, 55.89)
    drop/VSS       1.795 % (at most 2), 12.6 mV at clkgroup_199 (273.564, 27.54)

The worst paths are run 17's, and the different detailed route moved them
by a few picoseconds. Setup at SS fell by 2.9 ps and hold at FF by 0.9 ps,
to +2.9 ps. Cell counts, coverage, mutants and utilization are run 17's,
since the netlist and placement are the same. The table compares the two
runs.

========================================  =======================  =======================
figure                                    run 17                   run 18
========================================  =======================  =======================
setup, func, SS / TT / FF                 +16.0 / +101.1 / +106.6  +13.1 / +102.0 / +107.3
hold, func and shift, worst at FF         +3.7 ps                  +2.9 ps
shift setup item / recovery at SS         +4,626 / +980.8 ps       +4,626 / +980.9 ps
clock slew at TT                          32.1 ps                  28.1 ps
core_clk insertion / skew at SS           292.0 / 58.7 ps          292.3 / 60.2 ps
groups against plan, worst                8.7 ps                   7.3 ps
port register skew at SS, core / trace    13.6 / 15.0 ps           13.6 / 15.0 ps
IR drop, VDD / VSS                        1.43% / 1.79%            1.42% / 1.80%
power                                     119.9 mW                 119.9 mW
synthesized / placed cells                122,402 / 129,535        122,402 / 129,535
hold buffers, of cell area                4,029, 1.55%             4,029, 1.55%
SLVT share                                7.45%                    7.45%
wire length                               1,027,300 um             1,027,430 um
========================================  =======================  =======================

The run wrote its figures to runs/signoff.csv. The clock report wrote the
offset table to the build, and the committed copy, scripts/clock_groups.rst,
is run 18's.
The picture runs/run18_layout.png was drawn from the run's GDS with
``make layout-picture`` after the run.

4 Release run and hand-off
==========================

The release run in the second clone ended::

    SIGNOFF PASS navelwort_trc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s

Every check passed under the release bars. The record check compared run
18's figures with run 17's recorded ones, since the clone held the
recorded figures of commit 39fa656, and found them within its bounds. No
project fault is listed, so the faults check did not apply.

``make handoff HANDOFF_RUN="run 18"`` built the views and passed every
check. The LEF's 963 signal pins (846 north, 117 west) and 2 supply pins
match the netlist's 965 ports and the GDS's 967 labels, both SDC files
read without a warning, and at SS, TT and FF the models gave each of the
1,820 port checks within 0.1 ps of flat timing. ``make handoff-fault``
then failed each check on its broken copy and ended with status 0::

    FAIL LEF pin trace_ready_n is no port of the netlist
    FAIL TT setup trace_valid: model 366.9 ps, flat 416.9 ps, 50.0 ps pessimistic, over 5.0
    FAIL TT hold trace_valid: model 133.2 ps, flat 130.2 ps, 3.0 ps optimistic
    FAIL func: Warning 366: navelwort_trc.func.sdc line 86, port 'trace_ready_n' not found.

5 Not run
=========

The ECO stage is left out of the build, so its hold repair did not run
on this block. The DRC deck ran on 87 of the die's 435 windows, as the
sign-off draws them, and the other windows were not checked. The cause of
the longer shift step, global route and detailed route against run 17 was
not traced.

6 CI time
=========

After run 18 and the release run had ended, ``.ci/run`` of commit 33147af
ran from a fresh clone with an empty HOME on this machine with nothing
else running and passed in 1,903 s (31 min 43 s), against the aim of 20
minutes. Its flow through global placement set the time, with synthesis
at 525 s, floorplan at 127 s and global placement at 893 s. The same CI
beside run 18's early stages had passed in 1,534 s, with synthesis at
453 s and global placement at 709 s. Why the run alone was slower was not
traced.
