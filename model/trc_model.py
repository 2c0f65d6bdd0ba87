# ----------------------------------------------------------------------
# trc_model.py  Reference model and trace decoder
# ----------------------------------------------------------------------

from dataclasses import dataclass, field
from typing import Optional

from trc_tlp import RX, TX, SUCCESSFUL, Slot, bits, contribution, expected_bytes, is_last

DICT_DEPTH  = 8
IDLE_CYCLES = 64
WORD_DWORDS = 8

KIND_PAD     = 0b000
KIND_HEADER  = 0b001
KIND_SYNC    = 0b010
KIND_LATENCY = 0b011
KIND_LOSS    = 0b100
KIND_SKIP    = 0b110

OUTBOUND = 0
INBOUND  = 1

INBOUND_EXACT = 3 << 26
LATENCY_MAX   = (1 << 32) - 1


class DecodeError(ValueError):
    pass


# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

@dataclass(frozen=True)
class Header:
    tap:           int
    slot:          int
    time:          int
    fmt_type:      int
    tag:           int
    length:        int
    requester:     int
    attributes:    int
    completer:     Optional[int] = None
    address:       Optional[int] = None
    first_be:      Optional[int] = None
    last_be:       Optional[int] = None
    status:        Optional[int] = None
    bcm:           Optional[int] = None
    byte_count:    Optional[int] = None
    lower_address: Optional[int] = None
    skipped:       int           = field(default=0, compare=False)


@dataclass(frozen=True)
class TimeSync:
    time: int


@dataclass(frozen=True)
class Latency:
    table:        int
    tag:          int
    requester:    int
    remaining:    int
    latency:      int  = 0
    freed:        bool = False
    mismatch:     bool = False
    unsuccessful: bool = False
    lost:         bool = False
    unexpected:   bool = False
    saturated:    bool = False
    dropped:      bool = field(default=False, compare=False)


@dataclass(frozen=True)
class Loss:
    words:   int
    records: int


@dataclass(frozen=True)
class Skip:
    count: int


def header_record(slot, completer_sent=True):
    """The decoded header record that a slot should give."""
    common = dict(tap=slot.tap, slot=slot.slot, time=slot.time, fmt_type=slot.fmt_type,
                  tag=slot.tag, length=slot.length, requester=slot.requester,
                  attributes=slot.attributes)
    if slot.is_completion:
        return Header(**common, completer=slot.completer if completer_sent else None,
                      status=slot.status, bcm=slot.bcm, byte_count=slot.byte_count,
                      lower_address=slot.lower_address)
    if slot.has_address:
        address = slot.address & ~3
    else:
        address = 0
    return Header(**common, address=address, first_be=slot.first_be, last_be=slot.last_be)


# ----------------------------------------------------------------------
# Record encoding
# ----------------------------------------------------------------------

def sync_dwords(time):
    return [(KIND_SYNC << 29) | bits(time, 47, 32), bits(time, 31, 0)]


def loss_dwords(words, records):
    return [(KIND_LOSS << 29) | min(words, 0xFFFF), min(records, 0xFFFFFFFF)]


def skip_dwords(count):
    return [KIND_SKIP << 29, min(count, 0xFFFFFFFF)]


def latency_dwords(record):
    flags = (record.freed, record.mismatch, record.unsuccessful, record.lost,
             record.unexpected, record.saturated)
    dw0 = (KIND_LATENCY << 29) | (record.table << 28) | record.tag
    for position, flag in zip(range(27, 21, -1), flags):
        dw0 |= int(flag) << position
    dw1 = (record.requester << 16) | record.remaining
    return [dw0, dw1, min(record.latency, LATENCY_MAX)]


class Dictionary:
    def __init__(self, depth):
        self.depth = depth
        self.clear()

    def clear(self):
        self.values  = [None] * self.depth
        self.pointer = 0

    def insert(self, value):
        index = self.pointer
        self.values[index] = value
        self.pointer = (self.pointer + 1) % self.depth
        return index

    def code(self, value):
        """Index of the value, and whether it was a hit."""
        if value in self.values:
            return self.values.index(value), True
        return self.insert(value), False

    def lookup(self, index):
        if index >= self.depth or self.values[index] is None:
            raise DecodeError('dictionary index %d is not filled' % index)
        return self.values[index]


