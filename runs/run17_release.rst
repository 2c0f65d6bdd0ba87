.. ----------------------------------------------------------------------
.. run17_release.rst  Run 17, release 1.5 build from an empty folder
.. ----------------------------------------------------------------------

===================================================
Run 17: release 1.5 build from an empty folder
===================================================

1 The change
============

Release 1.5 takes release 1.4's RTL, which is release 1.3's with the
pending skip count cleared at a loss, and mends three rules that it broke.
The skip-count change is now part of the RTL and the testbench, so the
block is built whole and not patched.

- Timestamp origin. The core reset's synchronizer holds reset through the
  first two core_clk edges after core_rst_n rises, and the timestamp
  counter was cleared through them, so the slots of the first three cycles
  after a release all read time 0 (interface specification, section 1.1).
  The counter now leaves reset at 2 and the two time registers of the
  capture stages take 1 and 0 in reset.
- trace_valid in a trace reset. trace_valid came from a flop with a
  synchronous reset, so a word presented when trace_rst_n fell was still
  transferred at the next trace_clk edge and counted as accepted
  (interface specification, section 5). trace_valid is now that flop ANDed
  with the synchronized trace reset, whose assertion is asynchronous, and
  the accepted count takes each transfer into one flop before counting it.
- Latency time base. The tracker took its request times and the inbound
  wrap counts from the timestamp counter, so a TIME_LOAD write moved every
  latency in flight by the load's step (interface specification, section
  4.3). The tracker now counts on a 42-bit cycle counter of its own, which
  is never loaded.

2 Testbench
===========

Each mend has a check in the project's testbench that fails on release
1.4's RTL (release 1.3's RTL with the skip-count patch of commit c3f9edc)
and passes on release 1.5's::

    BENCH FAIL at 4526.500 ns: core reset released 30 ps after a core_clk edge: the writes of the six cycles after the release carry times 0 0 0 1 2 3, expected 0 1 2 3 4 5
    BENCH FAIL at 4526.500 ns: core reset released 30 ps after a core_clk edge, read of cycle 1 after it: the outbound record of tag 0e8 reads latency 30, expected 32
    BENCH FAIL at 3728.945 ns: trace_valid is 1 50 ps after trace_rst_n fell, with trace_rst_n low
    BENCH FAIL at 4188.100 ns: trace reset 0.40 ns after a trace_clk edge, a word presented, trace_ready risen after that edge: LOST_WORDS rose by 11, expected the 12 words written and not taken
    BENCH FAIL at 970.500 ns: requests outstanding across a time load of 1000000: the outbound record of tag 010 reads latency 999768, expected 240
    BENCH FAIL at 1509.500 ns: requests outstanding across a time load of 0: the outbound record of tag 010 reads latency 4294967295 with the saturated flag, expected 240

The first two lines come from ``+test=core_reset``, the next two from
``+test=trace_reset`` and the last two from ``+test=long_latency``. The
check of trace_valid at power-up, before the first trace_clk edge, passes
on release 1.4's RTL in Verilator, which starts that flop at 0 from every
start state. It was seen to fail on release 1.5's RTL without the gate.

``+test=long_latency`` made its long latencies and wrap counts by loading
the timestamp counter, which no longer moves them. It now checks that
loads leave latencies of both tables exact and a sweep of all 768 entries
completed after 18,384 idle cycles. A latency past 2^26 cycles would need
67 million cycles, so the wrap counts, the saturated flag and the outbound
latencies past 2^27 and 2^32 cycles moved to a unit bench of the tracker
(``make tracker-wrap``), which presets the cycle counter and checks 768
latency records and 384 wrap counts. It fails with the wrap toggle tied to
0 (``make tracker-wrap-fault``, 407 failures) and with the toggle one cycle
late (16 failures).

The sign-off's mutants check passes with two survivors, 94 and 102, both in
the wrap count's increment, which no run of the testbench reaches. The
unit bench fails on each of the two mutants, applied by hand::

    TRACKER WRAP FAIL 2^26 under the requests: inbound requester 0300 tag 040: wrap count 3 before the completions, expected 1
    TRACKER WRAP FAIL 2^26 under the requests: inbound requester 0300 tag 040: wrap count 0 before the completions, expected 1

