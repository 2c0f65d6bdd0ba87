.. ----------------------------------------------------------------------
.. specification.rst  Block specification, floorplan and clocking
.. ----------------------------------------------------------------------

===========================
Navelwort-TRC specification
===========================

1 Design
========

Navelwort-TRC records the PCIe transactions of one x16 Gen5 root port as a
compressed trace. Each core cycle it takes up to four TLP headers, two from
the controller's receive tap and two from its transmit tap, and gives each a
48-bit timestamp. Eight rules select the headers to be traced, and three
small dictionaries replace the requester ID, the upper address bits and the
attributes of a selected header with an index when the value was seen
recently. In parallel, a tag tracker follows each non-posted request until
its last completion, checks each completion's byte count and reports the
latency. The resulting header, latency, time sync and loss records are packed
into 256-bit words, which cross to the trace clock in a 64-word FIFO and
leave by valid/ready to the debug trace funnel. Rules, control and counters
are reached over a 32-bit APB. The taps carry no backpressure, and whatever
the block cannot keep is counted and marked in the trace.

The block is one flat level with the top module ``navelwort_trc``,
implemented in ASAP7 at 1.0 GHz with about 129,000 placed cells (the
requirements estimate 48,000, section 8) and ten two-port register-file
macros. A flat level keeps the tracker's scheduled
clock groups in one tree and leaves no timing or IR budget to split between
levels.

The RTL has two parameters.

================  =======  ====================================================
parameter         value    function
================  =======  ====================================================
DICT_DEPTH        8        entries in each dictionary, 8 to 32 (section 8)
BANK_QUEUE_DEPTH  4        entries in each tag-table bank queue (section 6)
================  =======  ====================================================

2 Interfaces
============

The ports, registers, trace format and ordering rules are specified in the
Navelwort-TRC interface specification, which is the reference for
verification. The receive and transmit taps each present two headers per
core cycle without backpressure (section 1.1). The trace port drains one
256-bit word per trace_clk cycle by valid/ready (sections 1.2 and 3). The
APB port is a 32-bit AMBA APB slave with PREADY and PSLVERR (sections 1.3
and 2). The tracker is specified in section 4 and the scan ports in section
5, and section 6 gives the outcome wherever requests meet on one resource.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has three clocks, which are unrelated in the functional mode.

=========  ============  =========  ========  ==================  =================
clock      source        frequency  period    setup uncertainty   hold uncertainty
=========  ============  =========  ========  ==================  =================
core_clk   controller    1.0 GHz    1.000 ns  30 ps               8 ps
trace_clk  trace fabric  800 MHz    1.250 ns  25 ps               8 ps
apb_pclk   system APB    100 MHz    10.0 ns   300 ps              8 ps
=========  ============  =========  ========  ==================  =================

The trace FIFO's Gray-coded pointers cross through two-stage synchronizers,
and the count of words accepted at the trace port crosses into core_clk
beside the read pointer in the same way. The APB bridge crosses by a request toggle into core_clk and an acknowledge
toggle into apb_pclk, which qualify the held address and data. The reset
state of each domain crosses into the domains that depend on it. Each
crossing is bounded by a maximum delay without clock latency, with its hold
check removed, to one period of the receiving clock. The Gray-coded pointers
and the accepted count are bounded to 1.0 ns, one core_clk period, in both
directions, which keeps at most one bit of each in flight. No clock groups or full false paths are
used.

3.2 Resets
----------

Each reset input is asserted asynchronously and released through a
two-stage synchronizer in its own domain, and then drives synchronous resets,
because ASAP7 has no scan flop with an asynchronous reset. The synchronizer
flops stay out of the scan chains. The APB reset has a second synchronizer
in core_clk for the bridge's core-clock half.

=============  ===========  ==================================  ================================
reset          domain       release                             timing check
=============  ===========  ==================================  ================================
core_rst_n     core_clk     synchronous, 30 to 400 ps after a   recovery and removal at its
                            core_clk edge                       synchronizer, func mode
trace_rst_n    trace_clk    asynchronous                        bounded delay only
apb_presetn    apb_pclk     asynchronous                        bounded delay only
=============  ===========  ==================================  ================================

A reset of one domain alone clears that domain's logic while the other
domains go on, and the outcome at each port is given in the interface
specification, section 5. No port accepts a transfer while the logic behind
it is in reset. The clocks run while a reset is asserted, and each reset is
held for at least four cycles of its own clock and of core_clk.

The core reset is released synchronously by decision. The slot registers of
the two capture stages carry no reset, and the slot presented in the first
core cycle after core_rst_n rises must reach the filter's first stage on that
stage's first cycle out of reset, while the slot of the last cycle in reset
is dropped. This holds only when two core_clk edges separate the rise of
core_rst_n from the release of its synchronizer, which an asynchronous
release cannot guarantee. core_rst_n is therefore specified with an input
delay of 30 to 400 ps against core_clk, as for the receive tap, and its
release is timed.

The same two edges set the timestamp origin. The timestamp counter leaves
the core reset reading 2, and the two time registers of the capture stages
take the times 1 and 0 of the first two cycles while still in reset. The slot
presented in the first core cycle after core_rst_n rises therefore has
timestamp 0, and the counter counts core cycles from there.
The trace and APB resets stay asynchronous, because a release one cycle late
is absorbed by the trace port's valid/ready and by the APB bridge, which holds
apb_pready low in reset and completes a transfer started in the first cycle
after release.

3.3 Modes
---------

The block has two modes, func and shift, each with its own constraints. In
func, test_mode and scan_en are 0 and the clocks are those of section 3.1.
In shift, both are 1, and the three clock ports are driven in phase at
100 MHz and timed as one synchronous 10 ns source with the uncertainties of
section 3.1. test_mode then holds all four reset synchronizers released.

4 Units and pipeline
====================

The core pipeline has the units below, in data-flow order. Each unit is one
or more modules named ``trc_*``, one module per file.

================  ==============  ======  ==============================================
unit              module          stages  function
================  ==============  ======  ==============================================
capture           trc_capture     2       registers the four slots at the ports, adds
                                          the timestamp, decodes the fields
filter            trc_filter      2       eight rules on all four slots, compares in the
                                          first stage and combines in the second
dictionary coder  trc_dict        2       admission, three dictionaries of DICT_DEPTH
                                          entries, FIFO replacement, header, time sync
                                          and skip records
tag tracker       trc_tracker     4       outbound and inbound tables, allocation,
                                          completion check, latency records
packer            trc_packer      3       records into 256-bit words, at most one word
                                          per core cycle
trace FIFO        trc_trace_fifo          64 words in four macros, two-word prefetch
                                          buffer and output register on trace_clk,
                                          count of the words lost at a trace reset
APB registers     trc_apb_regs            APB slave, bridge to core_clk, rules, control
                                          and counters, read select in two steps
================  ==============  ======  ==============================================

The dictionaries are updated in slot order within a cycle: receive slot 0,
receive slot 1, transmit slot 0, transmit slot 1. A slot sees the inserts of
the slots before it, and the decoder replays the same order. Admission in the
coder's lookup stage picks the slots to be coded before any lookup, and the
tap served first alternates between cycles (interface specification, section
3.7). Both rankings of the passed slots are formed from registers, the
registered priority picks one, and the late time sync decision picks between
the plain grant and the grant less one, so that no chain across the four
slots and the queue state is formed in the lookup stage. The skip fields of
the headers and the exact count for a skip record are formed one stage later,
in the encode stage.

