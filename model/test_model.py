# Tests of the bit-exact model, run with pytest from the project root

from fractions import Fraction
import math

import numpy as np
import pytest

import chest_model as cm


def exact_rne(value):
    """Nearest integer to a Fraction, ties to even."""
    floor = math.floor(value)
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2 == 1):
        return floor + 1
    return floor


def serial_gold(c_init, n, offset):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    bits = []
    for step in range(1600 + offset + n):
        if step >= 1600 + offset:
            bits.append(x1[0] ^ x2[0])
        x1 = x1[1:] + [x1[3] ^ x1[0]]
        x2 = x2[1:] + [x2[3] ^ x2[2] ^ x2[1] ^ x2[0]]
    return bits


def full_band(**fields):
    regs = {"enable": 1}
    regs.update(fields)
    return cm.cfg_from_regs(regs)


# Rounding

def test_rne_ties():
    assert cm.rne(5461, 1) == 2730
    assert cm.rne(5463, 1) == 2732
    assert cm.rne(-5461, 1) == -2730
    assert cm.rne(-1, 1) == 0
    assert cm.rne(-3, 1) == -2
    assert cm.rne(3 << 13, 14) == 2
    assert cm.rne(5 << 13, 14) == 2
    assert cm.rne(7 << 13, 14) == 4


def test_rne_against_fractions():
    values = np.arange(-600, 601, dtype=np.int64)
    for shift in range(0, 6):
        got = cm.rne(values, shift)
        want = [exact_rne(Fraction(int(v), 2 ** shift)) for v in values]
        assert got.tolist() == want


def test_sat():
    assert cm.sat(40000) == 32767
    assert cm.sat(-40000) == -32768
    assert cm.sat(np.array([-32769, 32768, 5])).tolist() == [-32768, 32767, 5]


# Interpolation

def test_interpolation_tie_rounds_whole_sum():
    # rounding the product first would give 1 + 2730 = 2731
    assert cm.interpolate(1, 8193, 5461) == 2732


def test_weights_example():
    cfg = full_band()
    assert (cfg["l0"], cfg["l1"]) == (2, 11)
    assert cm.weight(cfg, 5, 2) == 5461
    assert cm.weight(cfg, 13, 2) == 20025


def test_weights_exact():
    for l0_sel in (0, 1):
        for l1_sel in range(5):
            cfg = full_band(l0_sel=l0_sel, l1_sel=l1_sel)
            gap = cfg["l1"] - cfg["l0"]
            for d in cfg["data_symbols"]:
                offset = d - cfg["l0"]
                assert cm.weight(cfg, d, 0) == 8192
                for cls, num in ((1, 2 * offset + gap), (2, 4 * offset)):
                    want = exact_rne(Fraction(num * 4096, gap))
                    assert cm.weight(cfg, d, cls) == want


def test_weight_beyond_two():
    cfg = full_band(l0_sel=1, l1_sel=0)
    assert cm.weight(cfg, 11, 2) == 32768
    assert cm.weight(cfg, 13, 2) == 40960
    assert cm.weight(cfg, 0, 2) == -12288
    # h1 + a (h2 - h1) with a = 2.5
    assert cm.interpolate(100, 300, 40960) == 600


def test_opposite_full_scale():
    h1, h2 = 24576, -24576
    cfg = full_band()
    assert 12 in cfg["data_symbols"] and 13 in cfg["data_symbols"]
    for cls in range(3):
        for d in cfg["data_symbols"]:
            a = cm.weight(cfg, d, cls)
            exact = Fraction(h1) + Fraction(a, 16384) * (h2 - h1)
            want = min(max(exact_rne(exact), -32768), 32767)
            assert cm.interpolate(h1, h2, a) == want
            assert cm.interpolate(np.array([h1]), np.array([h2]), a)[0] == want
    assert cm.interpolate(h1, h2, cm.weight(cfg, 13, 2)) == -32768


# Configuration

