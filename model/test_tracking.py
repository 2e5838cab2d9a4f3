# ============================================================================
# test_tracking.py : ten-touch tracking, reports and report FIFO
# ============================================================================

import unittest

from tsc_model import Peak, ReportFifo, Tracker, report_bytes

DISTANCE = 48


def peak(cx, cy, z=100):
    return Peak(0, cx, cy, z)


def frame(tracker, peaks, fifo=None):
    tracker.update(peaks, DISTANCE)
    reports = tracker.reports()
    if fifo is None or fifo.push_frame(reports):
        tracker.reported()
    return reports


class ReportBytesTest(unittest.TestCase):

    def test_layout(self):
        self.assertEqual(report_bytes(1, 0, 161, 66, 160), bytes([0x40, 161, 0, 66, 0, 160]))
        self.assertEqual(report_bytes(3, 9, 767, 479, 255), bytes([0xC9, 0xFF, 2, 0xDF, 1, 255]))


class TrackerTest(unittest.TestCase):

    def test_down_move_up(self):
        tracker = Tracker()
        self.assertEqual(frame(tracker, [peak(100, 100)]), [report_bytes(1, 0, 100, 100, 100)])
        self.assertEqual(frame(tracker, [peak(120, 110, 90)]), [report_bytes(2, 0, 120, 110, 90)])
        self.assertEqual(frame(tracker, []), [report_bytes(3, 0, 120, 110, 90)])
        self.assertEqual(frame(tracker, []), [])

    def test_distance_limit(self):
        tracker = Tracker()
        frame(tracker, [peak(100, 100)])
        self.assertEqual(frame(tracker, [peak(130, 118)])[0][0], 0x80)
        reports = frame(tracker, [peak(130, 167)])
        self.assertEqual([r[0] for r in reports], [0xC0, 0x41])

    def test_release_and_new_finger(self):
        tracker = Tracker()
        frame(tracker, [peak(100, 100), peak(400, 100)])

        # track 1 lifts while a new finger lands; 1 is not free before its up report
        reports = frame(tracker, [peak(104, 100), peak(600, 300)])
        self.assertEqual([r[0] for r in reports], [0x80, 0xC1, 0x42])
        reports = frame(tracker, [peak(104, 100), peak(600, 300), peak(50, 400)])
        self.assertEqual([r[0] for r in reports], [0x80, 0x41, 0x82])

    def test_matching_order_and_tie(self):
        tracker = Tracker()
        frame(tracker, [peak(100, 100), peak(140, 100)])

        # both peaks are 20 from track 0; it takes the lower index, track 1 the other
        reports = frame(tracker, [peak(120, 100, 1), peak(80, 100, 2)])
        self.assertEqual(reports[0], report_bytes(2, 0, 120, 100, 1))
        self.assertEqual(reports[1][0], 0xC1)
        self.assertEqual(reports[2], report_bytes(1, 2, 80, 100, 2))

    def test_eleventh_finger_dropped(self):
        tracker = Tracker()
        peaks = [peak(60 * i, 60 * i) for i in range(11)]
        reports = frame(tracker, peaks)
        self.assertEqual(len(reports), 10)
        self.assertEqual(reports[9][0], 0x49)


class FifoTest(unittest.TestCase):

    def test_pop_empty_reads_zero(self):
        fifo = ReportFifo()
        self.assertEqual(fifo.pop(), bytes(6))

    def test_dropped_frame_then_complete_one(self):
        tracker = Tracker()
        fifo = ReportFifo()
        fingers = [peak(64 * i, 32) for i in range(10)]
        self.assertEqual(len(frame(tracker, fingers, fifo)), 10)

        # 6 entries left: ten moves are dropped, finger 3 lifts meanwhile
        frame(tracker, fingers, fifo)
        held = fingers[:3] + fingers[4:]
        frame(tracker, held, fifo)
        self.assertEqual(len(fifo.entries), 10)
        for _ in range(10):
            fifo.pop()

        # the next frame that fits carries the release
        reports = frame(tracker, held, fifo)
        self.assertEqual([r[0] >> 6 for r in reports], [2, 2, 2, 3, 2, 2, 2, 2, 2, 2])
        self.assertEqual(len(fifo.entries), 10)
        self.assertEqual(fifo.pop()[0], 0x80)
        self.assertEqual(frame(tracker, held, fifo)[3][0], 0x84)

    def test_exact_fit(self):
        fifo = ReportFifo()
        self.assertTrue(fifo.push_frame([bytes(6)] * 10))
        self.assertTrue(fifo.push_frame([bytes(6)] * 6))
        self.assertFalse(fifo.push_frame([bytes(6)]))


if __name__ == "__main__":
    unittest.main()
