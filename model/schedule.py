"""Cycle model of the transform sequencer and the phases of a slot."""

import argparse
import csv
import os

READ_BACK = 7
LANE_LATENCY = 6
BANKS = 4
PATTERN = (40, 36, 40, 36, 40, 36, 36)

# Timing of the units around the sequencer, in cycles, as the core testbench
# measures them. The slot's first segment waits for the Gold sequence.
SLOT_LEAD = 30
INGRESS_LEAD = 4
PDP_BASE = 265
UNLOAD_LEAD = 2
INTERP_TURN = 24
INTERP_LAST_TURN = 11
RECORD_LEAD = 1

# Decision to bank read, RF read and twiddle; decision to lane result and write
ADDRESS_DELAY = 1
WRITE_DELAY = ADDRESS_DELAY + 1 + LANE_LATENCY


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def butterfly(stage, j):
    """(g, k) of the j-th butterfly of a stage in the static order.

    Stage-1 and stage-4 butterflies alternate the bank class (bit 0 of the
    bank), so a lane's stage-1 reads never meet its own stage-4 writes.
    """
    low, mid, high = j & 1, (j >> 1) & 1, j >> 2
    alternate = ((low ^ high) << 2) | (mid << 1) | high
    if stage == 1:
        return alternate, 0
    if stage == 2:
        return (mid << 1) | high, low
    if stage == 3:
        return high, (low << 1) | mid
    return 0, alternate


def entries(stage, g, k):
    """RF entries (A, B) of a butterfly; X goes back to A and Y to B."""
    span = 16 >> stage
    a = g + 2 * span * bit_reverse(k, stage - 1)
    return a, a + span


def exponent(stage, k, k1):
    return ((k1 + 16 * k) << (4 - stage)) % 256


ORDER = [(stage, j) for stage in range(1, 5) for j in range(8)]
DFT_CYCLES = 36


def line_of(count):
    """Line (row or column) of a lane's DFT number count; lines alternate bank class."""
    return count ^ ((count >> 2) & 1)


def pass_kind(forward, number):
    """(columns, merged, stream) of pass number 0 to 3 of a direction."""
    second = number >> 1
    return forward != bool(second), bool(second), number & 1


def bank(stream, row, col):
    return ((row & 3) ^ (row >> 2) ^ (col & 3) ^ (col >> 2)) ^ (stream << 1)


def position(columns, line, element):
    """(row, col) of element of a DFT along a line."""
    return (element, line) if columns else (line, element)


def point_bank(stream, n):
    return bank(stream, n >> 4, n & 15)


class BankLog:
    """Accesses a bank and cycle; a second access is a model error."""

    def __init__(self):
        self.used = {}

    def free(self, cycle, banks):
        return not any((cycle, b) in self.used for b in banks)

    def take(self, cycle, banks, who):
        for b in banks:
            if (cycle, b) in self.used:
                raise AssertionError(f"bank {b} taken twice in cycle {cycle}: {self.used[(cycle, b)]} and {who}")
            self.used[(cycle, b)] = who


# Coefficients through the register file. Each DFT of a lane needs a token
# per group of butterflies that share a twiddle; the L port writes a token
# into an entry that holds no live value and the lane reads it on its C port.
# With ROTATE the lane turns C by -j (+j in the inverse), so k and
# k + 2^(stage-2) share a token and a DFT needs 8 instead of 15.
ROTATE = True
LOOKAHEAD = 1


def token_of(step, rotate=None):
    rotate = ROTATE if rotate is None else rotate
    stage, j = ORDER[step]
    _, k = butterfly(stage, j)
    if rotate:
        return (0, 1, 2, 4)[stage - 1] + (k & ((1 << max(stage - 2, 0)) - 1))
    return (0, 1, 3, 7)[stage - 1] + k if stage != 3 else 3 + (j & 3)


def token_count(rotate=None):
    return 1 + max(token_of(s, rotate) for s in range(32))


