#!/usr/bin/env python3
# Reference model checks

import argparse
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prs_model as model
import stimulus

LANE_LATENCY = 9
READ_TO_WRITE_LIMIT = 10
RESIDUAL_LIMIT = 2.0 ** -12
QUADRANT_PHASES = (0.1, 0.35, 0.6, 0.85)
FADED_SEEDS = range(40)
LARGE_OFFSET_SEEDS = range(40, 80)
NEAR_HALF_TURN_DELAY = 1000

# Checks that this model is known to fail, with the reason. A listed check that
# passes fails the run, so the list can only shrink.
KNOWN_MISSES = {}


# schedule of the transform

def pass_units(pass_number, passes):
    """Words touched by each issue slot of a pass, in natural order."""
    if pass_number == 10 and passes == 10:
        return [(k,) for k in range(1024)]
    stage = pass_number - 1
    span = 1024 >> stage
    units = []
    for k in range(1024):
        base = (k // span) * 2 * span
        j = k % span
        units.append(((base + j) >> 1, (base + j + span) >> 1))
    return units


def group_size(lanes, grouped):
    if lanes == 3 and grouped:
        return 4
    return 2 if lanes < 4 else 4


def transform_schedule(lanes, grouped=True, latency=None, passes=10):
    """Bank reads and writes of the whole transform, cycle by cycle.

    Reads and writes map a cycle to a list of (bank, word); latencies lists the
    read-to-write edges of every group.
    """
    latency = latency or LANE_LATENCY
    reads = {}
    writes = {}
    latencies = []
    start = 0
    size = group_size(lanes, grouped)
    for pass_number in range(1, passes + 1):
        source = 1 if pass_number % 2 == 1 else 0
        units = pass_units(pass_number, passes)
        last_write = start
        for first in range(0, len(units), size):
            group = range(first, first + size)
            words = sorted({word for unit in group for word in units[unit]})
            read_cycle = start + first // lanes
            write_cycle = start + (first + size - 1) // lanes + latency
            reads.setdefault(read_cycle, []).extend((model.bank_location(source, w)[0], w) for w in words)
            writes.setdefault(write_cycle, []).extend((model.bank_location(1 - source, w)[0], w) for w in words)
            latencies.append(write_cycle - read_cycle)
            last_write = max(last_write, write_cycle)
        start = last_write + 1
    return reads, writes, latencies


def conflicts(accesses):
    count = 0
    for cycle, items in accesses.items():
        banks = [bank for bank, _ in items]
        count += len(banks) - len(set(banks))
    return count


# residual phase after derotation

def continuity_residual(engine, config, tones, pair, delay):
    """Phase, in turns, of hop pair+1 derotated against hop pair over their shared tones,
    and the slope error of the pair's state across half the shared range."""
    hop_phase, hop_slope = model.derive(engine.state)
    low, high = model.shared_range(config, pair)
    start_a = config["hop_start"][pair]
    start_b = config["hop_start"][pair + 1]
    joint = 0
    for index in range(low, high + 1):
        a = tones[pair][index - start_a]
        b = tones[pair + 1][index - start_b]
        theta = model.derotation_angle(hop_phase, hop_slope, pair + 1, index)
        joint += complex(*model.derotate_sample(b, theta)) * complex(*a).conjugate()
    phase = abs(np.angle(joint)) / (2 * np.pi)

    # the hop delay turns hop pair+1 by -delay/2048 turn a tone
    slope_error = model.signed(engine.state.slope[pair] + round(delay * model.TURN / model.POINTS), 24) / model.TURN
    return phase, abs(slope_error) * (high - low) / 2


def multipath(seed, amplitude=16000):
    rng = np.random.default_rng(seed)
    paths = stimulus.random_paths(rng, 6, 4.0, 60.0)
    return stimulus.scale_to(stimulus.channel(paths), amplitude)


def dominant_path():
    return stimulus.scale_to(stimulus.channel([(4.0, 1.0), (9.5, 0.25j), (23.0, -0.15)]), 16000)


def faded_channel(seed):
    """Six Rayleigh paths with the 32-tone overlap laid over the deepest fade between grid
    507 and 1540, the fade 4 to 27 tones into it, and a drawn phase and delay of hop 1,
    1 to 8 taps, or -1024 to 1023 taps for the large-offset seeds."""
    rng = np.random.default_rng(seed)
    paths = stimulus.random_paths(rng, 6, 4.0, 60.0)
    response = stimulus.scale_to(stimulus.channel(paths), 16000)
    fade = 507 + int(np.argmin(np.abs(response[507:1541])))
    low = fade - int(rng.integers(4, 28))
    phase = float(rng.uniform(0.0, 1.0))
    delay = int(rng.integers(1, 9))

    # the slope pass covers a whole turn a tone, so draw any whole-tap delay
    if seed in LARGE_OFFSET_SEEDS:
        delay = int(rng.integers(-1024, 1024))
    return response, [low - 480, low], phase, delay


def faded_channels():
    """Seed and delay of every channel of check j, None for the drawn delay.

    The faded seeds come again at a delay near half a turn a tone, where a rest
    carried without turning adds up instead of cancelling.
    """
    channels = [(seed, None) for seed in list(FADED_SEEDS) + list(LARGE_OFFSET_SEEDS)]
    return channels + [(seed, NEAR_HALF_TURN_DELAY) for seed in FADED_SEEDS]


def exact_residual(config, tones, pair=0):
    """Residual of the same estimator and derotator in floating point, in turns."""
    low, high = model.shared_range(config, pair)
    grid = np.arange(low, high + 1)
    a = np.array([complex(*tones[pair][index - config["hop_start"][pair]]) for index in grid])
    b = np.array([complex(*tones[pair + 1][index - config["hop_start"][pair + 1]]) for index in grid])
    products = b * np.conj(a)
    slope = np.angle(np.sum(products[1:] * np.conj(products[:-1])))
    center = (low + high) >> 1
    phase = np.angle(np.sum(products * np.exp(-1j * slope * (grid - center))))
    derotated = b * np.exp(-1j * (phase + slope * (grid - center)))
    return abs(np.angle(np.sum(derotated * np.conj(a)))) / (2 * np.pi)


def run_two_hops(starts, lengths, phase, delay, gain, seed=None, occasions=1, engine=None, response=None):
    config = stimulus.make_config(starts, lengths, gain=gain, ir_enable=0)
    if response is None:
        response = multipath(seed) if seed is not None else dominant_path()
    tones = stimulus.hop_tones(response, config, [0.0, phase], [0.0, delay])
    engine = engine or model.Engine()
    residuals = []
    for _ in range(occasions):
        engine.run_occasion(config, stimulus.beats_from_tones(tones))
        residuals.append(continuity_residual(engine, config, tones, 0, delay))
    return residuals, engine


# checks

def check_bank_map(report):
    for lanes in range(1, 5):
        reads, writes, _ = transform_schedule(lanes)
        read_conflicts = conflicts(reads)
        write_conflicts = conflicts(writes)
        words = max(len(items) for items in reads.values())
        report(read_conflicts == 0 and write_conflicts == 0,
               f"bank map, LANES {lanes}: {read_conflicts} read and {write_conflicts} write conflicts, up to {words} words a cycle")


def check_derotator_sets(report):
    # one word read every other cycle, written a fixed latency later
    wrong_sets = 0
    meetings = 0
    for latency in range(1, 13):
        reads = {}
        writes = {}
        for word in range(model.WORDS):
            reads.setdefault(2 * word, []).append(model.bank_location(0, word)[0])
            writes.setdefault(2 * word + latency, []).append(model.bank_location(derotator_target_set, word)[0])
        wrong_sets += sum(1 for banks in reads.values() for bank in banks if bank >= 4)
        wrong_sets += sum(1 for banks in writes.values() for bank in banks if bank < 4)
        meetings += sum(len(set(reads.get(cycle, [])) & set(banks)) for cycle, banks in writes.items())
    report(wrong_sets == 0 and meetings == 0,
           f"derotator at write latencies 1 to 12: {wrong_sets} accesses outside read A, write B; {meetings} cycles with a read and a write in one bank")


def check_transform_cycles(report):
    for lanes in range(1, 5):
        reads, writes, latencies = transform_schedule(lanes, passes=transform_passes)
        first = min(reads)
        last = max(writes)
        cycles = last - first + 1
        bound = 5800 * 2 / lanes
        worst = max(latencies)
        formula = model.transform_cycles(lanes)
        report(cycles <= bound and worst <= READ_TO_WRITE_LIMIT and cycles == formula,
               f"transform, LANES {lanes}: {cycles} cycles (formula {formula}, bound {bound:.0f}), read to write {worst} edges (limit {READ_TO_WRITE_LIMIT})")


def check_continuity(report):
    for delay in (1, 8):
        for phase in QUADRANT_PHASES:
            residuals, _ = run_two_hops([0, 480], [512, 512], phase, delay, 0)
            joint, slope = residuals[0]
            report(joint < RESIDUAL_LIMIT and slope < RESIDUAL_LIMIT,
                   f"32 shared tones, phase {phase} turn, delay {delay} taps, GAIN 0: "
                   f"residual {joint * 4096:.3f}, slope error over the range {slope * 4096:.3f} of 2^-12 turn")


def check_timing_offset(report):
    for delay in (12, 8):
        for phase in QUADRANT_PHASES:
            residuals, _ = run_two_hops([0, 256], [512, 512], phase, delay, 0)
            joint, slope = residuals[0]
            report(joint < RESIDUAL_LIMIT and slope < RESIDUAL_LIMIT,
                   f"256 shared tones, phase {phase} turn, delay {delay} taps, GAIN 0: "
                   f"residual {joint * 4096:.3f}, slope error over the range {slope * 4096:.3f} of 2^-12 turn")


def check_faded(report):
    worst = 0.0
    channels = faded_channels()
    for seed, delay in channels:
        response, starts, phase, drawn = faded_channel(seed)
        delay = drawn if delay is None else delay
        residuals, _ = run_two_hops(starts, [512, 512], phase, delay, 0, response=response)
        fixed = residuals[0][0] * 4096
        config = stimulus.make_config(starts, [512, 512])
        tones = stimulus.hop_tones(response, config, [0.0, phase], [0.0, delay])
        exact = exact_residual(config, tones) * 4096
        worst = max(worst, fixed)

        # where exact arithmetic misses the bound, stay within a quarter of it
        good = fixed < 1.0 or (exact >= 1.0 and abs(fixed - exact) <= 0.25)
        report(good, f"seed {seed}, shared tones {starts[1]} to {starts[1] + 31}, phase {phase:.3f} turn, "
                     f"delay {delay} taps, GAIN 0: residual {fixed:.3f} fixed point, {exact:.3f} exact, of 2^-12 turn")
    print(f"  worst residual {worst:.3f} of 2^-12 turn over {len(channels)} channels", flush=True)


def check_wrap(report):
    # centre 1536 for six occasions, then a plan that moves the centre to 1205; the
    # phase at the centre is 0.02 turn, so a loop that smooths at index 0 turns it by half a turn
    phase = 0.77
    residuals, engine = run_two_hops([1100, 1461], [512, 512], phase, 1, 1, occasions=6)
    moved, _ = run_two_hops([900, 1000], [512, 512], phase, 1, 1, occasions=2, engine=engine)
    history = [joint for joint, _ in residuals + moved]

    # GAIN 1 halves the error at the centre each occasion. After the move the slope
    # error left (2^-6 of a tap) times the 331-tone move is allowed for, about 2^-9 turn.
    center_phase = abs(model.signed(round((phase - 1536 / model.POINTS) * model.TURN), 24)) / model.TURN
    limits = [center_phase * 2.0 ** -(n + 1) + 2.0 ** -10 for n in range(len(residuals))]
    limits += [2.0 ** -8] * len(moved)
    good = all(residual <= limit for residual, limit in zip(history, limits))
    text = ", ".join(f"{residual:.4f}" for residual in history)
    report(good, f"c = 1536, GAIN 1, one-tap offset: residual turns over 8 occasions, the last two at c = 1205: {text}")


def check_merge(report):
    for name, (starts, lengths) in stimulus.MERGE_PLANS.items():
        config = stimulus.make_config(starts, lengths)
        assert model.plan_valid(config)
        rng = random.Random(5)
        tones = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(length)] for length in lengths]
        sets = [[(1, 1)] * model.POINTS, [(1, 1)] * model.POINTS]
        model.ingest(sets, config, stimulus.beats_from_tones(tones))
        lost = 0
        for hop, values in enumerate(tones):
            for tone, value in enumerate(values):
                index = starts[hop] + tone
                if sets[model.tone_destination(config, hop, index)][index] != value:
                    lost += 1
        report(lost == 0, f"plan '{name}' {list(zip(starts, lengths))}: {lost} tones lost in ingest")