class Coder:
    """Dictionary coder: header and time sync records of the passed slots."""

    def __init__(self, depth=DICT_DEPTH):
        self.requesters = Dictionary(depth)
        self.addresses  = Dictionary(depth)
        self.attributes = Dictionary(depth)
        self.base       = None

    def restart(self):
        for dictionary in (self.requesters, self.addresses, self.attributes):
            dictionary.clear()
        self.base = None

    def sync_needed(self, time):
        return self.base is None or time - self.base > 0xFFFF

    def code(self, slot, skipped=0):
        records = []
        if self.base is None or slot.time - self.base > 0xFFFF:
            records.append(sync_dwords(slot.time))
            self.base = slot.time
        delta = slot.time - self.base
        self.base = slot.time

        literals = []
        requester_index, hit = self.requesters.code(slot.requester)
        requester_literal = not hit
        if requester_literal:
            completer = slot.completer if slot.is_completion else 0
            literals.append((slot.requester << 16) | completer)
            requester_index = 0

        address_mode, address_index = 0, 0
        if slot.has_address:
            upper = slot.address >> 12
            address_index, hit = self.addresses.code(upper)
            address_mode = 1 if hit else 2
            if not hit:
                literals += [upper >> 20, bits(upper, 19, 0) << 12]
                address_index = 0

        attribute_index, hit = self.attributes.code(slot.attributes)
        attribute_literal = not hit
        if attribute_literal:
            literals.append(slot.attributes)
            attribute_index = 0

        dw0 = ((KIND_HEADER << 29) | (slot.tap << 28) | (slot.slot << 27)
               | (requester_literal << 26) | (address_mode << 24) | (attribute_literal << 23)
               | (min(skipped, 3) << 21) | (requester_index << 16) | delta)
        if slot.is_completion:
            low = (slot.status << 1) | slot.bcm
            tail = (slot.byte_count << 10) | (slot.lower_address << 3)
        else:
            low = slot.first_be
            address = bits(slot.address, 11, 2) if slot.has_address else 0
            tail = (slot.last_be << 18) | (address << 8)
        dw1 = (slot.fmt_type << 24) | (slot.tag << 14) | (slot.length << 4) | low
        dw2 = (address_index << 27) | (attribute_index << 22) | tail
        records.append([dw0, dw1, dw2] + literals)
        return records


# ----------------------------------------------------------------------
# Admission and placement
# ----------------------------------------------------------------------

class Admission:
    """Admission of the passed slots of one cycle against the packer's grant.

    The tap served first alternates after every cycle that admits a slot.
    Admitted slots are coded in slot order, and each header announces the
    passed slots skipped since the header or skip record before it in its
    epoch. A loss clears the count of the slots not yet announced, so the
    first record of the new epoch counts only the slots skipped in it.
    """

    def __init__(self):
        self.transmit_first = False
        self.pending        = 0
        self.skipped        = 0
        self.cleared        = 0

    def cycle(self, passed, grant, sync):
        """Skip field of each admitted position, for the passed positions."""
        places = grant - 1 if sync else grant
        order = (2, 3, 0, 1) if self.transmit_first else (0, 1, 2, 3)
        ranked = [position for position in order if position in passed]
        admitted = set(ranked[:max(places, 0)])
        if admitted:
            self.transmit_first = not self.transmit_first

        fields = {}
        for position in sorted(passed):
            if position in admitted:
                fields[position] = min(self.pending, 3)
                self.pending = 0
            else:
                self.pending += 1
                self.skipped += 1
        return fields

    def skip_record(self):
        """Count of a skip record, or None when no slot is pending."""
        if not self.pending:
            return None
        count, self.pending = self.pending, 0
        return count

    def restart(self):
        """A loss: the pending slots stay counted in skipped and are never
        announced; cleared counts them, which no register does."""
        self.cleared += self.pending
        self.pending  = 0

    def reset(self):
        """A core reset clears the priority, the pending count and the counts."""
        self.__init__()