The packer places two records a cycle, and when latency and coder records
both wait it places one of each. This is the same multiplexer as for two
records of one kind, with the second place's priority turned from the second
latency record to the first coder record.

trace_data comes from the output register. trace_valid is the output
register's valid flop ANDed with the synchronized trace reset, as apb_pready
is with the APB reset. The trace reset asserts asynchronously, so trace_valid
falls with trace_rst_n, and the word then presented is discarded with the
output register.

The trace FIFO counts the words accepted at the trace port in a 7-bit Gray
counter that the trace reset does not clear. A transfer is taken into one
flop first and counted at the next trace_clk edge, because the trace reset
that blocks a transfer can rise at any time and must not reach the count's
bits apart. The count crosses to the core side in the read pointer's
two-stage synchronizers, with the read pointer's bound of one core period,
and the core side subtracts it from its own count of words written six core
cycles after it sees the trace reset. By then the last accepted word has
been counted and has crossed (the count changes at most 1.25 ns after the
reset and then needs at most 3 ns through the bounded path and the
synchronizer). The difference, at most 67 words, is the number of words that
the reset discarded, and the core side reads the FIFO full until it is
taken.

The APB registers are read in two core cycles. The access cycle registers a
one-hot select of the addressed register, all zero for a refused access, and
the next cycle takes the AND-OR of the selected value into the response
register and toggles the acknowledge. The register read of run 5, address
decode and a select among about 1,500 register bits in one cycle, missed
setup by 50 ps at SS. The split leaves the address decode in the first step
and the AND-OR of the register bits in the second.

The tracker takes all slots from the filter's output stage, whether they
passed or not, with their literal fields and filter results. It works beside
the coder, so that completions reach it whatever the rules select, and it
sees requester IDs before the coder replaces them. An entry keeps its
request's filter result, which decides whether its latency record is traced.

The tracker counts latencies on a 42-bit cycle counter of its own, which the
core reset clears and which is never loaded. The request time stored in an
entry is read from this counter, and the inbound wrap counts follow its
bit 26. A TIME_LOAD write therefore moves neither the latency of a request in
flight nor the wrap counts.

The tracker's lookup pipeline has four stages, T0 to T3 (interface
specification, section 4.5). Its update loop from the read registers through
the T2 check back to the read registers and the macro write port cannot take
another stage, and it is the block's critical loop (section 13.2).

5 Trace format and throughput
=============================

5.1 Format
----------

The trace is a sequence of 256-bit words of eight double words (DW), and a
record does not straddle two words. Header records take 3 to 7 DW, latency
records 3, time sync records and loss markers 2. A loss marker begins a word,
and a time sync record comes before the first header record after it. At the
marker the decoder clears its dictionaries and time base. A partly filled word is closed with padding after
IDLE_CYCLES core cycles without a record (64 at reset), so that the last
transaction before a hang reaches the trace port. The formats are given in
the interface specification, section 3.

5.2 Rates
---------

The taps can present more than the trace port drains. A record never
straddles two words, so the trace port's capacity is set by the records that
fit in one word of 8 DW, not by its double words. Two header records fit when
their lengths add up to 8 DW or less (3 DW each when all fields hit their
dictionaries), a header of 6 or 7 DW fills a word alone, and two latency
records of 3 DW fit, or a latency record and a header of up to 5 DW. The
rates below are per nanosecond, which is one core cycle, with four slots in
each core cycle.

=====================================================  =============  ===============
quantity                                               words per ns   records per ns
=====================================================  =============  ===============
slots presented, four per core cycle                                  4
packer output, one word per core cycle                 1.0
trace drain, one word per 1.25 ns trace cycle          0.8
headers drained, all fields hit, two per word          0.8            1.6 (40%)
headers drained, all literals, one per word            0.8            0.8 (20%)
latency records drained, two per word                  0.8            1.6
latency records produced, one per table per cycle                     up to 2
headers and latency records drained together,          0.8            0.8 and 0.8
one of each per word
=====================================================  =============  ===============

At most 40% of the four slots of a core cycle can therefore reach the trace,
and 20% with all literals, before any latency or time sync record. Latency
records alone can fill the drain at 1.6 per ns, below the tracker's 2 per ns.
Under sustained load the block must give up slots and latency records, and it
counts and marks each one instead of treating it as an error. It gives slots
up before coding, so that the coder's dictionaries never differ from the
decoder's. The FIFO absorbs bursts. At the packer's rate of one word per core
cycle against 0.8 words drained, it fills from empty in 64 / 0.2 = 320 core
cycles, and from then on the packer holds its word and the coder skips slots.

With the FIFO full and trace_ready 1, headers always wait, and the packer
places one record of each kind in a cycle when both wait (interface
specification, section 3.7). A header of up to 5 DW then shares its word
with a latency record. A header of 6 or 7 DW cannot, so it closes its word
alone and the latency records placed beside it fill the next word, and such
words alternate. Every word that leaves therefore holds at least one header,
except a word of latency records only that is followed by a word beginning
with a header of 6 or 7 DW. Where such words alternate the drain carries
only 0.4 headers per ns, and up to 90% of the passed slots are skipped.
With latency records arriving at L per ns, the drain carries all of them and
1.6 - L headers per ns while L is below 0.8, and 0.8 of each per ns above
that, the rest of the latency records being dropped. With P passed
slots per ns, the expected rates are then as follows.

====================================  ======================================  ========================
quantity                              rate                                    four slots a cycle
====================================  ======================================  ========================
headers traced, L below 0.8           at most 1.6 - L, at least 0.4 per ns    0.4 to 1.6 per ns
skipped slots                         P less the headers traced               60% to 90% of P
latency records dropped               L - 0.8 per ns when L is above 0.8,     none at L below 0.8,
                                      else only bursts beyond the queues      beyond the queues
====================================  ======================================  ========================

The testbench runs check these rates as follows.

- ``+test=workload`` presents four passed slots in every core cycle (P = 4),
  so a drain window of W words holding V words of latency records only must
  carry between W - V and 2W header records, apart from time sync records and
  the 8 records of the coder queue at the window's edges, and the skipped
  slots must lie between 60% and 90% of the passed slots. Latency records are
  dropped only in bursts beyond the packer's six entries and the tracker's
  four per table. At commit cd77f1d the run traced 5,089 header and 3,191
  latency records in 4,883 words, skipped 18,243 slots and dropped 15 latency
  records, over the whole run.
- ``+test=overflow`` presents each slot with 20% probability (P = 0.8). While
  trace_ready is 0 and the FIFO is full, every passed slot is skipped and
  every latency record is dropped once the coder queue (8 records) and the
  latency queues (6 in the packer, 4 per table in the tracker) are full.
  While trace_ready is 1 the drain carries 0.8 headers per ns with literal
  headers and up to 1.6 with hits, against P = 0.8. Once the FIFO has
  drained, the coder queue is served at least one record a cycle against 0.8
  arriving, in bursts of up to four. A model of that queue with four to six
  free places, the rest being held by records in the coder's stages, skips
  2.7% to 0.8% of the passed slots, and a run of a few hundred slots varies
  about that, so the run must skip fewer than 5% of them. At commit
  cd77f1d the run with seeds 1 to 10 in the make build skipped 0% to 2.1%
  of them. With trace_ready
  at random 30% of trace cycles the drain is 0.24 words per ns, at most 0.48
  headers per ns, so at least 40% of the passed slots are skipped. At commit
  cd77f1d the run traced 5,950 header and 1,969 latency records, skipped
  13,305 slots and dropped 2,438 latency records, over the whole run, with
  its sustained reads and posted writes on both taps.

