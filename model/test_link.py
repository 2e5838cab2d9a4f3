# ============================================================================
# test_link.py : link deserialization and slot collection
# ============================================================================

import unittest

from tsc_model import LinkReceiver, collect_slot, serialize_set, slot_from_links

RUNNING = (True, 1)
IDLE = (False, 0)


def ramp(offset=0):
    return [(offset + 0x0101 * channel) & 0xFFFF for channel in range(36)]


def tagged(edges, tag):
    return [(nibble, strobe, tag) for nibble, strobe in edges]


class SerializeTest(unittest.TestCase):

    def test_nibbles_msb_first(self):
        edges = serialize_set([0x1234] + [0] * 35)
        self.assertEqual(len(edges), 144)
        self.assertEqual(edges[:4], [(1, True), (2, False), (3, False), (4, False)])
        self.assertEqual(sum(strobe for _, strobe in edges), 1)


class ReceiverTest(unittest.TestCase):

    def test_round_trip_signed(self):
        samples = [-32768, -1, 32767, 0x1234] + list(range(-16, 16))
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(samples), RUNNING))
        self.assertEqual([s.value for s in receiver.samples], samples)
        self.assertEqual(receiver.samples[1].value, -1)
        self.assertEqual(receiver.errors, [])

    def test_nibbles_before_first_strobe_ignored(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp(), first_strobe=False)[:40], RUNNING))
        receiver.run(tagged(serialize_set(ramp()), RUNNING))
        self.assertEqual(len(receiver.samples), 36)
        self.assertEqual(receiver.errors, [])

    def test_misplaced_strobe_realigns(self):
        receiver = LinkReceiver()
        first = serialize_set(ramp())
        receiver.run(tagged(first[:50], RUNNING))
        receiver.run(tagged(serialize_set(ramp(7)), RUNNING))

        # 12 whole samples from the cut set, then the realigned set
        self.assertEqual(len(receiver.samples), 12 + 36)
        self.assertEqual(receiver.samples[12].value, 7)
        self.assertEqual(receiver.samples[12].set_index, 1)
        self.assertEqual([e.kind for e in receiver.errors], ["framing"])

    def test_missing_strobe_drops_until_next(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp()), RUNNING))
        receiver.run(tagged(serialize_set(ramp(), first_strobe=False), RUNNING))
        receiver.run(tagged(serialize_set(ramp(3)), RUNNING))
        self.assertEqual(len(receiver.samples), 72)
        self.assertEqual(receiver.samples[36].value, 3)
        self.assertEqual(len(receiver.errors), 1)

    def test_error_outside_slot_not_reported(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp())[:30], IDLE))
        receiver.run(tagged(serialize_set(ramp()), IDLE))
        self.assertEqual(len(receiver.errors), 0)
        self.assertEqual(len(receiver.samples), 0)


class CollectTest(unittest.TestCase):

    def test_slot_of_two_sets_then_next_slot(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp(1)), (True, 2)))
        receiver.run(tagged(serialize_set(ramp(2)), (True, 2)))
        receiver.run(tagged(serialize_set(ramp(9)), (True, 3)))
        values, bad = collect_slot(receiver, 2, 2)
        self.assertFalse(bad)
        self.assertEqual(values[1][0], 2)
        self.assertEqual(len(receiver.samples), 36)
        self.assertEqual(receiver.samples[0].value, 9)

    def test_short_slot_is_bad(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp()), (True, 0)))
        receiver.run(tagged(serialize_set(ramp()), (True, 1)))
        values, bad = collect_slot(receiver, 0, 2)
        self.assertTrue(bad)
        self.assertIsNone(values[1][0])

    def test_framing_error_marks_only_its_slot(self):
        receiver = LinkReceiver()
        receiver.run(tagged(serialize_set(ramp())[:20], (True, 0)))
        receiver.run(tagged(serialize_set(ramp()), (True, 0)))
        receiver.run(tagged(serialize_set(ramp()), (True, 1)))
        receiver.run(tagged(serialize_set(ramp()), (True, 1)))
        _, bad_first = collect_slot(receiver, 0, 2)
        _, bad_second = collect_slot(receiver, 1, 2)
        self.assertTrue(bad_first)
        self.assertFalse(bad_second)

    def test_four_links_to_chip_channels(self):
        receivers = [LinkReceiver() for _ in range(4)]
        for link, receiver in enumerate(receivers):
            for _ in range(2):
                receiver.run(tagged(serialize_set(ramp(link)), (True, 0)))
        receivers[3].run(tagged(serialize_set(ramp())[:8], (True, 0)))
        receivers[3].run(tagged(serialize_set(ramp()), (True, 0)))
        slot = slot_from_links(receivers, 0, 2)
        self.assertEqual(slot.sets[1][36 * 2 + 1], 2 + 0x0101)
        self.assertEqual(slot.errors, {3: "framing"})


if __name__ == "__main__":
    unittest.main()
