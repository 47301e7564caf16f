#!/usr/bin/env python3
# Front-end unit vectors for the wide banks

import argparse
import cmath
import importlib.util
import math
import random
from pathlib import Path

model = None
TURN = 1 << 24


def load_model(path):
    specification = importlib.util.spec_from_file_location("prs_model", path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


def write_lines(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def write_config(path, config, extra=()):
    values = [config["hop_count"], config.get("gain", 0)]
    values += [(config["hop_start"] + [0] * 4)[hop] for hop in range(4)]
    values += [(config["hop_length"] + [1] * 4)[hop] for hop in range(4)]
    values += list(extra)
    write_lines(path, values, 8)


# Sample n of a set lies in word n >> 2, slot n & 3. Word w of set s lies in bank 2s + parity(w), row w & 0xFF.
def write_image(path, sets):
    banks = [[0] * 256 for _ in range(4)]
    for set_index in range(2):
        samples = sets[set_index]
        for word in range(512):
            bank = 2 * set_index + (bin(word).count("1") & 1)
            banks[bank][word & 0xFF] = sum(model.pack_sample(samples[4 * word + slot]) << (32 * slot) for slot in range(4))
    write_lines(path, [banks[bank][row] for bank in range(4) for row in range(256)], 32)


def random_sample(rng, full_scale=False):
    if full_scale:
        return rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
    return rng.randint(-32768, 32767), rng.randint(-32768, 32767)


def random_sets(rng):
    return [[random_sample(rng) for _ in range(model.POINTS)] for _ in range(2)]


def random_plan(rng):
    """A valid hop plan, biased to odd boundaries, containment and full-length hops."""
    while True:
        hop_count = rng.randint(1, 4)
        starts = []
        lengths = []
        position = rng.randint(0, 300)
        for hop in range(hop_count):
            style = rng.random()
            if style < 0.3:
                length = 512
            elif style < 0.5:
                length = rng.randint(1, 8)
            else:
                length = rng.randint(2, 512)
            if hop == 0:
                start = position
            else:
                previous_start = starts[-1]
                previous_end = previous_start + lengths[-1] - 1
                choice = rng.random()
                if choice < 0.5:
                    start = rng.randint(max(0, previous_end - 200), previous_end + 1)
                elif choice < 0.7:
                    start = rng.randint(max(0, previous_start - length + 1), previous_start + 2)
                else:
                    start = previous_end + rng.randint(1, 5)
            starts.append(max(0, start))
            lengths.append(length)
        starts += [rng.randint(0, 2047) for _ in range(4 - hop_count)]
        lengths += [rng.randint(1, 512) for _ in range(4 - hop_count)]
        config = {"hop_count": hop_count, "hop_start": starts, "hop_length": lengths}
        if model.plan_valid(config):
            return config


def channel_sets(rng, config, delay, phase):
    """Hops cut from one channel; each hop's copy turned by a known phase and delay."""
    taps = [(rng.randint(0, 40), complex(rng.gauss(0, 1), rng.gauss(0, 1))) for _ in range(4)]
    sets = random_sets(rng)

    def tone(index, hop):
        value = sum(gain * cmath.exp(-2j * math.pi * index * position / model.POINTS) for position, gain in taps)
        value *= cmath.exp(1j * hop * (phase + 2 * math.pi * delay * index / model.POINTS))
        value *= 6000
        value += complex(rng.gauss(0, 60), rng.gauss(0, 60))
        return (max(-32768, min(32767, round(value.real))), max(-32768, min(32767, round(value.imag))))

    for hop in range(config["hop_count"]):
        for index in range(config["hop_start"][hop], model.hop_end(config, hop) + 1):
            sets[model.tone_destination(config, hop, index)][index] = tone(index, hop)
    return sets


# estimator with the loops: occasions of channel tones and full-scale tones

def make_estimator(folder, rng, count):
    state = model.CalibrationState()
    for case in range(count):
        config = random_plan(rng)
        while not any(model.shared_range(config, pair) for pair in range(config["hop_count"] - 1)):
            config = random_plan(rng)
        config["gain"] = rng.choice([0, 1, 3, 31])
        if case == 0:
            config.update(hop_count=4, hop_start=[0, 400, 800, 1200], hop_length=[512, 512, 512, 512], gain=0)
        if case == 1:
            config.update(hop_count=2, hop_start=[100, 101], hop_length=[300, 300])
        sets = channel_sets(rng, config, rng.uniform(-20, 20), rng.uniform(-math.pi, math.pi))
        if case == 2:
            for index in range(model.POINTS):
                sets[0][index] = random_sample(rng, True)
                sets[1][index] = random_sample(rng, True)
        if case == 3:
            for index in range(model.POINTS):
                sets[0][index] = (-32768, -32768)
                sets[1][index] = (-32768, -32768)

        # real tone products of +32768 on even tones, small products between them
        if case == 4:
            for index in range(model.POINTS):
                if index % 2 == 0:
                    sets[0][index] = (-32768, -32768)
                    sets[1][index] = (-32768, -32768)
                else:
                    sets[0][index] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
                    sets[1][index] = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))

        measurements = []
        for pair in range(config["hop_count"] - 1):
            shared = model.shared_range(config, pair)
            if shared is None:
                continue
            phase, slope, center = model.measure_pair(sets, *shared)
            model.calibrate(state, pair, phase, slope, center, config["gain"])
            measurements.append((pair << 64) | (phase << 40) | (slope << 16) | center)
        hop_phase, hop_slope = model.derive(state)

        write_config(folder / f"estimate_{case}_config.hex", config, [len(measurements)])
        write_image(folder / f"estimate_{case}_image.hex", sets)
        write_lines(folder / f"estimate_{case}_measure.hex", measurements or [0], 18)
        final = state.phase + state.slope + state.center + hop_phase[1:] + hop_slope[1:]
        write_lines(folder / f"estimate_{case}_expect.hex", final, 6)
        print(f"estimate case {case}: plan {config['hop_start'][:config['hop_count']]} "
              f"{config['hop_length'][:config['hop_count']]}, {len(measurements)} measurements")
    write_lines(folder / "estimate_cases.hex", [count], 8)


