# ============================================================================
# test_chip.py : frames, rescans, hops, seeding, doze and reports
# ============================================================================

import unittest

from tsc_model import (IRQ_DOZE_TOUCH, IRQ_LINK0_STOP, IRQ_LINK_ERROR, IRQ_REPORT_OVERFLOW, MODE_DOZE,
                       MODE_SCAN, Chip, Registers, SlotSamples, log_power, report_bytes)

# Frequencies 2 to 7 cancel a constant sample over an even number of sets, and
# frequency 1 sees a constant exactly as frequency 0 does.
HOP_TABLE = [0, 32768, 8192, 24576, 40960, 57344, 8192, 24576, 0, 0]
NOISE_TABLE = [0, 8192, 24576, 40960, 57344, 8192, 24576, 40960, 0, 0]

# raw = (4100 x) >> 4 for a constant x at frequency 0 or 1 (N = 2, RAW_SHIFT = 4)
FINGER = {(0, 0): 10, (-1, 0): 4, (1, 0): 8, (0, -1): 4, (0, 1): 10,
          (-1, -1): 1, (1, -1): 1, (-1, 1): 1, (1, 1): 1}


class Panel:
    """Constant samples per node, alternating noise and link errors on request."""

    def __init__(self):
        self.base = {0: 100, 1: 90}
        self.touch = {}
        self.listen = 0
        self.noise = {}
        self.errors = {}
        self.requests = []

    def press(self, x, y, shape=None):
        for (dx, dy), value in (shape or FINGER).items():
            self.touch[48 * (y + dy) + x + dx] = value

    def __call__(self, request):
        self.requests.append(request)
        if request.kind == "listen":
            return [[self.listen] * 144 for _ in range(request.sets)]
        group = request.group
        base = self.base.get(request.frequency, 100)
        values = [base + self.touch.get(144 * group + c, 0) for c in range(144)]
        noise = self.noise.get((group, request.attempt), 0)
        sets = [[value + noise * (-1) ** s for value in values] for s in range(request.sets)]
        return SlotSamples(sets, self.errors.get((group, request.attempt), {}))


def chip(table=HOP_TABLE, noise_threshold=255, mode=MODE_SCAN):
    registers = Registers(mode=mode, raw_shift=4, noise_threshold=noise_threshold,
                          freq_inc=list(table))
    return Chip(registers)


class SeedingTest(unittest.TestCase):

    def test_finger_held_through_hop(self):
        device = chip()
        device.registers.hop_margin = 0xFFFF
        panel = Panel()
        first = device.run_frame(panel)
        self.assertEqual(first.reports, [])
        self.assertTrue(all(s.seeded for s in first.slots[1:]))
        self.assertEqual(device.baselines[202], 25625)

        panel.press(10, 4)
        second = device.run_frame(panel)
        self.assertEqual(second.reports, [report_bytes(1, 0, 161, 66, 160)])

        # forced hop to frequency 1, where the panel reads 10 lower
        device.write_drive_frequency(1)
        third = device.run_frame(panel)
        self.assertTrue(third.hop)
        self.assertEqual(panel.requests[-1].frequency, 1)
        self.assertEqual(third.reports, [report_bytes(2, 0, 161, 66, 160)])
        self.assertEqual(device.baselines[202], 25625 - 2562)
        self.assertEqual(device.baselines[48 * 3 + 9], 23318)
        self.assertEqual(device.deltas[48 * 3 + 9], 0)

        panel.touch = {}
        fourth = device.run_frame(panel)
        self.assertEqual(fourth.reports, [report_bytes(3, 0, 161, 66, 160)])
        self.assertEqual(device.deltas[202], -1)

    def test_listen_slot_chooses_hop(self):
        device = chip()
        panel = Panel()
        panel.listen = 100
        result = device.run_frame(panel)
        self.assertTrue(result.hop)
        self.assertEqual(result.drive_frequency, 2)
        self.assertEqual({s.request.frequency for s in result.slots[1:]}, {2})
        self.assertEqual(device.perf["hops"], 1)

        # first valid listen slot writes the average, drive slots then hold it
        power = log_power(2 * 2047 * 100, 2 * 6 * 100)
        self.assertEqual(device.noise[5][0], power)
        self.assertEqual(device.noise[5][3], 0)

        # a quiet listen slot pulls it down, ten drive slots push it back
        panel.listen = 0
        device.run_frame(panel)
        expected = power - ((power + 3) >> 2)
        for _ in range(10):
            expected += (power - expected) >> 2
        self.assertEqual(device.noise[5][0], expected)
        self.assertEqual(device.drive_frequency, 2)


