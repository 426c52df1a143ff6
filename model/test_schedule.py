"""Checks of the sequencer's cycle model against the bit-exact model."""

import csv
import heapq
import pathlib

import numpy as np
import pytest

import chest_model as cm
import schedule as sc

CSV = pathlib.Path(__file__).resolve().parents[1] / "runs" / "schedule_model.csv"


def test_order_is_each_butterfly_once():
    for stage in range(1, 5):
        seen = {sc.butterfly(stage, j) for j in range(8)}
        expected = {(g, k) for g in range(16 >> stage) for k in range(1 << (stage - 1))}
        assert seen == expected


def test_entries_are_in_place():
    # every stage reads and writes each of the 16 entries exactly once
    for stage in range(1, 5):
        used = [e for j in range(8) for e in sc.entries(stage, *sc.butterfly(stage, j))]
        assert sorted(used) == list(range(16))


def test_bank_map_is_one_to_one():
    seen = set()
    for half in (0, 1):
        for stream in (0, 1):
            for n in range(256):
                row, col = n >> 4, n & 15
                word = (half << 7) | (stream << 6) | ((row >> 2) << 4) | col
                seen.add((sc.bank(stream, row, col), word))
    assert len(seen) == 1024


def test_point_pairs_use_two_banks():
    for n in range(256):
        assert sc.point_bank(0, n) != sc.point_bank(1, n)
    for columns in (True, False):
        for line in range(16):
            for element in range(8):
                near = sc.position(columns, line, element)
                far = sc.position(columns, line, element + 8)
                assert sc.bank(0, *near) != sc.bank(0, *far)


def replay(lanes, forward, grid, mask=None, shifts=(0, 0)):
    """Runs a direction's four passes on values, cycle by cycle.

    grid[stream][row][col] is the bank content before the passes. Operands
    are read when the schedule reads them: a bank read (decision + 1) sees
    writes of earlier cycles, an RF read (decision + 2) sees RF writes of
    earlier cycles. A read of an RF entry whose newest value is not yet
    written fails.
    """
    banks = {(s, r, c): tuple(grid[s][r][c]) for s in (0, 1) for r in range(16) for c in range(16)}
    rf = [[None] * 16 for _ in range(lanes)]
    rf_due = [[-1] * 16 for _ in range(lanes)]
    bank_writes = []
    rf_writes = []
    order = 0

    def land(queue, store, limit):
        while queue and queue[0][0] <= limit:
            _, _, key, value = heapq.heappop(queue)
            store(key, value)

    def bank_store(key, value):
        banks[key] = value

    def rf_store(key, value):
        rf[key[0]][key[1]] = value

    def issue(cycle, lane, number, line, stage, g, k):
        nonlocal order
        columns, merged, stream = sc.pass_kind(forward, number)
        a_entry, b_entry = sc.entries(stage, g, k)
        if stage == 1:
            land(bank_writes, bank_store, cycle)
            a = banks[(stream, *sc.position(columns, line, g))]
            b = banks[(stream, *sc.position(columns, line, g + 8))]
            if mask is not None and not forward and number < 2:
                a = tuple(v << shifts[stream] for v in a) if mask[line + 16 * g] else (0, 0)
                b = tuple(v << shifts[stream] for v in b) if mask[line + 16 * (g + 8)] else (0, 0)
        else:
            land(rf_writes, rf_store, cycle + 1)
            for entry in (a_entry, b_entry):
                assert rf_due[lane][entry] <= cycle + 1, "RF read before its value is written"
            a = rf[lane][a_entry]
            b = rf[lane][b_entry]
        c = cm.twiddle(sc.exponent(stage, k, line if merged else 0), not forward)
        x, y = cm.butterfly(a[0], a[1], b[0], b[1], int(c[0]), int(c[1]))
        x = tuple(int(v) for v in x)
        y = tuple(int(v) for v in y)
        due = cycle + sc.WRITE_DELAY
        if stage == 4:
            for element, value in ((k, x), (k + 8, y)):
                order += 1
                heapq.heappush(bank_writes, (due, order, (stream, *sc.position(columns, line, element)), value))
        else:
            for entry, value in ((a_entry, x), (b_entry, y)):
                order += 1
                rf_due[lane][entry] = due
                heapq.heappush(rf_writes, (due, order, (lane, entry), value))

    sc.transform_group(0, lanes, forward, sc.BankLog(), trace=issue)
    land(bank_writes, bank_store, 1 << 30)
    return banks


