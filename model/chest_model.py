"""Bit-exact model of the CHEST datapath.

We follow the arithmetic of the specification on whole arrays: every value
is an exact integer in int64 and each operation is rounded once with rne()
and limited with sat(). estimate_slot() takes the pilots of one slot and
returns the estimate beats in bus order, the Doppler classes for the next
slot and the intermediate results for debugging.
"""

import numpy as np

PATTERN = (40, 36, 40, 36, 40, 36, 36)
SYMBOLS = 14

# Register fields: width and reset value
FIELDS = {
    "enable": (1, 0),
    "nprb_div4": (7, 66),
    "start_prb": (9, 0),
    "n_id": (16, 0),
    "n_scid": (1, 0),
    "l0_sel": (1, 0),
    "l1_sel": (3, 4),
    "slot_num": (7, 0),
    "win_post": (7, 32),
    "win_pre": (7, 8),
    "thresh": (8, 32),
    "shift_slow": (4, 4),
    "shift_med": (4, 2),
}

# Field positions in the register words
WORD_FIELDS = {
    "ctrl": (("enable", 0),),
    "band": (("nprb_div4", 0), ("start_prb", 16)),
    "scramble": (("n_id", 0), ("n_scid", 16)),
    "dmrs": (("l0_sel", 0), ("l1_sel", 8), ("slot_num", 16)),
    "pdp": (("win_post", 0), ("win_pre", 8), ("thresh", 16)),
    "doppler": (("shift_slow", 0), ("shift_med", 8)),
}


# Rounding and saturation