5.3 Admission and loss
----------------------

The packer grants the coder up to four records in each cycle from the free
space of its record queue, less what the coder already holds (interface
specification, section 3.7). The passed slots of the tap with priority come
first, and priority alternates after every cycle that admits a slot. Passed
slots beyond the grant are skipped before any dictionary lookup, and the
admitted ones are coded in slot order. A full FIFO makes the packer hold its
complete word, its queue fills, and the grant falls to zero, so a complete
word is never discarded. Slots and records are given up at the points below.

======================  ====================================  =============  ===========================
point                   what is given up                      counter        mark in the trace
======================  ====================================  =============  ===========================
coder input             passed slots beyond the grant         SKIPPED_SLOTS  skip count in the next
                                                                             header record of the
                                                                             epoch, or a skip record
                                                                             after IDLE_CYCLES
coder, at a loss        the announcement of the skipped       SKIPPED_SLOTS  none, the skip counts
                        slots whose count is pending at a                    after the loss marker
                        trace reset                                          begin in the cycle after
                                                                             the last loss
packer                  header, time sync and skip records    LOST_RECORDS   loss marker, new epoch
                        of the old epoch at a trace or core
                        reset
packer, trace in reset  words closed while the trace side     LOST_WORDS     loss marker, new epoch
                        is in reset
trace FIFO              words written and discarded at a      LOST_WORDS     loss marker, new epoch
                        trace reset, with the prefetch
                        buffer and the output register
tracker bank queue      an allocation or a lookup             QUEUE_DROPS    lost flag in the entry's
                                                                             latency record
record queues           a latency record                      RECORD_DROPS   drop flag in the next
                                                                             latency record
======================  ====================================  =============  ===========================

A trace reset starts a new epoch whether or not a word was lost, because the
decoder clears its dictionaries at the loss marker that follows it. The loss
also clears the coder's count of skipped slots not yet announced, together
with its dictionaries, because the records that would announce the old
epoch's slots are discarded and the first skip count of the new epoch must
count only slots skipped in it. The slots whose count a trace reset clears
stay counted in SKIPPED_SLOTS and are announced nowhere, and a core reset
clears SKIPPED_SLOTS with the count (interface specification, sections 3.6
and 5). Latency records carry no dictionary index and are not discarded for
their epoch. A
lost word stays counted in WORDS_WRITTEN with its records, so the words that
reach the trace port equal WORDS_WRITTEN less LOST_WORDS (interface
specification, section 2.4).

5.4 Throughput figure
---------------------

The throughput figure ``trace_drain_pct`` is the number of words accepted on
the trace port per trace_clk cycle, in percent, over a window in which
trace_ready is 1 and the FIFO does not run empty. The target is 100.
trace_ready drives the output register's load select in the same cycle, and
a two-word prefetch buffer hides the macros' read latency, so that a word is
neither repeated nor skipped. The figure is set by the sustained workload
run (``+test=workload``), which prints it as ``FIGURE trace_drain_pct``.

6 Tracker capacity and queue depth
==================================

Each tag-table bank serves one operation per core cycle, an allocation or a
lookup. The outbound table receives up to two lookups (receive-tap
completions) and two allocations (transmit-tap requests) per cycle over its
two banks, and tag bit 0 selects the bank. At two completions per cycle with
random tags, a bank receives 0, 1 or 2 lookups per cycle with probabilities
1/4, 1/2 and 1/4. That is one lookup per cycle on average against a service
of one, and the bank is at critical load before any allocation is counted.

At critical load the queue occupancy is a balanced random walk between empty
and full. For a depth D it is full in about 1/(D + 1) of the cycles. One
lookup is dropped when two arrive at a full queue, in a quarter of those
cycles, and with one arrival per cycle on average the drop rate is about
1/(4(D + 1)) of lookups.

=====  ================
depth  lookups dropped
=====  ================
4      5.0%
8      2.8%
16     1.5%
64     0.4%
=====  ================

The rate falls only as 1/D, so no practical depth removes drops at critical
load. With all tags even, one bank receives both completions of each cycle,
its queue fills after D cycles, and half of the completions after that are
dropped. The inbound table spreads the transmit tap's two completions per
cycle over four banks, which is half load, where a depth of 4 drops a small
fraction of lookups only in bursts.

The design takes a depth of 4 (BANK_QUEUE_DEPTH), the planned value. A depth
of 8 was tried in the first synthesis and cost about 2,000 flops across the
six banks for a drop rate of 2.8% in place of 5.0%, while the block was
already three times its planned size. Each drop is counted in
QUEUE_DROPS, the entry is marked lost, and the tracker recovers as the
interface specification, section 4.4, states, without a false byte error. A
lost entry whose last completion was also dropped stays valid until the next
allocation to it. The unchecked completions remain an open weakness
(section 15).

The inbound table's 27 bits of request time and two-bit wrap count make its
latency exact up to 2^27 cycles (134 ms), and up to 3 x 2^26 cycles (201 ms)
when the wrap count reads 2. A latency that the count cannot resolve is
flagged as saturated, never reported short. The outbound table keeps 42 bits.

7 Memories
==========

The ten macros are the platform's two-port register files. Each stands
behind a project wrapper and is simulated with a model written for the
project, because the platform's simulation model has other ports.

====================  =====  ==================  =============  ============  ========  ======================
use                   count  macro               wrapper        size (um)     um2 each  clocks
====================  =====  ==================  =============  ============  ========  ======================
outbound tag table    2      fakeregfile_128x64  trc_sram_tag   8.36 x 33.60  280.90    core_clk on both ports
inbound tag table     4      fakeregfile_128x64  trc_sram_tag   8.36 x 33.60  280.90    core_clk on both ports
trace FIFO            4      fakeregfile_64x64   trc_sram_fifo  8.36 x 28.00  234.08    wclk core_clk,
                                                                                        rclk trace_clk
====================  =====  ==================  =============  ============  ========  ======================

The macros take 6 x 280.90 + 4 x 234.08 = 2,621.7 um2. Each 256-bit FIFO word
is spread over the four FIFO macros, 64 bits in each. The signal pins of
each macro lie on its west edge in M4.

The macros' Liberty has a typical corner only, with 218 ps clock to output
and 50 ps setup and hold. Sign-off therefore derates the macro instances by
10%, which gives 240 ps clock to output and 55 ps setup and hold at all
corners. Every figure that rests on these models is an estimate, which
includes the timing of each path to or from a macro and the static IR drop.
Clock gates and synchronizers also stand behind wrappers (trc_clock_gate on
ICGx1, trc_sync, trc_reset_sync).

8 Size plan
===========

The requirements estimate the block at about 48,000 placed cells, and the
first plan divided about 45,000 synthesized cells among the units at
DICT_DEPTH 16, with about 12,800 flops and a growth of about 1.2 from
synthesis to placement. The first syntheses showed that the function as
specified needs about 2.7 times that, and the plan below is the measured
one. The counts are synthesized standard cells with scan flops, at
DICT_DEPTH 8, from ``make unit-cells``, which runs the flow's synthesis with
each unit kept whole, on the RTL of run 6. Nothing is optimized across a unit's
boundary there, so the sum is about 5% above the flat synthesis.

