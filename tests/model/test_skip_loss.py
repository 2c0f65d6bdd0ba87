# ----------------------------------------------------------------------
# test_skip_loss.py  Skipped slots at a loss: the pending count is cleared
# ----------------------------------------------------------------------

import random
import unittest

from trc_model import (DecodeError, EpochSkips, Header, Loss, Skip, TimeSync, check_skipped_slots,
                       decode, encode, epoch_skips, header_record, skip_dwords, sync_dwords)
from trc_tlp import tlp

from test_trace import passed_slots, random_cycles, word


def cycle(time, passed=0, others=0):
    """Slots of one cycle in slot order: the first pass the filter, the rest do not."""
    entries = []
    for position in range(passed + others):
        slot = tlp('MWr', position >> 1, position & 1, time, requester=0x0100 + position,
                   address=0x1000)
        entries.append((slot, position < passed))
    return entries


def skip_counts(records):
    """The skip counts read after each marker, with whether each is exact."""
    return [(epoch.count, epoch.exact) for epoch in epoch_skips(records)]


def kinds(records):
    return [type(record).__name__ for record in records]


class SkipLoss(unittest.TestCase):
    """The four cases of interface specification, section 6, in the model."""

    def run_cycles(self, cycles, grants, **resets):
        counts = {}
        records = decode(encode(cycles, grants=grants, counts=counts, **resets))
        return records, counts

    def test_skips_pending_at_a_trace_reset(self):
        # Four slots skipped at time 200 are pending when the trace side
        # enters reset at 210: the loss clears their count
        cycles = [cycle(100, passed=1), cycle(200, passed=4), cycle(210, others=1),
                  cycle(220, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 0, 4, 4], trace_resets={2: 1})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header',
                                          'Loss', 'TimeSync', 'Header'])
        self.assertEqual(records[3], Loss(0, 0))
        self.assertEqual(records[5], header_record(cycles[3][0][0]))
        self.assertEqual(records[5].skipped, 0)
        self.assertEqual(skip_counts(records), [(0, True), (0, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (4, 4))
        self.assertEqual(check_skipped_slots(records, counts['skipped_slots']), 4)

        # Without a slot after the loss no word follows it, nothing announces
        # the four, and only STATUS shows the loss
        records, counts = self.run_cycles(cycles[:3], [4, 0, 4], trace_resets={2: 1})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header'])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (4, 4))
        self.assertEqual(check_skipped_slots(records, 4, loss_pending=True), 4)
        with self.assertRaises(DecodeError):
            check_skipped_slots(records, 4)

    def test_slots_skipped_while_the_trace_side_is_in_reset(self):
        # Two slots pending at the loss are cleared. The trace side stays in
        # reset for cycles 2 to 4, and the slots skipped there belong to the
        # new epoch: the header of time 213 announces both
        cycles = [cycle(100, passed=1), cycle(200, passed=2), cycle(210, others=1),
                  cycle(211, passed=2), cycle(212, passed=1), cycle(213, passed=1)]
        grants = [4, 0, 4, 2, 0, 4]
        records, counts = self.run_cycles(cycles, grants, trace_resets={2: 3})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header',
                                          'Loss', 'TimeSync', 'Header', 'Header'])
        self.assertEqual(records[3], Loss(0, 0))
        self.assertEqual([header.skipped for header in records[5:]], [0, 2])
        self.assertEqual(records[5], header_record(cycles[3][0][0]))
        self.assertEqual(records[6], header_record(cycles[5][0][0]))
        self.assertEqual(skip_counts(records), [(0, True), (2, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (4, 2))

        # With no header after the release, a skip record counts them
        cycles[5] = cycle(213, others=1)
        records, counts = self.run_cycles(cycles, grants, trace_resets={2: 3})
        self.assertEqual(records[-1], Skip(2))
        self.assertEqual(skip_counts(records), [(0, True), (2, True)])
        self.assertEqual(check_skipped_slots(records, counts['skipped_slots']), 2)

    def test_skip_in_the_cycle_of_the_loss(self):
        # Cycle 1 is the cycle of the loss. Its transmit slot 0 is admitted
        # and its header, announcing the two receive slots, is discarded; its
        # transmit slot 1 is pending and cleared. The slot skipped in the
        # next cycle belongs to the new epoch.
        cycles = [cycle(100, passed=1), cycle(200, passed=4), cycle(201, passed=2),
                  cycle(202, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 1, 2, 4], trace_resets={1: 1})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header',
                                          'Loss', 'TimeSync', 'Header', 'Header'])
        self.assertEqual(records[3], Loss(0, 1))
        self.assertEqual(records[5], header_record(cycles[2][0][0]))
        self.assertEqual(records[6], header_record(cycles[3][0][0]))
        self.assertEqual([header.skipped for header in records[5:]], [0, 1])
        self.assertEqual(skip_counts(records), [(0, True), (1, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (4, 1))
        self.assertEqual(check_skipped_slots(records, counts['skipped_slots']), 3)

    def test_skip_record_due_next_to_the_loss(self):
        # Four slots skipped at time 200 fall due for a skip record at 265,
        # IDLE_CYCLES after the cycle after them. A loss at 263 or 264 clears
        # the count, and no skip record starts in the cycle after the loss,
        # in which the coder clears it. At 265 the skip record belongs to the
        # old epoch and is discarded with the word it waits in.
        def run(loss_time, next_time=300):
            cycles = [cycle(100, passed=1), cycle(200, passed=4), cycle(loss_time, others=1),
                      cycle(next_time, passed=1)]
            return self.run_cycles(cycles, [4, 0, 4, 4], trace_resets={2: 1})

        for loss_time, marker, skips in ((263, Loss(0, 0), []), (264, Loss(0, 0), []),
                                         (265, Loss(0, 1), [])):
            with self.subTest(loss_time=loss_time):
                records, counts = run(loss_time)
                self.assertEqual(records[3], marker)
                self.assertEqual([record for record in records if isinstance(record, Skip)], skips)
                self.assertEqual(records[4:4 + len(skips)], skips)
                self.assertEqual(records[-1].skipped, 0)
                self.assertEqual(skip_counts(records), [(0, True), (0, True)])
                self.assertEqual(counts['skipped_slots'], 4)


    def test_trace_reset_between_a_skip_and_the_marker(self):
        # A first loss at cycle 1 discards the header of time 100, slots are
        # skipped in the new epoch, and a second loss at cycle 4 comes before
        # any word is written: it clears the count again, and one marker
        # stands for both losses
        cycles = [cycle(100, passed=1), cycle(150, others=1), cycle(151, passed=2),
                  cycle(152, passed=1), cycle(153, others=1), cycle(154, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 4, 0, 0, 4, 4],
                                          trace_resets={1: 2, 4: 1})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Loss', 'TimeSync', 'Header'])
        self.assertEqual(records[2], Loss(0, 1))
        self.assertEqual(records[4], header_record(cycles[5][0][0]))
        self.assertEqual(records[4].skipped, 0)
        self.assertEqual(skip_counts(records), [(0, True), (0, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (3, 3))

    def test_core_reset_between_a_skip_and_the_marker(self):
        # Slots skipped while the trace side is in reset, then a core reset
        # before the marker: the count goes with SKIPPED_SLOTS, and the
        # marker after the core reset reads 0 words and 0 records
        cycles = [cycle(100, passed=1), cycle(200, others=1), cycle(201, passed=2),
                  cycle(202, passed=1), cycle(203, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 4, 0, 4, 4], trace_resets={1: 3},
                                          core_resets={3})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header',
                                          'Loss', 'TimeSync', 'Header', 'Header'])
        self.assertEqual(records[3], Loss(0, 0))
        self.assertEqual([header.skipped for header in records[5:]], [0, 0])
        self.assertEqual(skip_counts(records), [(0, True), (0, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (0, 0))
        self.assertEqual(check_skipped_slots(records[3:], counts['skipped_slots']), 0)

        # A core reset with slots pending and no trace reset
        cycles = [cycle(100, passed=1), cycle(200, passed=3), cycle(201, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 0, 4], core_resets={2})
        self.assertEqual(skip_counts(records), [(0, True), (0, True)])
        self.assertEqual(counts['skipped_slots'], 0)

    def test_trace_reset_before_the_core_reset_marker(self):
        # Four cycles of four MWr with trace_ready 0: four words wait in the
        # FIFO, the first with the core reset's marker, and slots are pending
        # when the trace reset discards the words and clears the count. The
        # one marker that reaches the trace port counts what was discarded.
        cycles = ([cycle(100 + number, passed=4) for number in range(4)] + [cycle(104, others=1)]
                  + [[]] * 19 + [cycle(124, passed=1)])
        grants = [4, 2, 2, 0] + [4] * 21
        records, counts = self.run_cycles(cycles, grants, trace_resets={4: (20, 4)})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header'])
        self.assertEqual(records[0], Loss(4, 2))
        self.assertEqual(records[2], header_record(cycles[24][0][0]))
        self.assertEqual(skip_counts(records), [(0, True)])
        self.assertEqual((counts['lost_words'], counts['lost_records']), (4, 2))
        self.assertEqual(counts['skipped_slots'], 9)
        self.assertEqual(check_skipped_slots(records, counts['skipped_slots']), 9)

        # A loss in the first cycle of traffic, before the marker's word is
        # begun: the time sync and three headers are discarded in the coder,
        # and the fourth slot, skipped, is pending
        cycles = [cycle(100, passed=4), cycle(101, passed=1)]
        records, counts = self.run_cycles(cycles, [4, 4], trace_resets={0: 1})
        self.assertEqual(kinds(records), ['Loss', 'TimeSync', 'Header'])
        self.assertEqual(records[0], Loss(0, 4))
        self.assertEqual(skip_counts(records), [(0, True)])
        self.assertEqual((counts['skipped_slots'], counts['skips_cleared']), (1, 1))
        self.assertEqual(check_skipped_slots(records, counts['skipped_slots']), 1)


class LossWorkload(unittest.TestCase):
    """Random traffic and grants with trace resets, decoded after each marker."""

    def check_epochs(self, cycles, resets, records):
        expected = []
        for number, entries in enumerate(cycles):
            expected += [(number, slot) for slot in passed_slots([entries])]
        index_of = {(slot.time, slot.position): index for index, (_, slot) in enumerate(expected)}
        losses = sorted(resets)

        # position is the index of the next passed slot that the epoch's
        # records announce, None after a marker until its first header
        position, before = None, 0
        for record in records:
            if isinstance(record, Loss):
                position, before = None, 0
            elif isinstance(record, Skip):
                if position is None:
                    before += record.count
                else:
                    position += record.count
            elif isinstance(record, Header):
                index = index_of[(record.time, 2 * record.tap + record.slot)]
                number, slot = expected[index]
                self.assertEqual(record, header_record(slot, record.completer is not None))
                if position is None:
                    start = max([loss for loss in losses if loss < number], default=-1)
                    position = next(k for k, (n, _) in enumerate(expected) if n > start) + before
                if record.skipped < 3:
                    self.assertEqual(index, position + record.skipped)
                else:
                    self.assertGreaterEqual(index, position + 3)
                position = index + 1
        self.assertEqual(position, len(expected))

    def test_loss_workload(self):
        generator = random.Random(29)
        for seed in range(8):
            with self.subTest(seed=seed):
                cycles = random_cycles(seed, 400)
                grants = [generator.choice([0, 1, 1, 2, 2, 3, 4]) for _ in cycles]
                resets, number = {}, generator.randrange(10, 30)
                while number < len(cycles) - 40:
                    if cycles[number]:
                        resets[number] = generator.randrange(1, 6)
                        number += generator.randrange(20, 50)
                    else:
                        number += 1
                counts = {}
                records = decode(encode(cycles, grants=grants, counts=counts,
                                        trace_resets=resets))
                self.check_epochs(cycles, resets, records)

                markers = [record for record in records if isinstance(record, Loss)]
                self.assertEqual(sum(marker.words for marker in markers), counts['lost_words'])
                self.assertEqual(sum(marker.records for marker in markers), counts['lost_records'])
                unannounced = check_skipped_slots(records, counts['skipped_slots'], loss_pending=True)
                self.assertGreaterEqual(unannounced, counts['skips_cleared'])
                passed = len(passed_slots(cycles))
                self.assertLessEqual(counts['header_records'] + counts['skipped_slots'], passed)
                self.assertLessEqual(passed, counts['header_records'] + counts['skipped_slots']
                                     + counts['lost_records'])


class DecoderSkipCounts(unittest.TestCase):

    SYNC   = sync_dwords(500)
    HEADER = [(0b001 << 29) | (1 << 26) | (1 << 23), 0x30 << 24, 0, 0x0300 << 16, 0]

    def test_counts_by_marker(self):
        first = [word(0b100 << 29, 0, *self.SYNC), word(self.HEADER[0] | 2 << 21, *self.HEADER[1:])]
        second = word(0b100 << 29 | 1, 3, *skip_dwords(5), *self.SYNC)
        records = decode(first + [second])
        self.assertEqual(epoch_skips(records), [EpochSkips(Loss(0, 0), 2, True),
                                                EpochSkips(Loss(1, 3), 5, True)])
        self.assertEqual(check_skipped_slots(records, 9), 2)
        with self.assertRaises(DecodeError):
            check_skipped_slots(records, 6)

        # One marker and no loss pending: the counts must add up exactly
        records = decode(first)
        self.assertEqual(check_skipped_slots(records, 2), 0)
        with self.assertRaises(DecodeError):
            check_skipped_slots(records, 3)
        self.assertEqual(check_skipped_slots(records, 3, loss_pending=True), 1)

    def test_saturated_field_is_a_lower_bound(self):
        header = [self.HEADER[0] | 3 << 21] + self.HEADER[1:]
        records = decode([word(0b100 << 29, 0, *self.SYNC), word(*header)])
        self.assertEqual(epoch_skips(records), [EpochSkips(Loss(0, 0), 3, False)])
        self.assertEqual(check_skipped_slots(records, 7), 4)
        self.assertIsInstance(records[1], TimeSync)
        self.assertIsInstance(records[2], Header)

        # Records before the first marker, as in a trace taken up mid-stream
        records = decode([word(*skip_dwords(4))])
        self.assertEqual(epoch_skips(records), [EpochSkips(None, 4, True)])


if __name__ == '__main__':
    unittest.main()
