#!/usr/bin/env python3
# Testbench runs of the derivative with wide banks at other lane counts

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
from run_lanes import transform_cycles  # noqa: E402

MODELS = ["tb/models/ICGx1_ASAP7_75t_R.sv", "wide/models/fakeram_256x128.sv"]


def progress(text):
    print(f"wide-lanes: {text}", flush=True)


# Derive the copy at one lane count and build its testbench
def build(patched, work, lanes):
    design_path = os.path.join(work, "design.json")
    subprocess.run([sys.executable, os.path.join(HERE, "derive_copy.py"), patched, os.path.join(work, "copy"),
                    design_path, "--top", "prs_engine_wide", "--lanes", str(lanes)], check=True,
                   stdout=subprocess.DEVNULL)
    design = json.load(open(design_path))
    sources = MODELS + design["files"] + design["bench"]["files"]
    objects = os.path.join(work, "verilator")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", f"-I{os.path.join(work, 'copy', 'rtl')}", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split-cfuncs", "1000", "--output-groups", "4", "--top-module",
               design["bench"]["top"], "-Mdir", objects, "-o", "bench"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"wide-lanes: Verilator failed, see {work}/build.log")
        make = ["make", "-s", "-C", objects, "-f", f"V{design['bench']['top']}.mk", "-j", "4", "OPT_FAST=-O0",
                "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"wide-lanes: the C++ build failed, see {work}/build.log")
    return os.path.join(objects, "bench"), design


def main():
    parser = argparse.ArgumentParser(description="Run the derivative's testbench at other lane counts")
    parser.add_argument("patched", help="design description of the patched copy with the bank patches")
    parser.add_argument("lanes", nargs="*", type=int, default=[1, 3, 4])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "prs_engine_wide", "lanes"))
    parser.add_argument("--runs", default="+test=workload,+test=hops,+test=stalls +seed=1",
                        help="comma-separated plusargs of the short runs")
    options = parser.parse_args()
    if not os.path.isfile(options.patched):
        raise SystemExit(f"wide-lanes: {options.patched} is missing")

    failures = 0
    for lanes in options.lanes:
        if lanes not in (1, 2, 3, 4):
            raise SystemExit(f"wide-lanes: LANES must lie in 1 to 4, not {lanes}")
        work = os.path.join(options.work, str(lanes))
        os.makedirs(work, exist_ok=True)
        progress(f"LANES {lanes}: deriving and building, reports expect {transform_cycles(lanes)} transform cycles")
        binary, design = build(options.patched, work, lanes)
        period = design["clocks"][0]["period_ns"]
        bound = 5800 * 2 / lanes

        # run each short test and judge it by its last verdict and its cycle figure
        for run in options.runs.split(","):
            name = run.lstrip("+").replace(" +", ",")
            log_path = os.path.join(work, re.sub(r"[^A-Za-z0-9_=,]", "_", name) + ".log")
            start = time.time()
            with open(log_path, "w") as log:
                subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + run.split()
                               + [f"+period_ns={period}"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
            text = open(log_path).read()
            verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
            passed = verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts
            figure = re.search(r"^FIGURE transform_cycles (\d+)", text, re.MULTILINE)
            note = ""
            if figure:
                cycles = int(figure.group(1))
                note = f", transform {cycles} cycles against {bound:.0f}"
                passed = passed and cycles == transform_cycles(lanes)
            failures += not passed
            progress(f"LANES {lanes} {name}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s{note}")

    progress(f"{failures} runs failed" if failures else "every run passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
