#!/usr/bin/env python3
# Residual by arithmetic part on the faded channels

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import check_model
import prs_model as model
import stimulus

TURN = model.TURN
RELEASED = {
    "product": ("floor", 17),
    "sine": ("truncate", 12),
    "cordic": (22, 23),
    "loop": ("fixed", 0, 1),
    "derotator": ("truncate", 12),
}

# one part changed at a time, then changes together
VARIANTS = [
    ("released", {}),
    ("exact arithmetic throughout", None),
    ("product exact", {"product": ("exact", 0)}),
    ("product rounded, 17 bits", {"product": ("round", 17)}),
    ("product floor, 18 bits", {"product": ("floor", 18)}),
    ("product floor, 19 bits", {"product": ("floor", 19)}),
    ("product floor, 20 bits", {"product": ("floor", 20)}),
    ("product rounded, 18 bits", {"product": ("round", 18)}),
    ("product floor, rest carried", {"product": ("carry", 17)}),
    ("product floor, rest carried, turned in pass 2", {"product": ("turned", 17)}),
    ("product rounded, signed rest carried", {"product": ("carry_round", 17)}),
    ("estimator sine exact", {"sine": ("exact", 0)}),
    ("estimator sine index rounded", {"sine": ("round", 12)}),
    ("estimator sine index 13 bits", {"sine": ("truncate", 13)}),
    ("CORDIC exact, 24-bit result", {"cordic": ("exact", 0)}),
    ("CORDIC 26 iterations", {"cordic": (26, 23)}),
    ("CORDIC 26-bit vectors", {"cordic": (22, 26)}),
    ("loop state in floating point", {"loop": ("exact", 0, 1)}),
    ("loop GAIN 2, settled over 64 occasions", {"loop": ("fixed", 2, 64)}),
    ("derotator sine exact", {"derotator": ("exact", 0)}),
    ("derotator sine index rounded", {"derotator": ("round", 12)}),
    ("derotator sine index 13 bits", {"derotator": ("truncate", 13)}),
    ("both sine indexes rounded", {"sine": ("round", 12), "derotator": ("round", 12)}),
    ("product rounded, both indexes rounded",
     {"product": ("round", 17), "sine": ("round", 12), "derotator": ("round", 12)}),
    ("product rounded 18 bits, both indexes rounded",
     {"product": ("round", 18), "sine": ("round", 12), "derotator": ("round", 12)}),
    ("rest carried, estimator index rounded", {"product": ("carry", 17), "sine": ("round", 12)}),
    ("rest carried, both indexes rounded",
     {"product": ("carry", 17), "sine": ("round", 12), "derotator": ("round", 12)}),
    ("rest turned, both indexes rounded",
     {"product": ("turned", 17), "sine": ("round", 12), "derotator": ("round", 12)}),
]


# parts

def tone_product(a, b, mode, bits):
    product = complex(*b) * complex(*a).conjugate()
    if mode == "exact":
        return product / 65536
    shift = 33 - bits
    real = int(product.real)
    imag = int(product.imag)
    if mode == "round":
        real += 1 << (shift - 1)
        imag += 1 << (shift - 1)
    return complex(real >> shift, imag >> shift)


def carried_products(pairs, bits, turn=0, rounded=False):
    """Products whose dropped low bits are turned by turn quarter turns and carried into the
    next tone's product, as the model does; rounded takes the nearest and carries a signed rest."""
    shift = 33 - bits
    half = (1 << (shift - 1)) if rounded else 0
    rest = 0
    products = []
    limit = 1 << (bits - 2)
    for a, b in pairs:
        product = complex(*b) * complex(*a).conjugate() + rest * 1j ** turn
        real = int(round(product.real)) + half
        imag = int(round(product.imag)) + half
        quotient = complex(real >> shift, imag >> shift)
        rest = complex(real - half, imag - half) - quotient * (1 << shift)
        products.append(complex(quotient.real, max(-limit, min(quotient.imag, limit - 1))))
    return products


def rest_turn(slope):
    """Quarter turns nearest to the slope."""
    return ((slope + (1 << 21)) % TURN) >> 22


def sine_table(bits):
    quarter = 1 << (bits - 2)
    return [math.floor(32767 * math.sin(2 * math.pi * m / (4 * quarter)) + 0.5) for m in range(quarter + 1)]


TABLES = {bits: sine_table(bits) for bits in (12, 13)}


