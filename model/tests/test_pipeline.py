import random
import unittest

from gallatin_model.arith import Record, Table, Values
from gallatin_model.pipeline import (BANK_CYCLE, CAPTURE_CYCLE, GRANT_CYCLE, OUTPUT_DELAY, THEO_CYCLE,
                                     TheoUpdater)

# the directed write pool cases were placed for a bank cycle of 2 and move with it
LATER = BANK_CYCLE - 2

# e_0 = 15 and G_0 = 2 make theo = T0 + spot move
DELTA_ONE = Table(exponents=(15, 0, 0, 0, 0, 0, 0, 0), tolerance=100)


def record(t0, coefficient=0):
    return Record(t0=t0, greeks=(2, 0, 0, 0, 0, 0, 0, 0), coefficient=coefficient).pack()


def loaded():
    model = TheoUpdater()
    for series in range(1024):
        model.load(series, record(10 * series))
    return model


def configure(model, underlying, base, count, table=DELTA_ONE):
    model.write_table(underlying, base=base, count=count, table=table)
    model.set_enable(underlying, True)


def tick(underlying, spot):
    return Values(spot, 0, 0).tick(underlying)


def run(model, cycles, ticks=None, results=None, request_ready=True):
    ticks = ticks or {}
    results = results or {}
    trace = []
    for _ in range(cycles):
        cycle = model.cycle
        trace.append(model.step(tick=ticks.get(cycle), result=results.get(cycle),
                                request_ready=request_ready))
    return trace


def issued(trace):
    return [tuple(item.series for item in out.issued) for out in trace if out.issued]


class Sweep(unittest.TestCase):

    def test_first_theo_in_the_theo_cycle(self):
        model = loaded()
        configure(model, 0, base=100, count=8)
        trace = run(model, 30, ticks={3: tick(0, 7)})
        first = next(out for out in trace if out.theo)
        self.assertEqual(first.cycle, 3 + THEO_CYCLE)
        self.assertEqual([(item.lane, item.series, item.result.theo) for item in first.theo],
                         [(0, 100, 1007), (1, 101, 1017)])

    def test_wrap_single_and_retick(self):
        model = loaded()
        configure(model, 0, base=10, count=5)
        trace = run(model, 12, ticks={0: tick(0, 1), 2: tick(0, 2)})
        # the second tick reaches the sweep state at the end of cycle 3 and
        # restarts the count from the position then reached
        self.assertEqual(issued(trace), [(10, 11), (12, 13), (14,), (10, 11), (12, 13)])
        spots = {}
        for out in trace:
            for item in out.issued:
                spots.setdefault(item.series, []).append(item.values.spot)
        self.assertEqual(spots, {10: [1, 2], 11: [1, 2], 12: [1, 2], 13: [1, 2], 14: [2]})

    def test_retick_in_the_last_grant_restarts_at_base(self):
        model = loaded()
        configure(model, 0, base=10, count=5)
        # the third tick is in the intake register in cycle 6, when the renewed sweep
        # grants its last pair from position 12
        trace = run(model, 14, ticks={0: tick(0, 1), 2: tick(0, 2), 5: tick(0, 3)})
        self.assertEqual(issued(trace), [(10, 11), (12, 13), (14,), (10, 11), (12, 13),
                                         (10, 11), (12, 13), (14,)])
        model = loaded()
        configure(model, 6, base=600, count=2)
        trace = run(model, 8, ticks={0: tick(6, 1), 1: tick(6, 2)})
        self.assertEqual(issued(trace), [(600, 601), (600, 601)])

    def test_pair_across_the_wrap(self):
        model = loaded()
        configure(model, 0, base=1020, count=6)
        trace = run(model, 10, ticks={0: tick(0, 1)})
        self.assertEqual(issued(trace), [(1020, 1021), (1022, 1023), (0, 1)])
        model = loaded()
        configure(model, 0, base=0, count=3)
        trace = run(model, 10, ticks={0: tick(0, 1), 1: tick(0, 2)})
        self.assertEqual(issued(trace), [(0, 1), (2, 0), (1,)])

    def test_round_robin_and_fresh_priority(self):
        model = loaded()
        configure(model, 0, base=0, count=8)
        configure(model, 1, base=100, count=8)
        configure(model, 2, base=200, count=8)
        trace = run(model, 14, ticks={0: tick(0, 1), 1: tick(1, 1), 4: tick(2, 1)})
        owners = [out.issued[0].underlying for out in trace if out.issued]
        self.assertEqual(owners, [0, 1, 0, 1, 2, 2, 0, 1, 2, 0, 1, 2])

    def test_fresh_grants_leave_the_round_robin(self):
        model = loaded()
        for underlying in (1, 2, 3):
            configure(model, underlying, base=100 * underlying, count=20)
        trace = run(model, 8, ticks={0: tick(3, 1), 1: tick(2, 1), 2: tick(1, 1)})
        grants = [(out.cycle, tuple(item.series for item in out.issued)) for out in trace if out.issued]
        self.assertEqual(grants[:4], [(GRANT_CYCLE, (300, 301)), (GRANT_CYCLE + 1, (200, 201)),
                                      (GRANT_CYCLE + 2, (100, 101)), (GRANT_CYCLE + 3, (102, 103))])

    def test_disabled_tick_is_dropped(self):
        model = loaded()
        model.write_table(4, base=0, count=8, table=DELTA_ONE)
        trace = run(model, 20, ticks={0: tick(4, 9)})
        self.assertTrue(trace[0].tick_accepted)
        self.assertEqual(issued(trace), [])
        self.assertEqual(model.values(4), Values())

    def test_cancel_stops_the_sweep(self):
        model = loaded()
        configure(model, 0, base=0, count=64)
        run(model, 6, ticks={0: tick(0, 1)})
        self.assertFalse(model.write_table(0, count=4))
        model.set_enable(0, False)
        cancel = model.cycle
        trace = run(model, 20)
        self.assertEqual(issued(trace), [])
        self.assertEqual(model.last_output[0], cancel - 1 + OUTPUT_DELAY)

    def test_sustained_workload(self):
        model = loaded()
        configure(model, 0, base=0, count=512)
        results = {cycle: ((5 * cycle + 1) % 1024, record(7)) for cycle in range(600)}
        trace = run(model, 400, ticks={5: tick(0, 1000)}, results=results)
        outputs = [out for out in trace if out.theo]
        first, last = outputs[0].cycle, outputs[-1].cycle
        series = {item.series for out in outputs for item in out.theo}
        accepted = sum(out.res_accepted for out in trace[first:last + 1])
        self.assertEqual(first - 5, THEO_CYCLE)
        self.assertEqual(last - first + 1, 256)
        self.assertEqual(len(series), 512)
        self.assertEqual(accepted, 256)


