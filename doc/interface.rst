.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers, trace format and ordering rules
.. ----------------------------------------------------------------------

=====================================
Navelwort-TRC interface specification
=====================================

1 Ports
=======

Navelwort-TRC observes the receive and transmit taps of one PCIe x16 Gen5
root port controller and drains a compressed trace to the debug trace funnel.
It has the following ports. Slot 0 is always in the low bits of a packed bus.

================  =====  =====  ==========  ===========================================
port              dir    width  clock       function
================  =====  =====  ==========  ===========================================
rx_tap_valid      in     2      core_clk    slot valid, receive tap
rx_tap_hdr        in     256    core_clk    two 128-bit TLP headers
rx_tap_bytes      in     26     core_clk    two 13-bit payload byte counts
rx_tap_status     in     8      core_clk    two 4-bit controller status fields
tx_tap_valid      in     2      core_clk    slot valid, transmit tap
tx_tap_hdr        in     256    core_clk    as receive
tx_tap_bytes      in     26     core_clk    as receive
tx_tap_status     in     8      core_clk    as receive
trace_valid       out    1      trace_clk   trace word valid
trace_data        out    256    trace_clk   trace word
trace_ready       in     1      trace_clk   trace word accepted
apb_psel          in     1      apb_pclk    APB select
apb_penable       in     1      apb_pclk    APB enable
apb_pwrite        in     1      apb_pclk    APB write
apb_paddr         in     12     apb_pclk    APB byte address
apb_pwdata        in     32     apb_pclk    APB write data
apb_prdata        out    32     apb_pclk    APB read data
apb_pready        out    1      apb_pclk    APB ready
apb_pslverr       out    1      apb_pclk    APB error
core_clk          in     1                  core clock, 1.0 GHz
core_rst_n        in     1      core_clk    core reset, low active
trace_clk         in     1                  trace clock, 800 MHz
trace_rst_n       in     1                  trace reset, low active
apb_pclk          in     1                  APB clock, 100 MHz
apb_presetn       in     1                  APB reset, low active
test_mode         in     1                  test mode, 0 in functional use
scan_en           in     1                  scan shift enable, 0 in functional use
scan_in           in     16     per chain   scan chain inputs
scan_out          out    16     per chain   scan chain outputs
================  =====  =====  ==========  ===========================================

1.1 Tap slots
-------------

A slot is valid in a cycle when its bit of ``*_tap_valid`` is 1. Header bits
are numbered by double word: header double word n is ``hdr[32n+31:32n]`` of
its slot, and within a double word bit 31 is the first bit on the link (byte 0
of the PCIe header is bits 31 to 24 of double word 0). The byte count is the
TLP's payload in bytes, zero without data. The status field is the
controller's own code, zero for a good TLP. A valid slot with a non-zero status
is counted in ERROR_SLOTS as well as in RX_SLOTS or TX_SLOTS and otherwise
ignored. A slot's timestamp is the
value of the 48-bit timestamp counter in the core cycle in which the slot is
presented. The counter counts core cycles from a core reset, and the slot
presented in the first core cycle after core_rst_n rises has timestamp 0. It
takes the value written through TIME_LOAD_HI and TIME_LOAD_LO in the cycle
after the write is performed and counts on from there. Latencies are counted
on a separate counter that a time load does not move (4.3). The taps carry no
backpressure: every valid slot is taken in the cycle in which it is
presented.

The fields used by the block are decoded as follows (PCIe Base Specification,
section 2.2).

=============  ========================================  ===================================
field          bits                                      used by
=============  ========================================  ===================================
Fmt, Type      DW0[31:24]                                filter, coder, tracker
Tag[9]         DW0[23]                                   tracker, coder
TC             DW0[22:20]                                attributes
Tag[8]         DW0[19]                                   tracker, coder
Attr[2]        DW0[18]                                   attributes
TH, TD, EP     DW0[16], DW0[15], DW0[14]                 attributes
Attr[1:0]      DW0[13:12]                                attributes
AT             DW0[11:10]                                attributes
Length         DW0[9:0]                                  coder, tracker (0 means 1024)
Requester ID   DW1[31:16] (every TLP but a completion),  filter, coder, tracker
               DW2[31:16] (completions)
Tag[7:0]       DW1[15:8] (every TLP but a completion),   tracker, coder
               DW2[15:8] (completions)
Byte enables   DW1[7:0], last BE in 7:4                  tracker, coder
Address        DW2[31:2] (3 DW),                         filter, coder, tracker
               DW2, DW3[31:2] (4 DW)
Completer ID   DW1[31:16] (completions)                  coder
Status         DW1[15:13] (completions)                  tracker, coder
BCM            DW1[12] (completions)                     coder
Byte Count     DW1[11:0] (completions)                   tracker, coder (0 means 4096)
Lower Address  DW2[6:0] (completions)                    tracker, coder
=============  ========================================  ===================================

