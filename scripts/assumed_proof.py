#!/usr/bin/env python3
# Mutant proofs under proved input bounds

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "formal", "mutants")

# Each check is one SymbiYosys run. "expect" is PASS for a proof and FAIL for a run that must find a trace, so
# that every proof is seen to fail once on a wrong bound, a dropped assumption or a mutant that matters. "mutant"
# names a mutant of scripts/mutant_check.py whose unit is read as UNIT_mutant beside the frozen unit.
CHECKS = [
    {
        "name": "hop_count_bound",
        "claim": "the core copies a hop count of at most 4",
        "top": "hop_count_bound",
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "ahb_regs.sv", "config_crossing.sv"],
        "formal": ["clock_ratio.sv", "hop_count_bound.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "PASS",
    },
    {
        "name": "hop_count_bound_limit_3",
        "claim": "wrong bound: at most 3",
        "top": "hop_count_bound", "params": {"HOP_LIMIT": 3},
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "ahb_regs.sv", "config_crossing.sv"],
        "formal": ["clock_ratio.sv", "hop_count_bound.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "FAIL",
    },
    {
        "name": "hop_count_bound_any_clocks",
        "claim": "the same bound with the clock ratio dropped",
        "top": "hop_count_bound", "params": {"CLOCK_RATIO": 0},
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "ahb_regs.sv", "config_crossing.sv"],
        "formal": ["clock_ratio.sv", "hop_count_bound.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "FAIL",
    },
    {
        "name": "estimator_pair_bound",
        "claim": "with hop_count <= 4 the estimator offers pairs 0 to 2 only",
        "top": "estimator_pair_bound",
        "rtl": ["prs_pkg.sv", "sincos.sv", "sine_table.svh", "cordic_vector.sv", "offset_estimator.sv"],
        "formal": ["estimator_pair_bound.sv"],
        "engine": "smtbmc yices", "depth": 2, "expect": "PASS",
    },
    {
        "name": "estimator_pair_bound_limit_5",
        "claim": "wrong assumption: hop_count <= 5",
        "top": "estimator_pair_bound", "params": {"HOP_LIMIT": 5},
        "rtl": ["prs_pkg.sv", "sincos.sv", "sine_table.svh", "cordic_vector.sv", "offset_estimator.sv"],
        "formal": ["estimator_pair_bound.sv"],
        "engine": "smtbmc yices", "mode": "bmc", "depth": 20, "expect": "FAIL",
    },
    {
        "name": "meas_index_clamp",
        "claim": "every output equal, offered pairs at most 2",
        "top": "cal_clamp_miter", "mutant": ("meas_index_clamp", "cal_loop"),
        "rtl": ["prs_pkg.sv", "cal_loop.sv"],
        "formal": ["cal_clamp_miter.sv"],
        "engine": "smtbmc yices", "depth": 2, "expect": "PASS",
    },
    {
        "name": "meas_index_clamp_any_pair",
        "claim": "every output equal, pair free, outputs asserted alone",
        "top": "cal_clamp_miter", "mutant": ("meas_index_clamp", "cal_loop"),
        "params": {"PAIR_BOUND": 0, "LEMMAS": 0},
        "rtl": ["prs_pkg.sv", "cal_loop.sv"],
        "formal": ["cal_clamp_miter.sv"],
        "engine": "smtbmc yices", "mode": "bmc", "depth": 30, "expect": "FAIL",
    },
    {
        "name": "report_ack_reset",
        "claim": "capture, overrun and report_idle equal, reports offered while the handshake is idle",
        "top": "report_ack_miter", "mutant": ("report_ack_reset", "report_crossing"),
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "report_crossing.sv"],
        "formal": ["clock_ratio.sv", "report_ack_miter.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "PASS",
    },
    {
        "name": "report_ack_reset_any_offer",
        "claim": "the same outputs, reports offered at any time",
        "top": "report_ack_miter", "mutant": ("report_ack_reset", "report_crossing"),
        "params": {"OFFER_WHEN_IDLE": 0},
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "report_crossing.sv"],
        "formal": ["clock_ratio.sv", "report_ack_miter.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "FAIL",
    },
    {
        "name": "request_sync_no_reset_idle_offer",
        "claim": "a mutant that matters, reports offered while the handshake is idle",
        "top": "report_ack_miter", "mutant": ("request_sync_no_reset", "report_crossing"),
        "rtl": ["prs_pkg.sv", "sync_cell.sv", "report_crossing.sv"],
        "formal": ["clock_ratio.sv", "report_ack_miter.sv"],
        "engine": "abc pdr", "multiclock": True, "expect": "FAIL",
    },
]


