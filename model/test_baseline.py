# ============================================================================
# test_baseline.py : deltas, baseline update and carry
# ============================================================================

import unittest

from tsc_model import carry_group, carry_scale, group_deltas, update_baselines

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

    def test_scale_and_predicted_baseline(self):
        # node 2 at the threshold counts as untouched, node 3 touched stays out
        # of the sums, node 4 (a seeded link) is left alone
        raws = [1100, 2200, 3300, 4000, 60000]
        baselines = [1000, 2000, 3000, 500, 7]
        previous = [0, 0, 256, 900, 0]
        carried = [True, True, True, True, False]
        readout = group_deltas(raws, baselines, carried)
        self.assertEqual(readout, [100, 200, 300, 3500, 0])

        # k = floor(256 x 6600 / 6000) = 281, p = floor(b x 281 / 256)
        self.assertEqual(carry_scale(6600, 6000), 281)
        deltas, carried_baselines = carry_group(raws, readout, baselines, previous, carried, THRESHOLD)
        self.assertEqual(carried_baselines, [1100, 2200, 3300, 548, 7])
        self.assertEqual(deltas, [0, 0, 0, 3452, 0])

    def test_no_previous_frame_and_zero_sum(self):
        self.assertEqual(carry_scale(0, 0), 256)
        self.assertEqual(carry_scale(5000, 0), 256)

        # B = 0 gives p = 0, and a saturated readout delta limits r to 32767
        raws = [100, 300, 40000]
        baselines = [0, 0, 0]
        readout = group_deltas(raws, baselines, [True] * 3)
        self.assertEqual(readout, [100, 300, 32767])
        deltas, carried_baselines = carry_group(raws, readout, baselines, None, [True] * 3, THRESHOLD)
        self.assertEqual(deltas, [0, 300, 32767])
        self.assertEqual(carried_baselines, [100, 0, 0])

    def test_scale_and_baseline_limits(self):
        # 256 x 2000 / 20 = 25600 is held at 1023
        self.assertEqual(carry_scale(2000, 20), 1023)
        raws = [1000, 1000]
        deltas, baselines = carry_group(raws, [990, 990], [10, 10], None, [True, True], THRESHOLD)
        self.assertEqual(deltas, [961, 961])
        self.assertEqual(baselines, [39, 39])

        # k = 287: p = 67265 is held at 65535
        raws = [3000, 65535]
        deltas, baselines = carry_group(raws, [2000, 5535], [1000, 60000], None, [True, True], THRESHOLD)
        self.assertEqual(deltas, [1879, 0])
        self.assertEqual(baselines, [1121, 65535])

        # k = 128 from node 0 alone: e = 52767 - 10000 is held at 32767
        raws = [10000, 60000]
        readout = group_deltas(raws, [20000, 20000], [True, True])
        deltas, baselines = carry_group(raws, readout, [20000, 20000], [0, 300], [True, True], THRESHOLD)
        self.assertEqual(deltas, [0, 32767])
        self.assertEqual(baselines, [10000, 10000])


if __name__ == "__main__":
    unittest.main()
