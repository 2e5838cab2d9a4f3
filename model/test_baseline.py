# ============================================================================
# test_baseline.py : deltas, baseline update and carry
# ============================================================================

import unittest

from tsc_model import carry_pass, carry_scale, carry_scales, group_deltas, update_baselines

THRESHOLD = 256


class DeltaTest(unittest.TestCase):

    def test_disabled_channel_reads_zero(self):
        deltas = group_deltas([500, 500, 100], [400, 400, 300], [True, False, True])
        self.assertEqual(deltas, [100, 0, -200])


class UpdateTest(unittest.TestCase):

    def test_untouched_follow_and_touched_freeze(self):
        deltas = [100, -100, 256, 257, -1]
        baselines = [1000, 1000, 1000, 1000, 0]
        updated = update_baselines(deltas, baselines, THRESHOLD, 4)

        # 100 >>> 4 = 6, -100 >>> 4 = -7, -1 >>> 4 = -1 saturates at 0
        self.assertEqual(updated, [1006, 993, 1016, 1000, 0])

    def test_top_saturation(self):
        self.assertEqual(update_baselines([200], [65530], THRESHOLD, 0), [65535])


class CarryTest(unittest.TestCase):
    """Carry pass over groups 2 and 7, with links 0 to 3 carried in group 2 and
    link 0 alone in group 7; channel c is node 288 + c and node 1008 + c."""

    RECORDS = {2: (0, 1, 2, 3), 7: (0,)}

    def frames(self, nodes):
        """Delta frame, baselines and previous frame from {channel: (group 2 node, group 7 node)},
        each node given as (raw, baseline, previous delta)."""
        deltas = [0] * 1440
        baselines = [0] * 1440
        previous = [0] * 1440
        for channel, pair in nodes.items():
            for first, (raw, baseline, touched) in zip((288, 1008), pair):
                deltas[first + channel] = raw
                baselines[first + channel] = baseline
                previous[first + channel] = touched
        return deltas, baselines, previous

    def test_scale_rule(self):
        self.assertIsNone(carry_scale(0, 0))
        self.assertIsNone(carry_scale(5000, 0))
        self.assertEqual(carry_scale(0, 5000), (0, -8))
        self.assertEqual(carry_scale(6600, 6000), (563, -1))

        # e follows the leading ones alone, so m spans 256 to 1023
        self.assertEqual(carry_scale(2048, 1024), (512, 0))
        self.assertEqual(carry_scale(2047, 1024), (1023, -1))
        self.assertEqual(carry_scale(4000, 1000), (512, 1))
        self.assertEqual(carry_scale(3999, 1000), (511, 1))
        self.assertEqual(carry_scale(2000, 20), (800, 5))

        # ends of the exponent's range; below e = -8, m falls under 256
        self.assertEqual(carry_scale(1, 128), (512, -8))
        self.assertEqual(carry_scale(1, 300), (218, -8))
        self.assertEqual(carry_scale(16, 1000), (262, -6))
        self.assertEqual(carry_scale(655350, 1), (639, 18))

    def test_sum_over_two_groups(self):
        # channel 5: R = 1100 + 4000, B = 1000 + 2000, e = 12 - 11 - 1 = 0
        # and m = floor(256 x 5100 / 3000) = 435, so group 2 reads p = 1699,
        # e = -599 and group 7 p = 3398, e = 602. Channel 40 is carried in
        # group 2 only: k = 512 x 2^0 / 256 = 2, p = 2000, e = 0.
        deltas, baselines, previous = self.frames({5: ((1100, 1000, 0), (4000, 2000, 0)),
                                                   40: ((2000, 1000, 0), (-5, 777, 0))})
        scales = carry_scales(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual((scales[5], scales[40], scales[0]), ((435, 0), (512, 0), None))
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual((deltas[293], baselines[293]), (0, 1100))
        self.assertEqual((deltas[1013], baselines[1013]), (602, 3398))
        self.assertEqual((deltas[328], baselines[328]), (0, 2000))
        self.assertEqual((deltas[1048], baselines[1048]), (-5, 777))
        self.assertEqual((deltas[288], baselines[288]), (0, 0))

    def test_kept_scales_replace_sums(self):
        # Channel 5's sums give k = 435 / 256, but the kept k = 1 is used:
        # group 2 reads p = 1000, e = 100 and takes raw, group 7 p = 2000,
        # e = 2000.
        deltas, baselines, previous = self.frames({5: ((1100, 1000, 0), (4000, 2000, 0))})
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD, [(256, 0)] * 144)
        self.assertEqual([(deltas[n], baselines[n]) for n in (293, 1013)], [(0, 1100), (2000, 2000)])

    def test_previous_touch_left_out(self):
        # channel 6: group 2 was touched (300), group 7 at the threshold counts:
        # R = 1500, B = 1000, k = 384 x 2^0 / 256 = 1.5, p = 1500 on both nodes.
        # Channel 11: both touched, so the sums are empty, the channel has no
        # scale and both nodes restart.
        # Channel 12: group 7 touched, k = 512 x 2^-1 / 256 = 1, e = 256 is
        # not over the threshold.
        deltas, baselines, previous = self.frames({6: ((5000, 1000, 300), (1500, 1000, 256)),
                                                   11: ((3000, 2000, 500), (2100, 2000, 400)),
                                                   12: ((1000, 1000, 0), (1256, 1000, 300))})
        scales = carry_scales(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual((scales[6], scales[11], scales[12]), ((384, 0), None, (512, -1)))
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual([(deltas[n], baselines[n]) for n in (294, 1014, 299, 1019, 300, 1020)],
                         [(3500, 1500), (0, 1500), (0, 3000), (0, 2100), (0, 1000), (0, 1256)])

        # without a previous frame every node counts: channel 6 takes
        # R = 6500, B = 2000, k = 416 x 2^1 / 256, p = 3250 on both nodes
        deltas, baselines, previous = self.frames({6: ((5000, 1000, 300), (1500, 1000, 256))})
        self.assertEqual(carry_scales(deltas, baselines, None, self.RECORDS, THRESHOLD)[6], (416, 1))
        deltas, baselines = carry_pass(deltas, baselines, None, self.RECORDS, THRESHOLD)
        self.assertEqual([(deltas[n], baselines[n]) for n in (294, 1014)], [(1750, 3250), (0, 1500)])

    def test_limits(self):
        # channel 7: B = 0, so no scale, and both nodes take raw, also group
        # 7's 300 over the threshold.
        # Channel 8: R = 800, B = 200, k = 512 x 2^1 / 256 = 4, p = 400, both
        # take raw.
        # Channel 9: group 2's raw is saturated and stays out of the sums, so
        # group 7 alone gives k = 288 x 2^3 / 256 = 9. Group 2 reads p = 65535
        # and group 7 p = 9000, and both restart.
        # Channel 10: k = 0.5 from group 7, e = 50000 held at 32767 in group 2.
        deltas, baselines, previous = self.frames({7: ((200, 0, 0), (300, 0, 0)),
                                                   8: ((300, 100, 0), (500, 100, 0)),
                                                   9: ((65535, 60000, 0), (9000, 1000, 0)),
                                                   10: ((60000, 20000, 300), (10000, 20000, 0))})
        scales = carry_scales(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual(scales[7:11], [None, (512, 1), (288, 3), (512, -2)])
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual([(deltas[n], baselines[n]) for n in (295, 1015, 296, 1016)],
                         [(0, 200), (0, 300), (0, 300), (0, 500)])
        self.assertEqual([(deltas[n], baselines[n]) for n in (297, 1017, 298, 1018)],
                         [(0, 65535), (0, 9000), (32767, 10000), (0, 10000)])

    def test_low_baseline_restarts(self):
        # At k = 640 x 2^3 / 256 = 20 both nodes of channel 20 read about
        # 2,870 over p. Group 2's old baseline 256 is not over the
        # threshold, so that node restarts from raw; group 7's 257 keeps its
        # touch with p = 5140.
        deltas, baselines, previous = self.frames({20: ((8000, 256, 0), (8000, 257, 0))})
        scales = [(256, 0)] * 144
        scales[20] = (640, 3)
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD, scales)
        self.assertEqual([(deltas[n], baselines[n]) for n in (308, 1028)], [(0, 8000), (2860, 5140)])

    def test_touched_low_baseline_kept(self):
        # Channel 21's group 2 node was touched in the previous frame, so it
        # keeps p = 4 x 200 = 800 and e = 1200 although its old baseline is
        # under the threshold. Group 7's untouched node restarts.
        deltas, baselines, previous = self.frames({21: ((2000, 200, 900), (1200, 200, 0))})
        scales = [(256, 0)] * 144
        scales[21] = (512, 1)
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD, scales)
        self.assertEqual([(deltas[n], baselines[n]) for n in (309, 1029)], [(1200, 800), (0, 1200)])

    def test_saturation_left_out(self):
        # Channel 22: group 2's raw is saturated, so group 7 alone gives k = 5
        # (m = 320, e = 2), and group 2's p = 50000 leaves it touched by
        # 15,535. Channel 23: every raw is saturated, so the channel has no
        # scale and both nodes restart. Channel 24: group 2's old baseline is
        # saturated, so it stays out of the sums and restarts.
        deltas, baselines, previous = self.frames({22: ((65535, 10000, 0), (5000, 1000, 0)),
                                                   23: ((65535, 9000, 0), (65535, 8000, 0)),
                                                   24: ((40000, 65535, 0), (2000, 4000, 0))})
        scales = carry_scales(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual(scales[22:25], [(320, 2), None, (512, -2)])
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual([(deltas[n], baselines[n]) for n in (310, 1030, 311, 1031, 312, 1032)],
                         [(15535, 50000), (0, 5000), (0, 65535), (0, 65535), (0, 40000), (0, 2000)])

    def test_grown_channel_carried(self):
        # Channel 13 grew fivefold: R = 4000, B = 800, k = 640 x 2^1 / 256,
        # p = 2000 on both nodes. Channel 14's finger node in group 2 was
        # touched, so group 7 alone gives k = 5, and the finger keeps p = 2500
        # and e = 6500. Channel 15 grew 300-fold: k = 600 x 2^7 / 256.
        deltas, baselines, previous = self.frames({13: ((2000, 400, 0), (2000, 400, 0)),
                                                   14: ((9000, 500, 700), (2000, 400, 0)),
                                                   15: ((30000, 100, 0), (30000, 100, 0))})
        scales = carry_scales(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual(scales[13:16], [(640, 1), (640, 1), (600, 7)])
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD)
        self.assertEqual([(deltas[n], baselines[n]) for n in (301, 1021, 302, 1022, 303, 1023)],
                         [(0, 2000), (0, 2000), (6500, 2500), (0, 2000), (0, 30000), (0, 30000)])

    def test_exponent_ends(self):
        # Channel 5 at e = -8: p = floor(65534 x 983 / 65536) = 982, e = 518.
        # Channel 6 at e = 18: p = 639 x 1024 for b = 1, held at 65535.
        deltas, baselines, previous = self.frames({5: ((1500, 65534, 0), (100, 1, 0)),
                                                   6: ((60000, 1, 0), (0, 0, 0))})
        scales = [(256, 0)] * 144
        scales[5] = (983, -8)
        scales[6] = (639, 18)
        deltas, baselines = carry_pass(deltas, baselines, previous, self.RECORDS, THRESHOLD, scales)
        self.assertEqual([(deltas[n], baselines[n]) for n in (293, 1013, 294, 1014)],
                         [(518, 982), (0, 100), (0, 60000), (0, 0)])


if __name__ == "__main__":
    unittest.main()
