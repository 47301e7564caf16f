#!/usr/bin/env python3
# Unit rate check against the low-power revision

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = "compact/rate/rate_tb.sv"
MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x64.sv"]

# Hops 0 and 1 on one range and hops 2 and 3 on another, 512 tones each
RATE_STARTS = [0, 0, 1024, 1024]
RATE_LENGTHS = [512, 512, 512, 512]

FIGURE = re.compile(r"^RATE (\S+) (\S+)$")


def case_writer(model_folder, folder):
    """Write the rate case with the reference model of one copy (run in a process of its own)."""
    sys.path.insert(0, model_folder)
    import numpy as np
    import make_cases
    import prs_model as model
    import stimulus

    config = stimulus.make_config(RATE_STARTS, RATE_LENGTHS, gain=2, noise_start=1024, noise_log2=9, k_noise=0x0A00,
                                  k_peak=0x0800, ir_enable=1)

    # check that the plan is valid and holds the most shared tones
    if not model.plan_valid(config):
        sys.exit("rate case: the plan is not valid")
    shared = 0
    for pair in range(config["hop_count"] - 1):
        shared_tones = model.shared_range(config, pair)
        if shared_tones:
            shared += shared_tones[1] - shared_tones[0] + 1

    # Hops 0 and 2 share no tone, so the tones that hop 1 shares with either lie apart within its 512, and so do
    # those of hop 2. Pairs 0 and 2 can therefore share 512 tones each only with pair 1 sharing none.
    most = 2 * model.MAX_TONES
    print(f"rate case: {shared} shared tones, at most {most} in a valid plan", flush=True)
    if shared != most:
        sys.exit("rate case: the plan does not hold the most shared tones")

    case = make_cases.Case("rate", config, "the most shared tones")
    rng = np.random.default_rng(301)
    response = make_cases.multipath_response(rng, 14000)
    beats = make_cases.channel_beats(config, response, [0.0, 0.23, 0.71, 0.40], [0.0, 0.6, -1.3, 2.1], rng, 150.0)
    case.occasion(beats)
    print(f"rate case: {case.notes[-1]}", flush=True)

    os.makedirs(folder, exist_ok=True)
    make_cases.write_lines(os.path.join(folder, "config.hex"), make_cases.config_lines(config))
    make_cases.write_lines(os.path.join(folder, "input.hex"), [make_cases.input_line(beat) for beat in case.beats])
    make_cases.write_lines(os.path.join(folder, "expect.hex"), [make_cases.expect_line(word) for word in case.outputs])
    return 0


class Level:
    def __init__(self, label, path, work):
        if not os.path.isfile(path):
            raise SystemExit(f"RATE FAIL: no design description {path}")
        with open(path) as handle:
            self.design = json.load(handle)
        self.label = label
        self.path = path
        self.top = self.design["top"]
        self.work = os.path.join(work, label)
        self.files = self.design["files"]
        self.includes = sorted({os.path.dirname(name) for name in self.design.get("inc", [])} |
                               {os.path.dirname(self.files[0])})
        self.model = os.path.dirname(self.design["model"])
        self.cases = self.design["bench"]["data"][0]
        self.period = self.design["clocks"][0]["period_ns"]
        for name in self.files + [self.design["model"]]:
            if not os.path.isfile(name):
                raise SystemExit(f"RATE FAIL: {path} names {name}, which does not exist")

    def sources(self):
        return MODELS + self.files + [BENCH]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return 124
    return result.returncode


def build(level):
    os.makedirs(level.work, exist_ok=True)
    folder = os.path.join(level.work, "verilator")
    log = os.path.join(level.work, "build.log")
    print(f"{level.label}: building {level.top} in {folder}", flush=True)
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--output-split-cfuncs", "1000",
               "--output-groups", "4", f"-DRATE_TOP={level.top}", "--top-module", "rate_tb", "-Mdir", folder,
               "-o", "rate_tb"]
    command += [f"-I{folder_name}" for folder_name in level.includes] + level.sources()
    if run(command, log, 1200) != 0:
        return False
    status = run(["make", "-s", "-C", folder, "-f", "Vrate_tb.mk", "-j", "4", "OPT_FAST=-O0", "OPT_GLOBAL=-O1"],
                 log + ".make", 1800)
    return status == 0


