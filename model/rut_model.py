"""Transaction-level reference model of the reclaim-unit tracker.

Operations are applied in the order the specification (doc/interface.rst) gives
them effect: decrements and inserts in transfer order, victim selections as
atomic steps. List events take effect in transfer order, which is one of the
orders that "List order" allows (events of different banks may also take effect
in other orders). Timing is not modelled; model/throughput.py does that.
"""

from dataclasses import dataclass, field

NUM_UNITS = 2048
NUM_BANDS = 32
MAX_CAND = 16
CNT_MAX = (1 << 19) - 1
EPOCH_MOD = 1 << 13

FREE = 0
LISTED = 1
RECLAIMING = 2


def band_of(count, cap):
    """Band of a count: min(31, floor(32 * count / C))."""
    return min(NUM_BANDS - 1, (NUM_BANDS * count) // cap)


def better(a, b, cap):
    """True when candidate a scores strictly above candidate b.

    Candidates are (count, age). score = age * (C - count) / count, compared by
    cross-multiplication; count 0 is above every non-zero count, count >= C
    scores 0.
    """
    count_a, age_a = a
    count_b, age_b = b
    if count_a == 0 or count_b == 0:
        return count_a == 0 and count_b != 0
    free_a = max(0, cap - count_a)
    free_b = max(0, cap - count_b)
    return age_a * free_a * count_b > age_b * free_b * count_a


@dataclass
class Status:
    cap_refused: bool = False
    reopen: bool = False
    underflow: bool = False
    ev_dropped: bool = False
    fatal: bool = False


@dataclass
class Model:
    cap: int = 262144
    epoch_now: int = 0
    count: list = field(default_factory=lambda: [0] * NUM_UNITS)
    epoch: list = field(default_factory=lambda: [0] * NUM_UNITS)
    state: list = field(default_factory=lambda: [FREE] * NUM_UNITS)
    band: list = field(default_factory=lambda: [0] * NUM_UNITS)
    lists: list = field(default_factory=lambda: [[] for _ in range(NUM_BANDS)])
    status: Status = field(default_factory=Status)
    counters: dict = field(default_factory=lambda: dict(
        dec=0, merge=0, move=0, victim=0, underflow=0, ecc_corr=0, ecc_uncorr=0))

    # list primitives
    def _append(self, unit, band):
        self.lists[band].append(unit)
        self.band[unit] = band
        self.state[unit] = LISTED

    def _unlink(self, unit):
        self.lists[self.band[unit]].remove(unit)

    # configuration
    def write_cap(self, value):
        if value == 0 or any(self.lists):
            self.status.cap_refused = True
            return False
        self.cap = value
        return True

    # decrement port
    def decrement(self, unit, amount):
        self.counters["dec"] += 1
        old = self.count[unit]
        new = max(0, old - amount)
        lost = amount - (old - new)
        if lost:
            self.counters["underflow"] += lost
            self.status.underflow = True
        self.count[unit] = new
        if self.status.fatal:
            if band_of(new, self.cap) != band_of(old, self.cap):
                self.status.ev_dropped = True
            return
        if self.state[unit] == LISTED and band_of(new, self.cap) != self.band[unit]:
            self._unlink(unit)
            self._append(unit, band_of(new, self.cap))
            self.counters["move"] += 1

    # insert port
    def open(self, unit, count, epoch=None):
        self.count[unit] = count
        self.epoch[unit] = self.epoch_now if epoch is None else epoch % EPOCH_MOD
        new_band = band_of(count, self.cap)
        if self.status.fatal:
            self.status.ev_dropped = True
            return
        if self.state[unit] == LISTED:
            self.status.reopen = True
            if self.band[unit] == new_band:
                return
            self._unlink(unit)
        self._append(unit, new_band)

    def close(self, unit):
        self.count[unit] = 0
        if self.status.fatal:
            self.status.ev_dropped = True
            return
        if self.state[unit] == LISTED:
            self._unlink(unit)
        self.state[unit] = FREE

    # victim port
    def candidates(self):
        bands = [b for b in range(NUM_BANDS) if self.lists[b]][:MAX_CAND]
        return [self.lists[b][0] for b in bands]

    def select(self):
        """Returns (none, error, count, unit) and applies the unlink."""
        if self.status.fatal:
            return (0, 1, 0, 0)
        cands = self.candidates()
        if not cands:
            return (1, 0, 0, 0)
        best = None
        for unit in cands:
            key = (self.count[unit], (self.epoch_now - self.epoch[unit]) % EPOCH_MOD)
            if best is None or better(key, best[0], self.cap):
                best = (key, unit)
        unit = best[1]
        self._unlink(unit)
        self.state[unit] = RECLAIMING
        self.counters["victim"] += 1
        return (0, 0, self.count[unit], unit)

    # list memory failure
    def fail(self):
        self.status.fatal = True
        self.counters["ecc_uncorr"] += 1

    def check(self):
        """Internal consistency: every listed unit in exactly its band's list."""
        seen = set()
        for b, members in enumerate(self.lists):
            for unit in members:
                assert unit not in seen
                assert self.state[unit] == LISTED and self.band[unit] == b
                seen.add(unit)
        for unit in range(NUM_UNITS):
            assert (unit in seen) == (self.state[unit] == LISTED)
