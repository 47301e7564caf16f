#!/usr/bin/env python3
# Front-end unit bench runner

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent

BENCHES = {
    "sincos": ["rtl/sincos.sv"],
    "cordic_vector": ["rtl/cordic_vector.sv"],
    "cal_loop": ["rtl/cal_loop.sv"],
    "offset_estimator": ["rtl/sincos.sv", "rtl/cordic_vector.sv", "rtl/cal_loop.sv", "rtl/offset_estimator.sv"],
    "derotator": ["rtl/sincos.sv", "rtl/derotator.sv"],
    "tone_ingest": ["rtl/tone_ingest.sv"],
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-s", "--simulator", help="command that compiles and runs a bench in one step, in place of Verilator")
    parser.add_argument("--build")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("units", nargs="*", default=list(BENCHES))
    arguments = parser.parse_args()
    default_build = ROOT / "build" / ("unit_four_state/front" if arguments.simulator else "unit_front")
    build = Path(arguments.build or default_build).resolve()
    vectors = build / "vectors"

    # vectors from the reference model
    print(f"vectors into {vectors}", flush=True)
    subprocess.run([sys.executable, str(HERE / "make_vectors.py"), str(vectors), "--seed", str(arguments.seed)], check=True)

    failures = []
    for unit in arguments.units:
        began = time.time()
        objects = build / f"obj_{unit}"
        sources = ["rtl/prs_pkg.sv"] + BENCHES[unit] + ["tb/models/fakeram_256x64.sv", str(HERE / "front_banks.sv"), str(HERE / f"tb_{unit}.sv")]
        build_log = build / f"{unit}_build.log"
        run_log = build / f"{unit}_run.log"

        # compile and run in one step, or build with Verilator and then run
        if arguments.simulator:
            print(f"{unit}: compiling and running", flush=True)
            command = shlex.split(arguments.simulator) + ["-Irtl", "--top", f"tb_{unit}"] + sources + [f"+vectors={vectors}"]
            code = run(command, run_log)
        else:
            print(f"{unit}: building", flush=True)
            command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Irtl", "--top-module", f"tb_{unit}",
                       "-Mdir", str(objects), "-o", f"tb_{unit}"] + sources
            if run(command, build_log) != 0:
                print(f"{unit}: BUILD FAILED, see {build_log}")
                failures.append(unit)
                continue
            print(f"{unit}: running", flush=True)
            code = run([str(objects / f"tb_{unit}"), f"+vectors={vectors}"], run_log)
        lines = run_log.read_text().splitlines()
        for line in lines:
            if not line.startswith("- "):
                print(f"  {line}")
        passed = code == 0 and any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)
        print(f"{unit}: {'PASS' if passed else 'FAIL'} in {time.time() - began:.1f} s", flush=True)
        if not passed:
            failures.append(unit)

    if failures:
        print(f"FAILED: {' '.join(failures)}")
        return 1
    print("all front-end unit benches passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