def test_reset_values():
    regs = cm.default_regs()
    assert regs["enable"] == 0
    words = {"ctrl": 0, "band": 0x42, "scramble": 0, "dmrs": 0x400,
             "pdp": 0x00200820, "doppler": 0x204}
    assert cm.regs_from_words(words) == regs


def test_clamping():
    cfg = cm.cfg_from_regs({"nprb_div4": 0, "l1_sel": 7, "win_post": 0, "win_pre": 100})
    assert cfg["nprb"] == 264 and cfg["l1"] == 11
    assert cfg["win_post"] == 1 and cfg["win_pre"] == 64
    cfg = cm.cfg_from_regs({"nprb_div4": 67, "win_post": 65})
    assert cfg["nprb_div4"] == 66 and cfg["win_post"] == 64
    cfg = cm.cfg_from_regs({"nprb_div4": 1, "l0_sel": 1, "l1_sel": 0})
    assert (cfg["M"], cfg["l0"], cfg["l1"]) == (24, 3, 7)
    assert cfg["data_symbols"] == [0, 1, 2, 4, 5, 6, 8, 9, 10, 11, 12, 13]
    with pytest.raises(KeyError):
        cm.cfg_from_regs({"nprb": 4})


@pytest.mark.parametrize("nprb, sizes", [
    (264, [40, 36, 40, 36, 40, 36, 36]),
    (100, [40, 36, 24]),
    (44, [40, 4]),
    (4, [4]),
])
def test_segment_plan(nprb, sizes):
    plan = cm.cfg_from_regs({"nprb_div4": nprb // 4})["segments"]
    assert [prbs for prbs, _, _ in plan] == sizes
    first = 0
    for prbs, pilots, start in plan:
        assert pilots == 6 * prbs and start == first
        first += pilots
    assert first == 6 * nprb


# Pilot sequence

@pytest.mark.parametrize("c_init, offset", [(0, 0), (1, 5), (0x2AAAAAAA, 0), (0x7FFFFFFF, 123), (12345, 3000)])
def test_gold_against_serial(c_init, offset):
    assert cm.gold_bits(c_init, 200, offset).tolist() == serial_gold(c_init, 200, offset)


def test_c_init():
    cfg = full_band(n_id=65535, n_scid=1, slot_num=79, l0_sel=1)
    want = (2 ** 17 * (14 * 79 + 3 + 1) * (2 * 65535 + 1) + 2 * 65535 + 1) % 2 ** 31
    assert cm.c_init(cfg, 0) == want
    assert cm.c_init(cfg, 3) == want
    assert cm.c_init(cfg, 1) == cm.c_init(cfg, 11)


def test_pilot_signs_use_start_prb():
    cfg = cm.cfg_from_regs({"nprb_div4": 1, "start_prb": 7, "n_id": 301, "slot_num": 5})
    bits = serial_gold(cm.c_init(cfg, 1), 48, 84)
    s0, s1 = cm.pilot_signs(cfg, 1)
    assert s0.tolist() == [1 - 2 * b for b in bits[0::2]]
    assert s1.tolist() == [1 - 2 * b for b in bits[1::2]]


def test_ls_estimate():
    cfg = cm.cfg_from_regs({"nprb_div4": 1, "start_prb": 3, "n_id": 17})
    rng = np.random.default_rng(7)
    pilots = rng.integers(-32768, 32768, (2, 24, 2, 2))
    pilots[0, 0] = -32768
    _, _, detail = cm.estimate_slot(cfg, pilots)
    for symbol in (0, 1):
        s0, s1 = cm.pilot_signs(cfg, symbol)
        for m in range(24):
            for stream in (0, 1):
                y_re, y_im = (int(v) for v in pilots[symbol, m, stream])
                re = y_re * s0[m] + y_im * s1[m]
                im = y_im * s0[m] - y_re * s1[m]
                want = [cm.sat(exact_rne(Fraction(v, 2))) for v in (re, im)]
                assert detail["ls"][symbol, m, stream].tolist() == want


# Mirror extension

def test_mirror_long_segment():
    index = cm.mirror_index(240)
    assert index[:240].tolist() == list(range(240))
    assert index[240:].tolist() == list(range(239, 223, -1))
    assert cm.mirror_index(128).tolist() == list(range(128)) + list(range(127, -1, -1))


def test_mirror_short_segment():
    index = cm.mirror_index(24)
    period = list(range(24)) + list(range(23, -1, -1))
    assert index.tolist() == (period * 6)[:256]
    assert index[255] == 15


# Transform

def test_twiddles():
    re, im = cm.twiddle(np.arange(256))
    assert (re[0], im[0]) == (16384, 0)
    assert (re[64], im[64]) == (0, -16384)
    assert (re[32], im[32]) == (11585, -11585)
    exact = 16384 * np.exp(-2j * np.pi * np.arange(256) / 256)
    for part in (exact.real, exact.imag):
        assert np.all(np.abs(part - np.floor(part) - 0.5) > 1e-6)
    assert np.all(np.abs(re - exact.real) <= 0.5) and np.all(np.abs(im - exact.imag) <= 0.5)
    conj_re, conj_im = cm.twiddle(np.arange(256), inverse=True)
    assert np.array_equal(conj_re, re) and np.array_equal(conj_im, -im)


def test_butterfly_rounding():
    (x_re, _), (y_re, _) = cm.butterfly(3, 0, 1, 0, 16384, 0)
    assert (x_re, y_re) == (2, 1)
    (x_re, x_im), _ = cm.butterfly(-32768, -32768, -32768, -32768, 16384, 0)
    assert (x_re, x_im) == (-32768, -32768)
    _, (y_re, y_im) = cm.butterfly(32767, 0, -32768, 0, 16384, 0)
    assert (y_re, y_im) == (32767, 0)
    # one tie decided on the whole sum: (1 * 2**14 + 16384 * 2) / 2**15 = 1.5
    (x_re, _), _ = cm.butterfly(1, 0, 2, 0, 16384, 0)
    assert x_re == 2


def test_dft16_against_numpy():
    rng = np.random.default_rng(3)
    re = rng.integers(-16000, 16000, (50, 16))
    im = rng.integers(-16000, 16000, (50, 16))
    out_re, out_im = cm.dft16(re, im)
    want = np.fft.fft(re + 1j * im, axis=-1) / 16
    assert np.max(np.abs(out_re - want.real)) <= 2
    assert np.max(np.abs(out_im - want.imag)) <= 2


def test_forward_against_numpy():
    rng = np.random.default_rng(4)
    re = rng.integers(-20000, 20000, (20, 256))
    im = rng.integers(-20000, 20000, (20, 256))
    (taps_re, taps_im), _ = cm.forward(re, im)
    want = np.fft.fft(re + 1j * im, axis=-1) / 256
    assert np.max(np.abs(taps_re - want.real)) <= 3
    assert np.max(np.abs(taps_im - want.imag)) <= 3


def test_inverse_against_numpy():
    rng = np.random.default_rng(5)
    re = rng.integers(-20000, 20000, (20, 256))
    im = rng.integers(-20000, 20000, (20, 256))
    (points_re, points_im), _ = cm.inverse(re, im)
    want = np.fft.ifft(re + 1j * im, axis=-1)
    assert np.max(np.abs(points_re - want.real)) <= 3
    assert np.max(np.abs(points_im - want.imag)) <= 3


def test_forward_single_tone_layout():
    n = np.arange(256)
    tone = np.exp(2j * np.pi * 37 * n / 256) * 8192
    (taps_re, taps_im), (step_re, _) = cm.forward(np.round(tone.real).astype(np.int64),
                                                  np.round(tone.imag).astype(np.int64))
    assert np.argmax(np.abs(taps_re + 1j * taps_im)) == 37
    assert abs(taps_re[37] - 8192) <= 2
    assert step_re.shape == (16, 16)


# Power-delay profile

def pdp(cfg, taps_re, taps_im):
    taps_re = np.asarray(taps_re, dtype=np.int64)
    taps_im = np.asarray(taps_im, dtype=np.int64)
    power = cm.tap_power(taps_re, taps_im)
    floor = cm.noise_floor(power)
    mask = cm.keep_mask(cfg, power, floor)
    return power, floor, mask, cm.block_exponent(taps_re, taps_im, mask).tolist()


def test_pdp_nothing_kept():
    cfg = full_band()
    power, floor, mask, exponents = pdp(cfg, np.zeros((2, 256)), np.zeros((2, 256)))
    assert floor == 0 and not mask.any() and exponents == [8, 8]


def test_pdp_full_scale_tap():
    cfg = full_band()
    taps_re = np.zeros((2, 256))
    taps_im = np.zeros((2, 256))
    taps_re[0, 0] = -32768
    taps_im[1, 255] = 100
    taps_re[:, 64:192] = 5
    power, floor, mask, exponents = pdp(cfg, taps_re, taps_im)
    assert power[0] == 2 ** 29 and power[100] == 25
    assert floor == 25
    assert mask[0] and mask[255] and mask.sum() == 2
    assert exponents == [0, 8]


def test_pdp_threshold_and_window():
    cfg = full_band(win_post=4, win_pre=2, thresh=0x18)
    taps_re = np.zeros((2, 256), dtype=np.int64)
    taps_im = np.zeros((2, 256), dtype=np.int64)
    taps_re[0, 64:192] = 4
    taps_re[1, 64:192] = 4
    # p = 16 in the middle, F = 16, keep needs 16 p > 24 * 16, so p >= 25
    taps_re[0, 1] = 5
    taps_re[0, 2] = 6
    taps_im[0, 2] = 4
    taps_re[0, 3] = 4
    taps_im[0, 3] = 4
    taps_re[1, 3] = 5
    taps_re[0, 252] = 30000
    taps_re[1, 253] = 8
    taps_re[0, 254] = 16383
    taps_re[1, 255] = -16385
    power, floor, mask, exponents = pdp(cfg, taps_re, taps_im)
    assert floor == 16
    assert power[1] == 12 and power[2] == 26 and power[3] == 28
    # window is taps 0 to 2 and 253 to 255
    assert np.nonzero(mask)[0].tolist() == [2, 253, 254, 255]
    assert exponents == [1, 0]


def test_pdp_rounding():
    cfg = full_band()
    taps_re = np.zeros((2, 256), dtype=np.int64)
    taps_im = np.zeros((2, 256), dtype=np.int64)
    taps_re[0, 0] = 3
    taps_re[0, 1] = 5
    taps_re[0, 2] = 2
    taps_im[0, 2] = 1
    taps_re[1, 2] = 1
    taps_im[1, 2] = 1
    taps_re[0, 64] = 16
    taps_re[0, 65] = 8
    power, floor, _, _ = pdp(cfg, taps_re, taps_im)
    # 4.5 -> 4, 12.5 -> 12, 3.5 -> 4, (128 + 32) / 128 = 1.25 -> 1
    assert power[:3].tolist() == [4, 12, 4]
    assert floor == 1


def test_noise_floor_taps():
    power = np.zeros(256, dtype=np.int64)
    power[63] = 1 << 20
    power[192] = 1 << 20
    power[64] = 64
    power[191] = 128
    # (64 + 128) / 128 = 1.5 -> 2
    assert cm.noise_floor(power) == 2


@pytest.mark.parametrize("peak, exponent", [(1, 8), (127, 8), (128, 7), (16383, 1), (16384, 0),
                                            (32767, 0), (32768, 0)])
def test_block_exponent(peak, exponent):
    taps_re = np.zeros((2, 256), dtype=np.int64)
    taps_im = np.zeros((2, 256), dtype=np.int64)
    taps_im[0, 5] = -peak
    taps_re[1, 6] = 3 * peak
    mask = np.zeros(256, dtype=bool)
    mask[5] = True
    assert cm.block_exponent(taps_re, taps_im, mask).tolist() == [exponent, 8]


# Whole slot

def pilots_for(cfg, channel):
    """Pilots whose LS estimate is exactly channel [symbol][m][stream] (complex ints)."""
    pilots = np.zeros((2, cfg["M"], 2, 2), dtype=np.int64)
    for symbol in (0, 1):
        s0, s1 = cm.pilot_signs(cfg, symbol)
        y = channel[symbol] * (s0 + 1j * s1)[:, None]
        pilots[symbol, ..., 0] = np.round(y.real)
        pilots[symbol, ..., 1] = np.round(y.imag)
    return pilots


def test_constant_channel_is_exact():
    cfg = full_band(n_id=99, slot_num=3)
    channel = np.full((2, cfg["M"], 2), 8000 - 4032j)
    channel[:, :, 1] = -64 + 128j
    beats, classes, detail = cm.estimate_slot(cfg, pilots_for(cfg, channel))
    assert classes == (0, 0)
    assert len(beats) == 12 * cfg["M"]
    want = cm.pack_est_beat((8000, -4032), (8000, -4032), (-64, 128), (-64, 128))
    assert set(beats) == {want}
    assert detail["segments"][0]["exponents"] == (2, 7)


def test_beat_order_and_packing():
    cfg = cm.cfg_from_regs({"nprb_div4": 11, "l0_sel": 1, "l1_sel": 2, "n_id": 5})
    rng = np.random.default_rng(11)
    pilots = rng.integers(-3000, 3000, (2, cfg["M"], 2, 2))
    beats, _, detail = cm.estimate_slot(cfg, pilots, classes=(1, 2))
    even, odd = detail["even"], detail["odd"]
    expected = []
    for _, size, first in cfg["segments"]:
        for symbol in range(12):
            for m in range(first, first + size):
                expected.append(cm.pack_est_beat(even[symbol, m, 0], odd[symbol, m, 0],
                                                 even[symbol, m, 1], odd[symbol, m, 1]))
    assert beats == expected
    assert cm.unpack_est_beat(beats[5]) == tuple(
        tuple(int(v) for v in part) for part in
        (even[0, 5, 0], odd[0, 5, 0], even[0, 5, 1], odd[0, 5, 1]))
    last = cfg["M"] - 1
    assert np.array_equal(odd[:, last], even[:, last])
    m = 239
    want = [exact_rne(Fraction(int(even[4, m, 1, 0]) + int(even[4, m + 1, 1, 0]), 2))]
    assert [odd[4, m, 1, 0]] == want


def test_interpolation_in_slot():
    cfg = full_band(l1_sel=2)
    rng = np.random.default_rng(12)
    pilots = rng.integers(-20000, 20000, (2, cfg["M"], 2, 2))
    _, _, detail = cm.estimate_slot(cfg, pilots, classes=(0, 2))
    h1, h2 = detail["h1"], detail["h2"]
    for row, d in enumerate(cfg["data_symbols"]):
        for stream, cls in ((0, 0), (1, 2)):
            a = cm.weight(cfg, d, cls)
            assert detail["weights"][row, stream] == a
            for m in (0, 700, cfg["M"] - 1):
                for part in (0, 1):
                    exact = Fraction(int(h1[m, stream, part])) + Fraction(a, 16384) * int(
                        h2[m, stream, part] - h1[m, stream, part])
                    want = min(max(exact_rne(exact), -32768), 32767)
                    assert detail["even"][row, m, stream, part] == want


def test_doppler_classes():
    cfg = full_band(shift_slow=4, shift_med=2)
    assert cm.doppler_class(cfg, 0, 1) == 0
    assert cm.doppler_class(cfg, 10, 161) == 0
    assert cm.doppler_class(cfg, 10, 160) == 1
    assert cm.doppler_class(cfg, 10, 41) == 1
    assert cm.doppler_class(cfg, 10, 40) == 2
    assert cm.doppler_class(cfg, 0, 0) == 2


def test_doppler_sums_in_slot():
    cfg = cm.cfg_from_regs({"nprb_div4": 1})
    channel = np.full((2, 24, 2), 4096 + 0j)
    channel[1, :, 0] = 4096 - 2048j
    channel[1, :, 1] = -4096
    _, classes, detail = cm.estimate_slot(cfg, pilots_for(cfg, channel))
    h1, h2 = detail["h1"], detail["h2"]
    for stream in (0, 1):
        d = int(np.abs(h2[:, stream] - h1[:, stream]).sum())
        s = int(np.abs(h1[:, stream]).sum() + np.abs(h2[:, stream]).sum())
        assert (detail["doppler_d"][stream], detail["doppler_s"][stream]) == (d, s)
    assert classes == (1, 2)


# Noise report

def test_noise_register_bound():
    # the largest floor at every pass of the full band still fits 32 bits
    noise, passes = cm.noise_register([2 ** 31] * 14)
    assert (noise, passes) == (3_758_096_384, 14)
    assert noise < 2 ** 32


def test_largest_floor():
    taps = np.full((2, 256), -32768, dtype=np.int64)
    assert cm.noise_floor(cm.tap_power(taps, taps)) == 2 ** 31


def test_noise_register_ties():
    # 4 / 8 -> 0, 12 / 8 -> 2, 20 / 8 -> 2
    assert cm.noise_register([1, 3]) == (0, 2)
    assert cm.noise_register([5, 7]) == (2, 2)
    assert cm.noise_register([9, 11]) == (2, 2)
    # the sum is rounded once, not each floor
    assert cm.noise_register([5, 5, 5, 5]) == (2, 4)


def test_noise_register_against_fractions():
    for total in range(300):
        assert cm.noise_register([total]) == (exact_rne(Fraction(total, 8)), 1)


@pytest.mark.parametrize("nprb_div4, passes", [(66, 14), (25, 6), (11, 4), (1, 2)])
def test_slot_noise(nprb_div4, passes):
    cfg = cm.cfg_from_regs({"nprb_div4": nprb_div4, "n_id": 17})
    rng = np.random.default_rng(13)
    pilots = rng.integers(-8000, 8000, (2, cfg["M"], 2, 2))
    _, _, detail = cm.estimate_slot(cfg, pilots)
    total = 0
    for segment in detail["segments"]:
        square = (segment["taps"].astype(object) ** 2).sum(axis=(0, 2))
        floor = sum(exact_rne(Fraction(int(v), 2)) for v in square[64:192])
        total += exact_rne(Fraction(floor, 128))
    assert cm.slot_noise(detail) == (exact_rne(Fraction(total, 8)), passes)


def test_pilot_beat_packing():
    beat = cm.pack_pilot_beat(-1, 2, -32768, 32767)
    assert beat == 0x7FFF8000_0002FFFF
    assert cm.unpack_pilot_beat(beat) == ((-1, 2), (-32768, 32767))
    pilots = np.array([[[[1, 2], [3, 4]]], [[[5, 6], [7, 8]]]])
    assert cm.pilot_beats(pilots) == [cm.pack_pilot_beat(1, 2, 3, 4), cm.pack_pilot_beat(5, 6, 7, 8)]


def test_rejects_bad_pilots():
    cfg = cm.cfg_from_regs({"nprb_div4": 1})
    with pytest.raises(ValueError):
        cm.estimate_slot(cfg, np.zeros((2, 23, 2, 2), dtype=np.int64))
    with pytest.raises(ValueError):
        cm.estimate_slot(cfg, np.full((2, 24, 2, 2), 32768))