@pytest.mark.parametrize("lanes", [1, 2, 3])
def test_schedule_computes_the_model_transforms(lanes):
    rng = np.random.default_rng(lanes)
    points = rng.integers(-20000, 20000, size=(2, 256, 2))
    grid = points.reshape(2, 16, 16, 2)
    banks = replay(lanes, True, grid)
    (taps_re, taps_im), _ = cm.forward(points[..., 0], points[..., 1])
    for s in (0, 1):
        for tap in range(256):
            assert banks[(s, tap % 16, tap // 16)] == (taps_re[s][tap], taps_im[s][tap])

    # inverse with a window and block exponents, from the taps in place
    mask = np.zeros(256, dtype=bool)
    mask[rng.choice(256, 40, replace=False)] = True
    shifts = (2, 0)
    tap_grid = [[[banks[(s, r, c)] for c in range(16)] for r in range(16)] for s in (0, 1)]
    banks = replay(lanes, False, tap_grid, mask, shifts)
    shift = np.array(shifts)[:, None]
    in_re = np.where(mask, taps_re << shift, 0)
    in_im = np.where(mask, taps_im << shift, 0)
    (z_re, z_im), _ = cm.inverse(in_re, in_im)
    for s in (0, 1):
        for n in range(256):
            assert banks[(s, n >> 4, n & 15)] == (z_re[s][n], z_im[s][n])


def test_two_lane_group_has_no_bank_stall():
    # without coefficients: 32 DFTs a lane of 36 cycles, the second lane's
    # start and the last write
    expected = 32 * sc.DFT_CYCLES + sc.DFT_CYCLES // 2 + sc.WRITE_DELAY - 1
    assert sc.group_cycles(2) == expected


def shadow_check(lanes, forward):
    """Replays a direction with coefficients through the RF and checks every
    C read against a copy of the RF that sees only the L and data writes."""
    pool = sc.Pool(lanes)
    issued = [0] * lanes
    reads = []
    data_writes = []

    def issue(cycle, lane, number, line, stage, g, k):
        n = issued[lane]
        issued[lane] += 1
        step, dft = n % 32, n // 32
        where = pool.entry(lane, step, dft)
        columns, merged, stream = sc.pass_kind(forward, number)
        reads.append((cycle + sc.ADDRESS_DELAY, where, sc.exponent(stage, k, line if merged else 0), sc.turn_of(step)))
        if stage < 4:
            for e in sc.entries(stage, g, k):
                data_writes.append((cycle + sc.WRITE_DELAY, (lane, e)))

    sc.transform_group(0, lanes, forward, sc.BankLog(), trace=issue, coefficients=pool)
    writes = sorted([(c, where, ("coef", e)) for c, where, e in pool.loads] + [(c, where, ("data",)) for c, where in data_writes])
    content = {}
    index = 0
    for fetch, where, e, turn in sorted(reads):
        while index < len(writes) and writes[index][0] <= fetch:
            content[writes[index][1]] = writes[index][2]
            index += 1
        held = content.get(where)
        assert held is not None and held[0] == "coef", f"C read at {fetch} of {where} finds {held}"
        assert (held[1] + (64 if turn else 0)) % 256 == e, f"C read at {fetch} of {where}: token {held[1]}, butterfly {e}"
    return pool


@pytest.mark.parametrize("forward", [True, False])
def test_every_c_read_finds_its_twiddle(forward):
    pool = shadow_check(2, forward)
    assert pool.max_wait <= 1


def test_turned_token_is_the_twiddle():
    for e in range(256):
        for inverse in (False, True):
            re, im = (int(v) for v in cm.twiddle(e, inverse))
            turned = (im, -re) if not inverse else (-im, re)
            assert tuple(int(v) for v in cm.twiddle(e + 64, inverse)) == turned


def hold_cases(length):
    """Either lane held for length cycles from every third cycle of a DFT
    period in the middle of a group."""
    for lane in (0, 1):
        for first in range(114, 114 + sc.DFT_CYCLES + 1, 3):
            yield {(lane, cycle) for cycle in range(first, first + length)}


@pytest.mark.parametrize("length", [8, 40])
def test_held_lane_never_stalls_for_good(length):
    base = sc.group_cycles(2, sc.Pool(2))
    for held in hold_cases(length):
        end = sc.transform_group(0, 2, True, sc.BankLog(), coefficients=sc.Pool(2), held=held)
        assert base < end <= base + length + 150


def test_held_lane_stalls_without_the_fallback():
    # entries whose writer issued in the cycle before are not enough
    with pytest.raises(sc.Deadlock):
        for held in hold_cases(40):
            sc.transform_group(0, 2, True, sc.BankLog(), coefficients=sc.Pool(2, fallback=False), held=held)


def test_plan_rule_deadlocks():
    # the first rule of the plan stalls for good at two lanes (review A1)
    with pytest.raises(sc.Deadlock):
        sc.group_cycles(2, sc.PlanRule(2))


def test_shadow_check_sees_a_broken_pool():
    # a pool that keeps tokens past their entry's data must be caught
    class Broken(sc.Pool):
        def drop_landed(self, cycle):
            pass

    original = sc.Pool
    sc.Pool = Broken
    try:
        with pytest.raises(AssertionError, match="C read"):
            shadow_check(2, True)
    finally:
        sc.Pool = original


def test_two_lane_slot_figure():
    total, _ = sc.slot_cycles(2, pool=lambda: sc.Pool(2))
    assert total <= 65000
    with open(CSV) as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    built = {int(row["lanes"]): row for row in rows if row["arrangement"] == sc.BUILT}
    assert int(built[2]["slot"]) == total
