#!/usr/bin/env python3
# Front-end unit bench runner for the wide banks

import argparse
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
PROJECT = HERE.parents[2]

BENCHES = {
    "tone_ingest": ["tone_ingest.sv"],
    "offset_estimator": ["sincos.sv", "cordic_vector.sv", "cal_loop.sv", "offset_estimator.sv"],
    "derotator": ["sincos.sv", "derotator.sv"],
}


# Read a variable of the tool make include, with the variables it refers to expanded.
def make_variable(name):
    values = {}
    for line in (PROJECT / "tools" / "tools.mk").read_text().splitlines():
        match = re.match(r"^([A-Z_]+)\s*=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    value = values[name]
    while "$(" in value:
        value = re.sub(r"\$\((\w+)\)", lambda found: values.get(found.group(1), ""), value)
    return value


def run(command, log, folder):
    try:
        with open(log, "w") as handle:
            return subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log, "a") as handle:
            handle.write(f"BENCH FAIL: {error}\n")
        return 1


def verdict(code, log):
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    for line in lines:
        if line.startswith(("  ", "tone_ingest:", "offset_estimator:", "derotator:", "BENCH", "%Error", "Error")):
            print(f"    {line}")
    return code == 0 and any(line.strip() == "BENCH PASS" for line in lines) and not any("BENCH FAIL" in line for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", nargs="?", default="build/prs_engine_wide/copy/rtl")
    parser.add_argument("--ram", default=str(PROJECT / "wide" / "models" / "fakeram_256x128.sv"))
    parser.add_argument("--model", help="reference model, by default model/prs_model.py beside the RTL folder")
    parser.add_argument("--build", default="build/wide_unit/front")
    parser.add_argument("--four-state", help="command that compiles and runs a bench in one step in four states")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", default=",".join(BENCHES))
    arguments = parser.parse_args()
    rtl = Path(arguments.rtl).resolve()
    ram = Path(arguments.ram).resolve()
    model = Path(arguments.model or rtl.parent / "model" / "prs_model.py")
    if not model.exists():
        sys.exit(f"units: reference model {model} is missing")
    four_state = shlex.split(arguments.four_state or make_variable("UNIT_SIM"))
    build = Path(arguments.build).resolve()
    vectors = build / "vectors"
    build.mkdir(parents=True, exist_ok=True)

    # vectors from the reference model
    print(f"RTL {rtl}, bank model {ram}, reference model {model}", flush=True)
    print(f"vectors into {vectors}", flush=True)
    subprocess.run([sys.executable, str(HERE / "make_vectors.py"), str(vectors), "--model", str(model),
                    "--seed", str(arguments.seed)], check=True)

    failures = []
    for unit in arguments.units.split(","):
        sources = [str(rtl / "prs_pkg.sv")] + [str(rtl / name) for name in BENCHES[unit]]
        sources += [str(ram), str(HERE / "front_banks.sv"), str(HERE / f"tb_{unit}.sv")]
        missing = [source for source in sources if not Path(source).exists()]
        if missing:
            print(f"{unit}: missing {' '.join(missing)}")
            failures += [f"{unit} (both)"]
            continue

        # build with Verilator, then run
        began = time.time()
        objects = build / f"obj_{unit}"
        build_log = build / f"{unit}_verilator_build.log"
        run_log = build / f"{unit}_verilator_run.log"
        print(f"{unit}: building in Verilator", flush=True)
        command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", f"-I{rtl}", "--top-module", f"tb_{unit}",
                   "-Mdir", str(objects), "-o", f"tb_{unit}"] + sources
        if shutil.which("verilator") is None or run(command, build_log, build) != 0:
            print(f"{unit}: Verilator BUILD FAILED, see {build_log}")
            failures.append(f"{unit} (Verilator)")
        else:
            print(f"{unit}: running in Verilator", flush=True)
            code = run([str(objects / f"tb_{unit}"), f"+vectors={vectors}"], run_log, build)
            passed = verdict(code, run_log)
            print(f"{unit}: Verilator {'PASS' if passed else 'FAIL'} in {time.time() - began:.1f} s", flush=True)
            if not passed:
                failures.append(f"{unit} (Verilator)")

        # compile and run in one step in four states
        began = time.time()
        folder = build / f"four_state_{unit}"
        folder.mkdir(exist_ok=True)
        run_log = build / f"{unit}_four_state.log"
        print(f"{unit}: compiling and running in four states", flush=True)
        if shutil.which(four_state[0]) is None:
            print(f"{unit}: four-state simulator {four_state[0]} not found")
            failures.append(f"{unit} (four states)")
            continue
        code = run(four_state + [f"-I{rtl}", "--top", f"tb_{unit}"] + sources + [f"+vectors={vectors}"], run_log, folder)
        passed = verdict(code, run_log)
        print(f"{unit}: four states {'PASS' if passed else 'FAIL'} in {time.time() - began:.1f} s", flush=True)
        if not passed:
            failures.append(f"{unit} (four states)")

    if failures:
        print(f"FAILED: {', '.join(failures)}")
        return 1
    print("all wide front-end unit benches passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