class RescanTest(unittest.TestCase):

    def test_noisy_group_rescanned_and_rejected(self):
        device = chip(NOISE_TABLE, noise_threshold=16)
        panel = Panel()
        device.run_frame(panel)
        kept = device.baselines[720:864]

        panel.press(10, 4)
        panel.press(20, 16)
        panel.noise = {(3, 0): 10, (3, 1): 10, (5, 0): 10, (5, 1): 10, (5, 2): 10}
        result = device.run_frame(panel)
        order = [(s.request.group, s.request.attempt) for s in result.slots[1:]]
        self.assertEqual(order[10:], [(3, 1), (5, 1), (3, 2), (5, 2)])
        self.assertEqual(result.frame_reject, 0x20)
        self.assertEqual(device.perf["rescans"], 4)
        self.assertTrue(result.slots[-2].accepted)
        self.assertEqual(device.baselines[720:864], kept)
        self.assertEqual(device.deltas[48 * 16 + 20], 0)
        self.assertEqual(result.reports, [report_bytes(1, 0, 161, 66, 160)])

    def test_bad_link_clears_its_channels(self):
        device = chip()
        panel = Panel()
        device.run_frame(panel)

        panel.press(10, 4)
        panel.press(30, 4)
        panel.errors = {(1, attempt): {1: "framing"} for attempt in range(3)}
        result = device.run_frame(panel)
        self.assertEqual(result.frame_reject, 0x002)
        self.assertEqual(device.deltas[202], 0)
        self.assertEqual(device.deltas[222], 2562)
        # the first finger keeps only its rows 3 and 5, now two peaks
        self.assertEqual(result.reports, [report_bytes(1, 0, 160, 48, 64),
                                          report_bytes(1, 1, 481, 66, 160),
                                          report_bytes(1, 2, 160, 80, 160)])
        self.assertEqual(device.link_err, 0x02)
        self.assertTrue(device.status() & IRQ_LINK_ERROR)

    def test_timeout_and_stopped_clock(self):
        device = chip()
        device.registers.rescan_limit = 0
        panel = Panel()
        panel.errors = {(4, 0): {2: "timeout"}, (6, 0): {0: "clock"}}
        result = device.run_frame(panel)
        self.assertEqual(result.frame_reject, 0x050)
        self.assertEqual(device.link_err, 0)
        self.assertEqual(device.link_clock, 0x10)
        self.assertEqual(device.status() & (IRQ_LINK0_STOP | IRQ_LINK_ERROR), 0x24)

    def test_disabled_link_ignores_errors(self):
        device = chip()
        device.registers.link_enable = 0xD
        panel = Panel()
        panel.errors = {(1, 0): {1: "overflow"}}
        result = device.run_frame(panel)
        self.assertEqual(result.frame_reject, 0)
        self.assertEqual(len(result.slots), 11)
        self.assertEqual(device.link_err, 0)


class ReportTest(unittest.TestCase):

    def test_ten_fingers_dropped_frame_then_complete(self):
        device = chip()
        panel = Panel()
        device.run_frame(panel)
        for i in range(10):
            panel.press(4 + 4 * i, 10, {(0, 0): 10})
        self.assertEqual(len(device.run_frame(panel).reports), 10)

        # six entries left: the next two frames are dropped, finger 3 lifts meanwhile
        self.assertFalse(device.run_frame(panel).pushed)
        del panel.touch[48 * 10 + 16]
        self.assertFalse(device.run_frame(panel).pushed)
        self.assertTrue(device.status() & IRQ_REPORT_OVERFLOW)
        downs = [device.read_report() for _ in range(10)]
        self.assertEqual(downs[3], report_bytes(1, 3, 256, 160, 160))

        result = device.run_frame(panel)
        self.assertTrue(result.pushed)
        self.assertEqual(result.reports[3], bytes([0xC3, 0x00, 1, 0xA0, 0, 160]))
        self.assertEqual([r[0] >> 6 for r in result.reports].count(2), 9)


class DozeTest(unittest.TestCase):

    def test_doze_touch(self):
        device = chip(mode=MODE_DOZE)
        device.registers.doze_group = 1
        panel = Panel()
        device.run_frame(panel)
        self.assertEqual(device.doze_node, 0)

        panel.press(10, 4)
        result = device.run_frame(panel)
        self.assertEqual([s.request.group for s in result.slots], [1])
        self.assertEqual(device.doze_node, 154)
        self.assertTrue(device.status() & IRQ_DOZE_TOUCH)
        self.assertEqual(len(panel.requests), 2)


if __name__ == "__main__":
    unittest.main()
