# ============================================================================
# test_baseline.py : deltas, baseline update and seeding
# ============================================================================

import unittest

from tsc_model import group_deltas, seed_group, update_baselines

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


class SeedTest(unittest.TestCase):

    def test_after_reset_every_node_untouched(self):
        deltas, baselines = seed_group([900, 5000], [0, 0], None, [True, True], THRESHOLD)
        self.assertEqual(deltas, [0, 0])
        self.assertEqual(baselines, [900, 5000])

    def test_finger_held_through_hop(self):
        # previous frame: node 1 touched (2562), node 2 at the threshold (not touched)
        raws = [23062, 25625, 23318]
        previous = [0, 2562, 256]
        deltas, baselines = seed_group(raws, [9, 9, 9], previous, [True] * 3, THRESHOLD)
        self.assertEqual(deltas, [0, 2562, 0])
        self.assertEqual(baselines, [23062, 23063, 23318])

    def test_seed_saturates_and_skips_disabled(self):
        deltas, baselines = seed_group([100, 100], [7, 7], [500, 500], [True, False], THRESHOLD)
        self.assertEqual(deltas, [500, 0])
        self.assertEqual(baselines, [0, 7])


if __name__ == "__main__":
    unittest.main()