def placement(latency_waiting, coder_waiting):
    """Kinds of the records that the packer places in one cycle, in order."""
    if latency_waiting and coder_waiting:
        return ['latency', 'coder']
    if latency_waiting:
        return ['latency'] * min(latency_waiting, 2)
    return ['coder'] * min(coder_waiting, 2)


# ----------------------------------------------------------------------
# Packer and FIFO loss
# ----------------------------------------------------------------------

class Packer:
    """Fills words; a loss starts a new epoch and marks the next word.

    A loss is a word that the FIFO loses (lost_words numbers the words
    closed outside a trace reset) or the rise of a trace reset. Either one
    restarts the coder, clears the admission's pending skip count and marks
    the next word that is written. While the trace side is in reset the
    caller holds the coder records back, and every word closed holds latency
    records only and is lost.
    """

    def __init__(self, coder, lost_words=(), idle_cycles=IDLE_CYCLES, admission=None):
        self.coder       = coder
        self.admission   = admission
        self.lost_words  = set(lost_words)
        self.idle_cycles = idle_cycles
        self.words       = []
        self.attempts    = 0
        self.in_reset    = False
        self.reset()

    def reset(self):
        """Core reset: the partly filled word and the counts are cleared, and
        the next word written begins with a marker of 0 words and 0 records."""
        self.written      = 0
        self.current      = []
        self.records      = 0
        self.headers      = 0
        self.header_count = 0
        self.marked       = False
        self.marker_due   = True
        self.last_time    = None
        self.words_lost   = 0
        self.records_lost = 0
        self.lost_total   = [0, 0]
        self.drained      = len(self.words)

    def new_epoch(self):
        """A loss: the coder clears its dictionaries and time base, and the
        admission its count of the skipped slots not yet announced."""
        self.coder.restart()
        if self.admission is not None:
            self.admission.restart()
        self.marker_due = True

    def trace_reset(self, fifo_words=0):
        """The trace side enters reset: the partly filled word is discarded
        with its records, the last fifo_words words written are discarded
        from the FIFO, and a new epoch starts. A marker among the discarded
        words passes its counts on to the next marker."""
        if fifo_words > len(self.words) - self.drained:
            raise ValueError('the FIFO holds only the words written since the last reset')
        for word in self.words[len(self.words) - fifo_words:]:
            if word >> 29 & 7 == KIND_LOSS:
                self.words_lost   += word & 0xFFFF
                self.records_lost += word >> 32 & 0xFFFFFFFF
        del self.words[len(self.words) - fifo_words:]
        self.words_lost    += fifo_words
        self.lost_total[0] += fifo_words
        self.drained        = len(self.words)

        self.records_lost  += self.records
        self.lost_total[1] += self.records
        self.current, self.records, self.headers, self.marked = [], 0, 0, False
        self.new_epoch()
        self.in_reset = True

    def trace_release(self):
        self.in_reset = False

    def close(self):
        """Write the current word; True when the FIFO lost it, a loss."""
        if not self.current:
            return False
        dwords = self.current + [0] * (WORD_DWORDS - len(self.current))
        marked = self.marked
        self.header_count += self.headers
        self.current, self.records, self.headers, self.marked = [], 0, 0, False
        self.written += 1

        # A word closed in reset is lost, and the next word is marked again
        if self.in_reset:
            self.words_lost    += 1
            self.lost_total[0] += 1
            self.marker_due     = True
            return False

        # A lost word stays counted as written, with its records
        self.attempts += 1
        if self.attempts - 1 in self.lost_words:
            self.words_lost    += 1
            self.lost_total[0] += 1
            self.new_epoch()
            return True

        if marked:
            dwords[0:2] = loss_dwords(self.words_lost, self.records_lost)
            self.words_lost, self.records_lost = 0, 0
        self.words.append(sum(dword << (32 * k) for k, dword in enumerate(dwords)))
        return False

    def idle(self, time):
        """Close a partly filled word that has waited the idle time."""
        if self.last_time is not None and time - self.last_time > self.idle_cycles:
            self.close()

    def add(self, dwords, time, epoch_bound=True):
        """Place one record; False when it was discarded for its epoch."""
        if any(not 0 <= dword < 1 << 32 for dword in dwords):
            raise ValueError('a record field exceeds its width')
        lost = False
        if len(self.current) + len(dwords) > WORD_DWORDS:
            lost = self.close()
        self.last_time = time

        if lost and epoch_bound:
            self.discard()
            return False
        if not self.current and self.marker_due:
            self.current    = loss_dwords(0, 0)
            self.marked     = True
            self.marker_due = False
        self.current += dwords
        self.records += 1
        self.headers += dwords[0] >> 29 == KIND_HEADER
        return True

    def discard(self):
        self.records_lost  += 1
        self.lost_total[1] += 1