def uses(rotate=None):
    """First and last step of each token."""
    tokens = token_count(rotate)
    first = [min(s for s in range(32) if token_of(s, rotate) == q) for q in range(tokens)]
    last = [max(s for s in range(32) if token_of(s, rotate) == q) for q in range(tokens)]
    return first, last


def turn_of(step):
    """The butterfly's C is its token's twiddle turned by -j (+j inverse)."""
    stage, j = ORDER[step]
    _, k = butterfly(stage, j)
    return stage > 1 and ROTATE and bool(k >> (stage - 2))


def token_exponent(q, line, merged, rotate=None):
    rotate = ROTATE if rotate is None else rotate
    first, _ = uses(rotate)
    stage, j = ORDER[first[q]]
    _, k = butterfly(stage, j)
    if rotate and stage > 1:
        k &= (1 << (stage - 2)) - 1
    return exponent(stage, k, line if merged else 0)


def writer_step(entry):
    """Step of the stage-1 butterfly that writes a lane's entry."""
    for j in range(8):
        if entry in entries(1, *butterfly(1, j)):
            return j
    raise AssertionError(entry)


WRITER = [writer_step(e) for e in range(16)]


class Deadlock(AssertionError):
    pass


def dft_plan(lanes, lane, forward):
    """(line, merged) of a lane's DFTs in issue order."""
    plan = []
    for number in range(4):
        for count in range(lane, 16, lanes):
            columns, merged, stream = pass_kind(forward, number)
            plan.append((line_of(count), merged))
    return plan


