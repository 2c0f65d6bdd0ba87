# ----------------------------------------------------------------------
# test_trace.py  Coder, packer and decoder round trips
# ----------------------------------------------------------------------

import random
import unittest

from trc_model import (Admission, Coder, Decoder, DecodeError, Header, Latency, Loss, Skip,
                       TimeSync, Tracker, decode, encode, header_record, latency_dwords,
                       placement, skip_dwords)
from trc_tlp import RX, TX, header_of, slot_from_header, tlp

REQUESTERS = [0x0000, 0x0100, 0x0208, 0x0300, 0x1A00, 0x2B01, 0x3C02, 0x4D03, 0xFFFF]
ADDRESSES  = [0x0000_1000, 0x8000_2000, 0x0000_0040_0000_3000, 0xFFFF_FFFF_FFFF_F000]
NAMES      = ['MRd', 'MWr', 'IORd', 'IOWr', 'CfgRd0', 'CfgWr1', 'Msg', 'MsgD', 'Cpl', 'CplD',
              'CplDLk', 'FetchAdd', 'Swap', 'CAS', 'MRdLk']


def word(*dwords):
    return sum(dword << (32 * k) for k, dword in enumerate(dwords))


def random_slot(generator, tap, slot, time, wide=False):
    pool = range(40) if wide else range(6)
    return tlp(generator.choice(NAMES), tap, slot, time,
               tag=generator.randrange(1024), length=generator.randrange(1024),
               requester=(generator.choice(REQUESTERS) + (generator.choice(pool) << 4)) % (1 << 16),
               completer=generator.randrange(1 << 16),
               first_be=generator.randrange(16), last_be=generator.randrange(16),
               address=(generator.choice(ADDRESSES) + (generator.choice(pool) << 12)
                        + 4 * generator.randrange(1024)) % (1 << 64),
               attributes=generator.choice(pool) << 1, status=generator.randrange(8),
               bcm=generator.randrange(2), byte_count=generator.randrange(4096),
               lower_address=generator.randrange(128))


def random_cycles(seed, count, wide=False):
    generator = random.Random(seed)
    time = generator.randrange(1 << 40)
    cycles = []
    for _ in range(count):
        time += generator.choice([1, 1, 2, 5, 70, 40000, 70000])
        entries = []
        for position in range(4):
            if generator.random() < 0.6:
                slot = random_slot(generator, position >> 1, position & 1, time, wide)
                entries.append((slot, generator.random() < 0.8))
        cycles.append(entries)
    return cycles


def passed_slots(cycles):
    return [slot for entries in cycles
            for slot, passed in sorted(entries, key=lambda e: e[0].position) if passed]


def headers(records):
    return [record for record in records if isinstance(record, Header)]


def header_count(word):
    """Header records in one word, from the kinds and lengths alone."""
    count, k = 0, 0
    while k < 8:
        dword = (word >> (32 * k)) & 0xFFFF_FFFF
        if dword == 0:
            break
        kind = dword >> 29
        count += kind == 0b001
        k += Decoder.length(kind, dword)
    return count