def stale_run(stale_seed, occasions):
    engine = model.Engine()
    if stale_seed is not None:
        rng = random.Random(stale_seed)
        for set_index in range(2):
            engine.sets[set_index] = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.POINTS)]
    outputs = []
    for config, beats in occasions:
        outputs.append(engine.run_occasion(config, beats))
    return outputs


def check_stale(report):
    occasions = []
    response = multipath(21, 12000)
    for starts, lengths in [([3, 400, 1101], [400, 301, 200]), ([1600, 1200], [301, 500]), stimulus.MERGE_PLANS["overlapping"]]:
        config = stimulus.make_config(starts, lengths, gain=1)
        tones = stimulus.hop_tones(response, config, [0.0, 0.2, 0.45], [0.0, 1.0, -2.0])
        beats = stimulus.beats_from_tones(tones)
        occasions.append((config, beats))

        # a broken occasion leaves part of its hops in the banks
        broken = list(beats[:300]) + [(beats[300][0], 1, 0)] + list(beats[301:])
        occasions.append((config, broken))
    reference = stale_run(None, occasions)
    same = all(stale_run(seed, occasions) == reference for seed in (1, 2, 3))
    report(same, f"outputs of {len(occasions)} occasions equal with zero and with three random stale bank contents")


def check_transform(report):
    rng = np.random.default_rng(31)
    values = rng.integers(-4000, 4000, size=(model.POINTS, 2))
    result = model.transform([(int(i), int(q)) for i, q in values])
    expected = np.fft.ifft(values[:, 0] + 1j * values[:, 1])
    taps = np.array([complex(*model.tap(result, n)) for n in range(model.POINTS)])
    error = np.max(np.abs(taps - expected))
    report(error < 3.0, f"transform against a floating-point IFFT, natural tap order: worst error {error:.2f} LSB")