def encode(cycles, depth=DICT_DEPTH, lost_words=(), tracker=None, idle_cycles=IDLE_CYCLES,
           grants=None, counts=None, trace_resets=None, core_resets=()):
    """Trace words of a sequence of cycles, each a list of (slot, passed).

    Records of one cycle are ordered time sync and headers in slot order,
    then outbound and inbound latency records. A word lost at the FIFO
    discards the coder records of the rest of its cycle, since the coder
    handled them in the old epoch. With grants, one grant per cycle, passed
    slots beyond the grant are skipped and announced, and a skip record
    follows IDLE_CYCLES after the last passed slot.

    trace_resets maps a cycle number to a number of cycles, or to a pair of
    a number of cycles and a number of FIFO words: the trace side is seen
    in reset from that cycle, the cycle of the loss, whose slots belong to
    the old epoch, until the given number of cycles later. Its coder
    records and those still in the packer are discarded, and so are the
    given number of words written last, which wait in the FIFO. The count
    of skipped slots not yet announced is cleared. Coder records of the
    cycles in reset wait and are placed at the release. A core reset at a
    cycle number clears the coder, the admission, the packer's word and
    every count before that cycle's slots. The FIFO is otherwise taken as
    drained at each reset, so its words are lost only where lost_words or
    trace_resets says. A cycle with a reset must hold a slot, for its time.

    counts, a dictionary, receives the counts since the last core reset:
    the packer's word and record counts, SKIPPED_SLOTS, and the skipped
    slots whose count a loss cleared, which no register holds.
    """
    coder        = Coder(depth)
    admission    = Admission()
    packer       = Packer(coder, lost_words, idle_cycles, admission)
    trace_resets = dict(trace_resets or {})
    core_resets  = set(core_resets)
    last_pass    = None
    release      = None
    held         = []

    def place(records, time):
        """Place coder records in order; those behind a loss are discarded."""
        if packer.in_reset:
            held.extend(records)
            return
        for number, dwords in enumerate(records):
            if not packer.add(dwords, time):
                for _ in records[number + 1:]:
                    packer.discard()
                return

    def skip_record(time):
        # The idle close comes first, since a loss there clears the count
        packer.idle(time)
        count = admission.skip_record()
        if count is not None:
            place([skip_dwords(count)], time)

    for number, entries in enumerate(cycles):
        if number in core_resets:
            coder.restart()
            admission.reset()
            packer.reset()
            held.clear()
            last_pass = None
            if tracker is not None:
                tracker.reset()
        entries = sorted(entries, key=lambda entry: entry[0].position)
        if not entries:
            if number in trace_resets or number in core_resets:
                raise ValueError('cycle %d has a reset but no slot' % number)
            continue
        time = entries[0][0].time
        if release is not None and number >= release:
            packer.trace_release()
            release, waiting = None, held[:]
            held.clear()
            place(waiting, time)
        if number in trace_resets and packer.in_reset:
            raise ValueError('cycle %d starts a trace reset during one' % number)

        passed = [slot for slot, passed in entries if passed and not slot.error]

        if last_pass is not None and time - last_pass > max(idle_cycles, 1):
            skip_record(last_pass + max(idle_cycles, 1))
        packer.idle(time)
        if passed:
            last_pass = time

        if grants is None:
            fields = {slot.position: 0 for slot in passed}
        else:
            fields = admission.cycle({slot.position for slot in passed}, grants[number],
                                     coder.sync_needed(time))
        records = []
        for slot in passed:
            if slot.position in fields:
                records += coder.code(slot, fields[slot.position])
        loss = number in trace_resets
        if not loss:
            place(records, time)
        if tracker is not None:
            for record in sorted(tracker.cycle(entries), key=lambda record: record.table):
                packer.add(latency_dwords(record), time, epoch_bound=False)

        # The slots of the cycle of the loss were coded, or skipped, in the
        # old epoch
        if loss:
            for _ in records + held:
                packer.discard()
            held.clear()
            length, fifo_words = (trace_resets[number] if isinstance(trace_resets[number], tuple)
                                  else (trace_resets[number], 0))
            packer.trace_reset(fifo_words)
            release = number + max(length, 1)

    if packer.in_reset:
        packer.trace_release()
        waiting = held[:]
        held.clear()
        place(waiting, packer.last_time or 0)
    if last_pass is not None:
        skip_record(last_pass + max(idle_cycles, 1))
    packer.close()
    if counts is not None:
        counts.update(words_written=packer.written, lost_words=packer.lost_total[0],
                      header_records=packer.header_count, lost_records=packer.lost_total[1],
                      skipped_slots=admission.skipped, skips_cleared=admission.cleared)
    return packer.words