class RoundTrip(unittest.TestCase):

    def check(self, cycles, depth):
        records = decode(encode(cycles, depth), depth)
        decoded = headers(records)
        expected = passed_slots(cycles)
        self.assertEqual(len(decoded), len(expected))
        for slot, header in zip(expected, decoded):
            self.assertEqual(header, header_record(slot, header.completer is not None))
            if slot.is_completion and header.completer is not None:
                self.assertEqual(header.completer, slot.completer)
        return records

    def test_random_traffic(self):
        for depth in (8, 16, 32):
            for seed in range(4):
                with self.subTest(depth=depth, seed=seed):
                    self.check(random_cycles(seed, 300, wide=seed % 2 == 1), depth)

    def test_stream_starts_with_marker_and_sync(self):
        records = self.check(random_cycles(7, 20), 16)
        self.assertEqual(records[0], Loss(0, 0))
        self.assertIsInstance(records[1], TimeSync)

    def test_sync_on_long_delta(self):
        first = tlp('MWr', RX, 0, 1000, address=0x1000)
        near = tlp('MWr', RX, 0, 1000 + 0xFFFF, address=0x1000)
        far = tlp('MWr', RX, 0, 1000 + 2 * 0xFFFF + 1, address=0x1000)
        records = decode(encode([[(first, True)], [(near, True)], [(far, True)]]))
        kinds = [type(record).__name__ for record in records]
        self.assertEqual(kinds, ['Loss', 'TimeSync', 'Header', 'Header', 'TimeSync', 'Header'])
        self.assertEqual(records[-1].time, far.time)

    def test_idle_flush_closes_the_word(self):
        def words(gap, idle_cycles=64):
            times = [0, 10, 10 + gap]
            cycles = [[(tlp('MWr', RX, 0, time, address=0x1000), True)] for time in times]
            return len(encode(cycles, idle_cycles=idle_cycles))

        self.assertEqual(words(64), 3)
        self.assertEqual(words(65), 4)
        self.assertEqual(words(1, idle_cycles=0), 4)

    def test_tap_header_fields(self):
        generator = random.Random(3)
        for _ in range(500):
            slot = random_slot(generator, generator.randrange(2), generator.randrange(2), 0, True)
            header = header_of(slot)
            parsed = slot_from_header(slot.tap, slot.slot, 0, header, slot.payload)
            self.assertEqual(header_of(parsed), header)
            self.assertEqual((parsed.tag, parsed.requester, parsed.attributes),
                             (slot.tag, slot.requester, slot.attributes))


class HeaderVariants(unittest.TestCase):

    def test_every_flag_combination(self):
        known = dict(requester=0x0100, address=0x1_0000_2000, attributes=6)
        fresh = dict(requester=0x0200, address=0x3000, attributes=8)
        for requester in ('known', 'fresh'):
            for address in ('none', 'known', 'fresh'):
                for attributes in ('known', 'fresh'):
                    coder = Coder(16)
                    coder.code(tlp('MRd', TX, 0, 10, **known))
                    pick = dict(known=known, fresh=fresh)
                    fields = dict(requester=pick[requester]['requester'],
                                  attributes=pick[attributes]['attributes'])
                    if address == 'none':
                        slot = tlp('Msg', TX, 0, 10, **fields)
                    else:
                        slot = tlp('MRd', TX, 0, 10, address=pick[address]['address'], **fields)
                    header = coder.code(slot)[-1]
                    flags = (header[0] >> 26 & 1, header[0] >> 24 & 3, header[0] >> 23 & 1)
                    expected = (int(requester == 'fresh'),
                                {'none': 0, 'known': 1, 'fresh': 2}[address],
                                int(attributes == 'fresh'))
                    with self.subTest(flags=expected):
                        self.assertEqual(flags, expected)
                        self.assertEqual(len(header), 3 + expected[0] + 2 * (expected[1] == 2)
                                         + expected[2])
                        records = decode(encode([[(tlp('MRd', TX, 0, 10, **known), True)],
                                                 [(slot, True)]]))
                        self.assertEqual(headers(records)[-1],
                                         header_record(slot, slot.is_completion))

    def test_one_value_in_several_slots(self):
        time = 50
        entries = [(tlp('MWr', RX, 0, time, requester=0x0700, address=0x3000), True),
                   (tlp('MWr', RX, 1, time, requester=0x0700, address=0x3000), True),
                   (tlp('MRd', TX, 0, time, requester=0x0700, address=0x3000), True)]
        coder = Coder(16)
        literal_flags = []
        for slot, _ in entries:
            header = coder.code(slot)[-1]
            literal_flags.append((header[0] >> 26 & 1, header[0] >> 24 & 3, header[0] >> 23 & 1))
        self.assertEqual(literal_flags, [(1, 2, 1), (0, 1, 0), (0, 1, 0)])

    def test_first_in_first_out_replacement(self):
        coder = Coder(8)
        values = list(range(0x100, 0x109))
        for value in values:
            coder.code(tlp('Msg', TX, 0, 0, requester=value))
        self.assertEqual(coder.requesters.values[0], 0x108)
        header = coder.code(tlp('Msg', TX, 0, 0, requester=0x100))[-1]
        self.assertEqual(header[0] >> 26 & 1, 1)
        header = coder.code(tlp('Msg', TX, 0, 0, requester=0x102))[-1]
        self.assertEqual((header[0] >> 26 & 1, header[0] >> 16 & 31), (0, 2))

    def test_default_depth_is_eight(self):
        coder = Coder()
        for value in range(0x100, 0x109):
            coder.code(tlp('Msg', TX, 0, 0, requester=value))
        header = coder.code(tlp('Msg', TX, 0, 0, requester=0x100))[-1]
        self.assertEqual(header[0] >> 26 & 1, 1)

    def test_no_address_bits_without_an_address(self):
        for name in ('CfgRd0', 'Msg'):
            with self.subTest(tlp=name):
                slot = slot_from_header(RX, 0, 10, header_of(tlp(name, RX, 0, 10, address=0x44)))
                self.assertEqual(Coder().code(slot)[-1][2], 0)
                self.assertEqual(headers(decode(encode([[(slot, True)]])))[0].address, 0)