CHECKS = [
    ("a", "bank conflicts", check_bank_map),
    ("b", "derotator sets", check_derotator_sets),
    ("c", "transform cycles", check_transform_cycles),
    ("d", "phase continuity", check_continuity),
    ("e", "timing offset", check_timing_offset),
    ("f", "loop wrap", check_wrap),
    ("g", "partly covered words", check_merge),
    ("h", "stale bank contents", check_stale),
    ("i", "transform", check_transform),
    ("j", "phase continuity on faded multipath", check_faded),
]


# mutations, each a known fault that one check must catch

derotator_target_set = 1
transform_passes = 10


def mutate_fold(word):
    return word & 3


def mutate_plain_c0(sets, low, high):
    center = (low + high) >> 1
    products = model.tone_products(sets, low, high)
    c1 = [0, 0]
    for offset in range(1, len(products)):
        qr, qi = products[offset]
        pr, pi = products[offset - 1]
        c1[0] += qr * pr + qi * pi
        c1[1] += qi * pr - qr * pi
    c0 = [sum(q[0] for q in products), sum(q[1] for q in products)]
    return model.cordic(*c0), model.cordic(*c1), center


def mutate_swapped_product(a, b):
    return original["tone_product"](b, a)


def mutate_phase_at_zero(state):
    hop_phase = [0] * model.MAX_HOPS
    hop_slope = [0] * model.MAX_HOPS
    for hop in range(1, model.MAX_HOPS):
        hop_phase[hop] = model.wrap(hop_phase[hop - 1] + state.phase[hop - 1])
        hop_slope[hop] = model.wrap(hop_slope[hop - 1] + state.slope[hop - 1])
    return hop_phase, hop_slope


