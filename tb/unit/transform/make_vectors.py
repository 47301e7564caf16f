#!/usr/bin/env python3
# Transform unit vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import prs_model as model


def words_of(samples):
    return [(model.pack_sample(samples[2 * word + 1]) << 32) | model.pack_sample(samples[2 * word])
            for word in range(model.WORDS)]


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:016X}\n")


def random_samples(rng, choices=None, low=-32768, high=32767):
    if choices:
        return [(rng.choice(choices), rng.choice(choices)) for _ in range(model.POINTS)]
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(model.POINTS)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit, to see the bench fail")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)

    cases = [
        ("full-scale random spectrum", random_samples(rng)),
        ("extreme values", random_samples(rng, choices=[-32768, -32767, 32767, 0, 1, -1])),
        ("small values, many rounding ties", random_samples(rng, low=-3, high=3)),
        ("single tone at index 5", [(20000, -12000) if index == 5 else (0, 0) for index in range(model.POINTS)]),
    ]

    for number, (name, spectrum) in enumerate(cases):
        model.saturation.clear()
        sets = [random_samples(rng), list(spectrum)]
        write_words(os.path.join(arguments.directory, f"case{number}_a.hex"), words_of(sets[0]))
        write_words(os.path.join(arguments.directory, f"case{number}_b.hex"), words_of(sets[1]))
        model.transform_sets(sets)
        expected = words_of(sets[1])
        if arguments.corrupt and number == 0:
            expected[333] ^= 1 << 40
        write_words(os.path.join(arguments.directory, f"case{number}_expect.hex"), expected)
        print(f"case {number}: {name}, {model.saturation['transform']} saturated outputs")

    with open(os.path.join(arguments.directory, "cases.txt"), "w") as handle:
        handle.write(f"{len(cases)}\n")
    for lanes in range(1, 5):
        print(f"LANES {lanes}: {model.transform_cycles(lanes)} cycles expected")


if __name__ == "__main__":
    main()
