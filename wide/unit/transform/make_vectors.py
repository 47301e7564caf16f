#!/usr/bin/env python3
# Wide-bank transform unit vectors

import argparse
import os
import random
import sys


def words_of(model, samples):
    words = []
    for word in range(len(samples) // 4):
        value = 0
        for slot in range(4):
            value |= model.pack_sample(samples[4 * word + slot]) << (32 * slot)
        words.append(value)
    return words


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:032X}\n")


def random_samples(rng, points, choices=None, low=-32768, high=32767):
    if choices:
        return [(rng.choice(choices), rng.choice(choices)) for _ in range(points)]
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(points)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--model", required=True, help="folder of the reference model")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    arguments = parser.parse_args()
    sys.path.insert(0, arguments.model)
    import prs_model as model

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)
    points = model.POINTS
    cases = [
        ("full-scale random spectrum", random_samples(rng, points)),
        ("extreme values", random_samples(rng, points, choices=[-32768, -32767, 32767, 0, 1, -1])),
        ("small values, many rounding ties", random_samples(rng, points, low=-3, high=3)),
        ("single tone at index 5", [(20000, -12000) if index == 5 else (0, 0) for index in range(points)]),
    ]

    # write both sets in natural order and set B as the model leaves it
    for number, (name, spectrum) in enumerate(cases):
        model.saturation.clear()
        sets = [random_samples(rng, points), list(spectrum)]
        write_words(os.path.join(arguments.directory, f"case{number}_a.hex"), words_of(model, sets[0]))
        write_words(os.path.join(arguments.directory, f"case{number}_b.hex"), words_of(model, sets[1]))
        model.transform_sets(sets)
        expected = words_of(model, sets[1])
        if arguments.corrupt and number == 0:
            expected[333] ^= 1 << 100
        write_words(os.path.join(arguments.directory, f"case{number}_expect.hex"), expected)
        print(f"case {number}: {name}, {model.saturation['transform']} saturated outputs")

    with open(os.path.join(arguments.directory, "cases.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
    for lanes in range(1, 5):
        print(f"LANES {lanes}: {model.transform_cycles(lanes)} cycles expected")


if __name__ == "__main__":
    main()