The attribute value is the 12-bit concatenation {TC, Attr[2:0], TH, TD, EP,
AT, 1'b0}. A TLP carries an address when it is a memory, I/O or AtomicOp
request (Fmt[0] selects the 64-bit form for memory and AtomicOp requests).

The type classes below are used by the filter's type mask and by the tracker.

=====  ============================  =====================================
class  TLPs (Fmt, Type)              tracker
=====  ============================  =====================================
0      MRd (00x, 00000)              allocates
1      MRdLk (00x, 00001)            allocates
2      MWr (01x, 00000)
3      IORd (000, 00010)             allocates
4      IOWr (010, 00010)             allocates
5      CfgRd0/1 (000, 0010x)         allocates
6      CfgWr0/1 (010, 0010x)         allocates
7      Msg (001, 10xxx)
8      MsgD (011, 10xxx)
9      Cpl (000, 01010)              looks up
10     CplD (010, 01010)             looks up
11     CplLk, CplDLk (0x0, 01011)    looks up
12     FetchAdd (01x, 01100)         allocates
13     Swap (01x, 01101)             allocates
14     CAS (01x, 01110)              allocates
15     any other, prefixes
=====  ============================  =====================================

1.2 Trace port
--------------

A word is transferred on each rising edge of trace_clk at which trace_valid
and trace_ready are both 1. trace_data comes straight from the output
register. trace_valid is the output register's valid bit gated by the
synchronized trace reset, so it falls as soon as trace_rst_n is asserted (5).
Outside a trace reset both hold while trace_ready is 0. trace_ready may change
in any cycle. Every word written to the trace FIFO leaves exactly once and in
order, and one word leaves in every trace cycle in which trace_ready is 1 and
a word is waiting.

1.3 APB
-------

The APB port follows AMBA APB (version 2.0 signals with PREADY and PSLVERR).
A transfer starts on any rising edge of apb_pclk with apb_psel and
apb_penable both 1, whether or not the setup phase was seen, and ends at the
first edge with apb_pready 1. Accesses are 32 bits wide and word aligned
(apb_paddr[1:0] is ignored). apb_pready is 0 while the APB logic is in reset.
An access to an address that is not in the register map, or to any register
while the core logic is in reset, ends with apb_pslverr 1 and read data 0, and
a write then has no effect. A write to a read-only register is ignored without
an error. The bridge's core half performs an access (the write, the error
decision and any side effect of a read) in the core cycle after its
synchronizer passes the request. It takes the read data in the cycle after
that and toggles the acknowledge together with it, so that the data is
stable before the acknowledge leaves. The bridge answers within 12 apb_pclk cycles
when core_clk runs.

2 Registers
===========

Registers are in the core clock domain, are cleared by the core reset, and
hold their values through an APB reset. The address map is given below.

========  ==============  ====  =============  ===========================================
address   name            type  reset          function
========  ==============  ====  =============  ===========================================
0x000     ID              RO    0x4E54_5201    block identity and version
0x004     CONTROL         RW    0x0000_0003    bit 0 trace enable, bit 1 tracker enable
0x008     IDLE_CYCLES     RW    0x0000_0040    bits 15:0, idle time before a partly
                                               filled word is closed
0x00C     STATUS          RO                   epoch, trace side in reset, loss pending
                                               (2.2)
0x010     TIME_LOAD_LO    RW    0              low 32 bits of the time to load
0x014     TIME_LOAD_HI    RW    0              bits 15:0, high 16 bits; a write loads
                                               the timestamp counter
0x018     TIME_LO         RO                   timestamp counter, bits 31:0
0x01C     TIME_HI         RO                   timestamp counter, bits 47:32
0x100+    RULE registers                       eight rules, 0x20 apart (2.1)
0x200+    counters        RO    0              seventeen counters, 4 apart (2.3)
========  ==============  ====  =============  ===========================================

2.1 Rules
---------

Rule r (0 to 7) has the registers below at 0x100 + 0x20 r. A slot passes the
filter when trace enable is 1 and at least one enabled rule matches it. A rule
matches a slot when all of these hold: the slot's tap is enabled in the rule;
(requester ID AND mask) equals (rule requester AND mask); the type mask has
the bit of the slot's type class set; and, only for a TLP that carries an
address, base <= address <= limit, unsigned. After reset rule 0 passes every
TLP and rules 1 to 7 are disabled.

======  =============  ====  ===========  ==========================================
offset  name           type  reset r=0    function
======  =============  ====  ===========  ==========================================
0x00    RULE_CTRL      RW    0x0000_0007  bit 0 enable, bit 1 receive tap, bit 2
                                          transmit tap (other rules reset to 0)
0x04    RULE_REQ       RW    0            bits 15:0 requester ID, bits 31:16 mask
0x08    RULE_TYPES     RW    0x0000_FFFF  bit c set passes type class c (others 0)
0x0C    RULE_BASE_LO   RW    0            address window base, bits 31:0
0x10    RULE_BASE_HI   RW    0            address window base, bits 63:32
0x14    RULE_LIMIT_LO  RW    0xFFFF_FFFF  limit, bits 31:0 (others 0)
0x18    RULE_LIMIT_HI  RW    0xFFFF_FFFF  limit, bits 63:32 (others 0)
======  =============  ====  ===========  ==========================================

A rule write takes effect for every slot that reaches the filter's first stage
from the core cycle after the write is performed. Slots of one cycle always
see one consistent set of rule registers. A rule is changed by several writes,
so software disables it first when the intermediate states matter.

2.2 Control, status and time
----------------------------

With trace enable 0 no slot passes the filter. With tracker enable 0 the
tracker neither allocates nor looks up. A change of tracker enable applies to
the slots that reach the tracker after the write. Operations already in the
bank queues and the pipeline complete.

