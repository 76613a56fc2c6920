from collections import defaultdict
from dataclasses import dataclass, field

from .arith import Table, Values, evaluate, Record
from .queue import Arrival, RepriceQueue

UNDERLYINGS = 8
SERIES = 1024
BANKS = 4
POOL_DEPTH = 8
GUARD_LIMIT = 16
GUARD_SPACING = 5

# pipeline, in cycles after the one in which a tick is accepted
INTAKE_CYCLE = 1
GRANT_CYCLE = INTAKE_CYCLE + 1
BANK_CYCLE = GRANT_CYCLE + 1
CAPTURE_CYCLE = BANK_CYCLE + 2
LANE_STAGES = 9
THEO_CYCLE = CAPTURE_CYCLE + LANE_STAGES + 1

# starvation guard, in cycles after the one in which a count is 16 or more: the hold
# request is registered, then tick_ready, and the reserved slot is the one that a tick
# accepted in the low cycle would have claimed
HOLD_DELAY = 1
REFUSE_DELAY = HOLD_DELAY + 1
RESERVED_DELAY = REFUSE_DELAY + GRANT_CYCLE

# offsets from the grant, which is where the model keeps an issued series' cycle
BANK_DELAY = BANK_CYCLE - GRANT_CYCLE
CAPTURE_DELAY = CAPTURE_CYCLE - GRANT_CYCLE
OUTPUT_DELAY = THEO_CYCLE - GRANT_CYCLE

# the intake register and the SRAM access are modelled as registers, not delays
assert GRANT_CYCLE == 2 and CAPTURE_CYCLE - BANK_CYCLE == 2 and BANK_DELAY >= 0
assert RESERVED_DELAY == 4 and RESERVED_DELAY < GUARD_SPACING


@dataclass
class Underlying:
    enable: bool = False
    base: int = 0
    count: int = 0
    table: Table = field(default_factory=Table)
    values: Values = field(default_factory=Values)
    position: int = 0
    remaining: int = 0
    wait: int = 0


@dataclass(eq=False)
class PoolEntry:
    series: int
    word: int
    stamp: int
    draining: bool = False
    merged: bool = False
    wait: int = 0


@dataclass
class Issued:
    cycle: int
    lane: int
    series: int
    underlying: int
    values: Values
    table: Table
    word: int = None
    result: object = None


@dataclass
class CycleOutput:
    cycle: int
    tick_ready: bool
    tick_accepted: bool
    res_ready: bool
    res_accepted: bool
    issued: list
    theo: list
    request: tuple
    request_taken: bool
    guard: tuple


