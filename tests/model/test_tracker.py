# ----------------------------------------------------------------------
# test_tracker.py  Tracker reference against the case files
# ----------------------------------------------------------------------

import unittest

import tracker_cases
from trc_model import (INBOUND, OUTBOUND, Latency, Tracker, bank_of, entry_of,
                       inbound_latency)
from trc_tlp import RX, TX, expected_bytes, request_lower_address, tlp


class CaseFiles(unittest.TestCase):

    def test_every_case(self):
        names = tracker_cases.names()
        self.assertGreaterEqual(len(names), 15)
        for name in names:
            with self.subTest(case=name):
                cycles, expected_records, expected_counters = tracker_cases.load(name)
                records, counters = tracker_cases.run(cycles)
                self.assertEqual(records, expected_records)
                self.assertEqual(counters, expected_counters)


class ByteCounts(unittest.TestCase):

    def request(self, name, **fields):
        return tlp(name, TX, 0, 0, **fields)

    def test_memory_read_byte_enables(self):
        cases = [
            (1, 0x1, 0x0, 1), (1, 0x8, 0x0, 1), (1, 0x6, 0x0, 2), (1, 0x9, 0x0, 4),
            (1, 0x0, 0x0, 1), (1, 0xF, 0x0, 4), (2, 0xF, 0xF, 8), (2, 0xC, 0x3, 4),
            (16, 0xE, 0x7, 62), (0, 0xF, 0xF, 4096),
        ]
        for length, first_be, last_be, expected in cases:
            with self.subTest(length=length, first_be=first_be, last_be=last_be):
                read = self.request('MRd', length=length, first_be=first_be, last_be=last_be)
                self.assertEqual(expected_bytes(read), expected)

    def test_other_requests(self):
        self.assertEqual(expected_bytes(self.request('IORd')), 4)
        self.assertEqual(expected_bytes(self.request('IOWr')), 4)
        self.assertEqual(expected_bytes(self.request('CfgRd1')), 4)
        self.assertEqual(expected_bytes(self.request('CfgWr0')), 4)
        self.assertEqual(expected_bytes(self.request('FetchAdd', length=2)), 8)
        self.assertEqual(expected_bytes(self.request('Swap', length=1)), 4)
        self.assertEqual(expected_bytes(self.request('CAS', length=4)), 8)
        with self.assertRaises(ValueError):
            expected_bytes(self.request('MWr'))

    def test_lower_address(self):
        read = self.request('MRd', address=0x1234_5678, first_be=0x4)
        self.assertEqual(request_lower_address(read), 0x7A)
        config = self.request('CfgRd0', address=0x44, first_be=0x4)
        self.assertEqual(request_lower_address(config), 0x44)


class Tables(unittest.TestCase):

    def test_inbound_index_is_one_to_one_in_the_tag(self):
        for requester in (0x0000, 0x0100, 0xFFFF, 0x1234):
            indices = {entry_of(tlp('MRd', RX, 0, 0, requester=requester, tag=tag), INBOUND)[0]
                       for tag in range(512)}
            self.assertEqual(indices, set(range(512)))

    def test_banks(self):
        self.assertEqual(bank_of(tlp('MRd', TX, 0, 0, tag=0x2C5), OUTBOUND), 1)
        inbound = tlp('MRd', RX, 0, 0, tag=0x006, requester=0x0100)
        self.assertEqual(entry_of(inbound, INBOUND)[0], 0x106)
        self.assertEqual(bank_of(inbound, INBOUND), 2)

    def test_outbound_key(self):
        index, key = entry_of(tlp('MRd', TX, 0, 0, tag=0x2C5), OUTBOUND)
        self.assertEqual((index, key), (0xC5, 2))

    def test_inbound_latency_wrap_count(self):
        self.assertEqual(inbound_latency(0, 1000), (1000, False))
        self.assertEqual(inbound_latency(5, (1 << 27) + 10), ((1 << 27) + 5, False))
        self.assertEqual(inbound_latency(0, 3 << 26), (3 << 26, True))
        start = (1 << 26) - 1
        self.assertEqual(inbound_latency(start, start + (1 << 26) + 2), ((1 << 26) + 2, False))

    def test_outbound_latency_saturates(self):
        for gap, latency, saturated in (((1 << 32) - 3, (1 << 32) - 1, False),
                                        ((1 << 32) - 2, (1 << 32) - 1, True),
                                        (1 << 40, (1 << 32) - 1, True)):
            with self.subTest(gap=gap):
                tracker = Tracker()
                tracker.cycle([(tlp('MRd', TX, 0, 100, tag=9, address=0x1000), True)])
                done = tlp('CplD', RX, 0, 100 + gap, tag=9, byte_count=4)
                record = tracker.cycle([(done, True)])[0]
                self.assertEqual((record.latency, record.saturated), (latency, saturated))

    def test_filter_result_decides_the_record(self):
        tracker = Tracker()
        read = tlp('MRd', TX, 0, 10, tag=9, address=0x1000)
        done = tlp('CplD', RX, 0, 20, tag=9, byte_count=4)
        tracker.cycle([(read, False)])
        self.assertEqual(tracker.cycle([(done, True)]), [])
        self.assertEqual(tracker.counters.completions, 1)

    def test_error_slots_are_ignored(self):
        tracker = Tracker()
        tracker.cycle([(tlp('MRd', TX, 0, 10, tag=9, error=3), True)])
        records = tracker.cycle([(tlp('CplD', RX, 0, 20, tag=9, byte_count=4), True)])
        self.assertTrue(records[0].unexpected)

    def test_first_of_a_pair_is_last(self):
        tracker = Tracker()
        tracker.cycle([(tlp('MRd', TX, 0, 10, tag=9, length=1), True)])
        pair = [(tlp('CplD', RX, 0, 20, tag=9, byte_count=4), True),
                (tlp('CplD', RX, 1, 20, tag=9, byte_count=4), True)]
        records = tracker.cycle(pair)
        self.assertEqual(len(records), 1)
        self.assertTrue(records[0].freed and records[0].unexpected)
        self.assertEqual(tracker.counters.unexpected, 1)

    def test_pair_with_different_tags(self):
        tracker = Tracker()
        tracker.cycle([(tlp('MRd', TX, 0, 10, tag=0x005, address=0x1000), True)])
        pair = [(tlp('CplD', RX, 0, 20, tag=0x005, byte_count=4), True),
                (tlp('CplD', RX, 1, 20, tag=0x105, byte_count=4), True)]
        self.assertEqual(tracker.cycle(pair),
                         [Latency(table=OUTBOUND, tag=0x005, requester=0, remaining=0,
                                  latency=12, freed=True),
                          Latency(table=OUTBOUND, tag=0x105, requester=0, remaining=0,
                                  unexpected=True)])
        self.assertEqual((tracker.counters.completions, tracker.counters.unexpected), (2, 1))

    def test_pair_with_different_requesters(self):
        tracker = Tracker()
        tracker.cycle([(tlp('MRd', TX, 0, 100, tag=12, address=0x1000, length=2,
                            last_be=0xF), True)])
        pair = [(tlp('CplD', RX, 0, 160, tag=12, byte_count=8), True),
                (tlp('CplD', RX, 1, 160, tag=12, requester=0x0001, byte_count=4), True)]
        self.assertEqual(tracker.cycle(pair),
                         [Latency(table=OUTBOUND, tag=12, requester=0x0001, remaining=0,
                                  latency=63, freed=True)])
        self.assertEqual(tracker.counters.byte_errors, 0)


if __name__ == '__main__':
    unittest.main()
