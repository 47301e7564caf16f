#!/usr/bin/env python3
# Whole-engine smoke vectors

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import prs_model as model
import stimulus

PLANS = {
    "one_hop": ([300], [64]),
    "two_hops": ([200, 420], [300, 200]),
    "four_hops": ([0, 480, 960, 1440], [512, 512, 512, 512]),
}


def config_writes(config):
    writes = [
        (0x010, config["hop_count"]),
        (0x014, config["gain"]),
        (0x018, config["noise_log2"] << 16 | config["noise_start"]),
        (0x01C, config["k_noise"]),
        (0x020, config["k_peak"]),
        (0x024, config["ir_enable"]),
    ]
    for hop in range(model.MAX_HOPS):
        writes.append((0x040 + 8 * hop, config["hop_start"][hop]))
        writes.append((0x044 + 8 * hop, config["hop_length"][hop]))
    return writes


def occasion(engine, rng, name, option):
    starts, lengths = PLANS[name]
    config = stimulus.make_config(starts, lengths, gain=1, noise_start=1500, noise_log2=9,
                                  k_noise=0x0800, k_peak=0x2000, ir_enable=0 if option == "noir" else 1)
    assert model.plan_valid(config)
    paths = stimulus.random_paths(rng, 4, 37.0, 60.0)
    response = stimulus.scale_to(stimulus.channel(paths), 12000)
    hop_count = config["hop_count"]
    phases = [0.0] + list(rng.uniform(-0.5, 0.5, hop_count - 1))
    delays = [0.0] + list(rng.uniform(-2.0, 2.0, hop_count - 1))
    tones = stimulus.hop_tones(response, config, phases, delays, rng, noise=20.0)
    beats = stimulus.beats_from_tones(tones)

    # give one early beat a wrong hop number, which fails the ingest
    if option == "badhop":
        tdata, tid, last = beats[5]
        beats[5] = (tdata, (tid + 1) % 4, last)
    words = engine.run_occasion(config, beats)

    # reset the core in the transform, which drops the occasion and clears the model's state
    reset_flag = 0
    if option == "reset":
        engine.reset()
        words = []
        reset_flag = 1 << 64
    lines = [len(config_writes(config))]
    lines += [address << 32 | data for address, data in config_writes(config)]
    lines += [len(beats)]
    lines += [int(last) << 35 | tid << 33 | tdata for tdata, tid, last in beats]
    lines += [reset_flag | len(words)]
    lines += [int(last) << 64 | word for word, last in words]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("occasions", nargs="+", help="plan names; a trailing :noir sends the report alone, :badhop fails the ingest, :reset resets the core in the transform")
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    engine = model.Engine(lanes=2)
    lines = [len(args.occasions)]
    for item in args.occasions:
        name, _, option = item.partition(":")
        lines += occasion(engine, rng, name, option)
    with open(args.output, "w") as handle:
        handle.write("".join("%017x\n" % value for value in lines))
    print("wrote %d occasions (%s) to %s" % (len(args.occasions), " ".join(args.occasions), args.output))


if __name__ == "__main__":
    main()
