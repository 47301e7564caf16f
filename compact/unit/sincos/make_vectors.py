#!/usr/bin/env python3
# Sine table unit vectors from the reference model

import argparse
import importlib.util
import random
from pathlib import Path

STEPS = 4096


def load_model(path):
    spec = importlib.util.spec_from_file_location("prs_model", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder for the vector files")
    parser.add_argument("--model", required=True, help="reference model, prs_model.py of the level's copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=2048, help="random angles after the two sweeps")
    arguments = parser.parse_args()
    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    turn = model.TURN

    # Sweep every table step in order, with random low bits
    angles = [(step << 12) | rng.randint(0, 4095) for step in range(STEPS)]

    # Sweep them again out of order, with the low bits at both ends
    shuffled = list(range(STEPS))
    rng.shuffle(shuffled)
    angles += [(step << 12) | (0xFFF if position % 2 else 0) for position, step in enumerate(shuffled)]

    # Random angles over the whole turn
    angles += [rng.randrange(turn) for _ in range(arguments.random)]

    # Expected pairs, sine in the upper half
    expect = []
    for angle in angles:
        sine, cosine = model.sincos(angle)
        if not (-32767 <= sine <= 32767 and -32767 <= cosine <= 32767):
            raise SystemExit(f"vectors: the model gives {sine}, {cosine} at {angle:06x}, beyond 16 bits")
        expect.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "angles.hex").write_text("".join(f"{angle:06x}\n" for angle in angles))
    (folder / "expect.hex").write_text("".join(f"{value:08x}\n" for value in expect))
    (folder / "count.txt").write_text(f"{len(angles)}\n")
    print(f"vectors: {len(angles)} angles from {arguments.model}: two sweeps of {STEPS} steps and "
          f"{arguments.random} random, into {folder}")


if __name__ == "__main__":
    main()