A separate review worked cases through the three mends cycle by cycle and
in benches of its own (a trace reset at 250 phases of the trace cycle, core
and trace resets together, time loads in the 40 cycles after a core reset,
and the tracker's counter moved across 2^26, 2^27 and 2^32) and found no
fault in the RTL.

3 Stages
========

``make final`` of commit 134b25f ran in a checkout whose build folder was
empty, with 8 threads and 6 in the detailed route. The stages took the
times below (``build/flow/stage_times.txt``), against run 15.

==============  ==========  ==========
stage           run 15      run 17
==============  ==========  ==========
synthesis       359 s       381 s
floorplan       89 s        93 s
global place    569 s       640 s
placement       176 s       167 s
tree stage      539 s       618 s
shift step      1,682 s     1,957 s
global route    781 s       804 s
detailed route  10,873 s    11,860 s
ECO stage       1,004 s     stopped
finishing       383 s       659 s
==============  ==========  ==========

The tree stage's repair ended at +40.6 ps of setup against its 40 ps
margin, and global routing had no overflow at 1,270,309 um, with setup at
+15.9 ps beyond the same margin. The detailed route ended with no
violation after six passes (57,186, 10,708, 8,870, 298, 2, 0), with
1,027,299 um of wire, in 3 h 7 min, and peaked at 47.7 GB by the router's
count and 48.8 GB resident::

    [INFO DRT-0267] cpu time = 17:54:32, elapsed time = 03:07:15, memory = 40442.27 (MB), peak = 47695.31 (MB)
    Elapsed time: 3:17:38[h:]min:sec. CPU time: user 66117.51 sys 1577.48 (570%). Peak memory: 48839996KB.

The ECO stage extracted the routed wires and found every slack met, but
hold at FF under its 5 ps margin in both modes::

    eco: before func SS 16.0 13.0 0 0 0
    eco: before func FF 106.6 3.7 0 0 0
    eco: before shift SS 980.8 21.4 0 0 0
    eco: before shift FF 989.6 3.7 0 0 0
    [INFO RSZ-0032] Inserted 2 hold buffers.

Two hold buffers take the stage into its branch that adds cells, whose
route visits the whole block like the detailed route and took 1 h 43 min
on run 12's trial (``signoff/pending``, eco_stage). With hold met at
+3.7 ps, the stage was stopped before that route, and the block was
finished from the detailed route with ``ECO_IN_FLOW=0``, which the build
now takes by default. The stage's extraction had given the sign-off run's
slacks on runs 10 and 15.

4 Sign-off
==========

``make signoff ECO_IN_FLOW=0 SIGNOFF_FLAGS=--record HOLD_RUN="run 17"`` of
commit 0d69b24, whose RTL, constraints and flow equal 134b25f's, ran on the
same build folder, so that the sign-off read the final testbench. It
rebuilt only the fill and finishing, ran the sign-off in 53 min, and every
own check passed beside it (floorplan check, scan shift simulation, chain
trace, four-state check, clock report, cell check, hold budget)::

    SIGNOFF PASS navelwort_trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    setup/func/SS  0.016015 ns (at least 0), capture_slots[428]_reg/QN to u_filter.compare_match[22]_reg/D
    hold/func/FF   0.003741 ns (at least 0), u_tracker.u_inbound_bank2.live_data[0]_reg/QN to u_tracker.u_inbound_bank1.t2_data[34]_reg/SI
    output_setup/func/SS  0.30892 ns (at least 0), u_trace_reset_sync.stage2_n_reg/QN to trace_valid
    setup/shift/SS  4.6256 ns (at least 0), u_apb_regs.request_data[8]_reg/QN to scan_lockup_0_81/D
    recovery/shift/SS  0.98079 ns (at least 0), apb_presetn to u_apb_reset_core_sync.stage2_n_reg/RESETN
    drop/VDD       1.4251 % (at most 2), 9.98 mV at clkgroup_203 (273.564, 55.89)
    drop/VSS       1.7941 % (at most 2), 12.6 mV at clkgroup_199 (273.564, 27.54)

The shift mode's worst setup item reads +4,626 ps, and its recovery item
+980.8 ps. The report's figure setup_slack_shift_SS_ns takes the smaller
of the two. Run 16's record gives that kind of figure (+982.6 ps) for run
15, and the README gave run 15's setup item (+4,632 ps).
The new trace_valid gate reaches its port with 309 ps to spare at SS, and
the tracker's new cycle counter is on no worst path. The table compares
run 17 with run 15.

=====================================  =====================  =====================
figure                                 run 15                 run 17
=====================================  =====================  =====================
setup, func, SS / TT / FF              +31.0 / +75.7 / +85.4  +16.0 / +101.1 / +106.6
hold, func and shift, worst at FF      +8.6 ps                +3.7 ps
clock slew at TT                       25.8 ps                32.1 ps
core_clk insertion / skew at SS        290.0 / 74.6 ps        292.0 / 58.7 ps
groups against plan, worst             11.0 ps                8.7 ps
IR drop, VDD / VSS                     1.44% / 1.80%          1.43% / 1.79%
power                                  119.8 mW               119.9 mW
synthesized / placed cells             121,805 / 128,741      122,402 / 129,535
hold buffers, of cell area             3,923, 1.51%           4,029, 1.55%
SLVT share                             8.09%                  7.45%
wire length                            1,037,663 um           1,027,300 um
=====================================  =====================  =====================

The run wrote its figures to runs/signoff.csv, and the clock report wrote
scripts/clock_groups.rst again. ``make handoff HANDOFF_RUN="run 17"`` built
the views beside the sign-off and passed every check: the LEF's 963 signal
and 2 supply pins, both SDC files, and the Liberty models within 0.1 ps of
flat timing at every port at SS, TT and FF.

5 Not run
=========

The ECO stage was stopped before its route and is left out of the build
(section 3). ``signoff run --release`` and ``make handoff-fault`` were not
run on this build. The DRC deck's window count was not read from its log.
