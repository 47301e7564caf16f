#!/usr/bin/env python3
# Front-end unit vectors from the reference model

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
import prs_model as model  # noqa: E402

TURN = model.TURN


def write_lines(path, values, digits):
    path.write_text("".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values))


def write_config(path, config, extra=()):
    values = [config["hop_count"], config.get("gain", 0)]
    values += [(config["hop_start"] + [0] * 4)[hop] for hop in range(4)]
    values += [(config["hop_length"] + [1] * 4)[hop] for hop in range(4)]
    values += list(extra)
    write_lines(path, values, 8)


def write_image(path, sets):
    banks = model.bank_image(sets)
    write_lines(path, [banks[bank][row] for bank in range(8) for row in range(256)], 16)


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


# sincos: every table index, then random angles

def make_sincos(folder, rng):
    angles = [(index << 12) | rng.randint(0, 4095) for index in range(4096)]
    angles += [rng.randint(0, TURN - 1) for _ in range(2048)]
    expect = []
    for angle in angles:
        sine, cosine = model.sincos(angle)
        expect.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    write_lines(folder / "sincos_angle.hex", angles, 6)
    write_lines(folder / "sincos_expect.hex", expect, 8)
    print(f"sincos: {len(angles)} angles")


# cordic: corners, every quadrant, all magnitudes

def make_cordic(folder, rng):
    limit = 1 << 41
    pairs = [(0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (limit - 1, limit - 1), (-limit, -limit),
             (-limit, 0), (0, -limit), (limit - 1, -limit), ((1 << 22) - 1, -(1 << 22)), (-(1 << 22), 0),
             (-(1 << 22) - 1, 5), (1 << 22, 0)]
    for _ in range(3000):
        bits = rng.randint(1, 42)
        magnitude = 1 << (bits - 1)
        angle = rng.random() * 2 * math.pi
        radius = rng.randint(magnitude // 2, magnitude)
        x = max(-limit, min(limit - 1, round(radius * math.cos(angle))))
        y = max(-limit, min(limit - 1, round(radius * math.sin(angle))))
        pairs.append((x, y))
    lines = []
    for x, y in pairs:
        angle = model.cordic(x, y)
        lines.append(((x & ((1 << 44) - 1)) << 68) | ((y & ((1 << 44) - 1)) << 24) | angle)
    write_lines(folder / "cordic.hex", lines, 28)
    print(f"cordic: {len(pairs)} vectors")


# cal_loop: random measurements and derives

def make_cal_loop(folder, rng):
    state = model.CalibrationState()
    operations = []
    expect = []
    for _ in range(600):
        if rng.random() < 0.15:
            hop_phase, hop_slope = model.derive(state)
            operations.append(1 << 100)
            values = hop_phase[1:] + hop_slope[1:]
        else:
            pair = rng.randint(0, 2)
            gain = rng.choice([0, 0, 1, 2, 3, 5, 8, 12, 23, 24, 31])
            phase = rng.randint(0, TURN - 1)
            slope = rng.choice([rng.randint(0, TURN - 1), rng.randint(0, 4000), TURN - rng.randint(1, 4000)])
            center = rng.choice([state.center[pair], rng.randint(0, 2047)])
            model.calibrate(state, pair, phase, slope, center, gain)
            operations.append((gain << 88) | (pair << 80) | (phase << 56) | (slope << 32) | center)
            values = state.phase + state.slope
        values += state.center
        expect.append(sum(value << (24 * slot) for slot, value in enumerate(values)))
    write_lines(folder / "cal_operation.hex", operations, 26)
    write_lines(folder / "cal_expect.hex", expect, 54)
    print(f"cal_loop: {len(operations)} operations")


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
        beats = hop_beats(rng, config)
        kind = None
        if case == 3:
            kind = "both"
            beats = break_stream(rng, config, beats, kind)
        if case >= 4 and rng.random() < 0.5:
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
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", default="sincos,cordic,cal_loop,estimator,derotator,ingest")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    units = arguments.units.split(",")
    if "sincos" in units:
        make_sincos(folder, rng)
    if "cordic" in units:
        make_cordic(folder, rng)
    if "cal_loop" in units:
        make_cal_loop(folder, rng)
    if "estimator" in units:
        make_estimator(folder, rng, 8)
    if "derotator" in units:
        make_derotator(folder, rng, 4)
    if "ingest" in units:
        make_ingest(folder, rng, 16)


if __name__ == "__main__":
    main()