class RecordRule(unittest.TestCase):

    def sweep_with_result(self, offsets):
        model = loaded()
        configure(model, 0, base=8, count=2)
        # the tick in cycle 0 issues series 8, captured in the capture cycle
        results = {CAPTURE_CYCLE + offset: (8, record(5000 + offset)) for offset in offsets}
        trace = run(model, 30, ticks={0: tick(0, 0)}, results=results)
        theo = [item.result.theo for out in trace for item in out.theo if item.series == 8]
        return theo[0], model

    def test_result_around_the_capture_cycle(self):
        for offset in range(-4, 4):
            with self.subTest(offset=offset):
                theo, _ = self.sweep_with_result([offset])
                expected = 5000 + offset if offset <= -1 else 80
                self.assertEqual(theo, expected)

    def test_two_results_back_to_back(self):
        for first in range(-5, 3):
            with self.subTest(first=first):
                theo, model = self.sweep_with_result([first, first + 1])
                if first + 1 <= -1:
                    expected = 5000 + first + 1
                elif first <= -1:
                    expected = 5000 + first
                else:
                    expected = 80
                self.assertEqual(theo, expected)
                run(model, 10)
                self.assertEqual(Record.unpack(model.sram[8]).t0, 5000 + first + 1)


class WritePool(unittest.TestCase):

    def directed(self, results):
        # tick in cycle 9 reads (8, 9) in bank cycle 11 + LATER; nothing is read a cycle later
        model = loaded()
        configure(model, 0, base=8, count=2)
        results = {cycle + LATER: result for cycle, result in results.items()}
        trace = run(model, 40, ticks={9: tick(0, 0)}, results=results)
        theo = [(out.cycle, item.result.theo) for out in trace for item in out.theo
                if item.series == 8]
        return theo, Record.unpack(model.sram[8]).t0

    def test_input_register_before_a_merged_draining_entry(self):
        theo, stored = self.directed({10: (8, record(1)), 11: (8, record(2)),
                                      12: (8, record(3))})
        self.assertEqual(theo, [(9 + THEO_CYCLE, 3)])
        self.assertEqual(stored, 3)

    def test_draining_entry_visible_until_its_write_edge(self):
        theo, stored = self.directed({10: (8, record(1))})
        self.assertEqual(theo, [(9 + THEO_CYCLE, 1)])
        self.assertEqual(stored, 1)

    def test_freed_entry_takes_its_own_row(self):
        # no sweep reads bank 0; the second result takes the entry that the first frees
        for delay in range(1, 8):
            for second in (12, 8):
                with self.subTest(delay=delay, second=second):
                    model = loaded()
                    run(model, 30, results={10: (8, record(1)), 10 + delay: (second, record(2))})
                    self.assertEqual(model.pool, [])
                    self.assertEqual(Record.unpack(model.sram[8]).t0, 2 if second == 8 else 1)
                    self.assertEqual(Record.unpack(model.sram[12]).t0, 2 if second == 12 else 120)

    def test_ready_counts_the_input_register(self):
        model = loaded()
        configure(model, 0, base=0, count=2)
        ticks = {cycle: tick(0, cycle) for cycle in range(40)}
        results = {cycle: (4 * (cycle + 1), record(cycle)) for cycle in range(3, 40)}
        trace = run(model, 40, ticks=ticks, results=results)
        accepted = [out.cycle for out in trace if out.res_accepted]
        # bank 0 is read in every cycle, so the first entry (in the pool from cycle 5, count
        # of 16 in 21) drains only after its guard's empty slot in cycle 25, and the next
        # result is accepted in the cycle after the drain
        self.assertEqual(accepted[:9], [3, 4, 5, 6, 7, 8, 9, 10, 26 + LATER])
        self.assertFalse(trace[11].res_ready)
        run(model, 60)
        for cycle in accepted:
            self.assertEqual(Record.unpack(model.sram[4 * (cycle + 1)]).t0, cycle)

    def test_single_bank_burst_applies_back_pressure(self):
        model = loaded()
        configure(model, 0, base=0, count=512)
        burst = {cycle: (4 * (cycle % 200), record(20000 + cycle)) for cycle in range(8, 120)}
        trace = run(model, 300, ticks={5: tick(0, 1)}, results=burst)
        refused = [out.cycle for out in trace if not out.res_ready]
        accepted = [out.cycle for out in trace if out.res_accepted]
        self.assertTrue(refused)
        self.assertLess(len(accepted), len(burst))
        self.assertEqual(model.pool, [])
        for cycle in accepted:
            self.assertEqual(Record.unpack(model.sram[4 * cycle]).t0, 20000 + cycle)
        series = {item.series for out in trace for item in out.theo}
        self.assertEqual(len(series), 512)

    def test_burst_for_one_bank_then_spread(self):
        # a pair sweep reads banks 0 and 1 every other cycle; eight results for bank 0
        # from the grant cycle or the one after, then one a cycle over banks 1 to 3
        for phase in (0, 1):
            with self.subTest(phase=phase):
                model = loaded()
                configure(model, 0, base=0, count=256)
                start = 4 + GRANT_CYCLE + phase
                offers = [(4 * (k + 1), record(k)) for k in range(8)]
                offers += [(4 * (40 + k) + 1 + k % 3, record(100 + k)) for k in range(24)]
                trace = []
                for cycle in range(120):
                    offer = offers[0] if offers and cycle >= start else None
                    out = model.step(tick=tick(0, 5) if cycle == 4 else None, result=offer,
                                     request_ready=True)
                    if out.res_accepted:
                        offers.pop(0)
                    trace.append(out)
                self.assertEqual(offers, [])
                self.assertTrue(all(out.res_ready for out in trace[start:]))

    def test_random_traffic_keeps_the_rule(self):
        rng = random.Random(11)
        model = loaded()
        ranges = [(0, 1), (4, 2), (16, 5), (40, 7), (100, 64), (300, 13), (512, 300), (900, 124)]
        for underlying, (base, count) in enumerate(ranges):
            configure(model, underlying, base, count)
        latest = {}
        for cycle in range(6000):
            tick_word = tick(rng.randrange(8), rng.randint(-500, 500)) if rng.random() < 0.3 else None
            result = None
            if cycle < 5800 and rng.random() < 0.8:
                series = rng.choice([rng.randrange(1024), 4 * rng.randrange(4), 8])
                result = (series, record(rng.randint(-(1 << 20), 1 << 20)))
            out = model.step(tick=tick_word, result=result, request_ready=rng.random() < 0.5)
            if out.res_accepted:
                latest[result[0]] = result[1]
        for series, word in latest.items():
            self.assertEqual(model.sram[series], word)