STATUS has the bits below. Bits 31 to 3 read 0.

===  ====================  ==========================================================
bit  name                  meaning
===  ====================  ==========================================================
0    epoch                 0 after the core reset, flipped by every trace-side loss
1    trace side in reset   the core side sees the trace side in reset (3.6)
2    loss pending          a loss marker waits for the next word written (set by the
                           core reset and by every loss)
===  ====================  ==========================================================

Bit 2 therefore reads 1 after a core reset until the first word is written.

TIME_HI and TIME_LO are read in that order: a read of TIME_HI captures the
whole timestamp counter, and TIME_LO returns the captured low half. The
counter counts core cycles from the origin given in section 1.1.

2.3 Counters
------------

The counters are 32 bits, wrap at 2^32, and are cleared by the core reset. A
read returns the value of one core cycle: increments of the cycles before that
one are included, and later ones are not.

========  =================  =============================================================
address   name               counts
========  =================  =============================================================
0x200     RX_SLOTS           valid receive-tap slots, error slots included
0x204     TX_SLOTS           valid transmit-tap slots, error slots included
0x208     PASSED_SLOTS       slots that passed the filter
0x20C     HEADER_RECORDS     header records in the words counted by WORDS_WRITTEN
0x210     LATENCY_RECORDS    latency records in the words counted by WORDS_WRITTEN
0x214     LOST_RECORDS       records discarded by the packer before their word closed (2.4)
0x218     WORDS_WRITTEN      words closed by the packer, including those lost (2.4)
0x21C     LOST_WORDS         closed words that never reach the trace port (2.4)
0x220     COMPLETIONS        completions looked up by the tracker (checked, unexpected or
                             absorbed), not those dropped at a full bank queue
0x224     BYTE_ERRORS        completions whose Byte Count did not match
0x228     UNEXPECTED         completions that found no entry or a different key
0x22C     QUEUE_DROPS        allocations and lookups dropped at a full bank queue
0x230     COLLISIONS         allocations that replaced a valid entry that was not lost
0x234     RECORD_DROPS       latency records dropped at a full record queue, in the
                             tracker or in the packer
0x238     ERROR_SLOTS        valid slots with a non-zero controller status
0x23C     PAYLOAD_BYTES      the tap byte counts of the slots that passed the filter
0x240     SKIPPED_SLOTS      passed slots skipped at the coder's input (3.7)
========  =================  =============================================================

2.4 Loss accounting
-------------------

Under sustained load the block keeps what the trace port can drain and skips
the rest at the coder's input, before any dictionary lookup (3.7). A skipped
slot is counted in SKIPPED_SLOTS and announced in the next header record or
skip record of its epoch (3.9), unless a loss comes first and leaves it
unannounced (3.6).

A record is lost when the packer discards it before its word is closed, which
happens only at a trace-side or core reset (3.6), and it is then counted in
LOST_RECORDS. A word is lost when the packer closes it while the trace side is
in reset, or when it is written to the trace FIFO and the trace reset discards
it from the FIFO, the prefetch buffer or the output register. Both kinds are
counted in LOST_WORDS. A lost word stays counted in WORDS_WRITTEN, and its
records stay counted in HEADER_RECORDS and LATENCY_RECORDS. The FIFO's
discards are counted exactly, from a count of the words accepted at the trace
port that crosses to the core side like the FIFO pointers (5).

The decoder can rely on the identities below, which hold between two core
resets once the block is quiet, while no marker field saturates and no
counter wraps. Because a header record takes at least
three double words, a lost word holds at most two header records.

- The words that reach the trace port equal WORDS_WRITTEN less LOST_WORDS.
- LOST_WORDS and LOST_RECORDS equal the sums of the word and record fields of
  the loss markers that follow.
- The passed slots equal SKIPPED_SLOTS plus HEADER_RECORDS plus the header
  records among LOST_RECORDS.
- While the trace and STATUS show no loss since the core reset (3.6),
  SKIPPED_SLOTS equals the sum of the skip records' counts and the header
  records' skip fields that reach the trace port. After a loss, SKIPPED_SLOTS
  is larger by the slots that a loss left unannounced (3.6), which no record
  and no marker field gives. Both hold as long as no skip field reads 3, and
  the sum is otherwise a lower bound.
- The header records that reach the trace port equal HEADER_RECORDS less the
  header records of the lost words, which is at least HEADER_RECORDS less twice
  LOST_WORDS.

A core reset clears the counters, so words held in the FIFO at a core reset
are counted nowhere, and the marker that follows a core reset reads 0 words
and 0 records, unless a trace reset came before that marker reached the trace
port.

3 Trace format
==============

3.1 Words and records
---------------------

The trace is a sequence of 256-bit words. A word holds eight double words:
double word k is ``trace_data[32k+31:32k]``, and double word 0 is read first.
Records are one or more double words and never straddle two words. Bits 31 to
29 of a record's first double word give its kind. A double word of zero is
padding, and every double word that follows padding in the same word is
padding as well.

====  ======================  ================================================
kind  record                  length in double words
====  ======================  ================================================
000   padding                 1
001   header                  3 to 7
010   time sync               2
011   latency                 3
100   loss marker             2
110   skip record             2
====  ======================  ================================================