def simulate(level, name, case, simulator):
    log = os.path.join(level.work, f"{name}.log")
    plusargs = [f"+case={case}", f"+period_ns={level.period}"]
    if simulator:
        command = simulator.split() + [f"-I{folder}" for folder in level.includes] + [f"-DRATE_TOP={level.top}",
                                                                                      "--top", "rate_tb"]
        command += level.sources() + plusargs
        timeout = 3600
    else:
        command = [os.path.join(level.work, "verilator", "rate_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"]
        command += plusargs
        timeout = 900
    began = time.time()
    status = run(command, log, timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    passed = status == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in lines
    summary = next((line for line in lines if line.startswith("ERROR")), lines[-1] if lines else "no output")
    print(f"{level.label}: {name} {'ran' if passed else 'FAILED'} in {time.time() - began:.1f} s"
          f"{'' if passed else ': ' + summary}", flush=True)
    return passed, figures


def number(value):
    return f"{value:,.3f}" if value != int(value) or value < 10 else f"{int(value):,}"


def main():
    parser = argparse.ArgumentParser(description="Check that every unit of a level keeps the low-power revision's rate")
    parser.add_argument("design", nargs="?", help="design description of the level's copy, e.g. build/prs_engine_compact/design.json")
    parser.add_argument("--reference", default="build/prs_engine_lp/design.json",
                        help="design description of the low-power revision's copy")
    parser.add_argument("-s", "--simulator", default="", help="simulator command that compiles and runs in one step")
    parser.add_argument("--work", default="build/rate", help="work folder")
    parser.add_argument("--write-case", nargs=2, metavar=("MODEL", "FOLDER"), help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.write_case:
        return case_writer(*arguments.write_case)
    if not arguments.design:
        parser.error("the design description of the level's copy is needed")

    os.chdir(ROOT)
    work = arguments.work + ("_four_state" if arguments.simulator else "")
    levels = [Level("reference", arguments.reference, work), Level("candidate", arguments.design, work)]
    print(f"reference {levels[0].top} ({arguments.reference}), candidate {levels[1].top} ({arguments.design})",
          flush=True)

    # write the rate case from each copy's own model, and take the workload from its own cases
    runs = {}
    for level in levels:
        folder = os.path.abspath(os.path.join(level.work, "case_rate"))
        print(f"{level.label}: writing the rate case with {level.model}", flush=True)
        result = subprocess.run([sys.executable, os.path.abspath(__file__), "--write-case", os.path.abspath(level.model),
                                 folder])
        if result.returncode:
            print(f"RATE FAIL: the rate case of {level.label} could not be written")
            return 1
        workload = os.path.abspath(os.path.join(level.cases, "workload"))
        if not os.path.isfile(os.path.join(workload, "input.hex")):
            print(f"RATE FAIL: {workload} holds no case")
            return 1
        runs[level.label] = [("rate", folder), ("workload", workload)]

    # build and run both levels on both cases
    figures = {}
    for level in levels:
        if not arguments.simulator and not build(level):
            print(f"RATE FAIL: the bench on {level.top} did not build, see {level.work}/build.log")
            return 1
        for name, folder in runs[level.label]:
            passed, values = simulate(level, name, folder, arguments.simulator)
            if not passed:
                print(f"RATE FAIL: {name} on {level.top} did not run through, see {level.work}/{name}.log")
                return 1
            figures[(level.label, name)] = values

    # compare every figure, the candidate's at most the reference's
    slower = []
    print()
    print(f"{'case':<10} {'figure':<26} {levels[0].top:>16} {levels[1].top:>20}  verdict")
    for name in ("rate", "workload"):
        reference = figures[("reference", name)]
        candidate = figures[("candidate", name)]
        if not reference or set(reference) != set(candidate):
            print(f"RATE FAIL: the {name} runs give different figures: {sorted(set(reference) ^ set(candidate))}")
            return 1
        for key in reference:
            verdict = "same" if candidate[key] == reference[key] else (
                "fewer" if candidate[key] < reference[key] else "SLOWER")
            if verdict == "SLOWER":
                slower.append(f"{name} {key} {number(candidate[key])} > {number(reference[key])}")
            print(f"{name:<10} {key:<26} {number(reference[key]):>16} {number(candidate[key]):>20}  {verdict}")
    print()
    shown = figures[("candidate", "workload")].get("occasion_stream", 0)
    print(f"workload occasion, first beat to last word: {number(shown)} cycles on {levels[1].top} "
          f"({number(figures[('reference', 'workload')]['occasion_stream'])} on {levels[0].top})")

    if slower:
        listed = "; ".join(slower[:4]) + ("; ..." if len(slower) > 4 else "")
        print(f"RATE FAIL: {len(slower)} figures slower than on {levels[0].top}: {listed}")
        return 1
    print("RATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