# ----------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------

def _zero(value, what):
    if value:
        raise DecodeError('%s is not zero' % what)


class Decoder:
    def __init__(self, depth=DICT_DEPTH):
        self.requesters = Dictionary(depth)
        self.addresses  = Dictionary(depth)
        self.attributes = Dictionary(depth)
        self.base       = None

    def clear(self):
        for dictionary in (self.requesters, self.addresses, self.attributes):
            dictionary.clear()
        self.base = None

    def word(self, word):
        if not 0 <= word < 1 << 256:
            raise DecodeError('word is not 256 bits')
        dwords = [bits(word, 32 * k + 31, 32 * k) for k in range(WORD_DWORDS)]
        records = []
        k = 0
        while k < WORD_DWORDS:
            kind = dwords[k] >> 29
            if dwords[k] == 0:
                _zero(sum(dwords[k:]), 'padding')
                break
            length = self.length(kind, dwords[k])
            if k + length > WORD_DWORDS:
                raise DecodeError('record straddles two words')
            if kind == KIND_LOSS and k != 0:
                raise DecodeError('loss marker is not double word 0')
            records.append(self.record(kind, dwords[k:k + length]))
            k += length
        return records

    @staticmethod
    def length(kind, dw0):
        if kind == KIND_HEADER:
            return 3 + bits(dw0, 26, 26) + 2 * (bits(dw0, 25, 24) == 2) + bits(dw0, 23, 23)
        if kind in (KIND_SYNC, KIND_LOSS, KIND_SKIP):
            return 2
        if kind == KIND_LATENCY:
            return 3
        raise DecodeError('record kind %d is reserved' % kind)

    def record(self, kind, dw):
        if kind == KIND_SYNC:
            _zero(bits(dw[0], 28, 16), 'time sync bits 28:16')
            self.base = (bits(dw[0], 15, 0) << 32) | dw[1]
            return TimeSync(self.base)

        if kind == KIND_LOSS:
            _zero(bits(dw[0], 28, 16), 'loss marker bits 28:16')
            self.clear()
            return Loss(bits(dw[0], 15, 0), dw[1])

        if kind == KIND_SKIP:
            _zero(bits(dw[0], 28, 0), 'skip record bits 28:0')
            return Skip(dw[1])

        if kind == KIND_LATENCY:
            _zero(bits(dw[0], 20, 10), 'latency bits 20:10')
            _zero(bits(dw[1], 15, 13), 'latency requester word bits 15:13')
            flags = [bool(bits(dw[0], position, position)) for position in range(27, 21, -1)]
            return Latency(table=bits(dw[0], 28, 28), tag=bits(dw[0], 9, 0),
                           requester=bits(dw[1], 31, 16), remaining=bits(dw[1], 12, 0),
                           latency=dw[2], freed=flags[0], mismatch=flags[1],
                           unsuccessful=flags[2], lost=flags[3], unexpected=flags[4],
                           saturated=flags[5], dropped=bool(bits(dw[0], 21, 21)))

        return self.header(dw)

    def header(self, dw):
        requester_literal = bits(dw[0], 26, 26)
        address_mode      = bits(dw[0], 25, 24)
        attribute_literal = bits(dw[0], 23, 23)
        requester_index   = bits(dw[0], 20, 16)
        address_index     = bits(dw[2], 31, 27)
        attribute_index   = bits(dw[2], 26, 22)
        if address_mode == 3:
            raise DecodeError('address mode 11 is reserved')
        if requester_literal:
            _zero(requester_index, 'requester index with a literal')
        if address_mode != 1:
            _zero(address_index, 'address index without mode 01')
        if attribute_literal:
            _zero(attribute_index, 'attribute index with a literal')
        if self.base is None:
            raise DecodeError('header record without a time base')

        probe = Slot(tap=0, slot=0, time=0, fmt_type=bits(dw[1], 31, 24))
        if probe.has_address != (address_mode != 0):
            raise DecodeError('address mode does not match the TLP type')

        literals = iter(dw[3:])
        completer = None
        if requester_literal:
            literal = next(literals)
            requester = bits(literal, 31, 16)
            self.requesters.insert(requester)
            if probe.is_completion:
                completer = bits(literal, 15, 0)
            else:
                _zero(bits(literal, 15, 0), 'completer field of a request')
        else:
            requester = self.requesters.lookup(requester_index)

        upper = None
        if address_mode == 1:
            upper = self.addresses.lookup(address_index)
        elif address_mode == 2:
            high, low = next(literals), next(literals)
            _zero(bits(low, 11, 0), 'address literal bits 11:0')
            upper = (high << 20) | (low >> 12)
            self.addresses.insert(upper)

        if attribute_literal:
            literal = next(literals)
            _zero(bits(literal, 31, 12), 'attribute literal bits 31:12')
            attributes = literal
            self.attributes.insert(attributes)
        else:
            attributes = self.attributes.lookup(attribute_index)

        self.base += bits(dw[0], 15, 0)
        common = dict(tap=bits(dw[0], 28, 28), slot=bits(dw[0], 27, 27), time=self.base,
                      fmt_type=probe.fmt_type, tag=bits(dw[1], 23, 14),
                      length=bits(dw[1], 13, 4), requester=requester, attributes=attributes,
                      skipped=bits(dw[0], 22, 21))
        if probe.is_completion:
            _zero(bits(dw[2], 2, 0), 'completion bits 2:0')
            return Header(**common, completer=completer, status=bits(dw[1], 3, 1),
                          bcm=bits(dw[1], 0, 0), byte_count=bits(dw[2], 21, 10),
                          lower_address=bits(dw[2], 9, 3))
        _zero(bits(dw[2], 7, 0), 'request bits 7:0')
        address = bits(dw[2], 17, 8) << 2
        if upper is not None:
            address |= upper << 12
        return Header(**common, address=address, first_be=bits(dw[1], 3, 0),
                      last_be=bits(dw[2], 21, 18))