Kinds 101 and 111 are reserved.

3.2 Header record
-----------------

A header record describes one slot that passed the filter. Its first three
double words are always present, followed by the literals that its flags
announce, in the order requester, address, attributes.

======  =======  ======================================================================
word    bits     field
======  =======  ======================================================================
0       31:29    kind, 001
0       28       tap, 0 receive, 1 transmit
0       27       slot
0       26       requester literal follows
0       25:24    address: 00 none, 01 dictionary index, 10 literal follows (two words)
0       23       attribute literal follows
0       22:21    passed slots skipped since the previous header or skip record of
                 its epoch, in slot order, 3 for three or more (3.7)
0       20:16    requester dictionary index (zero when the literal follows)
0       15:0     time delta in core cycles
1       31:24    Fmt and Type
1       23:14    Tag[9:0]
1       13:4     Length
1       3:0      first BE (requests) or {Status, BCM} (completions)
2       31:27    address dictionary index (zero unless address mode 01)
2       26:22    attribute dictionary index (zero when the literal follows)
2       21:0     requests: {last BE, Address[11:2], eight zero bits};
                 completions: {Byte Count, Lower Address, three zero bits}
lit     31:16    requester ID
lit     15:0     completer ID for completions, else zero
lit     31:0     address bits 63:32 (first address literal)
lit     31:12    address bits 31:12 (second address literal), bits 11:0 zero
lit     11:0     attribute value, bits 31:12 zero
======  =======  ======================================================================

The request forms of double words 1 and 2 apply to every TLP but a
completion. Address[11:2] is zero for a TLP that carries no address
(configuration requests, messages and class 15).

The time delta is the slot's timestamp minus the timestamp of the header
record before it in the trace. A time sync record precedes a header record
when the delta would exceed 65,535, when it is the first header record after
a core reset, and when it is the first header record of a new epoch (3.6).
The time sync then sets the base, and the header's delta is zero.

The requester dictionary takes the requester ID of requests and of
completions (double word 2 of a completion header). The address dictionary
takes address bits 63 to 12 of TLPs that carry an address, 32-bit addresses
with bits 63 to 32 zero. The attribute dictionary takes the attribute value.

3.3 Time sync record
--------------------

======  =======  ==========================================
word    bits     field
======  =======  ==========================================
0       31:29    kind, 010
0       28:16    zero
0       15:0     timestamp bits 47:32
1       31:0     timestamp bits 31:0
======  =======  ==========================================

3.4 Latency record
------------------

A latency record reports a tracker event for an entry whose request passed the
filter, or for a completion that passed the filter but found no entry.

======  =======  ==========================================================================
word    bits     field
======  =======  ==========================================================================
0       31:29    kind, 011
0       28       table, 0 outbound, 1 inbound
0       27       freed: the entry was freed and the latency is valid
0       26       mismatch: a Byte Count differed from the remaining count
0       25       unsuccessful: a completion status was not Successful Completion
0       24       lost: a lookup of this entry was dropped at a full queue
0       23       unexpected: no valid entry, or a different key
0       22       saturated: set on an inbound wrap count of 3 (4.3), or an outbound
                 latency above 2^32 - 1 (reported as 0xFFFF_FFFF)
0       21       latency records were dropped at a full record queue, in the tracker
                 or in the packer. The flag is set in the first latency record kept
                 after the drop, in the order in which records leave the tracker,
                 which can be older than the dropped record.
0       20:10    zero
0       9:0      tag
1       31:16    requester ID
1       15:13    zero
1       12:0     remaining byte count after the completion, 4096 written as 4096
2       31:0     latency in core cycles, 2^32 - 1 when larger
======  =======  ==========================================================================

An outbound record gives the exact latency up to 2^32 - 1 without the
saturated flag. The latency field is 0 in every record without freed. An
unexpected record gives as remaining count the completion's Byte Count less
its contribution (4.3), and its unsuccessful flag follows the completion's
status.

3.5 Loss marker
---------------

A loss marker is always double word 0 of its word.

======  =======  ==============================================================
word    bits     field
======  =======  ==============================================================
0       31:29    kind, 100
0       28:16    zero
0       15:0     words lost since the last written word, 65,535 when more (2.4)
1       31:0     records lost since the last written word, saturating
======  =======  ==============================================================

3.6 Epochs and dictionary state
-------------------------------

The coder and the decoder each keep three dictionaries of DICT_DEPTH entries,
all empty after a core reset. The coder handles the passed slots of one core
cycle in the order receive slot 0, receive slot 1, transmit slot 0, transmit
slot 1, and each slot sees the inserts of the slots before it. For each of its
dictionaries a slot either hits (the value is held, its index is sent) or
misses (the literal is sent and the value is written at the insert pointer,
which then advances by one, modulo DICT_DEPTH). Two slots of one cycle with one
new value give a miss for the first and a hit on the new index for the second.

The decoder replays the same rules. It clears its three dictionaries and the
time base at every loss marker, and the coder clears its own at the same point
in the record stream. This is arranged by epochs: every loss (a trace-side reset
whether or not a word was lost, and a core reset) clears the coder's
dictionaries and flips a one-bit epoch. Header, time sync and skip records
carry the epoch inside the block. Once a loss has happened the packer
discards, and counts as lost, every header, time sync and skip record of the
old epoch, including those in its own stages and its partly filled word. The next
word that is written begins with a loss marker, followed by a time sync
record before the first header record. A core reset starts a new epoch, so the
first word after a core reset also begins with a loss marker.

