# Channel and stream stimulus

import numpy as np

from prs_model import POINTS, MAX_HOPS, sat16


def make_config(starts, lengths, gain=0, noise_start=0, noise_log2=11, k_noise=0x0400, k_peak=0x4000, ir_enable=1):
    hop_start = list(starts) + [0] * (MAX_HOPS - len(starts))
    hop_length = list(lengths) + [0] * (MAX_HOPS - len(lengths))
    return {
        "hop_count": len(starts),
        "hop_start": hop_start,
        "hop_length": hop_length,
        "gain": gain,
        "noise_start": noise_start,
        "noise_log2": noise_log2,
        "k_noise": k_noise,
        "k_peak": k_peak,
        "ir_enable": ir_enable,
    }


def channel(paths):
    """Frequency response on the grid of paths given as (tap delay, complex gain)."""
    index = np.arange(POINTS)
    response = np.zeros(POINTS, dtype=complex)
    for delay, gain in paths:
        response += gain * np.exp(-2j * np.pi * index * delay / POINTS)
    return response


def random_paths(rng, count, first_tap, spread):
    delays = np.sort(first_tap + rng.uniform(0, spread, count))
    delays[0] = first_tap
    gains = rng.normal(size=count) + 1j * rng.normal(size=count)
    gains *= np.exp(-np.arange(count) / count)
    gains[0] = abs(gains[0]) + 1.0
    return list(zip(delays, gains))


def scale_to(response, amplitude):
    return response * (amplitude / np.max(np.abs(response)))


def hop_rotation(index, phase_turns, delay_taps):
    return np.exp(2j * np.pi * (phase_turns - delay_taps * index / POINTS))


def hop_tones(response, config, phases, delays, rng=None, noise=0.0):
    """Tones of every hop as (I, Q) integers; hop h is turned by phases[h] and delayed by delays[h] taps."""
    tones = []
    for hop in range(config["hop_count"]):
        index = config["hop_start"][hop] + np.arange(config["hop_length"][hop])
        values = response[index] * hop_rotation(index, phases[hop], delays[hop])
        if noise:
            values = values + noise * (rng.normal(size=len(index)) + 1j * rng.normal(size=len(index)))
        tones.append([(sat16(int(round(v.real))), sat16(int(round(v.imag)))) for v in values])
    return tones


def beats_from_tones(tones):
    beats = []
    for hop, hop_values in enumerate(tones):
        for tone, (i, q) in enumerate(hop_values):
            beats.append((((q & 0xFFFF) << 16) | (i & 0xFFFF), hop, tone == len(hop_values) - 1))
    return beats


# Two hop plans that meet inside one word (the case of partly covered words)
MERGE_PLANS = {
    "abutting": ([0, 507, 1019], [507, 512, 500]),
    "overlapping": ([100, 501, 1001], [511, 512, 400]),
}