class StarvationGuard(unittest.TestCase):

    def test_starved_sweep_gets_the_slot(self):
        model = loaded()
        configure(model, 0, base=0, count=2)
        configure(model, 1, base=100, count=8)
        ticks = {cycle: tick(0, cycle) for cycle in range(1, 70)}
        ticks[0] = tick(1, 1)
        trace = run(model, 70, ticks=ticks)
        holds = [out.cycle for out in trace if not out.tick_ready]
        owners = {out.cycle: out.issued[0].underlying for out in trace if out.issued}
        self.assertEqual(holds, [21, 42, 63])
        self.assertEqual(owners[holds[0] + GRANT_CYCLE], 1)
        self.assertEqual(sum(1 for owner in owners.values() if owner == 1), 4)

    def test_sweep_guard_timing(self):
        # underlying 1's first pair is granted in cycle 2 and underlying 0 is fresh in every
        # slot from 3, so underlying 1's count covers cycles 3 to 18 and is 16 in 19. The hold
        # request is registered for 20, tick_ready is low in 21 alone, and the slot reserved is
        # the one that a tick accepted in 21 would have claimed: 23, four cycles after 19
        model = loaded()
        configure(model, 0, base=0, count=8)
        configure(model, 1, base=100, count=8)
        ticks = {cycle: tick(0, cycle) for cycle in range(1, 40)}
        ticks[0] = tick(1, 1)
        trace, counts = [], []
        for _ in range(40):
            counts.append(model.units[1].wait)
            trace += run(model, 1, ticks=ticks)
        self.assertEqual(counts.index(16), 19)
        self.assertEqual([out.cycle for out in trace if not out.tick_ready], [21])
        self.assertEqual([out.cycle for out in trace if not out.tick_accepted], [21])
        self.assertEqual(trace[21].guard, ("sweep",))
        grants = [(out.cycle, tuple(item.series for item in out.issued)) for out in trace
                  if out.issued and out.issued[0].underlying == 1]
        self.assertEqual(grants, [(2, (100, 101)), (23, (102, 103))])
        theos = [(out.cycle, tuple(item.series for item in out.theo)) for out in trace
                 if out.theo and out.theo[0].underlying == 1]
        self.assertEqual(theos, [(15, (100, 101)), (36, (102, 103))])

    def test_pool_guard_timing(self):
        # underlying 0 reads banks 0 and 1 in every cycle from 2. The result for series 4,
        # accepted in 10, is in the pool from 12 and its count is 16 in 28, so tick_ready is low
        # in 30, the slot of 32 issues nothing, and the entry drains in 33, 21 cycles after its
        # count started, and is written at the end of 34
        model = loaded()
        configure(model, 0, base=0, count=2)
        ticks = {cycle: tick(0, cycle) for cycle in range(40)}
        trace, counts, stored = [], [], []
        for _ in range(40):
            counts.append(model.pool[0].wait if model.pool else None)
            trace += run(model, 1, ticks=ticks, results={10: (4, record(-9))})
            stored.append(Record.unpack(model.sram[4]).t0)
        self.assertEqual(counts.index(0), 12)
        self.assertEqual(counts.index(16), 28)
        self.assertEqual([out.cycle for out in trace if not out.tick_ready], [30])
        self.assertEqual(trace[30].guard, ("pool",))
        self.assertEqual([out.cycle for out in trace[GRANT_CYCLE:] if not out.issued], [32])
        self.assertEqual(stored.index(-9), 34)

    def test_count_reaching_16_while_a_guard_is_pending(self):
        # the stimulus of the round robin case below: underlying 1's count is 16 in cycle 21 and
        # underlying 5's in 22, while the guard raised in 21 is pending. 5 raises none of its
        # own and takes the reserved slot of 25 by round robin; 1, still starved, raises the
        # next guard in 26, the first cycle five after 21, and takes its slot in 30
        model = loaded()
        configure(model, 1, base=100, count=8)
        configure(model, 2, base=200, count=4)
        configure(model, 3, base=300, count=8)
        configure(model, 5, base=500, count=8)
        ticks = {cycle: tick(3, cycle) for cycle in range(4, 40)}
        ticks.update({0: tick(2, 1), 2: tick(1, 1), 3: tick(5, 1)})
        trace, counts = [], {1: [], 5: []}
        for _ in range(40):
            for underlying, seen in counts.items():
                seen.append(model.units[underlying].wait)
            trace += run(model, 1, ticks=ticks)
        self.assertEqual((counts[1].index(16), counts[5].index(16)), (21, 22))
        self.assertEqual([out.cycle for out in trace if not out.tick_ready], [23, 28])
        starved = [(out.cycle, tuple(item.series for item in out.issued)) for out in trace
                   if out.issued and out.issued[0].underlying in (1, 5)]
        self.assertEqual(starved, [(4, (100, 101)), (5, (500, 501)), (25, (502, 503)),
                                   (30, (102, 103))])

    def test_reserved_slot_goes_round_robin_over_starved_sweeps(self):
        # the round robin last granted underlying 2, and underlying 3 is fresh in every slot
        # from cycle 6. underlyings 1 and 5 both starve, 1 having waited a cycle longer, so
        # the reserved slots go to 5 and then 1
        model = loaded()
        configure(model, 1, base=100, count=8)
        configure(model, 2, base=200, count=4)
        configure(model, 3, base=300, count=8)
        configure(model, 5, base=500, count=8)
        ticks = {cycle: tick(3, cycle) for cycle in range(4, 60)}
        ticks.update({0: tick(2, 1), 2: tick(1, 1), 3: tick(5, 1)})
        trace = run(model, 60, ticks=ticks)
        owners = {out.cycle: out.issued[0].underlying for out in trace if out.issued}
        self.assertEqual(owners[GRANT_CYCLE + 1], 2)
        holds = [out.cycle for out in trace if not out.tick_ready]
        self.assertEqual([owners[hold + GRANT_CYCLE] for hold in holds[:2]], [5, 1])

    def test_reserved_slot_without_a_starved_sweep_issues_nothing(self):
        # underlying 0 is fresh in every slot and never starves; underlying 1 starves, and
        # its enable is cleared after the guard fires and before the reserved grant
        model = loaded()
        configure(model, 0, base=0, count=8)
        configure(model, 1, base=100, count=8)
        ticks = {cycle: tick(0, cycle) for cycle in range(1, 60)}
        ticks[0] = tick(1, 1)
        trace = []
        for _ in range(40):
            trace += run(model, 1, ticks=ticks)
            if not trace[-1].tick_ready:
                break
        hold = trace[-1].cycle
        self.assertFalse(trace[-1].tick_ready)
        self.assertEqual(trace[-1].guard[0], "sweep")
        model.set_enable(1, False)
        trace += run(model, 10, ticks=ticks)
        self.assertEqual([item.series for item in trace[hold + GRANT_CYCLE - 1].issued], [6, 7])
        self.assertEqual([item.series for item in trace[hold + GRANT_CYCLE].issued], [])
        self.assertEqual([item.series for item in trace[hold + GRANT_CYCLE + 1].issued], [0, 1])

    def test_returned_series_does_not_hold_back_an_older_entry(self):
        # series 4 is returned in every cycle, so results merge into its entry at its drain
        # and write edges; series 8, second in bank 0, must drain within 21 + 5 cycles of
        # its first cycle in the pool (13) and be written a cycle later
        model = loaded()
        configure(model, 0, base=0, count=2)
        ticks = {cycle: tick(0, cycle) for cycle in range(200)}
        results = {cycle: (4, record(cycle)) for cycle in range(12, 180)}
        results.update({10: (4, record(-1)), 11: (8, record(-2))})
        written = None
        for cycle in range(200):
            model.step(tick=ticks.get(cycle), result=results.get(cycle), request_ready=True)
            if written is None and Record.unpack(model.sram[8]).t0 == -2:
                written = cycle
        self.assertIsNotNone(written)
        self.assertLessEqual(written, 13 + 21 + 5 + 1)

    def test_starved_pool_entry_frees_every_bank(self):
        model = loaded()
        configure(model, 0, base=0, count=2)
        ticks = {cycle: tick(0, cycle) for cycle in range(0, 60)}
        trace = run(model, 60, ticks=ticks, results={10: (4, record(-9))})
        holds = [out.cycle for out in trace if not out.tick_ready]
        self.assertEqual(trace[holds[0]].guard, ("pool",))
        self.assertEqual(trace[holds[0] + GRANT_CYCLE].issued, [])
        self.assertEqual(Record.unpack(model.sram[4]).t0, -9)