==================================  ========  ========  ======
unit                                estimate  cells     flops
==================================  ========  ========  ======
capture                             3,000     4,030     1,433
filter                              11,000    17,875    1,663
dictionary coder                    10,000    17,788    2,493
tag tracker                         8,000     60,544    8,373
packer                              8,000     15,411    3,072
trace FIFO control and crossings    1,500     4,249     888
APB registers and counters          3,500     8,628     2,320
reset synchronizers                           45        8
total                               45,000    128,570   20,250
==================================  ========  ========  ======

The units exceed the estimate for these reasons.

- The capture stage registers four slots of header, byte count, status and
  valid in two stages, about 1,200 flops before the decoded fields.
- The filter compares every slot against every rule's 64-bit base and
  limit, which is 64 magnitude compares of 64 bits, beside the requester
  and type masks.
- The dictionary coder serves four slots a cycle, and each slot must see the
  inserts of the slots before it in the same cycle. About 9,000 cells are
  this forwarding, which does not scale with the depth, and each entry costs
  about 870 cells over the three dictionaries.
- The tag tracker keeps valid, lost, traced and wrap-count bits for 768
  entries in flops, with their row decode and write selection, six bank
  queues that match arrivals against queued entries, both forward paths and
  two record queues.
- The packer places two variable-length records a cycle into a 256-bit
  accumulator, which needs a shifter from every record position to every
  double word, and it holds the header and latency record queues.
- The trace FIFO's two-word prefetch buffer and output register hold 768
  flops of data with their selects.
- The eight rules take 1,432 flops of APB registers, and the counters and
  the read select come on top.

The flat synthesis of the same RTL gives 121,815 cells with 19,625 flops
(run 6), and run 5's routed block, of the RTL before the admission review,
holds 136,508 standard cells. The growth of 1.12 from synthesis comes from port
buffers, the clock tree, repair buffers and above all 13,468 hold buffers,
most of them on scan inputs in the shift mode. Run 7, of the same RTL as
run 6 with the scan chains ordered by clock arrival, holds 128,594
standard cells, 1.06 times its 121,805 synthesized cells, with 3,761 hold
buffers. DICT_DEPTH, the sizing
parameter (8 to 32 allowed), is set to 8, the end of the range nearest the
requirements' estimate. The outline, the power and the routing memory follow
from the measured size, and the requirements' estimate of about 48,000
placed cells is kept beside the measured count in every results table.
Neither function is cut nor logic added to meet a size.

9 Floorplan
===========

9.1 Outline
-----------

The outline is a 2:1 rectangle with the long side north, sized for a
starting utilization of 52%, counted as cell and macro area over core area.
Synthesis at DICT_DEPTH 8 (run 2) gave 16,182 um2 of cells, which the scan
swap grows by 1,412 um2. With 2,621.7 um2 of macros the core size follows::

    core area  = (16,182 + 1,412 + 2,621.7) / 0.52 = 38,876 um2
    height     = sqrt(38,876 / 2)                   = 139.4 um
    width      = 2 x 139.4                          = 278.8 um

Rounded to the placement rows, the core is 278.64 by 139.32 um (516 rows of
0.27 um) inside a 2:1 die of 287.28 by 143.64 um (41,265 um2), which leaves
a margin of 4.32 um at the east and west and 2.16 um at the north and
south. This outline is frozen with the RTL.

9.2 Placement
-------------

The data flow runs from the north edge down to the tracker and back up to
the trace port in the north-east. The capture registers lie in a band under
their pins, the filter under the two taps, the coder in the centre, the
packer in the centre-east and the APB registers at the west edge.

The macros are placed as listed below. All macros sit flush with the
south edge, and the east FIFO column also with the east edge. A gap beside a
macro is either zero or at least 14 um, so that each row gets its taps.

==========================  =========================================  ============  ============
macros                      position                                   orientation   pins face
==========================  =========================================  ============  ============
inbound banks 0 and 1       south edge, first pair from the west       R0 and MY     outward
inbound banks 2 and 3       south edge, second pair                    R0 and MY     outward
outbound banks 0 and 1      south edge, third pair                     R0 and MY     outward
trace FIFO, four macros     two columns of two, flush with the         R0            west
                            south-east corner
==========================  =========================================  ============  ============

A FIFO macro is 28 um high, which is no multiple of the 48 nm M4 pitch. The
upper macro of each column therefore stands 32 nm above the lower one, so
that its M4 pins lie on the same tracks, and the router reaches them.

The tag-table pairs stand back to back, and their pins face 15 um channels
that hold the read registers and the update logic. With a channel at each
side of each pair, shared between neighbours, the south row takes
6 x 8.36 + 4 x 15 = 110.2 um. The two FIFO columns with the 15 um channel
between them take 8.36 + 15 + 8.36 = 31.7 um, and their pins face west
toward the packer. Together they use 141.9 um of the 278.64 um south edge.
The tag macros rise 33.6 um and the FIFO columns 56.0 um into the 139.32 um
height.

9.3 Pins
--------

The pins of the taps and the trace port lie on the north edge, where the
block abuts the controller, in the controller's order from west to east
given below. Within a tap, slot 0 (valid, header bits 0 to 127, byte count,
status) comes before slot 1.

=======================================================  ======
group, west to east                                      pins
=======================================================  ======
receive tap, 2 x (1 + 128 + 13 + 4)                      292
core_clk, core_rst_n                                     2
transmit tap                                             292
trace_clk, trace_rst_n                                   2
trace_valid, trace_ready, trace_data bits 0 to 255       258
north edge                                               846
=======================================================  ======

The APB ports, apb_pclk, apb_presetn and the test ports (117 pins) lie on the
west edge. The south and east edges have no pins.

The 846 north pins are spread over the 278.64 um width of the core, about
0.33 um apart. They alternate between M5 and M7, so each layer has a pin about
every 0.66 um, which is 13.7 M5 tracks (48 nm) or 10.3 M7 tracks (64 nm). On
M5 alone the pitch would be 6.9 tracks. Alternating leaves most M5 tracks under
the edge to the capture band's routes and the M5 power straps.

10 Clock trees and scheduled groups
===================================

10.1 Trees
----------

Each clock has its own tree, built on M5 and M6 with the clock wire model of
M5. The insertion delay of a clock is the mean latency from its port to the
registers outside the scheduled groups and to the FIFO macro clock pins that
it drives. It is at most 350 ps on core_clk and trace_clk at the slow corner,
and the skew among the same sinks is at most 80 ps.

The clock tree tool puts macro clock pins on a tree of their own by default,
so they leave the clock nets before the tree is built and join it afterwards.
Each FIFO macro clock pin gets a subtree of its own, built as a scheduled
group with an offset of zero from its clock's insertion delay. In run 5 these
pins hung on the nearest free leaf, and the four read clock pins arrived 37
to 53 ps after the trace_clk insertion delay.

Nearly every leaf of the tree holds at most 16 registers, but the gated
trees of the coder queue end in leaves of up to 21. One of them, routed as a
chain from a buffer at its edge, reached 64.6 ps of clock slew at TT in run 5
against the limit of 60 ps. Every leaf of more than 16 registers is
therefore split across its longer side into two halves, each with its own
buffer at its centroid.

