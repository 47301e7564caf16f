#!/usr/bin/env python3
# Testbench runs at other lane counts

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLANNED_LANES = 2


def progress(text):
    print(f"lanes: {text}", flush=True)


def transform_cycles(lanes):
    return 10 * (math.ceil(1024 / lanes) + 9)


# Rewrite the cycle field of every report's first word, which the cases hold for two lanes
def adjust_cases(source, target, lanes):
    planned = transform_cycles(PLANNED_LANES)
    wanted = transform_cycles(lanes)
    changed = 0
    for case in sorted(os.listdir(source)):
        case_source = os.path.join(source, case)
        case_target = os.path.join(target, case)
        os.makedirs(case_target)
        for name in os.listdir(case_source):
            if name != "expect.hex":
                shutil.copy(os.path.join(case_source, name), case_target)
        lines = open(os.path.join(case_source, "expect.hex")).read().split()
        first = True
        for index, line in enumerate(lines):
            if not re.fullmatch(r"[0-9a-fA-F]{17}", line):
                raise SystemExit(f"lanes: {case}/expect.hex line {index + 1} is not a 17-digit word: {line!r}")
            word = int(line, 16)
            if first:
                cycles = (word >> 48) & 0xFFFF
                if cycles not in (0, planned):
                    raise SystemExit(f"lanes: {case}/expect.hex line {index + 1} holds {cycles} transform cycles")
                if cycles == planned:
                    word = (word & ~(0xFFFF << 48)) | (wanted << 48)
                    changed += 1
                lines[index] = f"{word:017x}"
            first = bool((word >> 64) & 1)
        with open(os.path.join(case_target, "expect.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return changed


def build(work, lanes, sources):
    top = open(os.path.join(ROOT, "rtl", "prs_engine.sv")).read()
    pattern = f"parameter int LANES = {PLANNED_LANES}"
    if top.count(pattern) != 1:
        raise SystemExit(f"lanes: rtl/prs_engine.sv does not set '{pattern}' exactly once")
    top_copy = os.path.join(work, "prs_engine.sv")
    with open(top_copy, "w") as handle:
        handle.write(top.replace(pattern, f"parameter int LANES = {lanes}"))
    sources = [top_copy if path == "rtl/prs_engine.sv" else os.path.join(ROOT, path) for path in sources]
    objects = os.path.join(work, "verilator")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", f"-I{ROOT}/rtl", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "--top-module", "prs_engine_tb",
               "-Mdir", objects, "-o", "prs_engine_tb"] + sources
    log = open(os.path.join(work, "build.log"), "w")
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        raise SystemExit(f"lanes: Verilator failed, see {work}/build.log")
    make = ["make", "-s", "-C", objects, "-f", "Vprs_engine_tb.mk", "-j", "4", "OPT_FAST=-O0", "OPT_GLOBAL=-O1"]
    if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        raise SystemExit(f"lanes: the C++ build failed, see {work}/build.log")
    return os.path.join(objects, "prs_engine_tb")


def main():
    parser = argparse.ArgumentParser(description="Run the testbench at other lane counts")
    parser.add_argument("lanes", nargs="*", type=int, default=[1, 3, 4])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "lanes"))
    options = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join("tb", "models", name) for name in sorted(os.listdir(os.path.join(ROOT, "tb", "models")))]
    sources += design["files"] + design["bench"]["files"]
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]

    failures = 0
    for lanes in options.lanes:
        if lanes not in (1, 2, 3, 4):
            raise SystemExit(f"lanes: LANES must lie in 1 to 4, not {lanes}")
        work = os.path.join(options.work, str(lanes))
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(os.path.join(work, "tests"))
        changed = adjust_cases(os.path.join(ROOT, "tests", "cases"), os.path.join(work, "tests", "cases"), lanes)
        progress(f"LANES {lanes}: {changed} reports expect {transform_cycles(lanes)} transform cycles")
        progress(f"LANES {lanes}: building")
        binary = build(work, lanes, sources)

        bound = 5800 * 2 / lanes
        for run in runs:
            name = run.lstrip("+").replace(" +", ",")
            log_path = os.path.join(work, re.sub(r"[^A-Za-z0-9_=,]", "_", name) + ".log")
            start = time.time()
            with open(log_path, "w") as log:
                subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + run.split()
                               + [f"+period_ns={period}"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
            text = open(log_path).read()
            verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
            passed = verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts
            figure = re.search(r"^FIGURE transform_cycles (\d+)", text, re.MULTILINE)
            note = ""
            if figure:
                cycles = int(figure.group(1))
                note = f", transform {cycles} cycles against {bound:.0f}"
                if cycles > bound:
                    passed = False
            failures += not passed
            verdict = "PASS" if passed else "FAIL"
            progress(f"LANES {lanes} {name}: {verdict} in {time.time() - start:.1f} s{note}")

    progress(f"{failures} runs failed" if failures else "every run passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
