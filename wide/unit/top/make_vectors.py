#!/usr/bin/env python3
# Search and output unit vectors on the wide banks

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import prs_model as model

ROWS = 256


def taps_to_result(taps):
    result = [(0, 0)] * model.POINTS
    for n, sample in enumerate(taps):
        result[model.bitrev11(n)] = sample
    return result


# Place a natural-layout set in its two banks: sample n in word n >> 2, slot n & 3, word m in bank parity(m), row m & 255.
def place_set(banks, set_index, samples, swap_slots):
    for word in range(len(samples) // 4):
        slots = [model.pack_sample(samples[4 * word + slot]) for slot in range(4)]
        if swap_slots:
            slots[1], slots[2] = slots[2], slots[1]
        bank = 2 * set_index + bin(word).count("1") % 2
        banks[bank][word % ROWS] = sum(value << (32 * slot) for slot, value in enumerate(slots))


# Set A holds noise, which a read of the wrong set shows.
def bank_lines(rng, result, swap_slots):
    banks = [[0] * ROWS for _ in range(4)]
    place_set(banks, 0, [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.POINTS)], False)
    place_set(banks, 1, result, swap_slots)
    return [word for bank in banks for word in bank]


def random_state(rng):
    state = model.CalibrationState()
    state.phase = [rng.randrange(1 << 24) for _ in range(3)]
    state.slope = [rng.randrange(1 << 24) for _ in range(3)]
    state.center = [rng.randrange(1 << 11) for _ in range(3)]
    return state


def noise_taps(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(model.POINTS)]


def search_cases(rng):
    cases = []

    # make a weak early path ahead of a strong peak
    taps = noise_taps(rng, 200)
    taps[700] = (3000, -2500)
    taps[900] = (20000, 15000)
    cases.append(("early path", taps, dict(noise_start=123, noise_log2=8, k_noise=0x0400, k_peak=0x0200)))

    # make every tap alike, so no tap clears the noise threshold
    taps = noise_taps(rng, 1000)
    cases.append(("no path", taps, dict(noise_start=0, noise_log2=11, k_noise=0xFFFF, k_peak=0x1000)))

    # put every strong tap in the upper half
    taps = noise_taps(rng, 50)
    taps[1500] = (-9000, 7000)
    taps[1800] = (30000, -30000)
    cases.append(("upper half", taps, dict(noise_start=2000, noise_log2=6, k_noise=0x0800, k_peak=0x0100)))

    # tie the peak between taps of one word and across quarters
    taps = noise_taps(rng, 100)
    taps[1100] = (12000, -5000)
    taps[100] = (-5000, 12000)
    taps[1200] = (5000, 12000)
    cases.append(("peak tie", taps, dict(noise_start=5, noise_log2=3, k_noise=0x0100, k_peak=0xF000)))
    taps = noise_taps(rng, 100)
    taps[1500] = (8000, 8000)
    taps[1200] = (-8000, -8000)
    cases.append(("peak tie upper", taps, dict(noise_start=1500, noise_log2=0, k_noise=0x0001, k_peak=0xFFFF)))

    # A second-quarter tap read before a tied first-quarter tap of the same half must lose the peak and the first hit.
    taps = noise_taps(rng, 100)
    taps[520] = (9000, 9000)
    taps[30] = (9000, -9000)
    taps[1560] = (-9000, 9000)
    taps[1040] = (9000, 9000)
    cases.append(("quarter tie", taps, dict(noise_start=600, noise_log2=5, k_noise=0x2000, k_peak=0xFFFF)))
    taps = noise_taps(rng, 100)
    taps[1536 + 7] = (7000, 7000)
    taps[1024 + 300] = (-7000, 7000)
    cases.append(("quarter tie upper", taps, dict(noise_start=1800, noise_log2=9, k_noise=0x1000, k_peak=0xFFFF)))

    # put the first hit in the second quarter ahead of a later first-quarter hit
    taps = noise_taps(rng, 100)
    taps[600] = (6000, 0)
    taps[300] = (5000, 0)
    taps[1700] = (30000, 0)
    cases.append(("quarter order", taps, dict(noise_start=1000, noise_log2=10, k_noise=0x0400, k_peak=0x0100)))

    # wrap the neighbours and the noise window
    taps = noise_taps(rng, 300)
    taps[0] = (25000, 1000)
    taps[2047] = (9000, -9000)
    taps[1] = (-4000, 4000)
    taps[2046] = (123, -456)
    cases.append(("wrap", taps, dict(noise_start=2040, noise_log2=4, k_noise=0x0300, k_peak=0x4000)))
    taps = noise_taps(rng, 300)
    taps[511] = (25000, 1000)
    taps[512] = (9000, -9000)
    cases.append(("quarter edge", taps, dict(noise_start=500, noise_log2=7, k_noise=0x0300, k_peak=0x4000)))

    # drive full scale and clamp the window size
    taps = [(-32768, -32768) if n % 7 == 0 else (32767, -32768) for n in range(model.POINTS)]
    taps[333] = (-32768, -32768)
    cases.append(("full scale", taps, dict(noise_start=77, noise_log2=15, k_noise=0xFFFF, k_peak=0xFFFF)))
    taps = [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(model.POINTS)]
    cases.append(("full scale random", taps, dict(noise_start=1999, noise_log2=11, k_noise=0x0100, k_peak=0xFFFF)))

    # leave every tap at zero
    taps = [(0, 0)] * model.POINTS
    cases.append(("zero", taps, dict(noise_start=0, noise_log2=0, k_noise=0, k_peak=0)))

    # zero thresholds find the first nonzero tap
    taps = [(0, 0)] * model.POINTS
    taps[1999] = (0, -1)
    taps[1024] = (1, 0)
    cases.append(("smallest", taps, dict(noise_start=1024, noise_log2=1, k_noise=0, k_peak=0)))
    taps = [(0, 0)] * model.POINTS
    taps[1536] = (0, 1)
    taps[700] = (-1, 0)
    cases.append(("smallest quarter", taps, dict(noise_start=3, noise_log2=2, k_noise=0, k_peak=0)))

    # random mixes
    for _ in range(6):
        taps = noise_taps(rng, rng.choice([10, 300, 3000]))
        for _ in range(rng.randint(0, 5)):
            taps[rng.randrange(model.POINTS)] = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        config = dict(noise_start=rng.randrange(2048), noise_log2=rng.randrange(16),
                      k_noise=rng.randrange(1 << 16), k_peak=rng.randrange(1 << 16))
        cases.append(("random", taps, config))
    return cases