class WordLoss(unittest.TestCase):

    @staticmethod
    def cycles():
        cycles = []
        for number in range(16):
            requester = 0x0300 if number == 5 or number >= 12 else 0x0100 + number
            address = 0x10_0000 * (5 if number >= 12 else number)
            cycles.append([(tlp('MWr', RX, 0, 1000 + number, requester=requester,
                                address=address), True)])
        return cycles

    @staticmethod
    def word_of(words, time):
        decoder = Decoder()
        for number, word in enumerate(words):
            if any(isinstance(record, Header) and record.time == time
                   for record in decoder.word(word)):
                return number
        raise AssertionError('no header at time %d' % time)

    def test_literal_lost_before_its_first_index(self):
        cycles = self.cycles()
        slots = {slot.time: slot for slot in passed_slots(cycles)}
        clean = encode(cycles)
        literal_word = self.word_of(clean, 1005)
        self.assertGreater(self.word_of(clean, 1012), literal_word)

        records = decode(encode(cycles, lost_words={literal_word}))
        decoded = headers(records)
        for header in decoded:
            self.assertEqual(header, header_record(slots[header.time], header.completer is not None))
        times = {header.time for header in decoded}
        self.assertNotIn(1005, times)
        self.assertTrue({1012, 1013, 1014, 1015} <= times)

        markers = [number for number, record in enumerate(records) if isinstance(record, Loss)]
        self.assertEqual(len(markers), 2)
        marker = records[markers[1]]
        self.assertEqual(marker.words, 1)
        lost_headers = header_count(clean[literal_word])
        self.assertEqual(marker.records, len(slots) - len(decoded) - lost_headers)
        following = [record for record in records[markers[1]:]
                     if isinstance(record, (Header, TimeSync))]
        self.assertIsInstance(following[0], TimeSync)

    def test_drop_without_epoch_desynchronizes(self):
        cycles = self.cycles()
        clean = encode(cycles)
        literal_word = self.word_of(clean, 1005)
        damaged = clean[:literal_word] + clean[literal_word + 1:]
        slots = {slot.time: slot for slot in passed_slots(cycles)}
        try:
            decoded = headers(decode(damaged))
        except DecodeError:
            return
        self.assertTrue(any(header.requester != slots[header.time].requester
                            for header in decoded if header.time in slots))

    def test_marker_clears_the_dictionaries(self):
        sync = [0b010 << 29, 500]
        literal_header = [(0b001 << 29) | (1 << 26) | (1 << 23), 0x30 << 24, 0, 0x0300 << 16, 0]
        index_header = [0b001 << 29, 0x30 << 24, 0]
        first = word(*sync, *literal_header)
        self.assertEqual(headers(decode([first]))[0].requester, 0x0300)
        again = word(*sync, *index_header)
        self.assertEqual(headers(decode([first, again]))[1].requester, 0x0300)
        after_loss = word(0b100 << 29, 1, *sync, *index_header)
        with self.assertRaises(DecodeError):
            decode([first, after_loss])


    def test_loss_identities(self):
        cycles = random_cycles(11, 400)
        for lost in ({3}, {10, 11, 12}, {40, 90}):
            with self.subTest(lost=sorted(lost)):
                counts = {}
                words = encode(cycles, lost_words=lost, counts=counts)
                records = decode(words)
                markers = [record for record in records if isinstance(record, Loss)]
                self.assertEqual(len(words), counts['words_written'] - counts['lost_words'])
                self.assertEqual(sum(marker.words for marker in markers), counts['lost_words'])
                self.assertEqual(sum(marker.records for marker in markers), counts['lost_records'])
                seen = len(headers(records))
                self.assertLessEqual(counts['header_records'] - 2 * counts['lost_words'], seen)
                self.assertLessEqual(seen, counts['header_records'])
                passed = len(passed_slots(cycles))
                self.assertLessEqual(counts['header_records'], passed)
                self.assertLessEqual(passed, counts['header_records'] + counts['lost_records'])