def rne(value, shift):
    """value / 2**shift rounded to nearest, ties to even (ints or int64 arrays)."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + up


def sat(value):
    """Limit to -32768 .. 32767."""
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return min(max(int(value), -32768), 32767)


# Configuration

def default_regs():
    return {name: reset for name, (width, reset) in FIELDS.items()}


def regs_from_words(words):
    """Register fields from register words, e.g. {"band": 0x42, "pdp": ...}."""
    regs = default_regs()
    for register, value in words.items():
        for name, lsb in WORD_FIELDS[register]:
            width = FIELDS[name][0]
            regs[name] = (value >> lsb) & ((1 << width) - 1)
    return regs


def segment_plan(nprb):
    """List of (prb_count, pilots, first_pilot) for a band of nprb PRBs."""
    segments = []
    remaining = nprb
    first = 0
    for size in PATTERN:
        if remaining < size:
            break
        segments.append((size, 6 * size, first))
        first += 6 * size
        remaining -= size
    if remaining > 0:
        segments.append((remaining, 6 * remaining, first))
    return segments


def cfg_from_regs(regs):
    """Clamped configuration with the derived band and slot values."""
    unknown = set(regs) - set(FIELDS)
    if unknown:
        raise KeyError(f"unknown register fields {sorted(unknown)}")
    cfg = default_regs()
    for name, value in regs.items():
        cfg[name] = int(value) & ((1 << FIELDS[name][0]) - 1)

    if cfg["nprb_div4"] == 0 or cfg["nprb_div4"] > 66:
        cfg["nprb_div4"] = 66
    if cfg["l1_sel"] > 4:
        cfg["l1_sel"] = 4
    cfg["win_post"] = min(max(cfg["win_post"], 1), 64)
    cfg["win_pre"] = min(cfg["win_pre"], 64)

    cfg["nprb"] = 4 * cfg["nprb_div4"]
    cfg["M"] = 6 * cfg["nprb"]
    cfg["l0"] = 3 if cfg["l0_sel"] else 2
    cfg["l1"] = 7 + cfg["l1_sel"]
    cfg["data_symbols"] = [d for d in range(SYMBOLS) if d not in (cfg["l0"], cfg["l1"])]
    cfg["segments"] = segment_plan(cfg["nprb"])
    return cfg


# Pilot sequence

def gold_bits(c_init, n, offset=0):
    """Gold sequence bits c(offset) .. c(offset + n - 1)."""
    total = 1600 + offset + n
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    x2[:31] = (c_init >> np.arange(31)) & 1

    # x(n + 31) needs nothing above x(n + 30), so 28 new bits at a time
    for start in range(0, total, 28):
        stop = min(start + 28, total)
        x1[start + 31:stop + 31] = x1[start + 3:stop + 3] ^ x1[start:stop]
        x2[start + 31:stop + 31] = (x2[start + 3:stop + 3] ^ x2[start + 2:stop + 2]
                                    ^ x2[start + 1:stop + 1] ^ x2[start:stop])

    first = 1600 + offset
    return x1[first:first + n] ^ x2[first:first + n]


def dmrs_symbol(cfg, symbol):
    """OFDM symbol number: 0 and 1 select the first or second DMRS symbol."""
    if symbol in (0, 1):
        return cfg["l1"] if symbol else cfg["l0"]
    if not 0 <= symbol < SYMBOLS:
        raise ValueError(f"symbol {symbol} out of range")
    return symbol


def c_init(cfg, symbol):
    line = dmrs_symbol(cfg, symbol)
    n_id = cfg["n_id"]
    value = (2 ** 17 * (14 * cfg["slot_num"] + line + 1) * (2 * n_id + 1)
             + 2 * n_id + cfg["n_scid"])
    return value % 2 ** 31


def pilot_signs(cfg, symbol):
    """(s0, s1) for band pilots m = 0 .. M-1, each +1 or -1."""
    bits = gold_bits(c_init(cfg, symbol), 2 * cfg["M"], 12 * cfg["start_prb"])
    signs = 1 - 2 * bits.astype(np.int64)
    return signs[0::2], signs[1::2]


def pilot_symbols(cfg, symbol):
    """Transmitted pilots r(m) = (s0 + j s1) / sqrt(2)."""
    s0, s1 = pilot_signs(cfg, symbol)
    return (s0 + 1j * s1) / np.sqrt(2)


# Beat packing

def pack_iq(i, q):
    return (int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16)


def unpack_iq(word):
    i = word & 0xFFFF
    q = (word >> 16) & 0xFFFF
    return i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)


def pack_pilot_beat(i0, q0, i1, q1):
    return pack_iq(i0, q0) | (pack_iq(i1, q1) << 32)


def unpack_pilot_beat(beat):
    """((i0, q0), (i1, q1)) of a 64-bit pilot beat."""
    return unpack_iq(beat & 0xFFFFFFFF), unpack_iq(beat >> 32)


def pilot_beats(pilots):
    """The 2M pilot beats of a slot in stream order."""
    flat = np.asarray(pilots).reshape(-1, 2, 2)
    return [pack_pilot_beat(s0[0], s0[1], s1[0], s1[1]) for s0, s1 in flat.tolist()]


def pack_est_beat(even0, odd0, even1, odd1):
    """128-bit estimate beat from four (i, q) pairs."""
    beat = 0
    for lane, (i, q) in enumerate((even0, odd0, even1, odd1)):
        beat |= pack_iq(i, q) << (32 * lane)
    return beat


def unpack_est_beat(beat):
    """(even0, odd0, even1, odd1) of an estimate beat, each (i, q)."""
    return tuple(unpack_iq((beat >> (32 * lane)) & 0xFFFFFFFF) for lane in range(4))


# Transform

_ANGLE = 2 * np.pi * np.arange(256) / 256
TWIDDLE_RE = np.round(16384 * np.cos(_ANGLE)).astype(np.int64)
TWIDDLE_IM = -np.round(16384 * np.sin(_ANGLE)).astype(np.int64)


def twiddle(e, inverse=False):
    """(re, im) of W(e), or of its conjugate for the inverse."""
    e = np.asarray(e) & 255
    if inverse:
        return TWIDDLE_RE[e], -TWIDDLE_IM[e]
    return TWIDDLE_RE[e], TWIDDLE_IM[e]


def butterfly(a_re, a_im, b_re, b_im, c_re, c_im):
    """X and Y of one radix-2 butterfly, each (re, im)."""
    p_re = b_re * c_re - b_im * c_im
    p_im = b_re * c_im + b_im * c_re
    x_re = sat(rne((a_re << 14) + p_re, 15))
    x_im = sat(rne((a_im << 14) + p_im, 15))
    y_re = sat(rne((a_re << 14) - p_re, 15))
    y_im = sat(rne((a_im << 14) - p_im, 15))
    return (x_re, x_im), (y_re, y_im)


def dft16(re, im, k1=0, inverse=False):
    """16-point DFT over the last axis in four radix-2 stages.

    k1 is the row or column index of the merged step (0 for the plain one),
    a scalar or an array over the leading axes.
    """
    k1 = np.asarray(k1, dtype=np.int64)[..., None, None]
    # sub-transform g on axis -2, element k on axis -1
    s_re = np.asarray(re, dtype=np.int64)[..., :, None]
    s_im = np.asarray(im, dtype=np.int64)[..., :, None]
    for stage in range(1, 5):
        length = 1 << stage
        groups = 16 // length
        k = np.arange(length // 2)
        e = ((k1 + 16 * k) << (4 - stage)) & 255
        c_re, c_im = twiddle(e, inverse)
        (x_re, x_im), (y_re, y_im) = butterfly(
            s_re[..., :groups, :], s_im[..., :groups, :],
            s_re[..., groups:, :], s_im[..., groups:, :], c_re, c_im)
        s_re = np.concatenate((x_re, y_re), axis=-1)
        s_im = np.concatenate((x_im, y_im), axis=-1)
    return s_re[..., 0, :], s_im[..., 0, :]


ROWS = np.arange(16)


def forward(re, im):
    """Forward transform of points n (last axis, 256) to taps k.

    Returns the taps in tap order and the array after the column step
    (row k1, column n2).
    """
    shape = re.shape[:-1]
    grid_re = re.reshape(shape + (16, 16))
    grid_im = im.reshape(shape + (16, 16))

    # columns, plain twiddles
    col_re, col_im = dft16(grid_re.swapaxes(-1, -2), grid_im.swapaxes(-1, -2))
    step_re = col_re.swapaxes(-1, -2)
    step_im = col_im.swapaxes(-1, -2)

    # rows, merged twiddles, tap k1 + 16 k2 at row k1, column k2
    row_re, row_im = dft16(step_re, step_im, ROWS)
    taps_re = row_re.swapaxes(-1, -2).reshape(shape + (256,))
    taps_im = row_im.swapaxes(-1, -2).reshape(shape + (256,))
    return (taps_re, taps_im), (step_re, step_im)


def inverse(re, im):
    """Inverse transform of taps k (last axis, 256) to points n.

    Returns the points in point order and the array after the row step
    (row k1, column n2).
    """
    shape = re.shape[:-1]
    grid_re = re.reshape(shape + (16, 16)).swapaxes(-1, -2)
    grid_im = im.reshape(shape + (16, 16)).swapaxes(-1, -2)

    # rows, plain conjugate twiddles
    step_re, step_im = dft16(grid_re, grid_im, 0, inverse=True)

    # columns, merged conjugate twiddles, point 16 n1 + n2 at row n1
    col_re, col_im = dft16(step_re.swapaxes(-1, -2), step_im.swapaxes(-1, -2),
                           ROWS, inverse=True)
    points_re = col_re.swapaxes(-1, -2).reshape(shape + (256,))
    points_im = col_im.swapaxes(-1, -2).reshape(shape + (256,))
    return (points_re, points_im), (step_re, step_im)


# Segment processing

def mirror_index(pilots):
    """Pilot index of each of the 256 extended points."""
    q = np.arange(256) % (2 * pilots)
    return np.where(q < pilots, q, 2 * pilots - 1 - q)


def window(cfg):
    # A path of delay t lands on tap -t mod 256, so the taps after the
    # first path sit at the top of the range.
    k = np.arange(256)
    return (k <= cfg["win_pre"]) | (k >= 257 - cfg["win_post"])


def tap_power(taps_re, taps_im):
    """p[k] from taps shaped (..., stream, 256)."""
    square = taps_re * taps_re + taps_im * taps_im
    return rne(square[..., 0, :] + square[..., 1, :], 1)


def noise_floor(power):
    return rne(power[..., 64:192].sum(axis=-1), 7)


def keep_mask(cfg, power, floor):
    return window(cfg) & (16 * power > cfg["thresh"] * floor[..., None])


def block_exponent(taps_re, taps_im, mask):
    """e_s from taps (..., stream, 256) and the keep mask (..., 256)."""
    peak = np.maximum(np.abs(taps_re), np.abs(taps_im))
    largest = np.where(mask[..., None, :], peak, 0).max(axis=-1)
    exponent = np.zeros(largest.shape, dtype=np.int64)
    # The test holds for every e up to the answer. It holds for none at
    # 32768, which leaves 0.
    for candidate in range(9):
        exponent = np.where((largest << candidate) <= 32767, candidate, exponent)
    return exponent


# Interpolation

def weight(cfg, d, cls):
    """Interpolation weight of data symbol d in a Doppler class, Q2.14."""
    gap = cfg["l1"] - cfg["l0"]
    offset = d - cfg["l0"]
    num = (2 * gap, 2 * offset + gap, 4 * offset)[cls]
    quotient, remainder = divmod(num * 4096, gap)
    if 2 * remainder > gap or (2 * remainder == gap and quotient & 1):
        quotient += 1
    # Late symbols with a short DMRS gap reach 2.0 or more (40960 at most).
    # The weight stays exact; the lane then works on h2 + (1 - a)(h1 - h2).
    return quotient


def interpolate(h1, h2, a):
    """sat(rne(h1 * 2**14 + a * (h2 - h1), 14)) for one part."""
    return sat(rne((h1 << 14) + a * (h2 - h1), 14))


def doppler_class(cfg, dsum, ssum):
    if (dsum << cfg["shift_slow"]) < ssum:
        return 0
    if (dsum << cfg["shift_med"]) < ssum:
        return 1
    return 2


# Noise report

def noise_register(floors):
    """NOISE and PASSES of a slot from the noise floor F of each of its passes."""
    floors = [int(value) for value in floors]
    return rne(sum(floors), 3), len(floors)


def slot_noise(detail):
    """NOISE and PASSES of a slot from the detail that estimate_slot() returns."""
    return noise_register(segment["floor"] for segment in detail["segments"])


# Slot

def estimate_slot(cfg, pilots, classes=(2, 2)):
    """Estimates of one slot.

    pilots: ints shaped (2, M, 2, 2), [DMRS symbol][pilot][stream][I, Q].
    Returns (beats, new_classes, detail). Complex arrays in detail end in [I, Q]:
    "ls" [symbol][m][stream], "h1" and "h2" [m][stream], "weights" [data
    symbol][stream], "even" and "odd" [data symbol][m][stream], and for each
    (symbol, segment) in "segments" the extended "points", "taps" in tap
    order and "inverse" in point order [stream][256], the step arrays
    [stream][row][column], "power", "floor", "mask", "exponents" and "clean".
    """
    pilots = np.asarray(pilots, dtype=np.int64)
    count = cfg["M"]
    if pilots.shape != (2, count, 2, 2):
        raise ValueError(f"pilots shape {pilots.shape}, expected {(2, count, 2, 2)}")
    if pilots.min() < -32768 or pilots.max() > 32767:
        raise ValueError("pilot outside the 16-bit range")

    # LS estimate, [symbol][m][stream]
    signs = [pilot_signs(cfg, symbol) for symbol in (0, 1)]
    s0 = np.stack([sign[0] for sign in signs])[:, :, None]
    s1 = np.stack([sign[1] for sign in signs])[:, :, None]
    y_re = pilots[..., 0]
    y_im = pilots[..., 1]
    ls_re = sat(rne(y_re * s0 + y_im * s1, 1))
    ls_im = sat(rne(y_im * s0 - y_re * s1, 1))

    # mirror extension, [symbol][segment][stream][n]
    segments = cfg["segments"]
    index = np.stack([first + mirror_index(size) for _, size, first in segments])
    ext_re = ls_re[:, index, :].transpose(0, 1, 3, 2)
    ext_im = ls_im[:, index, :].transpose(0, 1, 3, 2)

    # delay domain and window
    (taps_re, taps_im), forward_step = forward(ext_re, ext_im)
    power = tap_power(taps_re, taps_im)
    floor = noise_floor(power)
    mask = keep_mask(cfg, power, floor)
    exponent = block_exponent(taps_re, taps_im, mask)

    kept = mask[:, :, None, :]
    shift = exponent[..., None]
    in_re = np.where(kept, taps_re << shift, 0)
    in_im = np.where(kept, taps_im << shift, 0)
    (z_re, z_im), inverse_step = inverse(in_re, in_im)

    # unload into band order, [symbol][m][stream]
    up = (8 - exponent)[..., None]
    clean_re = sat(z_re << up)
    clean_im = sat(z_im << up)
    h_re = np.zeros((2, count, 2), dtype=np.int64)
    h_im = np.zeros((2, count, 2), dtype=np.int64)
    for number, (_, size, first) in enumerate(segments):
        h_re[:, first:first + size, :] = clean_re[:, number, :, :size].transpose(0, 2, 1)
        h_im[:, first:first + size, :] = clean_im[:, number, :, :size].transpose(0, 2, 1)

    # even subcarriers, [data symbol][m][stream]
    weights = np.array([[weight(cfg, d, classes[stream]) for stream in (0, 1)]
                        for d in cfg["data_symbols"]], dtype=np.int64)
    a = weights[:, None, :]
    even_re = interpolate(h_re[0][None], h_re[1][None], a)
    even_im = interpolate(h_im[0][None], h_im[1][None], a)

    # odd subcarriers
    odd_re = even_re.copy()
    odd_im = even_im.copy()
    odd_re[:, :-1] = rne(even_re[:, :-1] + even_re[:, 1:], 1)
    odd_im[:, :-1] = rne(even_im[:, :-1] + even_im[:, 1:], 1)

    # Doppler classes for the next slot
    dsum = (np.abs(h_re[1] - h_re[0]) + np.abs(h_im[1] - h_im[0])).sum(axis=0)
    ssum = (np.abs(h_re) + np.abs(h_im)).sum(axis=(0, 1))
    new_classes = tuple(doppler_class(cfg, int(dsum[s]), int(ssum[s])) for s in (0, 1))

    # beats: segment, data symbol, pilot
    symbol_index = np.concatenate([np.repeat(np.arange(12), size) for _, size, _ in segments])
    pilot_index = np.concatenate([np.tile(np.arange(first, first + size), 12)
                                  for _, size, first in segments])

    def packed(re, im, stream):
        i = re[symbol_index, pilot_index, stream] & 0xFFFF
        q = im[symbol_index, pilot_index, stream] & 0xFFFF
        return (i | (q << 16)).astype(np.uint64)

    low = packed(even_re, even_im, 0) | (packed(odd_re, odd_im, 0) << np.uint64(32))
    high = packed(even_re, even_im, 1) | (packed(odd_re, odd_im, 1) << np.uint64(32))
    beats = [lo | (hi << 64) for lo, hi in zip(low.tolist(), high.tolist())]

    detail = {
        "signs": (s0[..., 0], s1[..., 0]),
        "ls": np.stack((ls_re, ls_im), axis=-1),
        "segments": [],
        "h1": np.stack((h_re[0], h_im[0]), axis=-1),
        "h2": np.stack((h_re[1], h_im[1]), axis=-1),
        "weights": weights,
        "even": np.stack((even_re, even_im), axis=-1),
        "odd": np.stack((odd_re, odd_im), axis=-1),
        "doppler_d": tuple(int(v) for v in dsum),
        "doppler_s": tuple(int(v) for v in ssum),
        "classes": tuple(classes),
    }
    for symbol in (0, 1):
        for number, (prbs, size, first) in enumerate(segments):
            where = (symbol, number)
            detail["segments"].append({
                "symbol": symbol,
                "index": number,
                "prbs": prbs,
                "pilots": size,
                "first": first,
                "points": np.stack((ext_re[where], ext_im[where]), axis=-1),
                "forward_step": np.stack((forward_step[0][where], forward_step[1][where]), axis=-1),
                "taps": np.stack((taps_re[where], taps_im[where]), axis=-1),
                "power": power[where],
                "floor": int(floor[where]),
                "mask": mask[where],
                "exponents": tuple(int(v) for v in exponent[where]),
                "inverse_step": np.stack((inverse_step[0][where], inverse_step[1][where]), axis=-1),
                "inverse": np.stack((z_re[where], z_im[where]), axis=-1),
                "clean": np.stack((clean_re[where][:, :size], clean_im[where][:, :size]), axis=-1),
            })
    return beats, new_classes, detail
