"""Floating-point reference of the CHEST processing and a channel generator.

The reference runs the segment plan, mirror extension, window rule and
interpolation of the specification with exact DFTs and no rounding or
saturation. The generator makes the received pilots of a slot for a
multipath channel with optional Doppler, noise and a chosen input level.
"""

import numpy as np

import chest_model as cm


# Reference processing

def ls_estimate(cfg, pilots):
    """LS estimates [symbol][m][stream] as complex, from int or complex pilots."""
    pilots = np.asarray(pilots)
    if not np.iscomplexobj(pilots):
        pilots = pilots[..., 0] + 1j * pilots[..., 1]
    signs = []
    for symbol in (0, 1):
        s0, s1 = cm.pilot_signs(cfg, symbol)
        signs.append(s0 - 1j * s1)
    return pilots * np.stack(signs)[:, :, None] / 2


def clean_segment(cfg, points, pilots):
    """Window one segment's extended points [stream][256]; estimates and mask."""
    taps = np.fft.fft(points, axis=-1) / 256
    power = (np.abs(taps) ** 2).sum(axis=0) / 2
    floor = power[64:192].sum() / 128
    mask = cm.window(cfg) & (16 * power > cfg["thresh"] * floor)
    clean = np.fft.ifft(taps * mask, axis=-1) * 256
    return clean[:, :pilots], mask


def weight(cfg, d, cls):
    """Exact interpolation weight (1.0 is 1)."""
    gap = cfg["l1"] - cfg["l0"]
    offset = d - cfg["l0"]
    num = (2 * gap, 2 * offset + gap, 4 * offset)[cls]
    return num / (4 * gap)


def estimate_slot(cfg, pilots, classes=(2, 2)):
    """Float estimates of one slot.

    Returns a dict with "even" and "odd" shaped [data symbol][m][stream]
    (complex), the cleaned "h1" and "h2" [m][stream], the keep masks per
    (symbol, segment) and the Doppler classes for the next slot.
    """
    ls = ls_estimate(cfg, pilots)
    count = cfg["M"]
    h = np.zeros((2, count, 2), dtype=complex)
    masks = []
    for symbol in (0, 1):
        for _, size, first in cfg["segments"]:
            points = ls[symbol, first + cm.mirror_index(size), :].T
            clean, mask = clean_segment(cfg, points, size)
            h[symbol, first:first + size, :] = clean.T
            masks.append(mask)

    a = np.array([[weight(cfg, d, classes[stream]) for stream in (0, 1)]
                  for d in cfg["data_symbols"]])[:, None, :]
    even = h[0][None] + a * (h[1] - h[0])[None]
    odd = even.copy()
    odd[:, :-1] = (even[:, :-1] + even[:, 1:]) / 2

    change = np.abs((h[1] - h[0]).real) + np.abs((h[1] - h[0]).imag)
    size = np.abs(h.real) + np.abs(h.imag)
    dsum = change.sum(axis=0)
    ssum = size.sum(axis=(0, 1))
    new_classes = tuple(0 if dsum[s] * 2 ** cfg["shift_slow"] < ssum[s]
                        else 1 if dsum[s] * 2 ** cfg["shift_med"] < ssum[s]
                        else 2 for s in (0, 1))
    return {"ls": ls, "h1": h[0], "h2": h[1], "even": even, "odd": odd,
            "masks": masks, "classes": new_classes}


# Channel generator

def random_channel(rng, taps=4, max_delay=30.0, doppler=0.0, drift=0.0, streams=2):
    """A multipath channel for each receive stream.

    Delays are in samples of the band (the inverse of its width), the first
    tap at delay 0. doppler is the largest phase step of a tap from one
    symbol to the next (radians), drift a common relative amplitude change
    per symbol.
    """
    delays = np.sort(rng.uniform(0, max_delay, (streams, taps)), axis=1)
    delays[:, 0] = 0.0
    profile = np.exp(-np.arange(taps) / max(taps - 1, 1))
    gains = (rng.normal(size=(streams, taps)) + 1j * rng.normal(size=(streams, taps)))
    gains *= np.sqrt(profile / 2)
    rates = doppler * np.cos(rng.uniform(0, 2 * np.pi, (streams, taps)))
    return {"delays": delays, "gains": gains, "rates": rates, "drift": drift}


def channel_response(channel, nprb, symbols):
    """H [symbol][subcarrier][stream] over the 12 nprb subcarriers of the band.

    We use H = sum of g exp(-j 2 pi f delay). The forward transform of the
    specification then puts a tap of delay t (band samples) at
    k = 256 - 256 t / M, at the top of the tap range, which the window
    covers with WIN_POST.
    """
    width = 12 * nprb
    symbols = np.asarray(symbols, dtype=float)
    carrier = np.arange(width)
    phase = np.exp(-2j * np.pi * carrier[:, None, None] * channel["delays"][None] / width)
    step = np.exp(1j * channel["rates"][None] * symbols[:, None, None])
    amplitude = 1 + channel["drift"] * symbols[:, None, None]
    gains = channel["gains"][None] * step * amplitude
    return np.einsum("kst,lst->lks", phase, gains)


def receive(cfg, channel, level_dbfs, snr_db=None, rng=None):
    """Received pilots of one slot, quantized to 16 bits.

    The level is the RMS of the complex received samples (noise included)
    relative to 32768. Returns (pilots, truth): pilots shaped (2, M, 2, 2)
    and truth with the channel in estimate units at every subcarrier of
    every data symbol, [data symbol][subcarrier][stream].
    """
    dmrs = (cfg["l0"], cfg["l1"])
    response = channel_response(channel, cfg["nprb"], dmrs)
    sent = np.stack([cm.pilot_symbols(cfg, symbol) for symbol in (0, 1)])
    clean = response[:, 0::2, :] * sent[:, :, None]

    signal_power = np.mean(np.abs(clean) ** 2)
    noise_power = 0.0 if snr_db is None else signal_power / 10 ** (snr_db / 10)
    noise = 0
    if noise_power:
        shape = clean.shape
        noise = np.sqrt(noise_power / 2) * (rng.normal(size=shape) + 1j * rng.normal(size=shape))
    scale = 32768 * 10 ** (level_dbfs / 20) / np.sqrt(signal_power + noise_power)
    received = scale * (clean + noise)

    parts = np.stack((received.real, received.imag), axis=-1)
    pilots = np.clip(np.round(parts), -32768, 32767).astype(np.int64)
    data = channel_response(channel, cfg["nprb"], cfg["data_symbols"])
    truth = {"scale": scale, "estimate": data * scale / np.sqrt(2)}
    return pilots, truth