def decode(words, depth=DICT_DEPTH):
    """Records of a sequence of 256-bit trace words; DecodeError if malformed."""
    decoder = Decoder(depth)
    records = []
    for word in words:
        records += decoder.word(word)
    return records


@dataclass
class EpochSkips:
    """The skip counts read after one loss marker, up to the next.

    A loss clears the coder's count of the skipped slots not yet announced,
    so these count only passed slots skipped after the last loss that the
    marker stands for, each once. count adds the skip records' counts and
    the header records' skip fields. A field of 3 means three or more, and
    count is then a lower bound (exact is False). marker is None for the
    records before the first marker.
    """
    marker: Optional[Loss]
    count:  int  = 0
    exact:  bool = True


def epoch_skips(records):
    """The skip counts of decoded records, one EpochSkips for each marker."""
    epochs = []
    for record in records:
        if isinstance(record, Loss) or not epochs:
            epochs.append(EpochSkips(record if isinstance(record, Loss) else None))
        if isinstance(record, Skip):
            epochs[-1].count += record.count
        elif isinstance(record, Header):
            epochs[-1].count += record.skipped
            epochs[-1].exact = epochs[-1].exact and record.skipped < 3
    return epochs


def check_skipped_slots(records, skipped_slots, loss_pending=False):
    """SKIPPED_SLOTS against the skip counts of a trace read from the word
    after a core reset on, with the block quiet (interface, sections 2.4
    and 3.6).

    The skip counts never exceed SKIPPED_SLOTS. They equal it while the
    trace and STATUS show no loss: the trace holds one marker, it reads 0
    words and 0 records, and STATUS shows no loss pending. A loss before the
    core reset's marker reaches the trace port shows in that marker's
    counts. After a loss SKIPPED_SLOTS can be larger by the slots whose
    count the loss cleared or whose records it discarded, which no record
    announces. The block skips a slot only while coder records are in
    flight, and grants that break this, which the model allows, can defeat
    the check. Returns SKIPPED_SLOTS less the skip counts.
    """
    epochs = epoch_skips(records)
    announced = sum(epoch.count for epoch in epochs)
    if announced > skipped_slots:
        raise DecodeError('the skip counts add up to %d, over SKIPPED_SLOTS %d'
                          % (announced, skipped_slots))
    markers = [epoch.marker for epoch in epochs if epoch.marker is not None]
    loss = (len(markers) > 1 or loss_pending
            or any(marker.words or marker.records for marker in markers))
    exact = all(epoch.exact for epoch in epochs)
    if not loss and exact and announced != skipped_slots:
        raise DecodeError('without a loss the skip counts add up to %d, not SKIPPED_SLOTS %d'
                          % (announced, skipped_slots))
    return skipped_slots - announced


