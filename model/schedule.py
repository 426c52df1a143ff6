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


def transform_group(start, lanes, forward, log, trace=None):
    """Four passes of a direction from decision cycle start; returns the first
    decision cycle after which every bank write has landed.

    Each lane runs its own DFTs in the static order, stream 0 and stream 1
    interleaved so that a pass's second half never waits on its first half.
    Lane i starts i * DFT_CYCLES / lanes cycles late, which keeps the lanes'
    bank accesses apart. trace(cycle, lane, number, line, stage, g, k) sees
    every issue.
    """
    offset = DFT_CYCLES // lanes
    count = list(range(lanes))
    number = [0] * lanes
    step = [0] * lanes
    ready_at = [[0] * 16 for _ in range(lanes)]
    written = 0
    settle = None
    last_write = start
    cycle = start
    while True:
        lagging = min(number)
        if settle is None and lagging > written and lagging < 4:
            settle = cycle + READ_BACK
        if settle is not None and cycle >= settle:
            written += 1
            settle = None
        if lagging == 4:
            break
        claimed = set()
        for lane in range(lanes):
            if number[lane] == 4 or cycle < start + lane * offset:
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
                count[lane] += lanes
                if count[lane] >= 16:
                    count[lane] = lane
                    number[lane] += 1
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


def slot_cycles(lanes, nprb=264, win_post=32, win_pre=8):
    """Cycles from the first pilot beat to the last estimate beat, and the phase totals."""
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
        group_end = transform_group(take + 1, lanes, True, log)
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
        group_end = transform_group(done + 1, lanes, False, log)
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


def group_cycles(lanes):
    """Cycles of the four passes of one direction on their own."""
    return transform_group(0, lanes, True, BankLog())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "runs", "schedule_model.csv"))
    args = parser.parse_args()
    rows = []
    for lanes in (1, 2, 3):
        total, totals = slot_cycles(lanes)
        rows.append({"lanes": lanes, "group": group_cycles(lanes), "slot": total, **totals,
                     "bound": 130000 // lanes})
        print(f"{lanes} lanes: four passes {rows[-1]['group']} cycles, slot {total} cycles, bound {130000 // lanes}")
    with open(args.csv, "w", newline="") as handle:
        handle.write("# generated by model/schedule.py, full band, source always valid, sink always ready\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