class Reprice(unittest.TestCase):

    def test_over_tolerance_reaches_the_request_port(self):
        model = TheoUpdater()
        for series in range(8):
            model.load(series, Record(coefficient=series, anchor_spot=-10).pack())
        configure(model, 0, base=0, count=8, table=Table(tolerance=3000))
        trace = run(model, 30, ticks={0: tick(0, 0)}, request_ready=False)
        # bounds are 1000 * series; series 4 to 7 are over, issued as pairs
        # (4, 5) in cycle 4 and (6, 7) in cycle 5, one cycle too late for the first load
        requests = [(out.cycle, out.request) for out in trace if out.request]
        self.assertEqual(requests[0], (4 + OUTPUT_DELAY + 3, (5, 5000)))
        model.step(request_ready=True)
        model.step(request_ready=True)
        self.assertEqual(model.queue.request, (6, 6000))
        self.assertEqual(model.queue.entries, [(4, 4000)])


class ComputeReset(unittest.TestCase):

    # nothing reads bank 1, so a result accepted in cycle 10 drains in 12 and is written at
    # the end of 13; rst_n falls in cycle 10 + delay

    def after_reset(self, results, delay):
        model = loaded()
        for cycle in range(10 + delay):
            out = model.step(result=results.get(cycle))
            self.assertEqual(out.res_accepted, cycle in results)
        out = model.step(result=(3, record(-1)), reset=True)
        self.assertFalse(out.res_ready or out.res_accepted)
        return {series: Record.unpack(model.sram[series]).t0 for series in (601, 605)}, model

    def test_one_result(self):
        for delay, expected in ((1, 6010), (2, 1), (3, 1)):
            with self.subTest(delay=delay):
                rows, _ = self.after_reset({10: (601, record(1))}, delay)
                self.assertEqual(rows, {601: expected, 605: 6050})

    def test_second_result_of_the_bank_drains_a_cycle_later(self):
        for delay, expected in ((2, 6050), (3, 2), (4, 2)):
            with self.subTest(delay=delay):
                rows, _ = self.after_reset({10: (601, record(1)), 11: (605, record(2))}, delay)
                self.assertEqual(rows, {601: 1, 605: expected})

    def test_merge_into_a_draining_entry_drains_again(self):
        for delay, expected in ((2, 1), (3, 1), (4, 2)):
            with self.subTest(delay=delay):
                rows, _ = self.after_reset({10: (601, record(1)), 11: (601, record(2))}, delay)
                self.assertEqual(rows, {601: expected, 605: 6050})

    def test_sweep_after_reset_reads_the_rows_kept(self):
        rows, model = self.after_reset({10: (601, record(1)), 11: (605, record(2))}, 2)
        self.assertFalse(model.units[0].enable)
        configure(model, 0, base=600, count=8)
        start = model.cycle
        trace = run(model, 40, ticks={start: tick(0, 5)})
        theo = {item.series: item.result.theo for out in trace for item in out.theo}
        self.assertEqual(theo[601], 1 + 5)
        self.assertEqual(theo[605], 6050 + 5)
        self.assertEqual(len(theo), 8)


if __name__ == "__main__":
    unittest.main()