# ----------------------------------------------------------------------
# Tag tracker, one operation at a time in arrival order
# ----------------------------------------------------------------------

def fold(requester):
    return bits(requester, 8, 0) ^ bits(requester, 15, 9)


def entry_of(slot, table):
    """Table index and key of a request or completion."""
    if table == OUTBOUND:
        return bits(slot.tag, 7, 0), bits(slot.tag, 9, 8)
    return bits(slot.tag, 8, 0) ^ fold(slot.requester), (slot.requester, bits(slot.tag, 9, 9))


def bank_of(slot, table):
    index, _ = entry_of(slot, table)
    return index & 1 if table == OUTBOUND else index & 3


def inbound_latency(start, check):
    """Latency from 27 bits of request time and the wrap count of bit 26."""
    wraps = min(3, (check >> 26) - (start >> 26))
    difference = (check - start) % (1 << 27)
    if wraps == 3:
        return INBOUND_EXACT, True
    if wraps == 2 and difference < 1 << 26:
        return difference + (1 << 27), False
    return difference, False


@dataclass
class Entry:
    valid:           bool = False
    key:             object = None
    time:            int = 0
    remaining:       int = 0
    traced:          bool = False
    lost_lookup:     bool = False
    lost_allocation: bool = False


@dataclass
class Counters:
    completions: int = 0
    byte_errors: int = 0
    unexpected:  int = 0
    queue_drops: int = 0
    collisions:  int = 0


