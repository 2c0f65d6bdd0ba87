.. ----------------------------------------------------------------------
.. design_review.rst  Review findings, fixes and covering tests
.. ----------------------------------------------------------------------

===========================
Navelwort-TRC design review
===========================

The plan was reviewed before design work against the block's requirements
alone, by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding has a case that fails. The
plan was fixed before the RTL, and the fixed plan was reviewed again, which
gave S1 to S6. The admission change of V1 was reviewed again, which gave A1
to A5, and the release 1.4 change gave L1 and L2. F1 to F3 are faults found
in the RTL against the interface specification.

1 Findings
==========

The findings are listed below with the test or run that covers each. Runs
named ``+test=...`` are testbench runs, ``make model`` runs the two Murphi
models and ``make model-test`` the reference model's tests. A row whose
covering run does not exist yet is open.

===  ================================  ========  ========================================  ============================
id   failing case                      severity  fix or reason for none                    covered by
===  ================================  ========  ========================================  ============================
R1   with trace_ready registered, the  high      trace_ready drives the output register's  +test=ready_random,
     ready pattern 0, 1, 1, 0, 1                 load select in the same cycle, with a     +test=workload
     sends one word twice and skips              two-word prefetch buffer behind it
     the next, and the only safe
     variant drains 50%
R2   the word holding a new literal    high      every loss clears the three dictionaries  +test=trace_reset,
     is lost, a later record sends               and flips the epoch, old-epoch records    make model-test
     its index, and the decoder's                are discarded, and a loss marker and a
     dictionaries and time base stay             time sync record follow
     out of step
R3   byte accounting from the tap's    high      the entry stores the Byte Count that      +test=byte_accounting
     payload count never finishes a              PCIe expects, and each completion is
     1-byte read, a configuration                checked and counted by the PCIe rules,
     write, or a UR or CAS completion            the second of a cycle against the
                                                 first's remainder
R4   a slot in the first cycles after  high      the capture stages carry no reset, and    +test=core_reset,
     core_rst_n rises is cleared, and            the bridge starts on psel and penable,    +test=trace_reset,
     an APB transfer whose setup                 holds apb_pready low in reset and         +test=apb_reset
     phase fell in reset hangs                   answers errors itself
R5   an early offset cannot be built   high      early groups move their sinks upstream,   make clock-report, runs 4
     by adding buffers, and a late               late groups get delay cells on leaf       to 8 (run 8: 289.0 ps at
     group pushes the latency past               nets, and insertion delay is the mean     SS)
     350 ps                                      over the registers outside the groups
R6   with the tracker behind the       medium    the tracker takes all slots with their    +test=byte_accounting
     filter, completions fail an                 literal fields beside the coder, an
     address rule and the requester              entry keeps its filter result, and
     ID arrives encoded                          address windows apply only to TLPs with
                                                 an address
R7   a partly filled word never        medium    the packer closes the word with padding   +test=registers
     leaves on a quiet link                      after IDLE_CYCLES (64 at reset)
R8   a lookup dropped at a full bank   medium    the drop sets a lost-lookup bit, and the  +test=queue_drop
     queue gives a false byte error              lost entry skips the check and is freed
     and a stuck entry                           by its last completion
R9   18 bits of request time wrap at   medium    the inbound index is hashed on the        make tracker-wrap,
     262 us                                      requester, which leaves 27 bits of time   make model-test
R10  one offset cannot lie within 15   medium    each group's plan gives its offset per    make clock-report, runs 7
     ps of a single planned value at             corner, and hold-driven offsets are       and 8 (every group within
     both SS and FF                              sized at FF                               9.5 ps of plan at SS, TT
                                                                                           and FF)
R11  placed growth near 1.2 puts       medium    the growth is measured at the first       cell counts in the records
     DICT_DEPTH 16 at about 54,000               placement with scan, and DICT_DEPTH is    of runs 1 to 4
     cells                                       set from it
R12  a tag reused within two cycles    medium    operations keep arrival order per bank,   make model (tracker_pipeline),
     of its last completion loses its            and a completion does not clear a valid   +test=collision
     new valid bit                               bit set by a younger allocation