class Admitted(unittest.TestCase):

    def test_priority_alternates_between_taps(self):
        admission = Admission()
        everything = {0, 1, 2, 3}
        fields = [admission.cycle(everything, 2, False) for _ in range(4)]
        self.assertEqual([sorted(cycle) for cycle in fields], [[0, 1], [2, 3], [0, 1], [2, 3]])
        self.assertEqual(fields[1], {2: 3, 3: 0})
        self.assertEqual(fields[2], {0: 0, 1: 0})
        self.assertEqual(admission.skipped, 8)

    def test_priority_moves_only_on_admission(self):
        admission = Admission()
        everything = {0, 1, 2, 3}
        admitted = [sorted(admission.cycle(everything, grant, False)) for grant in (2, 0, 2, 0, 2)]
        self.assertEqual(admitted, [[0, 1], [], [2, 3], [], [0, 1]])

    def test_skipped_slot_between_admitted_slots(self):
        admission = Admission()
        admission.cycle({0}, 1, False)
        fields = admission.cycle({0, 1, 2}, 2, False)
        self.assertEqual(fields, {0: 0, 2: 1})
        self.assertEqual(admission.pending, 0)
        fields = admission.cycle({0, 1, 3}, 3, True)
        self.assertEqual(fields, {0: 0, 1: 0})
        self.assertEqual(admission.pending, 1)

    def test_time_sync_takes_a_place(self):
        admission = Admission()
        self.assertEqual(admission.cycle({0, 1, 2, 3}, 4, True), {0: 0, 1: 0, 2: 0})
        self.assertEqual(admission.cycle({0, 1}, 1, True), {})
        self.assertEqual(admission.pending, 3)

    def test_placement_shares_the_places(self):
        self.assertEqual(placement(2, 2), ['latency', 'coder'])
        self.assertEqual(placement(1, 5), ['latency', 'coder'])
        self.assertEqual(placement(6, 0), ['latency', 'latency'])
        self.assertEqual(placement(0, 1), ['coder'])
        self.assertEqual(placement(0, 0), [])

    def test_trailing_skip_record(self):
        cycles = [[(tlp('MWr', position >> 1, position & 1, 100, address=0x1000), True)
                   for position in range(4)]]
        for number in range(3):
            cycles.append([(tlp('MWr', position >> 1, position & 1, 101 + number,
                                address=0x1000), True) for position in range(4)])
        records = decode(encode(cycles, grants=[4, 0, 0, 0]))
        self.assertEqual(len(headers(records)), 3)
        self.assertEqual(records[-1], Skip(13))

    def test_skips_are_announced_exactly(self):
        generator = random.Random(5)
        for seed in range(6):
            with self.subTest(seed=seed):
                cycles = random_cycles(seed, 300)
                grants = [generator.choice([0, 1, 2, 2, 3, 4, 4]) for _ in cycles]
                counts = {}
                records = decode(encode(cycles, grants=grants, counts=counts))
                expected = passed_slots(cycles)
                announced = 0
                position = 0
                for record in records:
                    if isinstance(record, Skip):
                        announced += record.count
                        position += record.count
                    elif isinstance(record, Header):
                        if record.skipped < 3:
                            position += record.skipped
                        else:
                            while header_record(expected[position], record.completer is not None) != record:
                                position += 1
                        self.assertEqual(record, header_record(expected[position],
                                                               record.completer is not None))
                        announced += record.skipped
                        position += 1
                self.assertEqual(position, len(expected))
                self.assertEqual(counts['header_records'] + counts['skipped_slots'], len(expected))