class Tracker:
    """Sequential reference of the tag tracker.

    A completion's check time (T2) is taken as its slot time + 2 and an
    allocation's issue time (T0) as its slot time, as with empty queues.
    The second lookup of one entry in a cycle is checked a cycle later.
    """

    def __init__(self):
        self.tables   = {OUTBOUND: {}, INBOUND: {}}
        self.counters = Counters()

    def reset(self):
        """A core reset clears the tables and the counters."""
        self.__init__()

    def entry(self, table, index):
        return self.tables[table].setdefault(index, Entry())

    def cycle(self, entries, drops=()):
        """Latency records of one cycle of (slot, passed) pairs.

        drops holds the positions (2 x tap + slot) whose operation the
        caller has dropped at a full bank queue.
        """
        entries = [(slot, passed) for slot, passed in entries if not slot.error]
        completions = sorted((e for e in entries if e[0].is_completion),
                             key=lambda e: e[0].position)
        requests = sorted((e for e in entries if e[0].allocates),
                          key=lambda e: e[0].position)

        records = []
        handled = set()
        looked_up = set()
        for number, (slot, passed) in enumerate(completions):
            if slot.position in handled:
                continue
            table = OUTBOUND if slot.tap == RX else INBOUND
            pair = [(slot, passed)]
            for other, other_passed in completions[number + 1:]:
                if (other.tap, other.tag, other.requester) == (slot.tap, slot.tag, slot.requester):
                    pair.append((other, other_passed))
                    handled.add(other.position)
            if slot.position in drops:
                self.drop_lookup(table, slot)
                continue

            index, _ = entry_of(slot, table)
            delay = int((table, index) in looked_up)
            looked_up.add((table, index))
            record = self.lookup(table, pair, delay)
            if record is not None:
                records.append(record)

        for slot, passed in requests:
            table = OUTBOUND if slot.tap == TX else INBOUND
            if slot.position in drops:
                self.drop_allocation(table, slot)
            else:
                self.allocate(table, slot, passed)
        return records

    def allocate(self, table, request, passed):
        index, key = entry_of(request, table)
        entry = self.entry(table, index)
        if entry.valid and not (entry.lost_lookup or entry.lost_allocation):
            self.counters.collisions += 1
        self.tables[table][index] = Entry(valid=True, key=key, time=request.time,
                                          remaining=expected_bytes(request),
                                          traced=passed)

    def drop_allocation(self, table, request):
        index, _ = entry_of(request, table)
        entry = self.entry(table, index)
        entry.valid = True
        entry.lost_allocation = True
        self.counters.queue_drops += 1

    def drop_lookup(self, table, completion):
        index, _ = entry_of(completion, table)
        self.entry(table, index).lost_lookup = True
        self.counters.queue_drops += 1

    def lookup(self, table, pair, delay=0):
        index, _ = entry_of(pair[0][0], table)
        entry = self.entry(table, index)
        flags = dict(mismatch=False, unsuccessful=False, lost=False, unexpected=False)
        freed, traced, remaining, latency, saturated = False, False, 0, 0, False

        for completion, passed in pair:
            self.counters.completions += 1
            _, key = entry_of(completion, table)
            remaining = completion.bytes - contribution(completion)

            if entry.valid and entry.lost_allocation:
                if is_last(completion):
                    entry.valid = False
                continue

            if not entry.valid or entry.key != key:
                self.counters.unexpected += 1
                flags['unexpected'] = True
                traced = traced or passed
                continue

            traced = traced or entry.traced
            flags['unsuccessful'] |= completion.status != SUCCESSFUL
            flags['lost'] |= entry.lost_lookup
            if not entry.lost_lookup and completion.bytes != entry.remaining:
                self.counters.byte_errors += 1
                flags['mismatch'] = True
            entry.remaining = remaining
            if is_last(completion):
                entry.valid = False
                freed = True
                latency, saturated = self.latency(table, entry.time, completion.time + 2 + delay)

        if not (freed or flags['mismatch'] or flags['unexpected']) or not traced:
            return None
        first = pair[0][0]
        return Latency(table=table, tag=first.tag, requester=first.requester,
                       remaining=remaining, latency=latency, freed=freed,
                       saturated=saturated, **flags)

    @staticmethod
    def latency(table, start, check):
        if table == INBOUND:
            return inbound_latency(start, check)
        elapsed = (check - start) % (1 << 42)
        return min(elapsed, LATENCY_MAX), elapsed > LATENCY_MAX