S1   a trace reset with nothing lost   high      every cause of a loss marker, trace       +test=trace_reset,
     clears the decoder's                        reset included, flips the epoch and       make model-test
     dictionaries but not the                    clears the dictionaries, and the packer
     coder's, and old-epoch records              discards old-epoch records in its stages
     inside the packer escape the                and its partly filled word
     discard
S2   a dropped allocation leaves a     medium    a dropped allocation sets valid and       +test=queue_drop,
     stale entry with a wrong latency            lost-allocation, its completions are      make model (tracker_messages)
     or a false key mismatch, and a              absorbed without a check or a record,
     lost entry whose last completion            and the next allocation replaces any
     is dropped is never freed                   lost entry
S3   an inbound collision has no       medium    the newest allocation replaces the        +test=collision
     defined outcome                             entry, cancels older write-backs and
                                                 counts a collision, and an unmatched
                                                 completion gives an unexpected record,
                                                 not a byte error
S4   27 bits of inbound time wrap at   medium    a two-bit saturating wrap count per       make tracker-wrap,
     134 ms, inside the PCIe                     inbound entry keeps latency exact to      make model-test
     completion timeout ranges                   2^27 cycles (134 ms) and flags any
                                                 longer one it cannot resolve as
                                                 saturated, never short
S5   four-entry bank queues drop       high      depth 8 was tried and cost 2,000 flops    open, +test=queue_drop
     completions at two completions              for 2.8% in place of 5.0%; no practical   covers the recovery
     per cycle                                   depth removes drops at critical load, so
                                                 the planned 4 stays and the finding
                                                 stays open as a weakness
S6   first-slot acceptance after a     high      core_rst_n is released synchronously to   sign-off timing of the func
     core reset rests on a release               core_clk with input delays of 30 and      mode, +test=core_reset
     edge that timing does not check             400 ps, and recovery and removal are
                                                 checked at its synchronizer
V1   under the sustained workload      high      passed slots beyond the packer's grant    +test=workload,
     every cycle lost a coded record,            are skipped before coding, counted and    +test=overflow
     each loss restarted the                     announced, and a full FIFO holds the
     dictionaries, and the trace port            packer instead of losing a word
     drained 14.8% of trace cycles
A1   sustained reads on both taps,     high      when latency and coder records both       +test=overflow and
     each closed by one completion,              wait, the packer places one of each, so   make model-test
     fill both latency queues, the               a header leaves in every word but a
     packer places two latency                   latency-only word ahead of a 6 or 7 DW
     records a cycle, the grant falls            header, and the grant follows the coder
     to 0 and coded headers wait past            queue's pops
     the delivery bound
A2   posted writes on all four slots   high      the tap served first at admission         +test=overflow and
     with the FIFO full trace no                 alternates after every cycle that         make model-test
     transmit header, because a grant            admits a slot, and the admitted slots
     of 0 or 2 always goes to receive            are coded in slot order, so dictionary
     slots 0 and 1                               order is unchanged
A3   twelve slots skipped in three     medium    a skip record with the exact count is     +test=registers,
     cycles, then no traffic or                  written once no passed slot has reached   +test=overflow and
     tracing disabled: no header                 the coder for IDLE_CYCLES, and each       make model-test
     carries the skip count and no               header counts the skips before it in
     loss marker is written                      slot order
A4   a trace reset with the FIFO full  medium    the FIFO counts accepted words in Gray    +test=trace_reset,
     discards 67 words, which the                code across the read pointer's            +test=core_reset and
     marker reports as 0 words, with             synchronizers, and the words between it   make model-test
     134 header records counted as               and the words written are counted in
     written                                     LOST_WORDS and the marker; a lost word
                                                 stays in WORDS_WRITTEN with its records
A5   the rates count double words,     medium    the rates are counted in records per      +test=workload,
     but a record never straddles                word: 1.6 headers per ns (40%) with all   +test=overflow
     two words, so the drain carries             hits, 0.8 (20%) with all literals, and
     1.6 headers per ns (40%), not               the expected skip and drop rates of both
     2.1 (53%), and 1.6 latency                  runs are derived
     records against the tracker's 2