# derotator: random plans and angles, full-scale tones

def make_derotator(folder, rng, count):
    for case in range(count):
        config = random_plan(rng)
        if case == 0:
            config.update(hop_count=4, hop_start=[0, 400, 800, 1200], hop_length=[512, 512, 512, 512])
        sets = random_sets(rng)
        if case == 1:
            config.update(hop_count=4, hop_start=[5, 300, 700, 1500], hop_length=[400, 500, 3, 512])
            for index in range(model.POINTS):
                sets[0][index] = random_sample(rng, True)
        hop_phase = [0] + [rng.randint(0, TURN - 1) for _ in range(3)]
        hop_slope = [0] + [rng.randint(0, TURN - 1) for _ in range(3)]

        # fixed angles of 0, 1/4 and 1/2 turn on tones that round on a tie
        if case == 2:
            config.update(hop_count=4, hop_start=[0, 300, 700, 1200], hop_length=[512, 512, 512, 512])
            hop_phase = [0, 0, TURN >> 2, TURN >> 1]
            hop_slope = [0, 0, 0, 0]
            choices = [-16384, 16384, -16383, 16383, -32768, 32767, -1, 1, 0]
            for index in range(model.POINTS):
                sets[0][index] = (rng.choice(choices), rng.choice(choices))
        write_config(folder / f"derotate_{case}_config.hex", config, hop_phase + hop_slope)
        write_image(folder / f"derotate_{case}_before.hex", sets)
        model.derotate(sets, config, hop_phase, hop_slope)
        write_image(folder / f"derotate_{case}_after.hex", sets)
        print(f"derotate case {case}: plan {config['hop_start'][:config['hop_count']]} "
              f"{config['hop_length'][:config['hop_count']]}")
    write_lines(folder / "derotate_cases.hex", [count], 8)