10.2 Scheduled groups
---------------------

The tag tracker has four scheduled groups. Each is clocked at a planned
offset from the nominal latency, with a written reason.

=======================  ================================================
group                    sinks
=======================  ================================================
outbound macro clocks    clock pins of the two outbound macros
inbound macro clocks     clock pins of the four inbound macros
outbound read registers  read and forward registers of the outbound banks
inbound read registers   read and forward registers of the inbound banks
=======================  ================================================

An early macro group eases the read path and macro input hold and costs the
write path. An early read-register group eases the write path and costs the
read path (section 13.2). The offsets follow these rules:

- Each offset lies within 120 ps of the nominal latency, early or late.
- Each group's plan states its offset at each corner from the chain that
  builds it, because a buffer chain's delay at FF is about 0.5 to 0.6 of its
  delay at SS.
- Each offset is achieved within 15 ps of its plan at each corner.
- An offset set by hold is sized at the fast corner, where the macros' 55 ps
  derated hold binds.
- An early group is built by moving its sinks to an upstream net of the tree,
  and a late group by delay cells on its leaf nets, ahead of timing repair.
- A late group's latency is reported beside the insertion delay and is not
  part of it.

10.3 Group builder
------------------

Each group is built bank by bank, ahead of timing repair. A subtree starts at
a feed, a BUFx12 at the driver of its source net, which drives the long wire
to a BUFx12 root. A bank's read and forward registers hang on BUFx4 buffers
below their root, one for each set of them that shared a leaf of the tree. A
macro's two clock pins hang on the root itself, since each takes 25 fF. The
feed keeps the wire off the tree above it. In run 5 the roots hung on the
upper tree nets directly, and their wires made the registers below those nets
about 30 ps later than the rest, which set most of the skew.

The source is an ungated net of the clock's tree within 200 um of the root,
with at most six feeds a net. The predicted latency of a subtree is the
driver arrival of the net, the feed and wire delay, and the subtree's own
stage after its root as last measured. The feed and wire delay is fitted on
every round as a fixed part and a part per um. The builder takes the net of
least cost, which is the predicted miss, counted three times if late, plus
0.1 ps/um of distance. Each of eight rounds measures every subtree and moves
one that is more than 5 ps off to a net that it has not tried. Each subtree
then returns to the best net that it tried, and one still early by more than
8 ps gets BUFx2 delay cells between feed and root (13 to 17 ps each at SS),
as long as the next cell brings it nearer and leaves it at most 8 ps late.
Leaf buffers that lose every sink are removed.

The builder reads latency as the clock report does: at the slow corner,
without the OCV derates, against the nominal latency of the same round and
from the same sinks. The tree's buffers, clock gates, dummy loads and nets
are held while the tree stage repairs timing after the groups are built.

10.4 Plan
---------

The offsets are planned from placed timing of the read path, the write path
and macro input hold, taken with ideal clocks on the placed database of run
2. The slack at SS of the paths that a group's offset moves was as follows.

=====================================  ========  =======
path class at SS, ideal clocks         outbound  inbound
=====================================  ========  =======
read, macro to read register           435 ps    252 ps
write, read register to macro          207 ps    265 ps
other logic to macro input             201 ps    230 ps
read register to other logic           283 ps    293 ps
other logic to read register           n/a       163 ps
macro input hold at FF                 -0.5 ps   -0.1 ps
=====================================  ========  =======

The plan below gives each offset at SS, which is the target that the
builder works to, and at TT and FF, which follow from the SS target by the
ratio that each group's own chain showed between the corners. The ratios
were measured with placement estimates on a trial tree stage of the builder
above, on the placed database of the trial build in the record of run 5,
section 7.

================  =======  =======  =======  ==============================================
group             SS       TT       FF       reason
================  =======  =======  =======  ==============================================
outbound macros   -70 ps   -54.1    -46.2    macro input hold at FF sat at zero before any
                                             margin, and 46 ps at FF covered the hold
                                             margin, then 15 ps, with 30 ps for skew, which
                                             saves hold buffers at about 80 inputs a macro.
                                             With the loop group, the write path keeps
                                             167 ps of its 207 and other logic into the
                                             macro 131 of its 201.
inbound macros    -70 ps   -52.5    -43.4    as for the outbound macros, with 43 ps at FF.
                                             The write path keeps 225 ps of its 265 and
                                             other logic into the macro 160 of its 230.
outbound loop     -30 ps   -22.4    -19.1    returns 30 ps to the write path from the read
                                             path, which keeps 475 ps after both offsets.
inbound loop      -30 ps   -20.4    -15.9    as for the outbound loop. The inbound read path
                                             keeps 292 ps and other logic into the read
                                             registers 133 ps.
================  =======  =======  =======  ==============================================

10.5 Clock report
-----------------

The clock report (``make clock-report``) reads the routed block with its
extracted parasitics, one corner a session and without the OCV derates. It
gives insertion delay, skew and each group's planned and achieved offset
per corner, and fails on any miss. From the three corners' reports it then
writes a generated table of the group offsets, with the nominal latency, the
plan, the achieved offset and its difference at each corner, the path class
that sets each offset and the slack that it buys, beside the insertion delay
and skew of both clocks.

11 Scan
=======

The block has 16 scan chains, and the longest is at most 10% longer than the
shortest. With about 19,700 scan flops a chain holds about 1,230 (run 18),
so chains may differ by about 120 flops.

11.1 Stitching
--------------

The flow swaps each flop for an SDFH scan flop and stitches the chains by
location with a script of the project, because the stock scan insertion adds
no lockup latches. A chain that changes clock domain has a lockup latch at
the change, placed beside the last flop of its own clock. The functional SDC
times the latch's output from the edge that opens the latch to the next edge
of the new clock. From core_clk that is as little as 250 ps to trace_clk and
500 ps less 300 ps of uncertainty to apb_pclk, and the core tree has the
largest insertion delay, so the domains are stitched with core_clk last and
no chain leaves core_clk. Each domain's serpentine starts at the end nearer
the last flop of the domain before it. The SDFH cells have only a QN output,
so each chain is stitched from QN to the next SI and the data is inverted at
each flop. The scan shift simulation and the test patterns take each chain's
inversion parity into account. Clock gates take scan_en on their test
enable. The reset synchronizer flops are not in the chains. A clock-domain
synchronizer's second stage always follows its first stage, so that no chain
ends on a first stage.

11.2 Order by clock arrival
---------------------------

The chains are stitched after global placement, before the clock tree
exists, so a step from one flop to the next often runs to a flop that is
clocked later and then needs hold buffers on its scan input. Once the tree
is built, and before its hold repair, the flow orders each chain again. A
chain keeps its flops and its lockup latches, and the flops on either side
of each latch stay where they were stitched, so its length and its domain
crossings do not change.

Within each run of one domain the flops are grouped by leaf clock net, and
the groups are ordered so that no step reaches a later clock. The skew of a
step is the capture flop's late clock arrival less the launch flop's early
arrival, with the 5% clock derates of section 13 counted only below the two
flops' common tree net, because the timer removes the pessimism above it.
Each ps of skew above zero is charged as 2 um of scan wire, and the order of
least wire and charge is kept. Inside a leaf group, where nine groups in ten
spread their clock arrivals over less than 1 ps, the flops follow by
distance. Before the tree the leaf groups are not known, and a step within
one leaf group needed a hold buffer in 30 of 4,817 cases on the tree stage
of the run 6 scratch build, against 6,598 of 14,536 steps between groups.

