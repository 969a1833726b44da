"""Cycle-level throughput model of the decrement path and the list manager.

It follows the plan's pipeline cycle by cycle: two-entry skid buffers at the four
ports, one merge register per port, a crossbar with ENQ enqueues per bank and
credit return one cycle after the dequeue, bank queues, one operation a cycle
per bank, event FIFOs whose space is reserved for operations still in flight,
and a list manager that serves one event at a time round robin. Selector count
reads take a bank's free issue slot, or any slot after waiting 8 cycles.

Used to choose QUEUE_DEPTH, ENQ_PER_CYCLE and EVQ_DEPTH of rtl/rut_pkg.sv and
to predict the rates and the capacity floor that doc/plan.rst states.

    python3 model/throughput.py            # the tables of doc/plan.rst
"""

import random
import sys

NUM_BANKS = 8
NUM_UNITS = 2048
PORTS = 4

# list manager cycles per event kind (macro accesses, see rtl/rut_links.sv)
MOVE_CYCLES = 8
UNLINK_CYCLES = 5
DROP_CYCLES = 1

# bank cycles from issue until an op's band is known (S0, S1, two divider stages)
RESOLVE_CYCLES = 4

# victim selection overheads in cycles, outside bank reads and the unlink
SELECT_START = 2
SCORE_PIPE = 6
ANSWER = 2


