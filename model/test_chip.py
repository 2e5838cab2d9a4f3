# ============================================================================
# test_chip.py : frames, rescans, hops, seeding, doze and reports
# ============================================================================

import unittest

from tsc_model import (EVENT_DOWN, EVENT_MOVE, EVENT_UP, IRQ_DOZE_TOUCH, IRQ_LINK0_STOP, IRQ_LINK_ERROR,
                       IRQ_REPORT_OVERFLOW, MODE_DOZE, MODE_SCAN, MODE_STOP, Chip, Registers, SlotSamples,
                       carry_baseline, carry_scale, log_power, report_bytes)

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
        self.gain = None
        self.touch = {}
        self.listen = 0
        self.noise = {}
        self.errors = {}
        self.silent = set()
        self.during = {}
        self.requests = []

    def press(self, x, y, shape=None):
        for (dx, dy), value in (shape or FINGER).items():
            self.touch[48 * (y + dy) + x + dx] = value

    def sample(self, group, channel, frequency):
        if self.gain:
            return self.gain(group, channel, frequency)
        return self.base.get(frequency, 100)

    def __call__(self, request):
        self.requests.append(request)
        if request.kind == "listen":
            return [[self.listen] * 144 for _ in range(request.sets)]
        group = request.group

        # host writes while this group's slot runs
        action = self.during.pop(group, None)
        if action:
            action()

        values = [self.sample(group, c, request.frequency) + self.touch.get(144 * group + c, 0)
                  for c in range(144)]
        noise = self.noise.get((group, request.attempt), 0)
        sets = [[value + noise * (-1) ** s for value in values] for s in range(request.sets)]
        errors = dict(self.errors.get((group, request.attempt), {}))

        # a link in reset sends nothing, so its slot times out
        for link in self.silent:
            errors[link] = "timeout"
            for samples in sets:
                samples[36 * link:36 * (link + 1)] = [None] * 36
        return SlotSamples(sets, errors)


def chip(table=HOP_TABLE, noise_threshold=255, mode=MODE_SCAN):
    registers = Registers(mode=mode, raw_shift=4, noise_threshold=noise_threshold,
                          freq_inc=list(table))
    return Chip(registers)