def mutate_smooth_index0(state, pair, phase, slope, center, gain):
    # the loop smooths the phase at grid index 0 and derive() expects it at the centre
    measured = model.wrap(phase - model.signed(slope, 24) * center)
    old = model.wrap(state.phase[pair] - model.signed(state.slope[pair], 24) * state.center[pair])
    error = model.signed(measured - old, 24)
    smoothed = model.wrap(old + (error >> gain))
    error = model.signed(slope - state.slope[pair], 24)
    state.slope[pair] = model.wrap(state.slope[pair] + (error >> gain))
    state.center[pair] = center
    state.phase[pair] = model.wrap(smoothed + model.signed(state.slope[pair], 24) * center)


def mutate_no_rereference(state, pair, phase, slope, center, gain):
    state.center[pair] = center
    original["calibrate"](state, pair, phase, slope, center, gain)


def mutate_whole_words(sets, config, beats):
    # writes whole words, the partner half zero unless the same hop fills it
    tones = 0
    for hop in range(config["hop_count"]):
        start = config["hop_start"][hop]
        indexes = range(start, start + config["hop_length"][hop])
        for index in indexes:
            tdata = beats[tones][0]
            tones += 1
            destination = model.tone_destination(config, hop, index)
            sets[destination][index] = model.unpack_sample(tdata)
            partner = index ^ 1
            if partner not in indexes or model.tone_destination(config, hop, partner) != destination:
                sets[destination][partner] = (0, 0)
    return tones, False, None