A loss also clears the coder's count of the passed slots that were skipped
and not yet announced (3.7, 3.9), so that the skip counts of the new epoch
count only slots skipped in it. The cycle of a trace reset's loss is the
first core cycle in which the core side sees the trace side in reset (STATUS
bit 1). The passed slots in the coder's lookup stage in that cycle or before
belong to the old epoch, whether they were admitted or skipped, and those
from the next cycle on belong to the new epoch. The slots skipped from the
next cycle on while the trace side stays in reset therefore belong to the new
epoch, and its header or skip records announce them after the release. A slot skipped in the old
epoch is left unannounced by the loss when its count is still pending at the
loss, or when the header or skip record that announces it is discarded at the
loss, in the packer or in the FIFO. It stays counted in SKIPPED_SLOTS. No
skip record starts in the cycle after the loss, in which the coder clears its
dictionaries and the count, so a skip record never reads 0.

A decoder may therefore conclude the following. The skip records and header
skip fields that follow a loss marker, up to the next marker, count only
passed slots skipped after the last loss that the marker stands for (5), and
each such slot at most once. The
trace does not give the number of slots that a loss left unannounced, and a
marker that reads 0 words and 0 records can follow such slots, so only
SKIPPED_SLOTS counts them (2.4).

The trace and STATUS show a loss since the core reset when the trace since
the core reset holds a second loss marker, when its first marker reads a
non-zero word or record count, or when STATUS shows a loss pending other
than the core reset's own marker, which waits for the first word written
after the core reset (2.2). A loss that they do not show came before any word
after the core reset was begun and discarded nothing, and it left no skipped
slot unannounced. A slot is
skipped only in a cycle in which coder records are admitted or wait in the
coder's stages or the packer's record queue (3.7), and the loss that leaves
it unannounced either discards these records or their words, which the
markers that follow count (2.4), or comes after one of them reached the trace
port, so that the loss's marker is a second one or still pending.

Latency records carry no dictionary index and are not discarded for their
epoch. A partly filled word that is discarded at a loss is counted as lost
records, not as a lost word.

3.7 Admission
-------------

The packer grants the coder a number of records for each cycle (0 to 4) from
the free space of its record queue, less what is already admitted and still in
the coder's stages. A time sync or a skip record takes one of the granted
places, ahead of the headers. When the FIFO is full the packer holds its
complete word, its record queue fills and the grant falls to 0. A complete
word is never discarded.

Admission priority alternates between the taps. After a core reset the
receive tap has priority, and priority passes to the other tap after every
cycle in which at least one slot was admitted. The passed slots of the
priority tap in slot order, then those of the other tap in slot order, are
admitted up to the grant. The others are skipped before any lookup or insert,
so the coder and the decoder keep equal dictionaries. The admitted slots are
coded in slot order (3.6), whichever tap had priority, so that a transmit
slot still sees the inserts of an admitted receive slot of its cycle.

With both taps presenting two passed slots in every cycle, each tap is
therefore admitted first in every second admitting cycle, and it receives at
least a third of the slots admitted in any two consecutive admitting cycles
(the least share arises when the grant is 2 with one tap first and 1 with the
other tap first).

Every header record carries in double word 0 bits 22 and 21 the number of
passed slots skipped between it and the header or skip record before it in
its epoch, or the start of its epoch when there is none (3.6), in the order of
cycles and then of slots, 3 for three or more. A skipped receive
slot of a cycle in which the transmit tap had priority is therefore announced
by the first admitted slot after it in that order, which can be a transmit
slot of the same cycle. SKIPPED_SLOTS has the exact count.

The packer places at most two records per cycle and writes at most one word
per core cycle. When latency records and coder records (header, time sync and
skip records) both wait, it places one of each, the latency record first.
Otherwise it places up to two records of the kind that waits. Records of one
kind keep their order, and a latency record can therefore precede header
records of earlier slots in the trace. A coder record waits behind at most
one latency record per cycle, so a header record's delivery does not depend on
the latency traffic.

3.8 Idle flush
--------------

When the packer holds a partly filled word and no record has arrived for
IDLE_CYCLES core cycles, it fills the word with padding and writes it. Every
record placed in the word starts the idle time again. A partly filled word
therefore reaches the trace port within IDLE_CYCLES + 40 core cycles plus 8
trace cycles of the slot of the last record placed in it, when the FIFO is
empty and trace_ready is 1. IDLE_CYCLES of 0 writes every partly filled word
in the cycle after it was started.

3.9 Skip record
---------------

A skip record carries the exact number of passed slots skipped since the
header or skip record before it, for skipped slots that no header record
follows. It is a coder record and takes a granted place.

======  =======  ==========================================================
word    bits     field
======  =======  ==========================================================
0       31:29    kind, 110
0       28:0     zero
1       31:0     passed slots skipped since the previous header or skip
                 record of its epoch, 2^32 - 1 when more
======  =======  ==========================================================