L1   a trace reset discards the core   medium    a loss is shown by a second marker, by a  make model-test
     reset's marker word while skips             first marker with a non-zero count, or
     are pending, so one marker reads            by STATUS, and the marker rule after a
     (4, 2), STATUS shows no loss,               core reset is qualified
     and SKIPPED_SLOTS exceeds the
     announced sum that the decoder
     was told to expect equal
L2   a slot skipped in the cycle of    low       the table rows and the loss table say     +test=trace_reset,
     the loss, with STATUS bit 1                 that counts begin in the cycle after the  make model-test
     already set, is announced                   loss
     nowhere, while the case table
     said slots skipped in the trace
     reset are announced
F1   the slots of the first three      high      the timestamp counter leaves reset at 2   +test=core_reset
     core cycles after core_rst_n                and the capture stage's two time
     rises all carry timestamp 0                 registers take 1 and 0 in reset, so the
                                                 first slot has timestamp 0
F2   trace_valid stays 1 from the      medium    trace_valid is the valid flop ANDed with  +test=trace_reset
     fall of trace_rst_n to the next             the synchronized trace reset, the word
     trace_clk edge, and is unknown              presented then is counted as lost, and
     at power-up before that edge                a transfer is counted one edge later
F3   a TIME_LOAD write while           high      the tracker counts latencies on a 42-bit  +test=long_latency
     requests are outstanding moves              cycle counter of its own, cleared by the
     their latencies by the load's               core reset and never loaded
     step and can advance the inbound
     wrap counts
===  ================================  ========  ========================================  ============================

2 Second review
===============

S1. The decoder clears its dictionaries at every loss marker. A trace reset
with no word lost still puts a loss marker at the head of the next word, but
the coder cleared its dictionaries only on a drop, so the next index pointed
at a value that the decoder no longer held. Records coded before a loss and
still held in the packer's stages or its partly filled word also reached the
trace after the marker. Every cause of a loss marker now starts a new epoch,
and the packer discards old-epoch records wherever it holds them (interface
specification, section 3.6).

S2. A dropped allocation left the entry as it was. A stale valid entry then
gave the new request's completions a wrong latency, and an empty or foreign
entry made them fail the key check. A lost entry whose last completion was
itself dropped stayed valid for good. A dropped allocation now sets valid and
lost-allocation, its completions are absorbed, and the next allocation to any
lost entry replaces it without counting a collision (interface
specification, section 4.4).

S3. Two requesters whose requests hash to one inbound entry both allocate
it, and the plan gave no owner, no rule for the older request's write-backs
in flight and no outcome for its completions. The newest allocation now owns
the entry, earlier lookups in the pipeline write nothing back, a collision is
counted, and a completion of the older request is reported as unexpected
(interface specification, sections 4.2 and 6).

S4. With 27 bits of time at 1 GHz the inbound latency wraps at 134 ms, and a
PCIe completion timeout can be set longer than that, so a late completion
would report a short latency. A two-bit wrap count in flip-flops resolves
latencies up to 134 ms in every case and up to 201 ms in most, and flags
the rest as saturated instead of reporting them short (interface
specification, section 4.3).

S5. At two completions per cycle with random tags each outbound bank is at
critical load, and a four-entry queue drops about 5% of lookups. Depth 8
would bring that to 2.8% for about 2,000 more flops, and the rate falls only
as 1/(4(D + 1)) (Navelwort-TRC
specification, section 6). Drops are counted and recovered, and the finding
stays open as a weakness against checking every completion.

S6. The capture stages carry no reset, and the first slot after a core reset
is taken only when two core_clk edges separate the release of core_rst_n from
the filter's first active cycle. An asynchronous release can resolve on
either edge, and no timing check covered it. core_rst_n is now released
synchronously to core_clk, and sign-off checks recovery and removal at its
synchronizer in the func mode.

3 Admission review
==================

The admission change (V1) was reviewed by working sustained traffic through
the packer's grant, the record queues and the resets, which gave A1 to A5.

A1. Latency records took the packer's places ahead of queued headers, and
with a latency record from each table in every cycle the coder queue never
popped. The grant fell to 0, every slot was skipped, and the headers already
coded waited without bound. When both kinds wait the packer now places one of
each, the latency record first (interface specification, section 3.7).