# ingest: clean and broken streams

def hop_beats(rng, config):
    beats = []
    for hop in range(config["hop_count"]):
        for tone in range(config["hop_length"][hop]):
            i, q = random_sample(rng)
            beats.append([model.pack_sample((i, q)), hop, int(tone == config["hop_length"][hop] - 1)])
    return beats


def break_stream(rng, config, beats, kind):
    position = rng.randrange(len(beats))
    if kind == "hop":
        beats[position][1] = (beats[position][1] + rng.randint(1, 3)) % 4
    elif kind == "both":
        beats[position][1] = (beats[position][1] + rng.randint(1, 3)) % 4
        beats[position][2] = 1 - beats[position][2]
    elif kind == "early":
        beats[position][2] = 1
    else:
        ends = [index for index, beat in enumerate(beats) if beat[2]]
        beats[rng.choice(ends)][2] = 0
    last = config["hop_count"] - 1
    if not any(beat[2] and beat[1] == last for beat in beats[position:]):
        beats.append([0x12345678, last, 1])
    return beats


def make_ingest(folder, rng, count):
    stream = []
    for case in range(count):
        config = random_plan(rng)
        if case == 0:
            config.update(hop_count=4, hop_start=[0, 400, 800, 1200], hop_length=[512, 512, 512, 512])
        if case == 1:
            config.update(hop_count=3, hop_start=[0, 507, 900], hop_length=[507, 400, 3])
        if case == 2:
            config.update(hop_count=3, hop_start=[101, 50, 51], hop_length=[11, 200, 7])
        if case == 4:
            config.update(hop_count=4, hop_start=[1, 2, 3, 6], hop_length=[1, 3, 2, 5])
        if case == 5:
            config.update(hop_count=3, hop_start=[10, 5, 41], hop_length=[21, 36, 5])
        if case == 6:
            config.update(hop_count=4, hop_start=[2044, 2045, 2046, 2047], hop_length=[1, 2, 2, 1])
        assert model.plan_valid(config), config
        beats = hop_beats(rng, config)
        kind = None
        if case == 3:
            kind = "both"
            beats = break_stream(rng, config, beats, kind)
        if case >= 7 and rng.random() < 0.5:
            kind = rng.choice(["hop", "early", "missing", "both"])
            beats = break_stream(rng, config, beats, kind)
        sets = random_sets(rng)
        write_image(folder / f"ingest_{case}_before.hex", sets)
        consumed, failed, status = model.ingest(sets, config, [tuple(beat) for beat in beats])
        beats = beats[:consumed]
        write_image(folder / f"ingest_{case}_after.hex", sets)
        write_config(folder / f"ingest_{case}_config.hex", config, [consumed, int(failed), status or 0])
        stream += beats
        print(f"ingest case {case}: plan {config['hop_start'][:config['hop_count']]} "
              f"{config['hop_length'][:config['hop_count']]}, {consumed} beats, "
              f"{'failed ' + str(status) if failed else 'clean'}{' (' + kind + ')' if kind else ''}")
    write_lines(folder / "ingest_stream.hex", [(tlast << 34) | (tid << 32) | tdata for tdata, tid, tlast in stream], 9)
    write_lines(folder / "ingest_cases.hex", [count], 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--model", default="build/prs_engine_wide/copy/model/prs_model.py")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", default="estimator,derotator,ingest")
    arguments = parser.parse_args()
    global model
    model = load_model(arguments.model)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    units = arguments.units.split(",")
    if "estimator" in units:
        make_estimator(folder, rng, 8)
    if "derotator" in units:
        make_derotator(folder, rng, 4)
    if "ingest" in units:
        make_ingest(folder, rng, 20)


if __name__ == "__main__":
    main()