class Pool:
    """Entries of the register file shared by data and coefficients, as built.

    An entry is claimed from the issue of its next data writer until its last
    reader issues, and its new value lands at written[e] (the writer's issue
    plus the read-back distance). A token goes into an entry that holds no
    live coefficient and either has no writer yet or has its data in flight
    for two more cycles or more: an unclaimed entry first, the one whose
    writer comes last, then one whose writer issued in the cycle before. It
    lives until
    its last use issues or until the cycle before its entry's data lands, and
    is written again if still needed. Data issues never wait for coefficients.
    Every change takes effect in the cycle after the decision.
    """

    def __init__(self, lanes, lookahead=LOOKAHEAD, fallback=True):
        self.lanes = lanes
        self.lookahead = lookahead
        self.fallback = fallback
        self.claimed = [[False] * 16 for _ in range(lanes)]
        self.written = [[0] * 16 for _ in range(lanes)]
        self.coef = [[None] * 16 for _ in range(lanes)]
        self.tokens = [dict() for _ in range(lanes)]
        self.plan = None
        self.forward = True
        self.writes = 0
        self.rewrites = 0
        self.max_wait = 0
        self.seen = [set() for _ in range(lanes)]
        self.loads = []

    def start(self, lanes, forward):
        self.forward = forward
        self.plan = [dft_plan(lanes, lane, forward) for lane in range(lanes)]
        self.tokens = [dict() for _ in range(lanes)]
        self.seen = [set() for _ in range(lanes)]

    def key(self, lane, step, number, delay):
        """How long the lane's best free entry can live: until its last
        stage-1 butterfly issues, or for good once it has no DFTs left."""
        if number[lane] == 4:
            return 1 << 20
        return (7 - step[lane]) % 32 + delay[lane]

    def request(self, step, dft, delay):
        """(lane, instance) of the most urgent missing token, lane 0 on a tie."""
        want = None
        for lane in range(self.lanes):
            position = dft[lane] * 32 + step[lane]
            for s in range(position, position + self.lookahead + 1):
                instance = (s // 32, token_of(s % 32))
                if instance[0] >= len(self.plan[lane]):
                    break
                if instance in self.tokens[lane]:
                    continue
                urgency = s - position + delay[lane]
                if urgency <= self.lookahead and (want is None or urgency < want[0]):
                    want = (urgency, lane, instance)
                break
        return None if want is None else want[1:]

    def allocate(self, cycle, step, number, dft, delay):
        """The L port's decision of this cycle."""
        want = self.request(step, dft, delay)
        if want is None:
            return None
        lane, instance = want

        # an unclaimed entry, in the lane whose free entries live longest,
        # written last in stage 1 (lowest entry first in an idle lane)
        order = sorted(range(self.lanes), key=lambda l: (-self.key(l, step, number, delay), l))
        for l in order:
            free = [e for e in range(16) if self.coef[l][e] is None and not self.claimed[l][e]]
            if free:
                if number[l] == 4:
                    return lane, instance, (l, min(free)), cycle
                return lane, instance, (l, max(free, key=lambda e: (WRITER[e], -e))), cycle

        # else an entry whose writer issued in the cycle before, then any
        # entry with data in flight for two more cycles, the lowest first
        for least in (READ_BACK - 1, 2) if self.fallback else (READ_BACK - 1,):
            for l in range(self.lanes):
                for e in range(16):
                    if self.coef[l][e] is None and self.claimed[l][e] and self.written[l][e] - cycle >= least:
                        return lane, instance, (l, e), cycle
        return None

    def commit(self, decision):
        if decision is None:
            return
        lane, instance, where, cycle = decision
        self.tokens[lane][instance] = (where, cycle)
        self.coef[where[0]][where[1]] = (lane, instance)
        self.writes += 1
        if instance in self.seen[lane]:
            self.rewrites += 1
        self.seen[lane].add(instance)
        line, merged = self.plan[lane][instance[0]]
        self.loads.append((cycle + 2, where, token_exponent(instance[1], line, merged)))

    def ready(self, cycle, lane, step, stage, dest, dft):
        token = self.tokens[lane].get((dft, token_of(step)))
        return token is not None and token[1] < cycle

    def entry(self, lane, step, dft):
        return self.tokens[lane][(dft, token_of(step))][0]

    def issued(self, cycle, lane, step, stage, dest, dft, updates):
        q = token_of(step)
        if step == uses()[1][q]:
            updates.append(("done", lane, (dft, q)))
        for e in dest:
            updates.append(("claim", lane, e, stage < 4, cycle + READ_BACK))

    def apply(self, cycle, updates):
        self.record(updates)
        self.drop_landed(cycle)

    def record(self, updates, interlock=False):
        """Tokens released by their last use, then the claims of the issues.
        With interlock, a claim of an entry that holds a coefficient is a fault."""
        for update in updates:
            if update[0] == "done":
                _, lane, instance = update
                (l, e), _ = self.tokens[lane].pop(instance)
                self.coef[l][e] = None
        for update in updates:
            if update[0] == "claim":
                _, lane, e, value, written = update
                self.claimed[lane][e] = value
                if value:
                    assert not interlock or self.coef[lane][e] is None, "data write on a live coefficient"
                    self.written[lane][e] = written

    def drop_landed(self, cycle):
        """A token goes the cycle before its entry's new data lands."""
        for l in range(self.lanes):
            for e in range(16):
                owner = self.coef[l][e]
                if owner is not None and self.claimed[l][e] and cycle + 1 >= self.written[l][e]:
                    self.tokens[owner[0]].pop(owner[1])
                    self.coef[l][e] = None


class PlanRule(Pool):
    """The first rule of the plan: a data issue waits while a destination
    holds a live coefficient, a token goes only into an entry whose next
    writer has not issued, farthest writer first, and tokens are written up
    to lookahead steps ahead. A token's own last reader may overwrite it."""

    def __init__(self, lanes, lookahead=6):
        super().__init__(lanes, lookahead)

    def allocate(self, cycle, step, number, dft, delay):
        want = self.request(step, dft, delay)
        if want is None:
            return None
        lane, instance = want
        best = None
        for l in range(self.lanes):
            for e in range(16):
                if self.claimed[l][e] or self.coef[l][e] is not None:
                    continue
                distance = 1 << 20 if number[l] == 4 else (WRITER[e] - step[l]) % 32 + delay[l]
                if distance == 0:
                    continue
                if best is None or distance > best[0]:
                    best = (distance, l, e)
        if best is None:
            return None
        return lane, instance, (best[1], best[2]), cycle

    def ready(self, cycle, lane, step, stage, dest, dft):
        if not super().ready(cycle, lane, step, stage, dest, dft):
            return False
        own = (lane, (dft, token_of(step))) if step == uses()[1][token_of(step)] else None
        return stage == 4 or all(self.coef[lane][e] is None or self.coef[lane][e] == own for e in dest)

    def apply(self, cycle, updates):
        self.record(updates, interlock=True)


def transform_group(start, lanes, forward, log, trace=None, coefficients=None, held=()):
    """Four passes of a direction from decision cycle start; returns the first
    decision cycle after which every bank write has landed.

    Each lane runs its own DFTs in the static order, stream 0 and stream 1
    interleaved so that a pass's second half never waits on its first half.
    Lane i starts i * DFT_CYCLES / lanes cycles late, which keeps the lanes'
    bank accesses apart. trace(cycle, lane, number, line, stage, g, k) sees
    every issue. With coefficients (a Pool), every butterfly also waits for
    its coefficient token, and the L port writes one token a cycle. A lane
    issues nothing in the cycles that held names as (lane, cycle).
    """
    offset = DFT_CYCLES // lanes
    count = list(range(lanes))
    number = [0] * lanes
    step = [0] * lanes
    dft = [0] * lanes
    ready_at = [[0] * 16 for _ in range(lanes)]
    waiting = [0] * lanes
    written = 0
    settle = None
    last_write = start
    cycle = start
    if coefficients is not None:
        coefficients.start(lanes, forward)
    while True:
        lagging = min(number)
        if settle is None and lagging > written and lagging < 4:
            settle = cycle + READ_BACK
        if settle is not None and cycle >= settle:
            written += 1
            settle = None
        if lagging == 4:
            break
        decision = None
        if coefficients is not None:
            delay = [max(0, start + lane * offset - cycle) for lane in range(lanes)]
            decision = coefficients.allocate(cycle, step, number, dft, delay)
        updates = []
        claimed = set()
        for lane in range(lanes):
            if number[lane] == 4 or cycle < start + lane * offset or (lane, cycle) in held:
                continue
            stage, j = ORDER[step[lane]]
            g, k = butterfly(stage, j)
            a, b = entries(stage, g, k)
            line = line_of(count[lane])
            columns, merged, stream = pass_kind(forward, number[lane])

            # inputs of a second-step pass are the first step's outputs
            if stage == 1 and number[lane] >= 2 and written < number[lane] - 1:
                continue

            # bank read pair now, bank write pair later; a higher lane keeps
            # off the banks this one wants, whether it issues or not
            when = None
            if stage == 1:
                when = cycle + ADDRESS_DELAY
                points = [position(columns, line, g), position(columns, line, g + 8)]
            if stage == 4:
                when = cycle + WRITE_DELAY
                points = [position(columns, line, k), position(columns, line, k + 8)]
            if when is not None:
                banks = [bank(stream, row, col) for row, col in points]
                wanted = {(when, b) for b in banks}
                free = log.free(when, banks) and not wanted & claimed
                claimed |= wanted
                if not free:
                    continue

            # operands readable
            if stage > 1 and (ready_at[lane][a] > cycle or ready_at[lane][b] > cycle):
                continue
            if coefficients is not None and not coefficients.ready(cycle, lane, step[lane], stage, (a, b), dft[lane]):
                waiting[lane] += 1
                if waiting[lane] > 2000:
                    raise Deadlock(f"lane {lane} waits for good at cycle {cycle - start}, step {step[lane]}")
                continue
            waiting[lane] = 0
            if coefficients is not None:
                coefficients.issued(cycle, lane, step[lane], stage, (a, b), dft[lane], updates)
            if when is not None:
                log.take(when, banks, ("transform", lane, number[lane], line, stage, j))
            if stage == 4:
                last_write = max(last_write, when + 1)
            if stage < 4:
                ready_at[lane][a] = cycle + READ_BACK
                ready_at[lane][b] = cycle + READ_BACK
            if trace is not None:
                trace(cycle, lane, number[lane], line, stage, g, k)
            step[lane] += 1
            if step[lane] == len(ORDER):
                step[lane] = 0
                dft[lane] += 1
                count[lane] += lanes
                if count[lane] >= 16:
                    count[lane] = lane
                    number[lane] += 1
        if coefficients is not None:
            coefficients.commit(decision)
            coefficients.apply(cycle, updates)
            for lane in range(lanes):
                coefficients.max_wait = max(coefficients.max_wait, waiting[lane])
        cycle += 1
    return max(cycle, last_write - ADDRESS_DELAY)


def segment_plan(nprb):
    segments = []
    left = nprb
    first = 0
    for size in PATTERN:
        if left < size:
            break
        segments.append((6 * size, first))
        first += 6 * size
        left -= size
    if left > 0:
        segments.append((6 * left, first))
    return segments


def ingress_points(pilots):
    """Points in the ingress's write order: each pilot's direct copies, then its mirror copies."""
    order = []
    for m in range(pilots):
        n = m
        while n < 256:
            order.append(n)
            n += 2 * pilots
        n = 2 * pilots - 1 - m
        while n < 256:
            order.append(n)
            n += 2 * pilots
    return order


class Ingress:
    """Writes segments into a free half, one point a cycle at the lowest bank priority."""

    def __init__(self, segments, log):
        self.segments = list(segments)
        self.log = log
        self.number = 0
        self.points = None
        self.cycle = 0
        self.ready_at = []

    def run(self, until, half_free_at, last):
        """Writes what it can before cycle until, up to segment last."""
        while self.number <= last:
            if self.points is None:
                if self.number >= 2 and half_free_at[self.number - 2] is None:
                    return
                if self.number >= 2:
                    self.cycle = max(self.cycle, half_free_at[self.number - 2] + 1)
                if self.number >= 1:
                    self.cycle = max(self.cycle, self.ready_at[-1])
                self.points = ingress_points(self.segments[self.number])
                self.cycle += SLOT_LEAD if self.number == 0 else INGRESS_LEAD
            while self.points:
                if self.cycle >= until:
                    return
                n = self.points[0]
                banks = [point_bank(0, n), point_bank(1, n)]
                if self.log.free(self.cycle, banks):
                    self.log.take(self.cycle, banks, ("ingress", self.number, n))
                    self.points.pop(0)
                self.cycle += 1
            self.ready_at.append(self.cycle + RECORD_LEAD)
            self.points = None
            self.number += 1


def slot_cycles(lanes, nprb=264, win_post=32, win_pre=8, pool=None):
    """Cycles from the first pilot beat to the last estimate beat, and the phase totals.

    pool() gives the coefficient scoreboard of a direction's four passes, or
    None for twiddles that bypass the register file."""
    log = BankLog()
    plan = segment_plan(nprb)
    records = [(symbol, index, pilots) for symbol in (0, 1) for index, (pilots, _) in enumerate(plan)]
    ingress = Ingress([pilots for _, _, pilots in records], log)
    half_free_at = [None] * len(records)
    totals = {"transform": 0, "pdp": 0, "unload": 0, "interp": 0, "wait": 0}
    window = list(range(win_post)) + list(range(256 - win_pre, 256))
    idle = 0
    for number, (symbol, index, pilots) in enumerate(records):
        ingress.run(1 << 30, half_free_at, number)
        take = max(idle, ingress.ready_at[number])
        totals["wait"] += take - idle

        # forward transforms from the cycle after the record
        group_end = transform_group(take + 1, lanes, True, log, coefficients=pool and pool())
        totals["transform"] += group_end - take

        # PDP: pass A reads every tap, pass C the window taps before the end
        start = group_end + 1
        done = start + PDP_BASE + len(window)
        for offset, k in enumerate(range(256)):
            n = ((k & 15) << 4) | (k >> 4)
            log.take(start + 1 + offset, [point_bank(0, n), point_bank(1, n)], ("pdp", number, k))
        for offset, k in enumerate(window):
            n = ((k & 15) << 4) | (k >> 4)
            log.take(done - 4 - len(window) + offset, [point_bank(0, n), point_bank(1, n)], ("pdp", number, k))
        totals["pdp"] += done - group_end

        # inverse transforms
        group_end = transform_group(done + 1, lanes, False, log, coefficients=pool and pool())
        totals["transform"] += group_end - done

        # unload, then the half is free
        for n in range(pilots):
            log.take(group_end + 1 + n, [point_bank(0, n), point_bank(1, n)], ("unload", number, n))
        unload_end = group_end + pilots + UNLOAD_LEAD
        half_free_at[number] = unload_end + 1
        totals["unload"] += unload_end + 1 - group_end
        idle = unload_end + 1
        ingress.run(idle, half_free_at, len(records) - 1)

        # interpolation of the segment before, and of the last one
        for interpolated in range(len(plan)):
            before = symbol == 1 and interpolated == index - 1
            final = symbol == 1 and interpolated == index == len(plan) - 1
            if before or final:
                turn = INTERP_LAST_TURN if interpolated == len(plan) - 1 else INTERP_TURN
                done = idle + 12 * plan[interpolated][0] + turn
                totals["interp"] += done + 1 - idle
                idle = done + 1
        ingress.run(idle, half_free_at, len(records) - 1)

    # the egress passes the last beat on in the cycle of the last ip_done
    return idle, totals


def group_cycles(lanes, pool=None):
    """Cycles of the four passes of one direction on their own."""
    return transform_group(0, lanes, True, BankLog(), coefficients=pool)


ARRANGEMENTS = (
    ("twiddle unit", False, None),
    ("plan rule", False, PlanRule),
    ("pool", False, Pool),
    ("pool, turn by -j", True, Pool),
)
BUILT = "pool, turn by -j"


def arrangement_cycles(name, lanes):
    """(group, slot, totals) of an arrangement, or None for a deadlock."""
    global ROTATE
    rotate, kind = {n: (r, k) for n, r, k in ARRANGEMENTS}[name]
    saved = ROTATE
    ROTATE = rotate
    try:
        pool = (lambda: kind(lanes)) if kind else None
        group = group_cycles(lanes, pool and pool())
        total, totals = slot_cycles(lanes, pool=pool)
        return group, total, totals
    except Deadlock:
        return None
    finally:
        ROTATE = saved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "schedule_model.csv"))
    args = parser.parse_args()
    rows = []
    for name, _, _ in ARRANGEMENTS:
        for lanes in (1, 2, 3):
            if name != BUILT and name != "twiddle unit" and lanes != 2:
                continue
            result = arrangement_cycles(name, lanes)
            row = {"arrangement": name, "lanes": lanes, "group": "deadlock", "slot": "deadlock",
                   "transform": "", "pdp": "", "unload": "", "interp": "", "wait": "", "bound": 130000 // lanes}
            if result is not None:
                group, total, totals = result
                row.update(group=group, slot=total, **totals)
            rows.append(row)
            print(f"{name}, {lanes} lanes: four passes {row['group']}, slot {row['slot']}, bound {row['bound']}")
    with open(args.csv, "w", newline="") as handle:
        handle.write("# generated by model/schedule.py, full band, source always valid, sink always ready\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
