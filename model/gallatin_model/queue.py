from dataclasses import dataclass

DEPTH = 32


@dataclass(frozen=True)
class Arrival:
    series: int
    bound: int
    over: bool


class RepriceQueue:
    """Sorted reprice queue with its request register, one call per clock cycle."""

    def __init__(self, depth=DEPTH):
        self.depth = depth
        self.entries = []
        self.stage = []
        self.request = None
        self.dropped = []

    def waiting(self, series):
        return any(entry[0] == series for entry in self.entries)

    def cycle(self, arrivals, request_ready):
        """Arrivals are this cycle's theo results in lane order.

        Returns the request visible in this cycle, (series, bound) or None,
        and whether the engine took it.
        """
        visible = self.request
        taken = visible is not None and request_ready

        if visible is None or taken:
            self.request = self.entries.pop(0) if self.entries else None
        self.apply(self.stage)
        self.stage = list(arrivals)
        return visible, taken

    def apply(self, arrivals):
        entries = self.entries
        self.dropped = []
        for arrival in arrivals:
            entries = [entry for entry in entries if entry[0] != arrival.series]
            if arrival.over:
                place = len(entries)
                for index, entry in enumerate(entries):
                    if entry[1] < arrival.bound:
                        place = index
                        break
                entries.insert(place, (arrival.series, arrival.bound))

            # each result has its own drop, so a removal by lane 1 makes no room for lane 0
            self.dropped += entries[self.depth:]
            entries = entries[:self.depth]
        self.entries = entries