The chain list gives the chain, position, cell, clock and instance of every
flop and latch. It is written at stitching and again after the reorder, and
the scan shift simulation reads it with a database of the same stage. The
simulation sees only each chain's length and parity, so a trace of the
chains in the database checks the list cell by cell (``make scan-trace``).

11.3 Hold buffers
-----------------

Hold is repaired twice before routing: at the tree stage under the
functional constraints, which also time every scan input, and in the shift
step under the shift constraints, which also time the scan input ports and
the crossings whose hold the functional constraints cut. The shift step then
delays the path from each scan input port until it holds 20 ps more than
the hold margin, because routing took 17.9 ps of the margin at scan_in[5]
(run 5).

The hold margin is 15 ps, and the clock pins of the loop groups' registers
carry 28 ps of hold uncertainty in place of 8 ps during both repairs of the
functional mode, the tree stage's and global routing's. From the
global-route estimate to the sign-off run, paths into inbound bank 2's loop
registers lost up to 28.3 ps of hold slack at FF, which left three of them
at -6.0, -3.0 and -1.7 ps, while the other endpoints lost at most 24.8 ps
and 99% of them less than 12 ps (run 8). The loop groups' feed wires came
out up to 10 ps later and the rest of the tree up to 16 ps earlier than
estimated. A margin of 25 ps on every endpoint instead put 18,929 hold
buffers into the tree stage and the shift step, against 3,411 at 15 ps,
and still left the worst of those paths at 26.4 ps at global route
(run 9).

An uncertainty on a clock pin applies to every input that the register
captures, and the loop registers' scan inputs need only the constraints'
8 ps. While the 28 ps is set, the scan inputs of the loop registers are
therefore taken out of the repair, and a second hold repair with the
constraints' uncertainty follows, which covers them as it covers every
other scan input. From run 11's placed database to global route this gave
the hold buffers below (``make hold-budget`` on each global-route database,
placement estimates, trial 12a).

============================  ======  =========  =========
path class                    mode    run 11     trial 12a
============================  ======  =========  =========
scan inputs (SI, lockup D)    shift   1,950      877
register data pins            shift   339        339
macro inputs                  func    1,142      1,091
paths from input ports        func    1,047      1,048
register data pins            func    491        568
all hold buffers                      4,969      3,923
share of cell area                    1.91%      1.51%
============================  ======  =========  =========

The hold buffers of a database are counted by the mode and the path class
that they serve, at FF with the database's parasitics (``make hold-budget``).
A run of hold buffers serves the endpoint of the worst hold path through its
first buffer. A scan input (the SI of a flop or the D of a lockup latch)
serves shift. Any other endpoint serves the functional mode, or shift where
only the shift constraints time the path, and a path that starts at an input
port is counted as a port path. Run 5's final database, timed with the
sign-off run's FF parasitics, gave the budget below, with 5.13% of the cell
area in hold buffers against the 8% limit.

===========================  =====  ======  =======  ========  ===========
path class                   mode   runs    buffers  area um2  of cell area
===========================  =====  ======  =======  ========  ===========
scan inputs                  shift  6,956   9,895    721.3     3.77%
register data pins           shift  50      306      22.3      0.12%
macro inputs                 func   541     1,249    91.1      0.48%
paths from input ports       func   932     1,265    92.2      0.48%
register data pins           func   381     753      54.9      0.29%
all                                 8,860   13,468   981.8     5.13%
===========================  =====  ======  =======  ========  ===========

Three quarters of run 5's hold buffers thus served shift, nearly all of
them on scan inputs.

The reorder was tried on the placed database of the run 6 scratch build,
through the tree stage and the shift step, against the same stages of that
build without it. The tree was the same in both, and the figures below are
placement estimates at FF.

============================================  ==============  ==============
figure                                        without order   with order
============================================  ==============  ==============
scan inputs under the 15 ps margin before     6,200           823
repair, both corners
hold buffers of the tree stage                11,929          4,810
of them on scan inputs                        8,846           875
hold left after the tree stage's repair       -21.7 ps        none
hold buffers of the shift step                1,052           773
hold buffers in all                           12,981          5,583
hold-buffer area, of cell area                4.89%           2.16%
scan wire, cell to cell                       104,176 um      48,677 um
chain lengths                                 1,210 to 1,211  1,210 to 1,211
worst shift hold at a scan input              14.5 ps         15.0 ps
worst shift hold from a scan input port       26.6 ps         39.2 ps
============================================  ==============  ==============

The shift step's 773 cells include the 14 delay cells at the scan input
ports. The buffers that serve functional paths rose from 3,494 to 4,354,
490 of them on paths from input ports, which the order does not touch. The
cause was not found, and the trial was not routed.

12 Power grid and IR drop
=========================

The grid has M1 and M2 rails under the cell rows, M5, M6 and M7 straps, and
M8 and M9 straps that form the block's supply pins, which the chip's grid
joins. Signals use M2 to M7. The chip's bumps land on every sixth M9 strap
of each net, 21 for VDD and 18 for VSS, at the places that the integration
notes give (section 9). The macros get dense M5 straps over their M4 supply
rails.

12.1 Limit
----------

Static IR drop is at most 2% of the supply, 14 mV at 0.7 V, on each rail,
VDD and VSS separately, with the activity of the workload run. The supply is
fed at the chip's bumps on the M9 pins. The register-file models carry
Liberty power, and 1.5 mW is added on each of the six tag-table macros and
1.0 mW on each of the four FIFO macros, 13 mW in all.

IR drop at chip level adds the drop in the chip's grid to the block's own.
The 2% limit is the block's share when measured alone, and the chip
integration divides the chip's budget between the chip grid and the block.

12.2 Currents
-------------

The 119.1 mW of run 5's sign-off puts 170 mA on each rail, drawn as below.

================  =======  =================  ==================
load              power    current            density
================  =======  =================  ==================
standard cells    53.0 mW  75.7 mA            2.1 uA/um2
tag-table macro   7.0 mW   10.0 mA each       36 uA/um2
FIFO macro        6.0 mW   8.6 mA each        37 uA/um2
================  =======  =================  ==================

A bump carries 8.1 mA (VDD) or 9.4 mA (VSS) on average, but the south row of
bumps also feeds the macros, and with the grid of section 12.4 single bumps
there carry up to 23 mA (VDD) and 25 mA (VSS). VSS is the harder rail. Its
outer bump columns lie 27 um from the west edge of the core and 36 um from
the east edge, and the four FIFO macros in the south-east corner draw 34 mA
beyond the last column.

12.3 Drop budget
----------------

Each rail's 14 mV is shared as follows. Sheet resistances are those of the
platform's RC rules (M8 and M9 take the 0.401 ohm a square of M7, which is
also the sign-off's figure), and cuts are 17.2 ohm (V1 to V3), 11.8 ohm (V4,
V5), 8.2 ohm (V6, V7) and 6.3 ohm (V8).

