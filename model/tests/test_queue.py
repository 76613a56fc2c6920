import unittest

from gallatin_model.queue import Arrival, RepriceQueue


def over(series, bound):
    return Arrival(series, bound, True)


def within(series, bound=0):
    return Arrival(series, bound, False)


def settle(queue, arrivals, ready=False):
    queue.cycle(arrivals, ready)
    queue.cycle([], ready)


class QueueOrder(unittest.TestCase):

    def test_sorted_with_arrival_order_for_ties(self):
        queue = RepriceQueue()
        queue.request = (999, 1)
        settle(queue, [over(1, 50), over(2, 70)])
        settle(queue, [over(3, 50), over(4, 50)])
        settle(queue, [over(5, 70)])
        self.assertEqual(queue.entries, [(2, 70), (5, 70), (1, 50), (3, 50), (4, 50)])

    def test_update_moves_to_newest_among_equals(self):
        queue = RepriceQueue()
        queue.request = (999, 1)
        settle(queue, [over(1, 50), over(2, 50), over(3, 50)])
        settle(queue, [over(1, 50)])
        self.assertEqual(queue.entries, [(2, 50), (3, 50), (1, 50)])
        settle(queue, [over(3, 90)])
        self.assertEqual(queue.entries, [(3, 90), (2, 50), (1, 50)])

    def test_within_tolerance_removes_or_does_nothing(self):
        queue = RepriceQueue()
        queue.request = (999, 1)
        settle(queue, [over(1, 50), over(2, 40)])
        settle(queue, [within(1, 60), within(7, 10)])
        self.assertEqual(queue.entries, [(2, 40)])

    def test_full_queue_drops_the_last(self):
        queue = RepriceQueue()
        queue.request = (999, 1)
        for index in range(16):
            settle(queue, [over(2 * index, 100 + index), over(2 * index + 1, 100 + index)])
        self.assertEqual(len(queue.entries), 32)
        settle(queue, [over(500, 100)])
        self.assertEqual(queue.dropped, [(500, 100)])
        settle(queue, [over(501, 200)])
        self.assertEqual(queue.dropped, [(1, 100)])
        self.assertEqual(queue.entries[0], (501, 200))

    def test_lane_1_removal_makes_no_room_for_lane_0(self):
        queue = RepriceQueue()
        queue.request = (999, 1)
        for index in range(16):
            settle(queue, [over(2 * index, 100 + index), over(2 * index + 1, 100 + index)])
        settle(queue, [over(600, 300), within(31)])
        self.assertEqual(queue.dropped, [(1, 100)])
        self.assertEqual(len(queue.entries), 31)
        settle(queue, [within(30), over(601, 300)])
        self.assertEqual(queue.dropped, [])
        self.assertEqual(len(queue.entries), 31)


class RequestRegister(unittest.TestCase):

    def test_timing_from_arrival(self):
        queue = RepriceQueue()
        seen = []
        for cycle in range(5):
            arrivals = [over(7, 9)] if cycle == 0 else []
            request, _ = queue.cycle(arrivals, False)
            seen.append(request)
        # arrival in cycle 0, sorted at the end of 1, loaded at the end of 2
        self.assertEqual(seen, [None, None, None, (7, 9), (7, 9)])

    def test_held_until_taken(self):
        queue = RepriceQueue()
        settle(queue, [over(1, 10)])
        queue.cycle([], False)
        settle(queue, [over(2, 90)])
        request, taken = queue.cycle([], False)
        self.assertEqual((request, taken), ((1, 10), False))
        request, taken = queue.cycle([], True)
        self.assertEqual((request, taken), ((1, 10), True))
        request, _ = queue.cycle([], False)
        self.assertEqual(request, (2, 90))

    def test_series_in_request_counts_as_sent(self):
        queue = RepriceQueue()
        settle(queue, [over(1, 10)])
        queue.cycle([], False)
        self.assertEqual(queue.request, (1, 10))
        settle(queue, [within(1), over(2, 5)])
        self.assertEqual(queue.request, (1, 10))
        self.assertEqual(queue.entries, [(2, 5)])
        settle(queue, [over(1, 30)])
        self.assertEqual(queue.entries, [(1, 30), (2, 5)])

    def test_pop_and_update_of_the_head_in_one_cycle(self):
        queue = RepriceQueue()
        queue.cycle([over(1, 10)], False)
        queue.cycle([over(1, 20)], False)
        # the head leaves for the request register at the same edge as the
        # result for it is applied, so the result is inserted anew
        queue.cycle([], False)
        self.assertEqual(queue.request, (1, 10))
        self.assertEqual(queue.entries, [(1, 20)])


if __name__ == "__main__":
    unittest.main()