The coder writes a skip record in a cycle in which slots have been skipped
since the last header or skip record, no passed slot is in its lookup stage,
none has been there in the previous IDLE_CYCLES core cycles (and at least in
the previous one), and the grant is at least 1. A slot skipped just before
traffic stops or tracing is disabled is therefore announced within
2 x IDLE_CYCLES + 40 core cycles plus 75 trace cycles of its slot while
trace_ready is 1, which includes the drain of a full FIFO. The bound holds
while no later record joins the skip record's word. Otherwise that word
reaches the trace port within the bound of 3.8, counted from the slot of the
last record placed in it. A skip record belongs to its epoch like a header
record and is discarded with it at a loss, and it counts at least one slot
(3.6). Between two losses, SKIPPED_SLOTS counts the slots skipped in the
epoch between them (3.6). Their number equals the sum of that epoch's skip
records' counts and header records' skip fields that reach the trace port, as
long as no field reads 3, plus the slots that the second loss leaves
unannounced.

4 Tag tracker
=============

4.1 Tables
----------

The outbound table is filled by non-posted requests on the transmit tap and
looked up by completions on the receive tap. The inbound table is filled by
non-posted requests on the receive tap and looked up by completions on the
transmit tap. Slots with a non-zero controller status are ignored. Every slot
is tracked whether it passed the filter or not; an entry keeps its request's
filter result, and a latency record is written only for an entry that passed,
or for an unexpected completion that passed.

=========  =======  ======================================  =====================
table      entries  index                                   key kept in the entry
=========  =======  ======================================  =====================
outbound   256      Tag[7:0]; bank Tag[0], row Tag[7:1]     Tag[9:8]
inbound    512      Tag[8:0] XOR fold(requester); bank      requester, Tag[9]
                    index[1:0], row index[8:2]
=========  =======  ======================================  =====================