class Malformed(unittest.TestCase):

    SYNC = [0b010 << 29, 7]

    def test_malformed_words(self):
        header = [(0b001 << 29) | (1 << 26) | (1 << 23), 0x30 << 24, 0, 0x0300 << 16, 0]
        cases = {
            'reserved kind':             word(0b101 << 29, 0),
            'reserved kind 111':         word(0b111 << 29, 0),
            'skip record reserved':      word(0b110 << 29 | 1, 4),
            'padding then data':         word(*self.SYNC, 0, 5),
            'straddling record':         word(*self.SYNC, *self.SYNC, *self.SYNC, *header[:2]),
            'marker not first':          word(*self.SYNC, 0b100 << 29, 0),
            'header without time base':  word(*header),
            'empty dictionary index':    word(*self.SYNC, 0b001 << 29 | 3 << 16, 0x30 << 24, 0),
            'address mode 11':           word(*self.SYNC, header[0] | 3 << 24, *header[1:]),
            'address on a message':      word(*self.SYNC, header[0] | 1 << 24, *header[1:]),
            'request low bits':          word(*self.SYNC, header[0], header[1], 1, *header[3:]),
            'completer on a request':    word(*self.SYNC, *header[:3], header[3] | 1, header[4]),
            'attribute literal high':    word(*self.SYNC, *header[:4], 1 << 12),
            'time sync reserved':        word(0b010 << 29 | 1 << 20, 0),
            'latency reserved':          word(0b011 << 29 | 1 << 15, 0, 0),
            'wide word':                 1 << 256,
        }
        for name, bad in cases.items():
            with self.subTest(case=name):
                with self.assertRaises(DecodeError):
                    decode([bad])

    def test_well_formed_reference(self):
        header = [(0b001 << 29) | (1 << 26) | (1 << 23), 0x30 << 24, 0, 0x0300 << 16, 0]
        self.assertEqual(len(decode([word(*self.SYNC, *header)])), 2)
        self.assertEqual(decode([word(*skip_dwords(12))]), [Skip(12)])
        self.assertEqual(skip_dwords(1 << 33)[1], (1 << 32) - 1)

    def test_skip_count_and_latency_drop_flag(self):
        header = [(0b001 << 29) | (1 << 26) | (1 << 23) | (3 << 21), 0x30 << 24, 0, 0x0300 << 16, 0]
        self.assertEqual(headers(decode([word(*self.SYNC, *header)]))[0].skipped, 3)
        latency = [(0b011 << 29) | (1 << 27) | (1 << 21) | 5, 0x0100 << 16, 42]
        record = decode([word(*latency)])[0]
        self.assertTrue(record.dropped)
        self.assertEqual(record.latency, 42)
        with self.assertRaises(DecodeError):
            decode([word(0b011 << 29 | 1 << 20, 0, 0)])


class LatencyRecords(unittest.TestCase):

    def test_tracker_records_round_trip(self):
        tracker = Tracker()
        cycles = [
            [(tlp('MRd', TX, 0, 100, tag=0x2C5, address=0x1000, length=32, last_be=0xF), True),
             (tlp('MRd', RX, 0, 100, tag=0x101, requester=0x0400, address=0x2000), True)],
            [(tlp('CplD', RX, 0, 130, tag=0x2C5, length=16, byte_count=128), True),
             (tlp('CplD', RX, 1, 130, tag=0x2C5, length=16, byte_count=64), True),
             (tlp('CplD', TX, 0, 130, tag=0x101, requester=0x0400, byte_count=8), True)],
            [(tlp('CplD', TX, 0, 140, tag=0x101, requester=0x0400, byte_count=4), True),
             (tlp('Cpl', RX, 0, 140, tag=0x3FF, status=4, byte_count=0), True)],
        ]
        expected = Tracker()
        produced = []
        for entries in cycles:
            produced += sorted(expected.cycle(entries), key=lambda record: record.table)
        self.assertEqual(len(produced), 4)
        decoded = [record for record in decode(encode(cycles, tracker=tracker))
                   if isinstance(record, Latency)]
        self.assertEqual(decoded, produced)

    def test_latency_field_limits(self):
        record = Latency(table=0, tag=1, requester=2, remaining=4096, latency=1 << 40, freed=True)
        dwords = latency_dwords(record)
        self.assertEqual(dwords[1] & 0x1FFF, 4096)
        self.assertEqual(dwords[2], (1 << 32) - 1)


if __name__ == '__main__':
    unittest.main()