class TheoUpdater:
    """Cycle-level transaction model of gallatin_tu.

    Cycle numbers count calls of step(). The pool's drain choice and ready
    rule follow the specification, and the record that each theo uses is
    checked against the specification's rule at every capture.
    """

    def __init__(self):
        self.cycle = 0
        self.sram = {}
        self.preset = {}
        self.history = defaultdict(list)
        self._clear()

    # configuration between cycles

    def _clear(self):
        self.units = [Underlying() for _ in range(UNDERLYINGS)]
        self.intake = None
        self.fresh = None
        self.round_robin = UNDERLYINGS - 1
        self.input = None
        self.pool = []
        self.choice = {}
        self.stamp = 0
        self.control = {}
        self.sampled = {}
        self.granted = defaultdict(list)
        self.flight = []
        self.outputs = defaultdict(list)
        self.res_ready = True
        self.refusing = {}
        self.reserved = set()
        self.last_guard = -GUARD_SPACING
        self.queue = RepriceQueue()
        self.last_output = [None] * UNDERLYINGS

        # results that were not written are lost, so the rule restarts from the SRAM
        self.preset = dict(self.sram)
        self.history = defaultdict(list)

    def load(self, series, word):
        self.sram[series] = word
        self.preset[series] = word
        self.history.pop(series, None)

    def write_table(self, underlying, base=None, count=None, table=None):
        unit = self.units[underlying]
        if unit.enable:
            return False
        if base is not None:
            unit.base = base % SERIES
        if count is not None:
            unit.count = min(count, SERIES)
        if table is not None:
            unit.table = table
        return True

    def set_enable(self, underlying, enable):
        unit = self.units[underlying]
        if unit.enable and not enable:
            unit.remaining = 0
            unit.wait = 0
        unit.enable = enable

    def values(self, underlying):
        return self.units[underlying].values

    # the specification's rule for the record a capture uses

    def rule_word(self, series, capture_cycle):
        word = self.preset.get(series)
        for accepted, candidate in self.history[series]:
            if accepted <= capture_cycle - 1:
                word = candidate
        return word

    # one clock cycle

    def step(self, tick=None, result=None, request_ready=False, reset=False):
        c = self.cycle
        if reset:
            return self._reset_edge(c)

        reading = self.granted.pop(c, [])
        read_banks = {item.series % BANKS for item in reading}
        drains = self._start_drains(read_banks)

        # a guard raised two cycles ago lowers tick_ready now; one raised now reserves a slot
        guard = self.refusing.pop(c, None)
        tick_ready = guard is None
        raised = self._guard_due(c, drains)
        if raised is not None:
            self.refusing[c + REFUSE_DELAY] = raised
            self.reserved.add(c + RESERVED_DELAY)
            self.last_guard = c
        tick_accepted = tick is not None and tick_ready
        res_ready = self.res_ready
        res_accepted = result is not None and res_ready

        theo = self.outputs.pop(c, [])
        for issued in theo:
            self.last_output[issued.underlying] = c

        issued = self._issue(c)
        self.granted[c + BANK_DELAY].extend(issued)

        self._capture(c)

        # clock edge
        self._sram_edge()
        self._pool_edge(c, drains)
        self._choose_drains()
        self.control = {}
        for item in reading:
            self.control[item.series % BANKS] = ("read", item.series)
        for entry, word in drains:
            bank = entry.series % BANKS
            assert bank not in self.control
            self.control[bank] = ("write", entry.series, word, entry)
        self.flight.extend(reading)

        self.input = None
        if res_accepted:
            series, word = result
            self.input = (series, word)
            self.history[series].append((c, word))
        # free entries, plus writes that land before the next result needs an entry, less
        # the result just accepted, which counts as needing an entry even when it will merge
        free = POOL_DEPTH - len(self.pool)
        writing = sum(1 for entry in self.pool if entry.draining and not entry.merged)
        accepted = 1 if self.input is not None else 0
        self.res_ready = free + writing - accepted >= 1

        self._intake_edge()
        if tick_accepted:
            underlying = (tick >> 61) & 7
            self.intake = (underlying, Values.from_tick(tick), self.units[underlying].enable)
        self._wait_edge(issued)

        arrivals = [Arrival(item.series, item.result.bound, item.result.over)
                    for item in theo if item.result is not None]
        request, taken = self.queue.cycle(arrivals, request_ready)

        self.cycle += 1
        return CycleOutput(cycle=c,
                           tick_ready=tick_ready,
                           tick_accepted=tick_accepted,
                           res_ready=res_ready,
                           res_accepted=res_accepted,
                           issued=issued,
                           theo=theo,
                           request=request,
                           request_taken=taken,
                           guard=guard)

    # compute reset

    def _reset_edge(self, c):
        # rst_n falls in cycle c, so no port takes a transfer in it and its end is the reset
        # edge. the bank controls leave reset one edge later, so the write that lands at the
        # reset edge and the drains of cycle c are completed; everything else is cleared
        reading = self.granted.pop(c, [])
        drains = self._start_drains({item.series % BANKS for item in reading})
        self._sram_edge()
        for entry, word in drains:
            self.sram[entry.series] = word
        self._clear()
        self.cycle += 1
        return CycleOutput(cycle=c,
                           tick_ready=False,
                           tick_accepted=False,
                           res_ready=False,
                           res_accepted=False,
                           issued=[],
                           theo=[],
                           request=None,
                           request_taken=False,
                           guard=None)

    # sweep sequencer

    def _choose_underlying(self, c):
        if c in self.reserved:
            self.reserved.remove(c)
            return self._next_in_turn(starved_only=True), False
        fresh = self.fresh
        if fresh is not None and self.units[fresh].remaining:
            return fresh, True
        return self._next_in_turn(starved_only=False), False

    def _next_in_turn(self, starved_only):
        for step in range(1, UNDERLYINGS + 1):
            underlying = (self.round_robin + step) % UNDERLYINGS
            unit = self.units[underlying]
            if unit.remaining and (unit.wait >= GUARD_LIMIT or not starved_only):
                return underlying
        return None

    def _issue(self, c):
        underlying, fresh = self._choose_underlying(c)
        self.fresh = None
        if underlying is None:
            return []
        unit = self.units[underlying]
        first = (unit.base + unit.position) % SERIES
        following = (unit.position + 1) % unit.count
        second = (unit.base + following) % SERIES
        if unit.remaining >= 2 and first % BANKS != second % BANKS:
            series = [first, second]
            unit.position = (unit.position + 2) % unit.count
            unit.remaining -= 2
        else:
            series = [first]
            unit.position = following
            unit.remaining -= 1
        # a fresh grant leaves the round robin where it was
        if not fresh:
            self.round_robin = underlying
        return [Issued(c, lane, number, underlying, unit.values, unit.table)
                for lane, number in enumerate(series)]

    def _intake_edge(self):
        intake, self.intake = self.intake, None
        if intake is None:
            return
        underlying, values, enabled_at_accept = intake
        unit = self.units[underlying]
        if not (enabled_at_accept and unit.enable):
            return
        unit.values = values
        # nothing remains after this cycle's grant, also when it issued the last series
        if unit.remaining == 0:
            unit.position = 0
        unit.remaining = unit.count
        if unit.count:
            self.fresh = underlying

    # starvation guard

    def _guard_due(self, c, drains):
        # the hold request of the next cycle: a count of 16 or more in this cycle, no guard
        # raised in the four cycles before, and no pool entry counted that drains now
        if c - self.last_guard < GUARD_SPACING:
            return None
        if any(unit.remaining and unit.wait >= GUARD_LIMIT for unit in self.units):
            return ("sweep",)
        starting = [entry for entry, _ in drains]
        if any(entry.wait >= GUARD_LIMIT for entry in self.pool
               if not entry.draining and entry not in starting):
            return ("pool",)
        return None

    def _wait_edge(self, issued):
        served = {item.underlying for item in issued}
        for number, unit in enumerate(self.units):
            if unit.remaining and number not in served:
                unit.wait += 1
            else:
                unit.wait = 0

    # write pool and banks

    def _entry(self, series):
        for entry in self.pool:
            if entry.series == series:
                return entry
        return None

    def _start_drains(self, read_banks):
        # last cycle's choice drains into every bank that is not read
        drains = [(entry, entry.word) for bank, entry in sorted(self.choice.items())
                  if bank not in read_banks]
        for entry, _ in drains:
            assert entry in self.pool and not entry.draining
        return drains

    def _choose_drains(self):
        # made from the pool as it stands after the edge: the input register's result
        # is in it, and an entry whose write is in flight is draining
        self.choice = {}
        for entry in self.pool:
            bank = entry.series % BANKS
            if not entry.draining and bank not in self.choice:
                self.choice[bank] = entry

    def _make_youngest(self, entry):
        entry.stamp = self.stamp
        self.stamp += 1
        self.pool.sort(key=lambda item: item.stamp)

    def _sram_edge(self):
        self.sampled = {}
        self.written = []
        for bank, operation in self.control.items():
            if operation[0] == "read":
                series = operation[1]
                self.sampled[bank] = (series, self.sram.get(series))
            else:
                _, series, word, entry = operation
                self.sram[series] = word
                self.written.append(entry)

    def _pool_edge(self, c, drains):
        for entry in self.pool:
            if not entry.draining:
                entry.wait += 1
        for entry in self.written:
            if entry.merged:
                entry.merged = False
                entry.draining = False
                entry.wait = 0
            else:
                self.pool.remove(entry)
        for entry, _ in drains:
            entry.draining = True
            entry.wait = 0

        if self.input is None:
            return
        series, word = self.input
        entry = self._entry(series)
        if entry is None:
            for written in self.written:
                if written.series == series:
                    entry = written
        if entry is None:
            assert len(self.pool) < POOL_DEPTH, "write pool overflow"
            self.pool.append(PoolEntry(series, word, self.stamp))
            self.stamp += 1
            return
        entry.word = word
        if entry not in self.pool:
            # written at this edge and merged at the same edge: stays valid
            entry.draining = False
            entry.wait = 0
            self.pool.append(entry)
            self._make_youngest(entry)
        elif entry.draining:
            # merged at the end of its drain cycle
            entry.merged = True
            self._make_youngest(entry)
        elif entry in self.written:
            self._make_youngest(entry)

    def _capture(self, c):
        due = [item for item in self.flight if item.cycle + CAPTURE_DELAY == c]
        self.flight = [item for item in self.flight if item.cycle + CAPTURE_DELAY > c]
        for item in due:
            bank = item.series % BANKS
            sampled_series, word = self.sampled[bank]
            assert sampled_series == item.series
            entry = self._entry(item.series)
            if self.input is not None and self.input[0] == item.series:
                word = self.input[1]
            elif entry is not None:
                word = entry.word
            assert word == self.rule_word(item.series, c), \
                f"series {item.series} captured in cycle {c} breaks the record rule"
            item.word = word
            if word is not None:
                item.result = evaluate(Record.unpack(word), item.values, item.table)
            self.outputs[item.cycle + OUTPUT_DELAY].append(item)