def mutate_no_zero(sets, config, hop_phase, hop_slope):
    saved = list(sets[1])
    original["derotate"](sets, config, hop_phase, hop_slope)
    for index in range(model.POINTS):
        if model.owner(config, index) is None:
            sets[1][index] = saved[index]


def mutate_forward_twiddles():
    for k in range(len(model.TWIDDLES)):
        real, imag = model.TWIDDLES[k]
        model.TWIDDLES[k] = (real, max(-32768, min(32767, -imag)))


original = {
    "tone_product": model.tone_product,
    "calibrate": model.calibrate,
    "ingest": model.ingest,
    "derotate": model.derotate,
}


def apply_mutation(name):
    global derotator_target_set, transform_passes, LANE_LATENCY
    if name == "fold_plain":
        model.bank_of = mutate_fold
    elif name == "natural_three_lanes":
        globals()["group_size"] = lambda lanes, grouped: 2 if lanes < 4 else 4
    elif name == "derotate_in_place":
        derotator_target_set = 0
    elif name == "unfused":
        transform_passes = 11
    elif name == "lane_latency_10":
        LANE_LATENCY = 10
    elif name == "plain_c0":
        model.measure_pair = mutate_plain_c0
    elif name == "swapped_product":
        model.tone_product = mutate_swapped_product
    elif name == "phase_at_zero":
        model.derive = mutate_phase_at_zero
    elif name == "smooth_index0":
        model.calibrate = mutate_smooth_index0
    elif name == "no_rereference":
        model.calibrate = mutate_no_rereference
    elif name == "whole_words":
        model.ingest = mutate_whole_words
    elif name == "no_zero":
        model.derotate = mutate_no_zero
    elif name == "forward_twiddles":
        mutate_forward_twiddles()
    else:
        raise SystemExit(f"unknown mutation {name}")


MUTATIONS = [
    "fold_plain", "natural_three_lanes", "derotate_in_place", "unfused", "lane_latency_10",
    "plain_c0", "swapped_product", "phase_at_zero", "smooth_index0", "no_rereference",
    "whole_words", "no_zero", "forward_twiddles",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutate", help="apply a known fault before the checks: " + ", ".join(MUTATIONS))
    parser.add_argument("--only", help="letters of the checks to run, for example adf")
    arguments = parser.parse_args()

    if arguments.mutate:
        print(f"mutation {arguments.mutate} applied")
        apply_mutation(arguments.mutate)

    failures = 0
    misses = 0
    check_failures = 0

    def report(passed, text):
        nonlocal check_failures
        if not passed:
            check_failures += 1
        print(f"  {'PASS' if passed else 'FAIL'}  {text}", flush=True)

    # a stale entry on the list of misses is itself a failure
    letters = [letter for letter, _, _ in CHECKS]
    for letter in sorted(set(KNOWN_MISSES) - set(letters)):
        print(f"  FAIL  known miss ({letter}) names no check")
        failures += 1

    for letter, title, check in CHECKS:
        if arguments.only and letter not in arguments.only:
            continue
        print(f"({letter}) {title}", flush=True)
        check_failures = 0
        completed = True
        try:
            check(report)
        except Exception as error:
            completed = False
            report(False, f"{title} did not complete: {type(error).__name__}: {error}")

        # judge a listed check as a whole, an unlisted or unfinished one by its lines
        if letter not in KNOWN_MISSES or not completed:
            failures += check_failures
        elif check_failures:
            misses += 1
            print(f"  MISS  ({letter}) is a listed miss: {KNOWN_MISSES[letter]}", flush=True)
        else:
            failures += 1
            print(f"  FAIL  ({letter}) is listed as a miss but passed, so take it off the list", flush=True)

    print(f"{failures} failures, {misses} listed misses")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