A2. Admission took the first passed slots in slot order, so under a grant of
0 or 2 the receive tap always won. The tap served first now alternates after
every cycle that admits a slot. Admitted slots are still coded in slot order,
and a header's skip field counts the skipped slots before it in that order,
which can include receive slots of its own cycle.

A3. A skip count was carried only by the next header record, so skips before
a quiet link or a disabled trace were never announced. A skip record with the
exact count now follows once no passed slot has reached the coder for
IDLE_CYCLES (interface specification, section 3.9).

A4. The words that a trace reset discards from the FIFO, its prefetch buffer
and its output register were counted as written and never as lost. The FIFO
now counts the words accepted at the trace port on the trace side, in a
counter that only the core reset clears, and its Gray code crosses with the
read pointer. The core side takes the difference from its words written six
cycles after it sees the reset. The records of a lost word stay counted as
written, and the decoder's identities are stated in the interface
specification, section 2.4.

A5. The rate table counted double words, which ignores that a record never
straddles two words. It now counts records per word and derives the skip and
drop rates that the workload and overflow runs check (Navelwort-TRC
specification, section 5.2).

4 Release 1.4 review
====================

The release 1.4 change, which clears the pending skip count at a loss, was
reviewed against the interface specification and the trace format by
working the skip and loss cases through the patched RTL in the testbench
(+test=trace_reset) and the reference model. The RTL held in every case
worked: a count pending at the loss, skips while the trace side is in reset,
a skip one cycle before, at and after the loss, a second reset before the
marker, a skip record falling due next to the loss, the packer's grant in the
clear cycle, the saturated header field and the counter identities. An
earlier form of the patch let a skip record start in the clear cycle and
leave with a count of 0 in the new epoch, and the patch now holds it back.
The two findings concern the documents and the reference model.

L1. The interface specification took one marker and no pending loss in
STATUS as proof that no loss had followed the core reset, and then required
SKIPPED_SLOTS to equal the announced counts. A trace reset that discards the
core reset's marker word before it leaves breaks both. The rule now also
counts a first marker with a non-zero word or record count as a loss
(interface specification, sections 2.4 and 3.6).

L2. The case table said that slots skipped while the trace side is in reset
are announced after the release, but a slot skipped up to and including the
cycle of the loss belongs to the old epoch and is announced nowhere. The
rows now say that the counts begin in the cycle after the loss.

5 RTL faults
============

F1. The timestamp counter was cleared in reset, and the capture stage's time
registers had no reset, so the slots of the first three cycles after a core
reset all carried timestamp 0. The counter now leaves reset at 2 and the time
registers take 1 and 0 in reset, which gives the first slot after the release
timestamp 0 (interface specification, section 1.1).

F2. trace_valid was a flop with a synchronous reset, so it stayed 1 until the
first trace_clk edge of a trace reset and was unknown at power-up. It is now
the valid flop gated by the synchronized trace reset, whose assertion is
asynchronous. The word presented at the assertion is counted as lost, and the
accepted count takes each transfer into one flop before counting it
(interface specification, section 5).

F3. The tracker took its request times and wrap counts from the timestamp
counter, so a TIME_LOAD write shifted the latency of every outstanding
request by the step of the load and could advance the inbound wrap counts.
The tracker now counts on a cycle counter of its own (interface
specification, section 4.3).

6 Open rows
===========

The tree stage of run 4 gave the first clock report. For R5, the early
groups were built by moving their sinks upstream, and the insertion delay
outside the groups was 325.2 ps at SS, within 350 ps. On the routed blocks
it was 297.1 ps (run 5) and 289.0 ps (run 8). For R10, run 5's outbound
macros came out 22 ps earlier than planned at SS and 20 ps at FF. The
groups have been built from the clock report's own latency reading since
run 6, and on the routed blocks of runs 7 and 8 every group lies within
9.5 ps of its plan at SS, TT and FF. R11 is answered by the cell counts in
the records of runs 1 to 4, which show the block at 2.8 times its planned
size, an open item of its own. S5 stays open as a known weakness of the
design.