def write_search(directory, rng, corrupt, swap_slots):
    count = 0
    for name, taps, config in search_cases(rng):
        result = taps_to_result(taps)
        found = model.search(result, config)
        write_search_case(directory, count, rng, result, config, found, None, corrupt and count == 0, swap_slots)
        count += 1
    # build only the error report on a failed ingest
    for status in (model.STATUS_BAD_HOP, model.STATUS_BAD_LENGTH):
        taps = noise_taps(rng, 5000)
        result = taps_to_result(taps)
        config = dict(noise_start=rng.randrange(2048), noise_log2=4, k_noise=0x0400, k_peak=0x1000)
        write_search_case(directory, count, rng, result, config, model.failed_search(status), status, False,
                          swap_slots)
        count += 1
    return count


def write_search_case(directory, index, rng, result, config, found, failed_status, corrupt, swap_slots):
    state = random_state(rng)
    occasion = rng.randrange(256)
    cycles = 0 if failed_status is not None else rng.randrange(1 << 16)
    report = model.report_words(found, occasion, cycles, state)
    if corrupt:
        report[1] ^= 1
    header = [
        1 if failed_status is not None else 0,
        failed_status or 0,
        config["noise_start"],
        config["noise_log2"],
        config["k_noise"],
        config["k_peak"],
        rng.randrange(1 << 16) if failed_status is not None else cycles,
        occasion,
    ]
    for pair in range(3):
        header += [state.phase[pair], state.slope[pair], state.center[pair]]
    lines = header + bank_lines(rng, result, swap_slots) + report
    with open(os.path.join(directory, "search_%02d.hex" % index), "w") as handle:
        handle.write("".join("%032x\n" % value for value in lines))


def write_output(directory, rng, corrupt, swap_slots):
    count = 0
    for ir_enable in (0, 1, 1, 1):
        taps = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.POINTS)]
        result = taps_to_result(taps)
        report = [rng.randrange(1 << 64) for _ in range(model.REPORT_WORDS)]
        words = model.output_words(report, result, ir_enable)
        if corrupt and count == 1:
            words[500] = (words[500][0] ^ (1 << 40), words[500][1])
        lines = [ir_enable, len(words)] + report + bank_lines(rng, result, swap_slots)
        lines += [(int(last) << 64) | word for word, last in words]
        with open(os.path.join(directory, "output_%02d.hex" % count), "w") as handle:
            handle.write("".join("%033x\n" % value for value in lines))
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit in the first case of each unit")
    parser.add_argument("--swap-slots", action="store_true", help="store slots 1 and 2 of every set B word swapped")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    rng = random.Random(args.seed)
    searches = write_search(args.directory, rng, args.corrupt, args.swap_slots)
    outputs = write_output(args.directory, rng, args.corrupt, args.swap_slots)
    print("wrote %d search and %d output cases to %s" % (searches, outputs, args.directory))


if __name__ == "__main__":
    main()