def turn_by(theta, mode, bits):
    """exp(j theta) as the sine table gives it, theta in 2^-24 turn."""
    if mode == "exact":
        return 32767 * np.exp(2j * np.pi * theta / TURN)
    shift = 24 - bits
    if mode == "round":
        theta += 1 << (shift - 1)
    index = (int(math.floor(theta)) % TURN) >> shift
    quarter = 1 << (bits - 2)
    table = TABLES[bits]
    k = index % quarter
    sine, cosine = {
        0: (table[k], table[quarter - k]),
        1: (table[quarter - k], -table[k]),
        2: (-table[k], -table[quarter - k]),
        3: (-table[quarter - k], table[k]),
    }[index // quarter]
    return complex(cosine, sine)


def cordic(value, iterations, bits):
    if iterations == "exact":
        return round(np.angle(value) / (2 * np.pi) * TURN) % TURN
    x = int(value.real)
    y = int(value.imag)
    if x == 0 and y == 0:
        return 0
    angles = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5) for i in range(iterations)]
    limit = 1 << (bits - 1)
    shift = 0
    while not (-limit <= (x >> shift) <= limit - 1 and -limit <= (y >> shift) <= limit - 1):
        shift += 1
    x >>= shift
    y >>= shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, TURN >> 1
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angles[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angles[i]
    return z % TURN


# one channel

def measure(a, b, low, high, parts):
    center = (low + high) >> 1
    pairs = [(a[g], b[g]) for g in range(low, high + 1)]
    if parts["product"][0] in ("carry", "turned"):
        products = carried_products(pairs, parts["product"][1])
    elif parts["product"][0] == "carry_round":
        products = carried_products(pairs, parts["product"][1], rounded=True)
    else:
        products = [tone_product(a[g], b[g], *parts["product"]) for g in range(low, high + 1)]
    exact = parts["product"][0] == "exact"

    # pass 1, slope
    c1 = sum(products[n] * products[n - 1].conjugate() for n in range(1, len(products)))
    if not exact:
        c1 = complex(model.check_accumulator(int(c1.real)), model.check_accumulator(int(c1.imag)))
    slope = cordic(c1, *parts["cordic"])
    if parts["product"][0] == "turned":
        products = carried_products(pairs, parts["product"][1], rest_turn(slope))

    # pass 2, phase at the centre
    c0 = 0
    for offset, product in enumerate(products):
        turn = turn_by(-(slope * (low + offset - center)) % TURN, *parts["sine"])
        if parts["sine"][0] != "exact" and not exact:
            turn = complex(int(turn.real), int(turn.imag))
        c0 += product * turn
    if not exact and parts["sine"][0] != "exact":
        c0 = complex(model.check_accumulator(int(c0.real)), model.check_accumulator(int(c0.imag)))
    phase = cordic(c0, *parts["cordic"])
    return phase, slope, center


def derotate(sample, theta, mode, bits):
    if mode == "exact":
        return complex(*sample) * np.exp(2j * np.pi * theta / TURN)
    if mode == "truncate" and bits == 12:
        return complex(*model.derotate_sample(sample, int(theta) % TURN))
    turn = turn_by(theta, mode, bits)
    i, q = sample
    cosine, sine = int(turn.real), int(turn.imag)
    return complex(model.sat16(model.rhe(i * cosine - q * sine, 15)), model.sat16(model.rhe(i * sine + q * cosine, 15)))


def residual(seed, parts, delay=None):
    """Residual of one faded channel in 2^-12 turn, or the exact estimator's if parts is None."""
    response, starts, phase, drawn = check_model.faded_channel(seed)
    delay = drawn if delay is None else delay
    config = stimulus.make_config(starts, [512, 512])
    tones = stimulus.hop_tones(response, config, [0.0, phase], [0.0, delay])
    if parts is None:
        return check_model.exact_residual(config, tones) * 4096

    a = {starts[0] + n: value for n, value in enumerate(tones[0])}
    b = {starts[1] + n: value for n, value in enumerate(tones[1])}
    low, high = model.shared_range(config, 0)
    phase_m, slope_m, center = measure(a, b, low, high, parts)

    # derotation angle of hop 1 over the shared tones
    mode, gain, occasions = parts["loop"]
    if mode == "exact":
        def angle(g):
            return -(phase_m + slope_m * (g - center))
    else:
        state = model.CalibrationState()
        for _ in range(occasions):
            model.calibrate(state, 0, phase_m, slope_m, center, gain)
        hop_phase, hop_slope = model.derive(state)

        def angle(g):
            return model.derotation_angle(hop_phase, hop_slope, 1, g)

    joint = sum(derotate(b[g], angle(g), *parts["derotator"]) * complex(*a[g]).conjugate() for g in range(low, high + 1))
    return abs(np.angle(joint)) / (2 * np.pi) * 4096


def main():
    parser = argparse.ArgumentParser(description="Residual on the faded channels with one arithmetic part changed at a time")
    parser.add_argument("--only", help="variants whose name contains this text")
    parser.add_argument("--channels", action="store_true", help="print every channel's residual")
    parser.add_argument("--seeds", help="first and last seed plus one, for example 40:440, instead of the check's")
    parser.add_argument("--delay", type=int, help="delay of hop 1 in taps on every channel, instead of the drawn one")
    arguments = parser.parse_args()

    seeds = list(check_model.FADED_SEEDS) + list(check_model.LARGE_OFFSET_SEEDS)
    if arguments.seeds:
        first, end = (int(value) for value in arguments.seeds.split(":"))
        seeds = list(range(first, end))
    print(f"{'variant':48s} {'worst':>6s} {'seed':>4s} {'median':>6s} {'least':>6s} {'over':>4s}")
    for name, change in VARIANTS:
        if arguments.only and arguments.only not in name:
            continue
        parts = None if change is None else {**RELEASED, **change}
        values = [residual(seed, parts, arguments.delay) for seed in seeds]
        worst = int(np.argmax(values))
        over = sum(value >= 1.0 for value in values)
        print(f"{name:48s} {values[worst]:6.3f} {seeds[worst]:4d} {np.median(values):6.3f} {min(values):6.3f} {over:4d}", flush=True)
        if arguments.channels:
            print("    " + " ".join(f"{value:.2f}" for value in values), flush=True)


if __name__ == "__main__":
    main()