==========================  ==================  ======  ==========================================
part                        layers              budget  basis
==========================  ==================  ======  ==========================================
bump entry and spreading    M6 to M9, V6 to V8  10.0    25 mA bump, sheets of 0.74 and 0.84 ohm
strap to rail               M5, V5              0.5     0.04 mV along M5, 0.02 mV in V5
via stacks                  V2, V3, V4          0.5     20 ohm a stack, 6 uA at mean density
rails                       M1, M2, V1          1.0     28 ohm/um, fed every 5.4 um
margin                                          2.0     routing and repair after the grid
total                                           14.0
==========================  ==================  ======  ==========================================

A macro takes its current through the M5 straps over it, the V4 cuts and its
own M4 rails, which take the place of the strap, stack and rail parts and
get 1.5 mV. The macro rails are 0.096 um wide (5.1 ohm/um), and the
sign-off's solver draws each rail's current at the middle of the macro. The
straps nearest the middle carry most of it, so each net has a strap within
0.1 um of the middle.

The straps above M5 act as two sheets, M6 and M8 carrying current east and
west, M7 and M9 north and south. A bump carrying I into a sheet of R ohm a
square drops about 0.16 I R ln(r/r0), which is 0.5 I R for r of 22 um (half
the bump spacing) and r0 of 1 um (the bump and its first M8 crossing). So
the 10 mV of the largest bump needs sheets of about 0.8 ohm a square in each
direction. M8 and M9 are at the kit's largest width of 2.0 um and need
1.0 um of spacing, and the feed points fix the M9 pitch at a divisor of
43.2 um, which gives 1.22 ohm (M8) and 1.44 ohm (M9) a square. M6 and M7 at
their widest of 0.544 um, on about half their tracks, add 1.89 and 1.99 ohm a
square in parallel, for 0.74 ohm east and west and 0.84 ohm north and south
(run 5's grid had 3.1 and 4.0). Below M6 the straps and rails are fed every
2.7 um or 5.4 um and drop far less than their share at mean density. A row
that ends at a macro's halo is fed from one side only, and a strong cell at
its end can take the rails past their 1.0 mV.

12.4 Grid
---------

The straps are listed below, each layer with a VSS and a VDD strap in every
pitch, VSS first from the core's lower left corner.

=========  =====  =====  =====  ========  =======================================
layer      dir.   width  pitch  spacing   first VSS strap centre
=========  =====  =====  =====  ========  =======================================
M1, M2     H      0.018  0.54             cell rails
M5         V      0.12   5.4    0.072     core x + 0.3
M5 macros  V      0.12   0.675  0.072     a pair about each macro's centre line
M6         H      0.544  2.7    0.806     core y + 0.513
M7         V      0.544  2.7    0.806     core x + 1.0
M8         H      1.9    5.8    1.0       y = 6.55, a pair about each bump row
M9         V      2.0    7.2    1.2       x = 9.72
=========  =====  =====  =====  ========  =======================================

Widths, pitches and spacings are in um, and the spacing is that between the
VSS strap and the VDD strap east or north of it. The M9 pitch keeps the feed
straps of both nets (x = 12.92 and 31.32 plus multiples of 43.2), and eight
M8 pitches span the 46.4 um between bump rows, so at each row a VSS and a
VDD M8 strap both reach under the 2.0 um bump. M3 and M4 carry no straps,
and each M5 strap meets the M2 rails of its net through a V2, V3 and V4
stack. The M6 to M7 cuts are set at a pitch of 0.34 by 0.08 um and the M8
to M9 cuts at 0.1 um, within the V6 and V8 spacing rules. The macro straps
stay 0.12 um wide, because the kit's via for wider M5 straps leaves M4 pads
96 nm high, which M4.W.3 forbids, and they keep 0.5 um from the macros' M4
pins. The straps end at the core's edge, so the north edge's pin band, which
lies outside the core, has no strap on M5 or M7.

12.5 Measured drop
------------------

The drop at the worst point of each rail is split by layer with
``make ir-layers``, on the flow's final database, with the sign-off run's
power of each instance plus the specified macro power and with the feed
points of the sign-off configuration. OpenROAD's solver writes each supply
network as a SPICE deck, which is solved again with the sink currents and
once more with a unit current drawn at the worst point alone. Each resistor
then counts its voltage times the share of the worst point's own current
that passes through it, so the parts add up to the drop at that point. A
share is negative where the workload's current and the point's own flow
oppose. The solver's worst drop equals the sign-off's ir check on both
rails. The split of run 11 is given below (mV).

==========================  ======  ========  ========
part                        budget  VDD       VSS
==========================  ======  ========  ========
bump entry and spreading    10.0    4.08      8.31
strap to rail               0.5     0.14      0.19
via stacks                  0.5     0.86      0.50
rails                       1.0     5.03      3.41
macro straps and rails      1.5     -0.05     0.15
total                       14.0    10.07     12.56
==========================  ======  ========  ========

Both worst points are clock buffers of the FIFO macros' subtree
(clkgroup_208 on VDD, clkgroup_204 on VSS) at x = 273.6 um, at the east end
of the short rows between the two columns of FIFO macros. The rails there
take 5.0 mV of VDD's drop
against their 1.0 mV, which the bump part's 5.9 mV under its share more
than covers. On VSS, M8 takes 3.4 mV, M9 1.7, M6 1.5 and M7 1.0. Both rails
are within the limit, VDD by 3.9 mV and VSS by 1.4 mV.

The grid of section 12.4 was first judged on a copy of run 5's final
database, with its supply wiring rebuilt by the flow's grid script and the
signal wiring left as routed. There the worst VSS point was the FIFO slice 2
macro, 31 um from the last VSS bump column, with 1.61 mV in the macro part.

The worst drop of each rail compares with run 5 as follows.

=============================================  ==========  ==========
figure                                         VDD         VSS
=============================================  ==========  ==========
run 5, sign-off                                10.05%      9.72%
run 5 with this grid, OpenROAD's solver        1.10%       1.74%
run 5 with this grid, sign-off IR check        1.14%       1.72%
run 8, sign-off IR check                       1.42%       1.73%
run 11, sign-off IR check                      1.44%       1.79%
=============================================  ==========  ==========

On the copy of run 5, the sign-off's check found 8.0 mV on VDD and 12.0 mV
on VSS.

Global routing of run 6's tree-stage database under this grid had 2% less
resource than under run 5's grid on M5, 34% less on M6 and 37% less on M7.
It used 16.5% of M5, 24.6% of M6 and 3.9% of M7, with no overflow, and
lengthened the wire by 0.7%.

13 Timing budgets
=================

Setup is checked at SS (0.63 V, 100 C) with 5% OCV on cells and nets and 10%
on the macros, and hold at SS and FF.

13.1 Ports
----------

Port budgets count from the mean clock arrival at the registers, so the port
registers must sit near that mean in the tree. Each budget below is the
period less the external delay and the setup uncertainty.

================================================  =====================  =======
path                                              arithmetic             budget
================================================  =====================  =======
receive tap and core_rst_n to first register      1000 - 400 - 30        570 ps
transmit tap to capture register                  1000 - 450 - 30        520 ps
trace output register to trace_valid, trace_data  1250 - 600 - 25        625 ps
trace_ready to the output register's load select  1250 - 550 - 25        675 ps
and the prefetch control
APB inputs and outputs                            10000 - 4000 - 300     5700 ps
================================================  =====================  =======

The taps and trace_data meet their registers through one buffer and no
logic, and trace_valid passes one AND gate with the trace reset. trace_ready
passes a buffer tree and one mux level to about 260 register selects and one
AND gate to the accepted count's transfer flop, planned at about 230 ps at SS
against its 675 ps. On the
hold side, the taps and core_rst_n change at least 30 ps after the edge. That
covers the 8 ps hold uncertainty and leaves 22 ps, with the input buffer's
delay, for the register's hold time and its distance from the mean arrival.

13.2 Tracker loop
-----------------

Two macro paths bound the tracker. The read path runs from a macro clock pin
through the 240 ps derated clock to output and the forward mux to the read
registers. The write path runs from the read registers through the T2 check
and subtraction to the macro write port, which needs 55 ps of setup. With
offsets m on a macro group and r on its read-register group, each positive
when late, the budgets are as follows.

==================================  ========================  ==================================
path                                budget                    remaining work
==================================  ========================  ==================================
read, macro to read register        1000 - 30 - 240 + r - m   forward mux, register setup
                                    = 730 + r - m ps
write, read register to macro       1000 - 30 - 55 + m - r    register clock to output, T2 logic
                                    = 915 + m - r ps
forward, read register to itself    1000 - 30 ps              clock to output, T2, setup
macro input hold, launched at       path delay at least       none
nominal latency                     m + 55 + 8 ps
==================================  ========================  ==================================

The offsets move slack between the read and write paths and leave their sum
of 1,645 ps and the forward loop unchanged. The write path carries the T2
logic and binds. An early macro clock (m below zero) eases macro input hold
and costs the write path, and an early read-register group (r below zero)
returns that time from the read path, which has the most slack.

14 Verification
===============

14.1 Models
-----------

The interface specification and a Python reference model come before the
RTL. The reference model is also the trace decoder, and its own tests are
run by ``make model-test``. The testbench compares each record that reaches
the trace port with a decoder and a tag tracker of its own.

The tracker's protocol and its lookup pipeline are model-checked in Murphi
before the tracker RTL is written, in the models tracker_messages and
tracker_pipeline. ``make model`` runs both outside CI, generated by rumur and
compiled with -O2 and -mcx16, each within five minutes.

The message model holds requests, partial and last completions, unexpected
and unsuccessful completions, tag reuse, collisions and dropped operations,
and a message that a state does not expect is an error. The pipeline model
steps stages T0 to T3 cycle by cycle with the tables, the bank queues, the
lost bits, write-back priority and both forward paths, and with no other
stall or bypass.

Both models are kept to the smallest tables in which two requests meet on
one entry, with idle fields undefined. They check that the newest allocation
owns an entry, that the remaining byte count is right for each checked
completion, that operations to one entry keep arrival order, and that each
entry is freed or replaced except the dropped-last-completion case of
section 6. Each counterexample becomes a case for the reference model's
tests.

The message model settles one rule that the plan left open. A drop marks its
entry lost only after the operations to that entry already waiting in the
bank queue, because a mark applied at once would be cleared by a queued
allocation and leave a later completion to fail its byte-count check.

Both models pass. ``make model`` of commit cd77f1d explored 11,352,400
states of the message model in 126 s and 2,343,975 states of the pipeline
model in 82 s.

14.2 Testbench
--------------

The self-checking SystemVerilog testbench is written from the interface
specification independently of the RTL. It has the twelve runs below, under
40 s together, each selected by a plusarg. Every run checks that no skip
count after a loss marker counts a slot skipped before the loss.

=====================  =========================================================================
run                    checks
=====================  =========================================================================
+test=workload         sustained traffic on all slots, ``FIGURE trace_drain_pct``, power activity
+test=ready_random     trace_ready at random, each word delivered once and in order
+test=overflow         sustained overload with the FIFO full, skipped slots counted and
                       announced, no loss
+test=byte_accounting  1-byte read, configuration read and write, UR, CAS, split read, straddled
                       pair, completions under an address-window rule
+test=queue_drop       full bank queues, dropped lookups, allocations and last completions
+test=collision        tag reuse while outstanding and two cycles after the last completion,
                       inbound collision, unexpected completions
+test=long_latency     time loads across outstanding requests of both tables, forward, back and
                       past 2^32, and a sweep of every entry completed past 2^14 cycles
+test=core_reset       core reset alone in mid-traffic, slot and APB transfer right after release,
                       timestamp origin
+test=trace_reset      trace reset alone under traffic and on an idle link, decoding after the
                       loss marker, a loss between a literal and its first index, skips
                       pending at a trace reset, slots skipped
                       while the trace side is in reset, a skip next to the loss, a trace or
                       core reset between a skip and the marker, and a sustained workload
                       with twelve trace resets while slots are skipped, trace_valid 0 from the
                       assertion of the trace reset
+test=apb_reset        APB reset alone in mid-traffic, transfer in the first cycle after release
+test=registers        register map, errors, rule write timing, counter reads, idle flush
+test=dictionary       same-cycle inserts in slot order, pointer wrap, all three dictionaries
=====================  =========================================================================

14.3 Other checks
-----------------

The tracker's wrap counts and latencies past 2^26 cycles lie beyond any run
of the testbench, because its cycle counter is never loaded and the bench
cannot reach inside the design. A unit bench of the tracker
(``make tracker-wrap``) presets the counter and checks 768 latency records
across 2^26, 2^27, 3 x 2^26, 2^32 and 2^42 cycles, with the wrap count of
every inbound entry read before its completion.

Sign-off runs the testbench on the RTL and the netlists, and requires 90% of
lines and branches covered from RTL freeze on. Mutation testing starts once
the testbench passes, and a surviving mutant leads to a better test. Short
scripts of the project add a scan shift simulation that flushes a pattern
through all chains, and a four-state simulation in Icarus in which no
control output (trace_valid, apb_pready, apb_pslverr) is unknown after
reset.

15 Open weaknesses
==================

The tracker cannot check every completion at a sustained two completions per
cycle. About 5.0% of outbound lookups are dropped with random tags, and with
all tags even half of the completions are dropped once a queue has filled
(section 6). Drops are counted and recovered, and a deeper queue reduces
them only as 1/D. This remains open against the aim of checking every
completion.

The block holds about 2.7 times the requirements' estimate of 48,000 placed
cells at the smallest dictionary depth (section 8). Its function is as
specified, and the size plan is the measured one.

Under sustained load the coder skips the slots that the packer cannot take
(section 5.3). The skipped slots are counted and, unless a loss comes first,
announced, but their headers do not reach the trace.

A header record's skip field saturates at 3, so the exact number of skipped
slots reaches the decoder only through skip records and SKIPPED_SLOTS. A loss
clears the coder's count of skipped slots not yet announced, and the slots
whose count it clears are announced nowhere, not even in the loss marker's
fields. The decoder learns of them only as the difference between
SKIPPED_SLOTS and the skip counts in the trace, without knowing at which loss
they were skipped (interface specification, section 2.4).

The header records inside FIFO words discarded at a trace reset are counted
as written, because the core side does not know which words they were. The
decoder can bound them, at most two headers for each lost word, but not
count them exactly.

When latency and coder records both wait, the packer places one of each, so
under sustained reads closed by single completions on both taps about 60% of
the latency records are dropped (RECORD_DROPS). Headers keep their share of
the drain in exchange.