fold(requester) is requester[8:0] XOR {2'b00, requester[15:9]}. For a given
requester the index is a one-to-one function of Tag[8:0], so a collision (two
outstanding requests on one entry) occurs only between requesters, or between
10-bit tags that differ only in bit 9.

Each entry is 64 bits in its bank's macro.

==========  ============================================  =============================================
table       bits 63 to 22 (outbound) or 63 to 37          remaining fields
==========  ============================================  =============================================
outbound    request time, bits 41:0                       [21:9] remaining bytes, [8:2] lower address,
                                                          [1:0] Tag[9:8]
inbound     request time, bits 26:0                       [36:24] remaining bytes, [23:17] lower
                                                          address, [16] Tag[9], [15:0] requester
==========  ============================================  =============================================

Each entry also has, in flip-flops, a valid bit, a traced bit (the request's
filter result), a lost-lookup bit and a lost-allocation bit, and in the
inbound table a two-bit wrap count.

4.2 Allocation
--------------

At allocation the entry is written with the request time, the key, the
request's lower address and the byte count that the request expects. The
request time is read from the tracker's cycle counter in stage T0 (4.3):

- MRd, MRdLk: 4 x Length less the disabled leading bytes of the first BE and
  the disabled trailing bytes of the last BE (PCIe Base Specification, section
  2.3.1.1); for Length 1 the count follows the first BE alone, and a zero
  first BE gives 1.
- IORd, IOWr, CfgRd, CfgWr: 4.
- FetchAdd, Swap: 4 x Length. CAS: 2 x Length.

The lower address is Address[6:2] followed by the offset of the first enabled
byte of the first BE (zero for I/O and configuration requests). The valid bit
is set, the lost bits and the wrap count are cleared, and the traced bit takes
the request's filter result. An allocation to a valid entry that is not lost
replaces it and counts as a collision (an outbound tag reused while
outstanding, or an inbound hash collision). The newest allocation always owns
the entry: every earlier lookup of that entry still in the tracker's pipeline
completes its checks and its record but writes nothing back and clears no
valid bit.

4.3 Completion
--------------

A completion looks up its entry. It is unexpected when the entry is not valid
or its key differs; it then writes an unexpected record (if it passed the
filter), counts, and changes nothing. Otherwise it is checked:

- its Byte Count must equal the entry's remaining count, else it counts as a
  byte error and the record's mismatch flag is set;
- it contributes min(Byte Count, 4 x Length - Lower Address[1:0]) bytes, or 0
  for a completion without data;
- it is the last when its contribution equals its Byte Count, when it carries
  no data, or when its status is not Successful Completion;
- the remaining count becomes its Byte Count less its contribution.

The last completion clears the valid bit and writes a record with freed set
and the latency. A mismatched completion that is not the last writes a record
with freed clear. A completion that is neither writes no record. The latency
is the core cycle in which the last completion is checked (stage T2) less the
cycle in which the allocation was issued (stage T0). With empty bank queues it
equals the difference of the two slots' timestamps plus 2, when no time load
came between them.

The tracker counts these cycles on a 42-bit cycle counter of its own, which
the core reset clears and which is never loaded. A TIME_LOAD write therefore
does not change the latency of a request in flight and does not advance the
inbound wrap counts.

Two completions of one tap in one cycle with equal tag and requester ID are
handled as one lookup in slot order: the second is checked against the
remainder that the first leaves, and the lookup writes at most one record,
whose flags are the OR of both and whose remaining count is the second's. Two
completions of one cycle to one entry that differ in tag or requester ID are
lookups of their own, in slot order, each with its own record (for example an
inbound hash collision of two requesters, or two receive-tap completions with
one tag and different requester IDs). The second lookup has its own T2, one
cycle after the first, so its latency is one cycle longer than the rule above
gives (the difference of the timestamps plus 3 when the bank queue holds
nothing else). In both cases the second completion is unexpected if the first
is the last. The completions of one cycle are ordered before the requests of
that cycle, receive slots before transmit slots.

In the inbound table the latency is computed from 27 bits of request time and
the wrap count. The wrap count of every valid entry advances, saturating at 3,
in each core cycle in which bit 26 of the tracker's cycle counter differs
from its value in the cycle before. With the 27-bit difference L, the latency
is L for a count of 0 or 1, L + 2^27 for a count of 2 when L is below 2^26
(else L), and for a count of 3 the saturated flag is set and the latency
field holds 3 x 2^26. The latency is thus exact up to 2^27 cycles (134 ms)
in every case, and up to 3 x 2^26 cycles (201 ms) when the count reads 2.
From 2^27 cycles on, the count can read 3, and the record is then flagged as
saturated, so a long latency is never reported short. The outbound table
keeps 42 bits of request time and needs no wrap count.

4.4 Banks, queues and loss
--------------------------

Each bank serves one operation per core cycle: an allocation (a write) or a
lookup (a read, then at most one write-back two cycles later). Every lookup
whose completion headers do not mark it last reserves the write port in T2,
whether or not it then writes, and an allocation at the queue head waits in
that cycle (at most two cycles). Operations to a bank that
cannot issue at once wait in the bank's queue of BANK_QUEUE_DEPTH entries
(4), in arrival order, so no operation overtakes an earlier one to the same
bank. A completion to an entry whose allocation is still queued is therefore
matched against that allocation.

An operation that arrives at a full queue is dropped and counted. A drop takes
effect at its place in arrival order: its mark is carried by the youngest
operation of the same entry that is still queued or in T0 or T1, and is
applied right after that operation's own effect, or it is set in the entry's
flip-flops at the end of the cycle when no such operation exists. A dropped
lookup marks the entry lost-lookup: later completions of the entry skip
the Byte Count check, the last frees it with the lost flag set, and the next
allocation replaces it without a collision. A dropped allocation marks the
entry valid and lost-allocation: later completions of the entry are absorbed
whatever their key (no check, no record), the last of them frees it, and the
next allocation replaces it without a collision. A completion of an earlier
request that is the last can therefore free such an entry, and the dropped
request's own completions are then unexpected. A drop therefore never produces a
false byte error. A lost entry whose last completion was itself dropped stays
valid until the next allocation to it.

Records leave the tracker through one queue for each table (4 entries), at
most one record per table per cycle. A record that finds its queue full is
dropped and counted in RECORD_DROPS.

4.5 Lookup pipeline
-------------------

===== ========================================================================
stage action
===== ========================================================================
T0    arbitration; the read address (lookup) or the entry write (allocation)
T1    macro read; the read registers take the macro data or a forwarded value
T2    check, subtract both byte counts, write back, clear valid on the last
T3    record register
===== ========================================================================

A read in the cycle of a write to the same address returns the old data, so
the read registers take the live T2 result of the lookup one cycle ahead when
it is to the same entry, else the written-back value of the lookup two cycles
ahead when that lookup wrote the same entry, else the macro data. The read
registers take the entry's valid and lost bits together with its data, and
T2 uses only these captured bits. An allocation kills the lookups of its
entry that are in T1: a killed lookup still writes its record from the state
it read, but writes nothing back, clears no valid bit and applies no mark. An
allocation's valid set wins over a valid clear of the same cycle. The loop from the
read registers through T2 back to the read registers and to the macro write
port has no other register.

5 Resets and clocks
===================

Each reset input is asserted asynchronously and released through a
two-stage synchronizer in its own domain. core_rst_n is released
synchronously to core_clk (input delay 30 to 400 ps), so that exactly two
core_clk edges separate its rise from the filter's first active cycle. The
clocks run while a reset is asserted, and a reset is held for at least four
cycles of its own clock and of core_clk. The other two resets are
asynchronous.

======  ====================================  ==============================================
reset   what it clears                        what the other domains see
======  ====================================  ==============================================
core    timestamp (restarted, 1.1), filter,   slots presented while it is asserted are
        coder, tracker valid bits, queues     dropped in the filter's first stage;
        and cycle counter, packer,            the trace side sees the reset within three
        registers, counters, FIFO write side  trace cycles, the words presented until then
                                              leave as usual, the unread FIFO words are
                                              flushed, and the first word after the flush
                                              begins with a loss marker; APB accesses end
                                              with PSLVERR and read data 0
trace   FIFO read side, prefetch buffer,      the core side starts a new epoch, clears the
        output register; trace_valid is 0     coder's count of skipped slots not yet
        from the assertion on                 announced (3.6), holds its write pointer at
                                              zero and writes no words;
                                              header records wait in the packer, words
                                              closed meanwhile hold latency records only and
                                              are counted as lost; the words discarded from
                                              the FIFO, the prefetch buffer and the output
                                              register are counted as lost (2.4), the word
                                              presented at the assertion included; the
                                              first word after the release begins with a
                                              loss marker
APB     the bridge, both halves               core registers keep their values; an access
                                              whose request has reached the core completes
                                              there, else it is not performed; apb_pready is
                                              0 until the bridge leaves reset
======  ====================================  ==============================================

The trace side sees a core reset through a two-stage synchronizer on
trace_clk, whose path from core_rst_n is bounded to one trace period. It
therefore sees the reset at the second or third trace_clk edge after
core_rst_n falls, within three trace cycles. The output register takes words
as usual up to and including that edge, and every word that it has taken
leaves when it is accepted, also while the core reset is asserted. From the
next edge on, the prefetch buffer and the unread FIFO words are flushed.

trace_valid is 0 from the fall of trace_rst_n on, and at power-up with
trace_rst_n low before the first trace_clk edge, because the synchronized
trace reset asserts asynchronously and gates it. A word presented when the
reset asserts is not transferred. It is discarded with the output register
and counted as lost, in LOST_WORDS and in the next loss marker.

A trace or core reset that meets a pending count of skipped slots clears it,
and those slots are announced nowhere. A trace reset is a loss (3.6), unless
it merges with the trace reset before it (below), and the slots skipped from
the cycle after its loss on, while the trace side stays in reset or after the
release, are counted and announced in the new epoch. A core reset clears the
count together with SKIPPED_SLOTS. A second trace or core reset that comes
after a slot is skipped in the new epoch and before its loss marker is
written clears the count as well. The one marker then written stands for
every loss since the last written word, and the skip counts after it count
only the slots skipped after the last of them.

Two trace resets are two losses when trace_rst_n stays high between them for
at least three trace_clk cycles (3.75 ns). The trace side leaves reset at the
second trace_clk edge after trace_rst_n rises, or at the third when the first
edge falls in the synchronizer's recovery window, which is up to 2.5 ns after
the rise. The core side's synchronizer must then find the trace side out of
reset at one core_clk edge, which takes a further 1.0 ns, and the remaining
0.25 ns covers the flops' recovery, setup and hold windows. After a release
shorter than one trace_clk cycle the trace side does not leave reset, and the
two resets are one. A release between the two gives one loss or two. When it
gives one, the trace side held no word during the release, the marker stands
for both resets, and the skip counts after it begin in the cycle after the
first reset's loss.

The slot presented in the first core cycle after core_rst_n rises reaches the
filter's first stage on its first cycle out of reset and is processed with
timestamp 0. The slot of the last cycle with core_rst_n low is dropped. An
APB transfer in the first apb_pclk cycle after apb_presetn rises waits with
apb_pready 0 and then completes. A word taken in the first trace cycle after
trace_rst_n rises is the first word after the release.

In the ``shift`` mode (test_mode 1, scan_en 1) the three clock ports are driven
in phase at 100 MHz and the 16 scan chains shift from scan_in to scan_out.
test_mode holds all four reset synchronizers released.

6 Ordering outcomes
===================

The table below gives the outcome wherever requests can meet on one address or
resource.

===========================================  ===================================================
case                                         outcome
===========================================  ===================================================
two completions to one entry in one cycle    one lookup, checked in slot order, when tag
                                             and requester ID are equal, else two lookups
                                             in slot order, the second's latency one cycle
                                             longer (4.3)
completion while its allocation is queued    matched against the allocation (4.4)
tag reused while outstanding                 the new allocation replaces the entry, counts a
                                             collision; earlier lookups write nothing back
tag reused two cycles after its last         the new allocation owns the entry; the last
completion                                   completion's valid clear does not affect it
inbound collision                            the newest allocation replaces the entry and counts
                                             a collision; a completion for the older request is
                                             unexpected
full bank queue                              the operation is dropped, counted and marked lost
                                             at its place in arrival order (4.4)
one value in several slots of one cycle      first slot misses and inserts, later slots hit
loss between a literal and its first index   only at a reset: the index's record is discarded,
                                             or follows a loss marker after which the decoder
                                             has cleared; skipped slots never insert
rule written during traffic                  applies from one cycle on, to whole cycles (2.1)
counter read while it counts                 the value of one cycle (2.3)
FIFO full                                    the packer holds its word and the coder skips
                                             slots, which are counted and announced (3.7)
both taps beyond the grant                   priority alternates between the taps, admitted
                                             slots are coded in slot order (3.7)
latency and coder records waiting            one of each is placed, the latency record
                                             first (3.7)
skipped slots that no header follows         a skip record after IDLE_CYCLES (3.9)
skipped slots pending at a trace reset       the loss clears the count; the slots stay
                                             counted in SKIPPED_SLOTS and are announced
                                             nowhere (3.6)
slots skipped from the cycle after the loss  counted in the new epoch and announced by its
on, while the trace side stays in reset      header or skip records after the release (3.6)
slot skipped after trace_rst_n falls, up to  belongs to the old epoch and is announced
and including the cycle of the loss          nowhere; a slot skipped in the next cycle is
                                             announced in the new epoch (3.6)
trace or core reset between a skip and the   the reset clears the count as well; the marker
marker                                       stands for every loss since the last written
                                             word, and the skip counts after it begin in
                                             the cycle after the last loss; a core reset
                                             also clears SKIPPED_SLOTS (5)
trace reset after a release shorter than     one loss with the reset before it, or a loss
three trace_clk cycles                       of its own (5)
reset of one domain, first cycle after       section 5
===========================================  ===================================================
