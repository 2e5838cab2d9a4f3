# ============================================================================
# test_datapath.py : reference, demodulation, readout and noise arithmetic
# ============================================================================

import unittest

from tsc_model import (QUARTER_WAVE, choose_frequency, delta_value, demodulate_slot,
                       log_power, noise_excess, noisy_slot, raw_value, reference,
                       sine, update_noise)


class ReferenceTest(unittest.TestCase):

    def test_quarter_wave_table(self):
        self.assertEqual(len(QUARTER_WAVE), 256)
        self.assertEqual(QUARTER_WAVE[0], 6)
        self.assertEqual(QUARTER_WAVE[128], 1452)
        self.assertEqual(QUARTER_WAVE[255], 2047)

    def test_quadrants(self):
        self.assertEqual(sine(0x0040), 19)
        self.assertEqual(sine(0x4040), 2047)
        self.assertEqual(sine(0x8040), -19)
        self.assertEqual(sine(0xC000), -2047)

    def test_phase_wraps(self):
        # k = 5, increment 16384: p = 81920 mod 65536 = 16384
        self.assertEqual(reference(5, 16384), (-6, 2047))
        self.assertEqual(reference(0, 1200), (2047, 6))


class DemodulateTest(unittest.TestCase):

    def test_constant_samples_at_zero_increment(self):
        sets = [[100] * 144, [-30] * 144]
        in_phase, quadrature = demodulate_slot(sets, [0])
        self.assertEqual(in_phase[0][0], 70 * 2047)
        self.assertEqual(quadrature[0][143], 70 * 6)

    def test_sample_index_per_link_channel(self):
        # channel 38 is link channel 2, set 1 gives k = 38 and p = 24576:
        # cos = S(40960) = -T[128], sin = S(24576) = T[127]
        sets = [[0] * 144, [0] * 144]
        sets[1][38] = 10
        in_phase, quadrature = demodulate_slot(sets, [4096])
        self.assertEqual((in_phase[0][38], quadrature[0][38]), (-14520, 14430))

    def test_missing_sample_adds_nothing(self):
        sets = [[None] * 144, [5] * 144]
        in_phase, _ = demodulate_slot(sets, [0])
        self.assertEqual(in_phase[0][3], 5 * 2047)


class LogPowerTest(unittest.TestCase):

    def test_small_values(self):
        self.assertEqual(log_power(0, 0), 0)
        self.assertEqual(log_power(1, 0), 0)
        # P = 9 = 1001b: e = 3, f = 0
        self.assertEqual(log_power(3, 0), 12)
        # P = 2 = 10b: e = 1, the missing bit reads as 0
        self.assertEqual(log_power(-1, 1), 4)
        # P = 5 = 101b: e = 2, f = 01b
        self.assertEqual(log_power(1, -2), 9)

    def test_three_four_five(self):
        # P = 25,000,000: e = 24, 1.0111b gives f = 1
        self.assertEqual(log_power(3000, -4000), 97)

    def test_normalized(self):
        # m has 21 bits, s = 9, P = 2048^2 = 2^22
        self.assertEqual(log_power(1 << 20, 0), 22 * 4 + 8 * 9)
        self.assertEqual(log_power(-(1 << 31), -(1 << 31)), 252)


class RawValueTest(unittest.TestCase):

    def test_magnitude(self):
        self.assertEqual(raw_value(3000, -4000, 0), 5500)
        self.assertEqual(raw_value(-3001, 3000, 2), (3001 + 1500) >> 2)

    def test_saturation(self):
        self.assertEqual(raw_value(1 << 20, 0, 3), 65535)
        self.assertEqual(delta_value(0, 65535), -32768)
        self.assertEqual(delta_value(40000, 100), 32767)


class NoiseTest(unittest.TestCase):

    def test_average_arithmetic_shift(self):
        self.assertEqual(update_noise(100, 120, 2), 105)
        self.assertEqual(update_noise(100, 90, 2), 97)
        self.assertEqual(update_noise(100, 99, 0), 99)

    def test_excess_skips_drive(self):
        powers = [200, 50, 60, 70]
        averages = [10, 40, 30, 65]
        self.assertEqual(noise_excess(powers, averages, 0), 30)

    def test_noisy_count_boundary(self):
        powers = [[0, 40]] * 10
        averages = [[0, 20]] * 10
        channels = range(9)
        self.assertFalse(noisy_slot(powers, averages, 0, range(8), 19, 8))
        self.assertTrue(noisy_slot(powers, averages, 0, channels, 19, 8))
        self.assertFalse(noisy_slot(powers, averages, 0, channels, 20, 8))


class FrequencyTest(unittest.TestCase):

    def test_lowest_index_on_tie(self):
        averages = [[50, 20, 20, 30]] * 144
        self.assertEqual(choose_frequency(averages, 0, 256), (1, True))

    def test_hop_margin_boundary(self):
        # sums 144 x 10 = 1440 and 144 x 8 = 1152, a gap of 288
        averages = [[10, 8]] * 144
        self.assertEqual(choose_frequency(averages, 0, 287), (1, True))
        self.assertEqual(choose_frequency(averages, 0, 288), (1, False))

    def test_no_hop_to_drive(self):
        averages = [[9, 8, 30]] * 144
        self.assertEqual(choose_frequency(averages, 1, 0), (1, False))


if __name__ == "__main__":
    unittest.main()