class HopTest(unittest.TestCase):

    def hop_chip(self):
        device = chip()
        device.registers.hop_margin = 0xFFFF
        return device

    def test_finger_held_through_hop(self):
        device = self.hop_chip()
        panel = Panel()
        first = device.run_frame(panel)
        self.assertEqual(first.reports, [])
        self.assertTrue(all(s.seeded_links == (0, 1, 2, 3) for s in first.slots[1:]))
        self.assertEqual(device.baselines[202], 25625)

        panel.press(10, 4)
        second = device.run_frame(panel)
        self.assertEqual(second.reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 160)])

        # Forced hop to frequency 1, where the panel reads 10 lower. The five
        # touched nodes are left out of their channels' sums, which then take
        # the nine other groups: e = -1 and m = floor(512 x 207558 / 230625)
        # = 460, so the centre keeps p = 23022. A corner's channel takes all
        # ten groups, its own node at b 25641: m = floor(512 x 230876 /
        # 256266) = 461, p = 23086 and e = 232, so the corner takes raw.
        device.write_drive_frequency(1)
        third = device.run_frame(panel)
        self.assertTrue(third.hop)
        self.assertEqual(panel.requests[-1].frequency, 1)
        self.assertTrue(all(s.carried and s.seeded_links == () and s.carried_links == (0, 1, 2, 3)
                            for s in third.slots[1:]))
        self.assertEqual(sorted(third.carried), list(range(10)))
        self.assertEqual(third.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 162)])
        self.assertEqual(device.baselines[202], 23022)
        self.assertEqual(device.deltas[202], 25625 - 23022)
        self.assertEqual(device.baselines[48 * 3 + 9], 23318)
        self.assertEqual(device.deltas[48 * 3 + 9], 0)
        self.assertEqual(device.baselines[48 * 4], 23062)
        self.assertEqual(device.deltas[48 * 4], 0)
        self.assertEqual(device.carry_groups, set())

        fourth = device.run_frame(panel)
        self.assertEqual(fourth.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 162)])

        panel.touch = {}
        fifth = device.run_frame(panel)
        self.assertEqual(fifth.reports, [report_bytes(EVENT_UP, 0, 161, 66, 162)])
        self.assertEqual(device.deltas[202], 40)
        self.assertEqual(device.run_frame(panel).reports, [])

    def test_finger_lands_in_hop_frame(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        device.run_frame(panel)

        # No node was touched, so each finger channel's sum takes its finger
        # node: m = floor(512 x 233183 / 256250) = 465 at e = -1 for the
        # centre (10, 4), p = 23272 and e = 2353. The same channel in group 0
        # reads e = -210 and takes baseline = raw. A corner, m = floor(512 x
        # 230876 / 256250) = 461, reads p = 23072 and e = 246 and takes raw.
        device.write_drive_frequency(1)
        panel.press(10, 4)
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(hop.reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 147)])
        self.assertEqual(device.baselines[202], 23272)
        self.assertEqual(device.deltas[202], 2353)
        self.assertEqual(device.baselines[58], 23062)
        self.assertEqual(device.deltas[58], 0)
        self.assertEqual(device.baselines[48 * 3 + 9], 23318)
        self.assertEqual(device.deltas[48 * 3 + 9], 0)

        for _ in range(3):
            self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 147)])
        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 147)])
        for _ in range(3):
            self.assertEqual(device.run_frame(panel).reports, [])
            self.assertLessEqual(max(device.deltas), 256)

    def test_finger_lifts_in_hop_frame(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        panel.press(10, 4)
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 160)])
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])

        # The lifted finger's nodes take baseline = raw: the centre's channel
        # leaves group 1 out (m = 460 at e = -1, p = 23022, e = 40), a
        # corner's takes it at b 25656 (m = floor(512 x 230620 / 256281) =
        # 460, p = 23050, e = 12).
        device.write_drive_frequency(1)
        panel.touch = {}
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(hop.reports, [report_bytes(EVENT_UP, 0, 161, 66, 160)])
        self.assertEqual(device.baselines[202], 23062)
        self.assertEqual(device.deltas[202], 0)
        self.assertEqual(device.baselines[48 * 3 + 9], 23062)
        for _ in range(3):
            self.assertEqual(device.run_frame(panel).reports, [])
            self.assertEqual(max(device.deltas), 0)

    def test_channel_sum_spans_two_groups(self):
        device = self.hop_chip()
        device.registers.rescan_limit = 0
        panel = Panel()
        device.run_frame(panel)
        device.run_frame(panel)

        # Only groups 2 and 7 are accepted, so channel 58 sums nodes (10, 7) and
        # (10, 22). A finger of 40 lands on (10, 7), raw 33312: e = -1 and
        # m = floor(512 x (33312 + 23062) / (2 x 25625)) = 563, p = 28177 and
        # e = 5135. Node (10, 22) reads e = 23062 - 28177 and takes raw.
        device.write_drive_frequency(1)
        panel.errors = {(group, 0): {3: "framing"} for group in range(10) if group not in (2, 7)}
        panel.press(10, 7, {(0, 0): 40})
        hop = device.run_frame(panel)
        self.assertEqual(hop.frame_reject, 0x37B)
        self.assertEqual(sorted(hop.carried), [2, 7])
        self.assertEqual(hop.reports, [report_bytes(EVENT_DOWN, 0, 160, 112, 255)])
        self.assertEqual(device.baselines[346], 28177)
        self.assertEqual(device.deltas[346], 5135)
        self.assertEqual(device.baselines[1066], 23062)
        self.assertEqual(device.deltas[1066], 0)
        self.assertEqual(device.baselines[347], 23062)
        self.assertEqual(device.carry_groups, set(range(10)) - {2, 7})

        # the rejected groups are carried in the next frame
        panel.errors = {}
        after = device.run_frame(panel)
        self.assertEqual(sorted(after.carried), [0, 1, 3, 4, 5, 6, 8, 9])
        self.assertEqual(after.reports, [report_bytes(EVENT_MOVE, 0, 160, 112, 255)])
        self.assertEqual(device.carry_groups, set())
        self.assertEqual(sorted(set(device.baselines) - {28177}), [23062])

    def test_channel_gains_differ_at_new_frequency(self):
        # Sample = row part x channel part. The channel part changes from
        # 10 + c % 3 to 8 + 3 c % 7 across the hop, the row part is 6 + g.
        device = self.hop_chip()
        panel = Panel()
        panel.gain = lambda group, channel, frequency: (6 + group) * (
            10 + channel % 3 if frequency == 0 else 8 + (3 * channel) % 7)
        device.run_frame(panel)
        panel.press(10, 4)
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 160)])
        touched = {n for n in range(1440) if device.deltas[n] > 256}
        self.assertEqual(len(touched), 5)

        # One scale for group 0 would leave errors of 24 thresholds.
        raw = lambda x: (4100 * x) >> 4
        new = [raw(6 * (8 + (3 * c) % 7)) for c in range(144)]
        old = device.baselines[:144]
        scale = carry_scale(sum(new), sum(old))
        self.assertEqual(scale, (511, -1))
        self.assertEqual(max(r - carry_baseline(b, scale) for r, b in zip(new, old)), 6181)

        # Channel 58 of the nine other groups: e = -1 and m = floor(512 x
        # 351573 / 276234) = 651, so the centre at b 19731 takes p = 25087 and
        # e = 2588. The corners, one threshold above their baselines before
        # the hop, take raw.
        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertEqual(hop.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 161)])
        self.assertEqual(device.baselines[202], 25087)
        self.assertEqual(device.deltas[202], 2588)
        self.assertEqual({n for n in range(1440) if device.deltas[n] > 256}, touched)
        finger = set(panel.touch)
        self.assertEqual(max(device.deltas[n] for n in range(1440) if n not in finger), 0)

        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 161)])
        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 161)])
        for _ in range(3):
            self.assertEqual(device.run_frame(panel).reports, [])
            self.assertLessEqual(max(device.deltas), 256)

    def test_channel_grows_more_than_fourfold(self):
        # Channels 40 to 43 read 5125 at frequency 0 and 25625 at frequency 1,
        # so e = 1 and m = 640, k = 5 exactly, and all 40 of their nodes read
        # p = 25625 and take raw. The finger on the other channels is carried
        # (k = 512 x 2^-1 / 256 = 1, so the centre keeps p = 25625 and
        # e = 2562) and stays reported.
        device = self.hop_chip()
        panel = Panel()
        grown = range(40, 44)
        panel.gain = lambda group, channel, frequency: 20 if channel in grown and frequency == 0 else 100
        device.run_frame(panel)
        panel.press(10, 4)
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 160)])

        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(device.kept_scales[39:45], [(512, -1)] + [(640, 1)] * 4 + [(512, -1)])
        self.assertEqual(hop.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])
        nodes = [144 * group + channel for group in range(10) for channel in grown]
        self.assertEqual({device.baselines[n] for n in nodes}, {25625})
        self.assertEqual({device.deltas[n] for n in nodes}, {0})
        self.assertEqual(device.deltas[202], 2562)

        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])
        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 160)])
        self.assertEqual(device.run_frame(panel).reports, [])
        self.assertLessEqual(max(device.deltas), 256)

    def test_finger_held_through_fivefold_response(self):
        # The panel reads 20 at frequency 0 and 100 at frequency 1 on every
        # channel. The finger's channels leave its nodes out and take the nine
        # other groups: R = 9 x 25625, B = 9 x 5125, so e = 1 and m = 640,
        # and the centre keeps p = 25625 and e = 2562.
        device = self.hop_chip()
        panel = Panel()
        panel.base = {0: 20, 1: 100}
        self.assertEqual(device.run_frame(panel).reports, [])
        panel.press(10, 4)
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 160)])
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])

        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(set(device.kept_scales), {(640, 1)})
        self.assertEqual(hop.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])
        self.assertEqual((device.baselines[202], device.deltas[202]), (25625, 2562))
        self.assertEqual({n for n in range(1440) if device.deltas[n] > 256}, {154, 201, 202, 203, 250})

        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 160)])
        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 160)])
        self.assertEqual(device.run_frame(panel).reports, [])
        self.assertEqual(max(device.deltas), 0)

    def test_low_baselines_restart_from_raw(self):
        # Channel 36 reads 0 in even groups and 1 (raw 256) in odd ones at
        # frequency 0, and 100 at frequency 1: R = 256250, B = 1280, e = 6
        # and m = 800, a scale of 200. The even groups' nodes read p = 0 and
        # e = 25625, but their old baselines are not over the threshold, so
        # every node of the channel restarts from raw with no touch.
        device = self.hop_chip()
        panel = Panel()
        panel.gain = lambda group, channel, frequency: group % 2 if channel == 36 and frequency == 0 else 100
        self.assertEqual(device.run_frame(panel).reports, [])
        self.assertEqual(device.run_frame(panel).reports, [])

        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(device.kept_scales[36], (800, 6))
        self.assertEqual(hop.reports, [])
        nodes = [144 * group + 36 for group in range(10)]
        self.assertEqual({device.baselines[n] for n in nodes}, {25625})
        self.assertEqual(max(device.deltas), 0)

    def test_enabled_link_seeded_in_carry_slot(self):
        device = self.hop_chip()
        device.registers.link_enable = 0xB
        panel = Panel()
        device.run_frame(panel)
        self.assertEqual(device.baselines[144 + 72], 0)

        # link 2 is seeded, and its zero baselines stay out of the sums
        device.registers.link_enable = 0xF
        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertTrue(all(s.carried and s.seeded_links == (2,) and s.carried_links == (0, 1, 3)
                            for s in hop.slots[1:]))
        self.assertEqual(hop.reports, [])
        self.assertEqual(device.baselines[144:288], [23062] * 144)
        self.assertEqual(max(map(abs, device.deltas)), 0)

    def test_rejected_carry_slot_keeps_group_to_carry(self):
        device = chip(noise_threshold=16)
        device.registers.hop_margin = 0xFFFF
        panel = Panel()
        device.run_frame(panel)

        device.write_drive_frequency(1)
        panel.noise = {(3, attempt): 10 for attempt in range(3)}
        hop = device.run_frame(panel)
        self.assertEqual(hop.frame_reject, 0x008)
        self.assertEqual(device.carry_groups, {3})
        self.assertEqual(device.baselines[432], 25625)

        panel.noise = {}
        after = device.run_frame(panel)
        self.assertTrue(after.slots[4].carried)
        self.assertEqual(after.carried, {3: (0, 1, 2, 3)})
        self.assertEqual(after.frame_reject, 0)
        self.assertEqual(device.carry_groups, set())
        self.assertEqual(device.baselines[432], 23062)
        self.assertEqual(after.reports, [])

    def test_invalid_carry_slot_clears_group(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        device.run_frame(panel)

        # link 2 fails in every attempt, and links 0, 1 and 3 hold raw words
        device.write_drive_frequency(1)
        panel.errors = {(1, attempt): {2: "framing"} for attempt in range(3)}
        hop = device.run_frame(panel)
        self.assertEqual(hop.frame_reject, 0x002)
        self.assertEqual(hop.reports, [])
        self.assertEqual(device.deltas[144:288], [0] * 144)
        self.assertEqual(device.baselines[144:288], [25625] * 144)
        self.assertEqual(device.carry_groups, {1})

        panel.errors = {}
        after = device.run_frame(panel)
        self.assertEqual(after.carried, {1: (0, 1, 2, 3)})
        self.assertEqual(after.reports, [])
        self.assertEqual(device.baselines[144:288], [23062] * 144)

    def test_finger_on_group_rejected_in_hop_frame(self):
        # Group 1 is rejected in the hop frame, which leaves the finger at delta
        # 0 there. The next frame carries group 1 alone with the scales kept
        # from the nine other groups (m = 460 at e = -1), so the finger centre
        # takes p = 23022 and e = 2603 and is reported again.
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        panel.press(10, 4)
        device.run_frame(panel)

        device.write_drive_frequency(1)
        panel.errors = {(1, attempt): {2: "framing"} for attempt in range(3)}
        hop = device.run_frame(panel)
        self.assertEqual(hop.frame_reject, 0x002)
        self.assertEqual(hop.reports, [report_bytes(EVENT_UP, 0, 161, 66, 160)])
        self.assertEqual(device.carry_groups, {1})

        panel.errors = {}
        after = device.run_frame(panel)
        self.assertEqual(after.carried, {1: (0, 1, 2, 3)})
        self.assertEqual(after.reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 162)])
        self.assertEqual(device.baselines[202], 23022)
        self.assertEqual(device.deltas[202], 2603)
        self.assertEqual(device.baselines[48 * 4], 23062)
        self.assertEqual(device.carry_groups, set())
        for _ in range(2):
            self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 162)])

        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 162)])
        self.assertEqual(device.run_frame(panel).reports, [])
        self.assertLessEqual(max(device.deltas), 256)

    def test_second_hop_discards_kept_scales(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        panel.press(10, 4)
        device.run_frame(panel)

        device.write_drive_frequency(1)
        panel.errors = {(1, attempt): {2: "framing"} for attempt in range(3)}
        device.run_frame(panel)
        panel.errors = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_DOWN, 0, 161, 66, 162)])
        self.assertEqual(device.kept_scales, [(460, -1)] * 144)

        # Back to frequency 0, where the panel reads 10 higher. The pass
        # computes m = floor(512 x 230625 / 207558) = 568 at e = -1 afresh, so
        # the finger centre at b 23022 takes p = 25540 and e = 2647 and the
        # other nodes take raw. The kept scale would leave every node touched.
        device.write_drive_frequency(0)
        hop = device.run_frame(panel)
        self.assertTrue(hop.hop)
        self.assertEqual(sorted(hop.carried), list(range(10)))
        self.assertEqual(hop.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 165)])
        self.assertEqual(device.kept_scales, [(568, -1)] * 144)
        self.assertEqual(device.baselines[202], 25540)
        self.assertEqual(device.deltas[202], 2647)
        finger = set(panel.touch)
        self.assertEqual({device.baselines[n] for n in range(1440) if n not in finger}, {25625})
        self.assertEqual(max(device.deltas[n] for n in range(1440) if n not in finger), 0)

        panel.touch = {}
        self.assertEqual(device.run_frame(panel).reports, [report_bytes(EVENT_UP, 0, 161, 66, 165)])
        self.assertEqual(device.run_frame(panel).reports, [])

    def test_reset_and_bist_discard_kept_scales(self):
        # A pass after a reset always follows a new hop, which discards the
        # scales anyway, so only the kept state shows the discard here.
        for restart in ("reset", "bist_finished"):
            with self.subTest(restart):
                device = self.hop_chip()
                panel = Panel()
                device.run_frame(panel)
                device.write_drive_frequency(1)
                panel.errors = {(1, attempt): {2: "framing"} for attempt in range(3)}
                device.run_frame(panel)
                self.assertEqual(device.kept_scales, [(460, -1)] * 144)
                self.assertEqual(device.carry_groups, {1})

                getattr(device, restart)()
                self.assertIsNone(device.kept_scales)
                self.assertEqual(device.carry_groups, set())

    def test_abandoned_frame_drops_records(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        device.run_frame(panel)
        self.assertEqual(device.perf["frames"], 2)

        # Mode 0 written during group 5's slot: groups 0 to 4 were accepted and
        # recorded, and every group stays to carry.
        device.write_drive_frequency(1)
        panel.during = {5: lambda: setattr(device.registers, "mode", MODE_STOP)}
        stopped = device.run_frame(panel)
        self.assertTrue(stopped.abandoned)
        self.assertEqual([s.request.group for s in stopped.slots[1:]], [0, 1, 2, 3, 4, 5])
        self.assertEqual([s.accepted for s in stopped.slots[1:]], [True] * 5 + [False])
        self.assertEqual(stopped.carried, {})
        self.assertEqual(stopped.reports, [])
        self.assertEqual(device.carry_groups, set(range(10)))
        self.assertEqual(device.baselines[0], 25625)
        self.assertEqual(device.deltas[0], 23062)
        self.assertEqual(device.perf["frames"], 2)
        self.assertEqual(device.status_register(), 0x14)

        device.registers.mode = MODE_SCAN
        after = device.run_frame(panel)
        self.assertTrue(all(s.carried for s in after.slots[1:]))
        self.assertEqual(sorted(after.carried), list(range(10)))
        self.assertEqual(after.reports, [])
        self.assertEqual(set(device.baselines), {23062})
        self.assertEqual(max(map(abs, device.deltas)), 0)
        self.assertEqual(device.status_register(), 0x10)

    def test_carry_slot_without_links_clears_flag(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)

        # After BIST every link is to seed, so the hop frame's carry slots have
        # no link to carry and clear their flags when accepted.
        device.bist_finished()
        device.write_drive_frequency(1)
        panel.during = {5: lambda: setattr(device.registers, "mode", MODE_STOP)}
        stopped = device.run_frame(panel)
        self.assertTrue(stopped.abandoned)
        self.assertTrue(all(s.carried and s.carried_links == () and s.seeded_links == (0, 1, 2, 3)
                            for s in stopped.slots[1:]))
        self.assertEqual(device.carry_groups, {5, 6, 7, 8, 9})

        device.registers.mode = MODE_SCAN
        after = device.run_frame(panel)
        self.assertEqual([s.carried for s in after.slots[1:]], [False] * 5 + [True] * 5)
        self.assertEqual(after.carried, {})
        self.assertEqual(after.reports, [])
        self.assertEqual(set(device.baselines), {23062})
        self.assertEqual(device.status_register(), 0x10)

    def test_previous_frame_kept_through_doze(self):
        device = self.hop_chip()
        panel = Panel()
        device.run_frame(panel)
        panel.press(10, 4)
        device.run_frame(panel)
        device.run_frame(panel)

        device.registers.mode = MODE_DOZE
        device.run_frame(panel)

        # The last scan frame still counts as the previous frame, so the finger
        # stays out of its channels' sums: m = 460 at e = -1, p = 23022 and
        # e = 2603.
        device.registers.mode = MODE_SCAN
        device.write_drive_frequency(1)
        hop = device.run_frame(panel)
        self.assertEqual(hop.reports, [report_bytes(EVENT_MOVE, 0, 161, 66, 162)])
        self.assertEqual(device.baselines[202], 23022)
        self.assertEqual(device.deltas[202], 2603)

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


class LinkTest(unittest.TestCase):

    def test_link_enabled_after_seeding(self):
        device = chip()
        device.registers.link_enable = 0xB
        panel = Panel()
        device.run_frame(panel)
        device.run_frame(panel)

        device.registers.link_enable = 0xF
        for _ in range(4):
            result = device.run_frame(panel)
            self.assertEqual(result.reports, [])
            self.assertEqual(result.frame_reject, 0)
        self.assertEqual(device.baselines[72:108], [25625] * 36)
        self.assertEqual(max(map(abs, device.deltas)), 0)

    def test_link_held_in_reset_counts_as_disabled(self):
        device = chip()
        device.registers.slot_sets = 2
        device.registers.rescan_limit = 1
        panel = Panel()
        device.run_frame(panel)
        link_one = [144 * g + c for g in range(10) for c in range(36, 72)]

        # The panel drifts under link 1 while it is held in reset.
        device.registers.link_reset = 0x2
        panel.silent = {1}
        panel.touch = {node: 4 for node in link_one}
        for _ in range(2):
            result = device.run_frame(panel)
            self.assertEqual(result.frame_reject, 0)
            self.assertEqual(len(result.slots), 11)
            self.assertEqual(result.reports, [])
            self.assertEqual([device.deltas[n] for n in link_one], [0] * 360)
            self.assertEqual({device.baselines[n] for n in link_one}, {25625})
        self.assertEqual(device.perf["rescans"], 0)

        # leaving reset seeds link 1 in every group
        device.registers.link_reset = 0
        panel.silent = set()
        result = device.run_frame(panel)
        self.assertTrue(all(s.seeded_links == (1,) for s in result.slots[1:]))
        self.assertEqual(result.reports, [])
        self.assertEqual({device.baselines[n] for n in link_one}, {26650})
        self.assertEqual(max(map(abs, device.deltas)), 0)

    def test_link_zero_reset_stops_slots(self):
        device = chip()
        panel = Panel()
        device.run_frame(panel)

        device.registers.link_reset = 0x1
        self.assertEqual(device.run_frame(panel).slots, [])
        self.assertEqual(len(panel.requests), 11)

        device.registers.link_reset = 0
        result = device.run_frame(panel)
        self.assertTrue(all(s.seeded_links == (0,) for s in result.slots[1:]))
        self.assertEqual(result.reports, [])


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

    def test_doze_after_noisy_scan_slot(self):
        device = chip(NOISE_TABLE, noise_threshold=16)
        panel = Panel()
        device.run_frame(panel)

        # group 9, the frame's last judged slot, stays noisy
        panel.noise = {(9, attempt): 10 for attempt in range(3)}
        scan = device.run_frame(panel)
        self.assertTrue(scan.slots[-1].noisy)
        self.assertEqual(scan.frame_reject, 0x200)

        panel.noise = {}
        panel.press(10, 4)
        device.registers.mode = MODE_DOZE
        device.registers.doze_group = 1
        doze = device.run_frame(panel)
        self.assertFalse(doze.slots[0].noisy)
        self.assertTrue(doze.slots[0].accepted)
        self.assertEqual(device.doze_node, 154)
        self.assertTrue(device.status() & IRQ_DOZE_TOUCH)

    def test_doze_slot_seeds_group_to_carry(self):
        device = chip()
        panel = Panel()
        device.run_frame(panel)
        panel.press(10, 4)
        device.run_frame(panel)

        # The finger resting through the hop is seeded into the baselines.
        device.registers.mode = MODE_DOZE
        device.registers.doze_group = 1
        device.write_drive_frequency(1)
        doze = device.run_frame(panel)
        self.assertTrue(doze.hop)
        self.assertEqual(doze.slots[0].seeded_links, (0, 1, 2, 3))
        self.assertFalse(doze.slots[0].carried)
        self.assertEqual(device.baselines[202], 25625)
        self.assertEqual(device.deltas[144:288], [0] * 144)
        self.assertFalse(device.status() & IRQ_DOZE_TOUCH)
        self.assertEqual(device.carry_groups, set(range(10)) - {1})

        panel.touch = {}
        device.run_frame(panel)
        panel.press(30, 4)
        device.run_frame(panel)
        self.assertEqual(device.doze_node, 174)
        self.assertTrue(device.status() & IRQ_DOZE_TOUCH)


class StatusTest(unittest.TestCase):

    def test_seeding_bit(self):
        device = chip()
        device.registers.hop_margin = 0xFFFF
        device.registers.link_enable = 0xB
        panel = Panel()
        self.assertEqual(device.status_register(), 0x04)

        # a disabled link's flags do not count
        device.run_frame(panel)
        self.assertEqual(device.status_register(), 0x00)
        device.registers.link_enable = 0xF
        self.assertEqual(device.status_register(), 0x04)
        device.registers.link_reset = 0x4
        self.assertEqual(device.status_register(), 0x00)
        device.registers.link_reset = 0
        device.run_frame(panel)
        self.assertEqual(device.status_register(), 0x00)

        # a group left to carry
        device.registers.rescan_limit = 0
        device.write_drive_frequency(1)
        panel.errors = {(6, 0): {3: "framing"}}
        self.assertEqual(device.run_frame(panel).frame_reject, 0x040)
        self.assertEqual(device.status_register(), 0x14)
        panel.errors = {}
        device.run_frame(panel)
        self.assertEqual(device.status_register(), 0x10)

        device.bist_finished()
        self.assertEqual(device.status_register(), 0x14)


if __name__ == "__main__":
    unittest.main()