def progress(text):
    print(f"assumed_proof: {text}", flush=True)


# Write the mutated copies with the mutant script, each unit renamed
def mutant_source(work, mutant, unit, folder):
    copies = os.path.join(work, "copies")
    made = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutant_check.py"), "--work", copies,
                           "--tree", mutant], capture_output=True, text=True)
    path = os.path.join(copies, mutant, "rtl", f"{unit}.sv")
    if made.returncode != 0 or not os.path.exists(path):
        raise RuntimeError(f"no mutated copy of {mutant}: {(made.stdout + made.stderr).strip()[-300:]}")
    text, count = re.subn(rf"\bmodule\s+{unit}\b", f"module {unit}_mutant", open(path).read())
    if count != 1:
        raise RuntimeError(f"module {unit} not found once in {path}")
    target = os.path.join(folder, f"{unit}_mutant.sv")
    with open(target, "w") as handle:
        handle.write(text)
    return target


def sby_file(check, files):
    options = ["[options]", f"mode {check.get('mode', 'prove')}"]
    if "depth" in check:
        options.append(f"depth {check['depth']}")
    if check.get("multiclock"):
        options.append("multiclock on")
    options.append(f"timeout {check['timeout']}")
    parameters = "".join(f"-G {name}={value} " for name, value in check.get("params", {}).items())
    reads = " ".join(os.path.basename(path) for path in files if path.endswith(".sv"))
    script = [f"read_slang {parameters}--top {check['top']} {reads}", f"prep -top {check['top']}"]
    # An out-of-range read gives x, so any value is allowed for it in every cycle.
    script.append("setundef -anyseq")
    return "\n".join(options + ["", "[engines]", check["engine"], "", "[script]"] + script +
                     ["", "[files]"] + files) + "\n"


# Run one check and judge it against its expectation. A time-out or an error is never a pass.
def run(check, work):
    folder = os.path.join(work, check["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    try:
        files = [os.path.join(ROOT, "rtl", name) for name in check["rtl"]]
        if "mutant" in check:
            files.append(mutant_source(work, *check["mutant"], folder))
        files += [os.path.join(FORMAL, name) for name in check["formal"]]
        missing = [path for path in files if not os.path.exists(path)]
        if missing:
            raise RuntimeError(f"missing {' '.join(missing)}")
    except RuntimeError as error:
        return check, "ERROR", str(error), time.time() - start
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(sby_file(check, files))
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=check["timeout"] + 120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = "timed out"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(output)
    status = re.search(r"DONE \((\w+), rc=\d+\)", output)
    status = status.group(1) if status else "ERROR"
    if status == "PASS":
        detail = re.search(r"summary: (successful proof.*|engine_0 \(abc pdr\) returned pass)", output)
        detail = detail.group(1) if detail else "passed"
    elif status == "FAIL":
        failed = re.search(r"failed assertion \S+ at (\S+)( step \d+)?", output)
        detail = f"assertion {failed.group(1)} fails{failed.group(2) or ''}" if failed else "failed"
        detail = detail.replace(FORMAL + "/", "")
    else:
        detail = (output.strip().splitlines() or ["no output"])[-1]
    return check, status, detail, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Prove mutants under bounds that are proved first")
    parser.add_argument("names", nargs="*", help="checks to run, all by default")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants", "assumed"))
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args()

    if arguments.list:
        for check in CHECKS:
            print(f"{check['name']:30} expect {check['expect']:4}  {check['claim']}")
        return 0
    chosen = [check for check in CHECKS if not arguments.names or check["name"] in arguments.names]
    unknown = set(arguments.names) - {check["name"] for check in CHECKS}
    if unknown or not chosen:
        progress(f"unknown checks: {' '.join(sorted(unknown)) or 'none chosen'}")
        return 5
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for check in chosen:
        check["timeout"] = arguments.timeout
        progress(f"{check['name']}: {check['claim']}, expecting {check['expect']}")

    good = 0
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        for check, status, detail, seconds in pool.map(lambda check: run(check, work), chosen):
            met = status == check["expect"]
            good += met
            print(f"{check['name']}: {status} ({'as expected' if met else 'expected ' + check['expect']}), "
                  f"{detail} ({seconds:.0f} s)", flush=True)
    print(f"{good} passed, {len(chosen) - good} failed", flush=True)
    return 0 if good == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
