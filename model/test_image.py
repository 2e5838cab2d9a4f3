# ============================================================================
# test_image.py : 3x3 peaks, tie rule and centroids
# ============================================================================

import unittest

from tsc_model import NODES, WIDTH, centroid, delta_words, find_peaks, image_peaks

THRESHOLD = 256


def node(x, y):
    return WIDTH * y + x


def finger(deltas, x, y):
    # centre 2562, left and up 1025, right 2050, down 2562, corners 256
    values = {(0, 0): 2562, (-1, 0): 1025, (1, 0): 2050, (0, -1): 1025, (0, 1): 2562,
              (-1, -1): 256, (1, -1): 256, (-1, 1): 256, (1, 1): 256}
    for (dx, dy), value in values.items():
        deltas[node(x + dx, y + dy)] = value


class PeakTest(unittest.TestCase):

    def test_plateau_keeps_first_in_raster_order(self):
        deltas = [0] * NODES
        for x, y in ((20, 10), (21, 10), (20, 11), (21, 11)):
            deltas[node(x, y)] = 900
        self.assertEqual(find_peaks(deltas, THRESHOLD), [node(20, 10)])

    def test_tie_below_centre(self):
        deltas = [0] * NODES
        finger(deltas, 10, 4)
        self.assertEqual(find_peaks(deltas, THRESHOLD), [202])

    def test_threshold_is_strict(self):
        deltas = [0] * NODES
        deltas[node(5, 5)] = 256
        deltas[node(30, 5)] = 257
        self.assertEqual(find_peaks(deltas, THRESHOLD), [node(30, 5)])

    def test_first_ten_in_raster_order(self):
        deltas = [0] * NODES
        spots = [(4 * i + 1, 25 - 2 * i) for i in range(11)]
        for x, y in spots:
            deltas[node(x, y)] = 1000
        peaks = find_peaks(deltas, THRESHOLD)
        self.assertEqual(len(peaks), 10)
        self.assertEqual(peaks[0], node(41, 5))
        self.assertNotIn(node(1, 25), peaks)

    def test_edge_and_corner(self):
        deltas = [0] * NODES
        deltas[node(0, 0)] = 500
        deltas[node(47, 29)] = 500
        self.assertEqual(find_peaks(deltas, THRESHOLD), [0, NODES - 1])


class CentroidTest(unittest.TestCase):

    def test_by_hand(self):
        # W = 10248, Dx = 1025, Dy = 1537: qx = 16400 // 10248 = 1, qy = 24592 // 10248 = 2
        deltas = [0] * NODES
        finger(deltas, 10, 4)
        self.assertEqual(centroid(deltas, 202), (161, 66))

    def test_negative_offset_and_negative_weights(self):
        # W = 1000 + 300 = 1300, Dx = -300: qx = -(4800 // 1300) = -3
        deltas = [0] * NODES
        deltas[node(8, 8)] = 1000
        deltas[node(7, 8)] = 300
        deltas[node(9, 8)] = -400
        self.assertEqual(centroid(deltas, node(8, 8)), (125, 128))

    def test_corner_window(self):
        # W = 600, Dx = 200, Dy = 100
        deltas = [0] * NODES
        deltas[0] = 300
        deltas[1] = 200
        deltas[WIDTH] = 100
        self.assertEqual(centroid(deltas, 0), (5, 2))

    def test_z(self):
        deltas = [0] * NODES
        finger(deltas, 10, 4)
        peak = image_peaks(deltas, THRESHOLD, 4)[0]
        self.assertEqual(peak.z, 160)
        deltas[202] = 9000
        self.assertEqual(image_peaks(deltas, THRESHOLD, 4)[0].z, 255)


class FrameWordTest(unittest.TestCase):

    def test_four_nodes_a_word(self):
        deltas = [0] * NODES
        deltas[4:8] = [1, -1, 0x1234, -32768]
        words = delta_words(deltas)
        self.assertEqual(len(words), 360)
        self.assertEqual(words[1], 0x8000_1234_FFFF_0001)


if __name__ == "__main__":
    unittest.main()