def band_of(count, cap):
    return min(31, (32 * count) // cap)


class Sim:
    def __init__(self, depth, enq, evq, cap, pattern, victims, seed=1, lanes=4):
        self.depth = depth
        self.enq = enq
        self.evq = evq
        self.cap = cap
        self.pattern = pattern
        self.victims = victims
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.count = [cap] * NUM_UNITS
        self.listed = [True] * NUM_UNITS
        self.skid = [[] for _ in range(PORTS)]
        self.slot = [None] * PORTS
        self.credit = [depth] * NUM_BANKS
        self.credit_back = [0] * NUM_BANKS
        self.enq_reg = [[] for _ in range(NUM_BANKS)]
        self.queue = [[] for _ in range(NUM_BANKS)]
        self.inflight = [[] for _ in range(NUM_BANKS)]
        self.evfifo = [[] for _ in range(NUM_BANKS)]
        self.link_busy = 0
        self.link_rr = 0
        self.link_cycles = 0
        self.moves = 0
        self.reads = [[] for _ in range(NUM_BANKS)]
        self.transfers = 0
        self.victim_state = "idle"
        self.victim_timer = 0
        self.victim_pending = 0
        self.victim_unit = None
        self.victim_count = 0
        self.cycle = 0

    def pick_unit(self, port):
        if self.pattern == "distinct":
            return (self.rng.randrange(256) << 3) | (2 * port)
        return self.rng.randrange(NUM_UNITS)

    def step(self):
        rng = self.rng

        # credits returned by last cycle's dequeues
        for b in range(NUM_BANKS):
            self.credit[b] += self.credit_back[b]
            self.credit_back[b] = 0

        # enqueue registers land in the bank queues
        for b in range(NUM_BANKS):
            self.queue[b].extend(self.enq_reg[b])
            self.enq_reg[b] = []

        # list manager
        if self.link_busy:
            self.link_busy -= 1
            self.link_cycles += 1
        else:
            for i in range(NUM_BANKS):
                b = (self.link_rr + i) % NUM_BANKS
                if self.evfifo[b]:
                    kind, unit = self.evfifo[b].pop(0)
                    self.link_rr = (b + 1) % NUM_BANKS
                    if kind == "move":
                        cost = MOVE_CYCLES if self.listed[unit] else DROP_CYCLES
                        self.moves += self.listed[unit]
                    else:
                        cost = UNLINK_CYCLES
                        self.listed[unit] = False
                        self.victim_state = "answer"
                        self.victim_timer = cost + ANSWER
                    self.link_busy = cost - 1
                    self.link_cycles += 1
                    break

        # banks: resolve events, then issue one op or one read
        for b in range(NUM_BANKS):
            still = []
            for age, kind, unit, moved in self.inflight[b]:
                if age + 1 >= RESOLVE_CYCLES:
                    if kind == "unlink":
                        self.evfifo[b].append(("unlink", unit))
                    elif moved:
                        self.evfifo[b].append(("move", unit))
                else:
                    still.append((age + 1, kind, unit, moved))
            self.inflight[b] = still
            room = len(self.evfifo[b]) + len(self.inflight[b]) < self.evq
            read_due = self.reads[b] and self.reads[b][0][1] >= 8
            if self.queue[b] and room and not read_due:
                kind, unit, amount = self.queue[b].pop(0)
                self.credit_back[b] += 1
                moved = False
                if kind == "dec":
                    old = self.count[unit]
                    new = max(0, old - amount)
                    self.count[unit] = new
                    moved = band_of(new, self.cap) != band_of(old, self.cap)
                self.inflight[b].append((0, kind, unit, moved))
            elif self.reads[b]:
                self.reads[b].pop(0)
                self.victim_pending -= 1
            for r in self.reads[b]:
                r[1] += 1

        # victim selector
        if self.victims:
            self.step_victim()

        # crossbar: merge registers to enqueue registers
        granted = [0] * NUM_BANKS
        order = list(range(PORTS))
        rng.shuffle(order)
        if self.victim_state == "unlink_wait" and self.victim_unit is not None:
            b = self.victim_unit & 7
            if self.credit[b] > 0:
                self.credit[b] -= 1
                granted[b] += 1
                self.enq_reg[b].append(("unlink", self.victim_unit, 0))
                self.victim_state = "unlink_sent"
        for p in order:
            op = self.slot[p]
            if op is None:
                continue
            b = op[1] & 7
            if granted[b] < self.enq and self.credit[b] > 0:
                self.credit[b] -= 1
                granted[b] += 1
                self.enq_reg[b].append(op)
                self.slot[p] = None

        # skid heads move into free merge registers, merging same-unit ops
        moving = {}
        for p in range(PORTS):
            if self.slot[p] is None and self.skid[p]:
                unit, amount = self.skid[p].pop(0)
                if unit in moving:
                    q = moving[unit]
                    kind, u, a = self.slot[q]
                    self.slot[q] = (kind, u, a + amount)
                else:
                    self.slot[p] = ("dec", unit, amount)
                    moving[unit] = p

        # port transfers: ready is registered room in the skid
        for p in range(PORTS):
            if self.ready[p]:
                self.skid[p].append((self.pick_unit(p), rng.randint(1, 31)))
                self.transfers += 1
        self.ready = [len(s) < 2 for s in self.skid]
        self.cycle += 1

    def step_victim(self):
        state = self.victim_state
        if state == "idle":
            self.victim_state = "start"
            self.victim_timer = SELECT_START
        elif state == "start":
            self.victim_timer -= 1
            if self.victim_timer <= 0:
                heads = self.heads()
                if not heads:
                    self.victim_state = "idle"
                    return
                for unit in heads:
                    self.reads[unit & 7].append([unit, 0])
                self.victim_pending = len(heads)
                self.victim_heads = heads
                self.victim_state = "reading"
        elif state == "reading":
            if self.victim_pending == 0:
                self.victim_state = "scoring"
                self.victim_timer = -(-len(self.victim_heads) // self.lanes) + SCORE_PIPE
        elif state == "scoring":
            self.victim_timer -= 1
            if self.victim_timer <= 0:
                self.victim_unit = self.rng.choice(self.victim_heads)
                self.victim_state = "unlink_wait"
        elif state == "answer":
            self.victim_timer -= 1
            if self.victim_timer <= 0:
                self.victim_state = "idle"

    def heads(self):
        # 16 listed units standing in for band heads; their banks are what matters
        listed = [u for u in self.rng.sample(range(NUM_UNITS), 64) if self.listed[u]]
        return listed[:16]

    def run(self, warm, window):
        self.ready = [True] * PORTS
        for _ in range(warm):
            self.step()
        start = self.transfers
        link_start = self.link_cycles
        for _ in range(window):
            self.step()
        rate = 1000.0 * (self.transfers - start) / window
        link_util = (self.link_cycles - link_start) / window
        return rate, link_util


def rate(depth, enq, evq, cap, pattern, victims, seed=1, warm=2000, window=6000):
    return Sim(depth, enq, evq, cap, pattern, victims, seed).run(warm, window)


def floor(target, depth, enq, evq, pattern, victims):
    """Smallest capacity (power of two steps, then halving) at which the rate holds."""
    cap = 262144
    while cap > 512:
        r, _ = rate(depth, enq, evq, cap // 2, pattern, victims)
        if r < target:
            break
        cap //= 2
    low, high = cap // 2, cap
    while high - low > max(64, high // 64):
        mid = (low + high) // 2
        r, _ = rate(depth, enq, evq, mid, pattern, victims)
        if r >= target:
            high = mid
        else:
            low = mid
    return high


def main(argv):
    print("queue depth and enqueues per bank, C = 262,144 (decrements per 1,000 cycles)")
    print("depth enq evq | distinct | random+victims")
    for depth, enq, evq in [(4, 1, 8), (4, 2, 8), (8, 1, 8), (8, 2, 8), (8, 2, 4), (16, 2, 8)]:
        d, _ = rate(depth, enq, evq, 262144, "distinct", False)
        r, _ = rate(depth, enq, evq, 262144, "random", True)
        print(f"{depth:5d} {enq:3d} {evq:3d} | {d:8.0f} | {r:8.0f}")
    print()
    depth, enq, evq = 8, 2, 8
    print(f"chosen: depth {depth}, enq {enq}, evq {evq}")
    for pattern, victims, target in [("distinct", False, 4000), ("random", True, 3000),
                                     ("distinct", True, 0)]:
        r, util = rate(depth, enq, evq, 262144, pattern, victims)
        line = f"{pattern:8s} victims={int(victims)}: {r:6.0f} per kcycle, list manager busy {100 * util:4.1f}%"
        if target:
            line += f", floor C = {floor(target, depth, enq, evq, pattern, victims)}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
