#!/usr/bin/env python3
# Testbench runs of the area-recovery revision at other lane counts

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from run_lanes import transform_cycles  # noqa: E402

TOP = "prs_engine_compact"
SHORT_RUNS = "+test=workload,+test=hops,+test=stalls +seed=1"


def progress(text):
    print(f"compact-lanes: {text}", flush=True)


# Derive the copy at one lane count and build its testbench
def build(patched, work, lanes):
    design_path = os.path.join(work, "design.json")
    derived = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "derive_copy.py"), patched,
                              os.path.join(work, "copy"), design_path, "--top", TOP, "--lanes", str(lanes)],
                             cwd=ROOT, capture_output=True, text=True)
    if derived.returncode != 0:
        raise SystemExit(f"compact-lanes: deriving LANES {lanes} failed: {derived.stdout}{derived.stderr}")
    design = json.load(open(design_path))
    models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    sources = models + design["files"] + design["bench"]["files"]
    objects = os.path.join(work, "verilator")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", f"-I{os.path.join(work, 'copy', 'rtl')}", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split-cfuncs", "1000", "--output-groups", "4", "--top-module",
               design["bench"]["top"], "-Mdir", objects, "-o", "bench"] + sources
    with open(os.path.join(work, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"compact-lanes: Verilator failed, see {work}/build.log")
        make = ["make", "-s", "-C", objects, "-f", f"V{design['bench']['top']}.mk", "-j", "4", "OPT_FAST=-O0",
                "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"compact-lanes: the C++ build failed, see {work}/build.log")
    return os.path.join(objects, "bench"), design


def main():
    parser = argparse.ArgumentParser(description="Run the revision's testbench at other lane counts")
    parser.add_argument("patched", help="design description of the patched copy with the area patches")
    parser.add_argument("lanes", nargs="*", type=int, default=[1, 3, 4])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", TOP, "lanes"))
    parser.add_argument("--runs", default=SHORT_RUNS, help="comma-separated plusargs of the short runs, or 'all' "
                        "for every run of the design description")
    parser.add_argument("--timeout", type=int, default=600, help="seconds that one run may take")
    options = parser.parse_args()
    if not os.path.isfile(options.patched):
        raise SystemExit(f"compact-lanes: {options.patched} is missing")

    failures = 0
    for lanes in options.lanes:
        if lanes not in (1, 2, 3, 4):
            raise SystemExit(f"compact-lanes: LANES must lie in 1 to 4, not {lanes}")
        work = os.path.join(options.work, str(lanes))
        os.makedirs(work, exist_ok=True)
        progress(f"LANES {lanes}: deriving and building, reports expect {transform_cycles(lanes)} transform cycles")
        binary, design = build(options.patched, work, lanes)
        period = design["clocks"][0]["period_ns"]
        runs = design["bench"]["plusargs"] if options.runs == "all" else options.runs.split(",")

        # Run each test and judge it by its last verdict and its cycle figure
        for run in runs:
            name = run.lstrip("+").replace(" +", ",")
            log_path = os.path.join(work, re.sub(r"[^A-Za-z0-9_=,]", "_", name) + ".log")
            start = time.time()
            with open(log_path, "w") as log:
                try:
                    subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + run.split()
                                   + [f"+period_ns={period}"], cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                   timeout=options.timeout)
                except subprocess.TimeoutExpired:
                    log.write(f"\ncompact-lanes: timed out after {options.timeout} s\n")
            text = open(log_path).read()
            verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
            passed = verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts
            figure = re.search(r"^FIGURE transform_cycles (\d+)", text, re.MULTILINE)
            note = ""
            if figure:
                cycles = int(figure.group(1))
                note = f", transform {cycles} cycles"
                passed = passed and cycles == transform_cycles(lanes)
            failures += not passed
            progress(f"LANES {lanes} {name}: {'PASS' if passed else 'FAIL'} in {time.time() - start:.1f} s{note}")

    progress(f"{failures} runs failed" if failures else "every run passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
