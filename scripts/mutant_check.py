#!/usr/bin/env python3
# Mutant kill check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "mutants", "check")

# Unit bench runners, by the folder of their benches. Each takes the bench or run to start, and its runs are judged
# by its exit status and its closing line.
UNIT_RUNNERS = {
    "fabric": (["bash", "tb/unit/fabric/run"], r"^(\d+) passed, 0 failed$", r"does not build"),
    "front": (["python3", "tb/unit/front/run_units.py"], r"^all front-end unit benches passed$", r"BUILD FAILED"),
    "top": (["bash", "tb/unit/top/run.sh"], r"^UNIT TOP PASS$", r"^build of .* failed"),
}

# Survivors of the sign-off draws as source edits. Each edit is (line, text on that line, replacement). The draw
# mutates one cell of the design as synthesis reads it, so each edit below changes only the register that the draw
# names, and leaves the other registers of the same statement as they are.
MUTANTS = {
    "cal_target_phase": {
        "draw": "rtl/cal_loop.sv:153, case match for IDLE stuck at 1, logic of target_phase",
        "edits": [("rtl/cal_loop.sv", 152, "case (phase)", "target_phase <= meas_phase; case (phase)")],
        "runs": [],
        "units": ["front:cal_loop"],
    },
    "cal_target_slope": {
        "draw": "rtl/cal_loop.sv:153, case match for IDLE stuck at 1, logic of target_slope",
        "edits": [("rtl/cal_loop.sv", 152, "case (phase)", "target_slope <= meas_slope; case (phase)")],
        "runs": [],
        "units": ["front:cal_loop"],
    },
    "estimator_prior_big": {
        "draw": "rtl/offset_estimator.sv:339, tag_valid[5] inverted as the condition, logic of prior_big",
        "edits": [
            ("rtl/offset_estimator.sv", 349, "prior_big <= !second_pass && (pair_second == 17'sd32768);", ""),
            ("rtl/offset_estimator.sv", 353, "end",
             "end if (!tag_valid[5]) prior_big <= !second_pass && (pair_second == 17'sd32768);"),
        ],
        "runs": ["+test=fullscale"],
    },
    "search_noise_product": {
        "draw": "rtl/path_search.sv:450, 'phase == THRESHOLD' stuck at 1, logic of noise_product",
        "edits": [
            ("rtl/path_search.sv", 450, "if (phase == THRESHOLD) begin", "if (1'b1) begin"),
            ("rtl/path_search.sv", 453, "peak_product <= {32'd0, k_peak};",
             "if (phase == THRESHOLD) peak_product <= {32'd0, k_peak};"),
            ("rtl/path_search.sv", 456, "peak_product <= {peak_partial, peak_product[15:1]};",
             "if (phase == THRESHOLD) peak_product <= {peak_partial, peak_product[15:1]};"),
        ],
        "runs": [],
    },
    "report_pending": {
        "draw": "rtl/report_crossing.sv:53, raise stuck at 1 in '!raise', logic of report_pending",
        "edits": [("rtl/report_crossing.sv", 53, "!raise", "!1'b1")],
        "runs": [],
        "units": ["fabric:crossings_tb"],
    },
    "estimate_gate_open": {
        "draw": "rtl/clock_gate.sv:9, u_estimate_gate.enable stuck at 1 at pin ENA",
        "edits": [("rtl/prs_engine.sv", 238, "(estimate_active || !core_rst_n)", "(1'b1)")],
        "runs": [],
        "units": ["top:smoke"],
    },
    "search_status_toggle": {
        "draw": "rtl/path_search.sv:517, status[3] inverted on the hold path of 'else if (phase == REPORT)'",
        "edits": [("rtl/path_search.sv", 524, "end", "end else begin status[3] <= !status[3]; end")],
        "runs": [],
        "units": ["top:search"],
    },
    "search_first_power": {
        "draw": "rtl/path_search.sv:480, 'phase == SELECT' inverted as the condition, logic of first_power",
        "edits": [
            ("rtl/path_search.sv", 480, "end else if (phase == SELECT) begin",
             "end else begin if (phase != SELECT) first_power <= found_low ? first_low_power : "
             "(found_high ? first_high_power : '0); if (phase == SELECT) begin"),
            ("rtl/path_search.sv", 484, "first_power <= first_low_power;", ""),
            ("rtl/path_search.sv", 487, "first_power <= first_high_power;", ""),
            ("rtl/path_search.sv", 490, "first_power <= '0;", ""),
            ("rtl/path_search.sv", 492, "end", "end end"),
        ],
        "runs": [],
    },
    "ingest_merge_on_failure": {
        "draw": "rtl/tone_ingest.sv:198, merge_stage[0] inverted in the branch of 'else if (hop_bad || length_bad)'",
        "edits": [("rtl/tone_ingest.sv", 199, "failed <= 1'b1;",
                   "failed <= 1'b1; merge_stage <= {merge_stage[1], !merge_stage[0]};")],
        "runs": ["+test=malformed"],
    },
    "search_tag_last_reset": {
        "draw": "rtl/path_search.sv:275, rst_n stuck at 1 as the condition of 'if (!rst_n)', logic of tag_last",
        "edits": [("rtl/path_search.sv", 277, "tag_last <= '0;", "tag_last <= {tag_last[READ_STAGES-2:0], issue_last};")],
        "runs": [],
    },
    "output_bank3_row": {
        "draw": "rtl/prs_pkg.sv:35, bit 0 of bank_of() stuck at 1 in u_output's compare of its low word's bank with bank 3",
        "edits": [("rtl/output_stream.sv", 124, "2'(bank) == bank_of(low_word)",
                   "2'(bank) == (bank == 3 ? (bank_of(low_word) | 2'd1) : bank_of(low_word))")],
        "runs": [],
    },
    "noise_sum_bit32": {
        "draw": "rtl/path_search.sv:362, bit 32 of noise_sum's next value stuck at 0 below the clear",
        "edits": [("rtl/path_search.sv", 404, "if (pair_valid && pass_number) begin",
                   "noise_sum[32] <= 1'b0; if (pair_valid && pass_number) begin")],
        "runs": [],
        "units": ["top:search"],
    },
    "request_sync_no_reset": {
        "draw": "rtl/sync_cell.sv:14, rst_n stuck at 1 in the logic of u_report_crossing.u_request_sync.second_stage",
        "edits": [
            ("rtl/report_crossing.sv", 83, "sync_cell u_request_sync (",
             "logic request_first; always_ff @(posedge clk_fab) begin if (!fab_rst_n) request_first <= 1'b0; "
             "else request_first <= report_request; request_fab <= request_first; end /*"),
            ("rtl/report_crossing.sv", 88, ");", "*/"),
        ],
        "runs": ["+test=fab_reset"],
    },
    "bank3_gate_reset": {
        "draw": "rtl/bank_ram.sv:18, '!rst_n' inverted in u_bank3's gate enable, applied to the bank wrapper itself",
        "edits": [("rtl/bank_ram.sv", 18, "ce | !rst_n", "ce | rst_n")],
        "runs": [],
        "units": ["fabric:bank_ram_tb"],
    },
    "meas_index_clamp": {
        "draw": "rtl/cal_loop.sv:43, 'meas_pair == 2'd3' stuck at 0, logic of meas_index",
        "edits": [("rtl/cal_loop.sv", 43, "(meas_pair == 2'd3)", "(1'b0)")],
        "runs": [],
    },
    "cfg_hop_start_copy": {
        "draw": "rtl/config_crossing.sv:149, copy_enable inverted as the condition, logic of cfg_hop_start",
        "edits": [
            ("rtl/config_crossing.sv", 149, "end else if (copy_enable) begin",
             "end else begin if (!copy_enable) cfg_hop_start <= hop_start; if (copy_enable) begin"),
            ("rtl/config_crossing.sv", 151, "cfg_hop_start <= hop_start;", ""),
            ("rtl/config_crossing.sv", 159, "end", "end end"),
        ],
        "runs": [],
        "units": ["fabric:crossings_tb"],
    },
    "report_ack_reset": {
        "draw": "rtl/report_crossing.sv:99, fab_side_rst_n stuck at 1 in 'if (!fab_side_rst_n)', logic of report_ack",
        "edits": [("rtl/report_crossing.sv", 100, "report_ack <= 1'b0;", "report_ack <= request_fab;")],
        "runs": [],
    },
    "peak_high_index_valid": {
        "draw": "rtl/path_search.sv:378, power_valid stuck at 1 as the condition, logic of peak_high_index",
        "edits": [
            ("rtl/path_search.sv", 378, "end else if (power_valid) begin",
             "end else begin if (!pass_number && power_high > peak_high_power) peak_high_index <= scan_index; "
             "if (power_valid) begin"),
            ("rtl/path_search.sv", 390, "peak_high_index <= scan_index;", ""),
            ("rtl/path_search.sv", 399, "end", "end end"),
        ],
        "runs": [],
    },
}
def progress(text):
    print(f"mutant_check: {text}", flush=True)


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


# Copy the RTL into a work tree of its own and apply the edits there
def make_tree(name, edits, runs):
    tree = os.path.join(WORK, name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    # The unit runners find their sources from their own path, so the benches and the model are copied, not linked.
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(tree, folder),
                        ignore=shutil.ignore_patterns("__pycache__"))
    os.symlink(os.path.join(ROOT, "tests"), os.path.join(tree, "tests"))
    settings = design()
    settings["bench"]["plusargs"] = runs
    with open(os.path.join(tree, "design.json"), "w") as handle:
        json.dump(settings, handle, indent=2)

    for path, line, old, new in edits:
        target = os.path.join(tree, path)
        with open(target) as handle:
            lines = handle.read().split("\n")
        if line < 1 or line > len(lines) or lines[line - 1].count(old) != 1:
            raise ValueError(f"{path}:{line} does not hold '{old}' exactly once")
        lines[line - 1] = lines[line - 1].replace(old, new)
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        progress(f"{name}: {path}:{line} '{old}' -> '{new}'")
    return tree


# Run the testbench runner in the work tree. A build that fails is an error, never a kill.
def run_bench(tree, name, timeout):
    log = os.path.join(tree, "bench.log")
    start = time.time()
    try:
        result = subprocess.run(["bash", os.path.join(tree, "tb", "run_bench.sh")], cwd=tree, capture_output=True,
                                text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = None
    with open(log, "w") as handle:
        handle.write(output)
    for line in output.splitlines():
        if " PASS " in line or " FAIL " in line:
            progress(f"{name}: {line.strip()}")
    summary = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    seconds = time.time() - start
    if code is None or summary is None or "build failed" in output:
        return "ERROR", f"no verdict from the runner, see {os.path.relpath(log, ROOT)}", seconds
    passed, failed = int(summary.group(1)), int(summary.group(2))
    if failed > 0 and code != 0:
        failing = [line.split()[0] for line in output.splitlines() if " FAIL " in line]
        return "KILLED", "by " + ", ".join(failing), seconds
    if failed == 0 and code == 0 and passed > 0:
        return "SURVIVED", f"{passed} runs passed", seconds
    return "ERROR", f"runner exit {code} with {passed} passed and {failed} failed", seconds


# Run one unit bench runner in the work tree. A bench that does not build is an error, never a kill.
def run_unit(tree, name, unit, timeout):
    folder, _, bench = unit.partition(":")
    command, pass_line, build_failure = UNIT_RUNNERS[folder]
    log = os.path.join(tree, f"unit_{folder}_{bench}.log")
    start = time.time()
    try:
        result = subprocess.run(command + [bench], cwd=tree, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode() if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = None
    with open(log, "w") as handle:
        handle.write(output)
    seconds = time.time() - start
    failures = [line.strip() for line in output.splitlines() if re.search(r"\bFAIL\b|\b[1-9][0-9]* mismatch|Error", line)]
    for line in failures[:6]:
        progress(f"{name}: {unit}: {line}")
    if code is None or re.search(build_failure, output, re.M):
        return "ERROR", f"{unit} gave no verdict, see {os.path.relpath(log, ROOT)}", seconds
    if code == 0 and re.search(pass_line, output, re.M):
        return "SURVIVED", f"{unit} passed", seconds
    if code != 0 and failures:
        return "KILLED", f"by {unit}", seconds
    return "ERROR", f"{unit} exit {code} without a failing check, see {os.path.relpath(log, ROOT)}", seconds


# A mutant is killed when one of its runs fails and none of them ends without a verdict
def check(name, edits, runs, units, timeout):
    tree = make_tree(name, edits, runs)
    outcomes = []
    if runs:
        outcomes.append(run_bench(tree, name, timeout))
    for unit in units:
        outcomes.append(run_unit(tree, name, unit, timeout))
    verdicts = {verdict for verdict, _, _ in outcomes}
    verdict = "ERROR" if "ERROR" in verdicts else ("KILLED" if "KILLED" in verdicts else "SURVIVED")
    detail = "; ".join(detail for _, detail, _ in outcomes)
    seconds = sum(seconds for _, _, seconds in outcomes)
    print(f"{name}: {verdict} {detail} ({seconds:.0f} s)", flush=True)
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Apply one mutant to a copy of the RTL and run its killing tests on it")
    parser.add_argument("names", nargs="*", help="mutants to check; 'none' runs the unmutated copy")
    parser.add_argument("--run", action="append", help="testbench plusargs, instead of the mutant's own runs")
    parser.add_argument("--unit", action="append",
                        help="unit bench as RUNNER:BENCH (runners: " + ", ".join(UNIT_RUNNERS) +
                             "), instead of the mutant's own")
    parser.add_argument("--all", action="store_true", help="every mutant that has a killing test, and the unmutated copy")
    parser.add_argument("--list", action="store_true", help="list the mutants")
    parser.add_argument("--tree", action="store_true", help="only write the mutated copies, for the equivalence proof")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--work", help="folder for the mutated copies, instead of build/mutants/check")
    arguments = parser.parse_args()
    if arguments.work:
        global WORK
        WORK = os.path.abspath(arguments.work)

    if arguments.list:
        for name, mutant in MUTANTS.items():
            tests = " ".join(mutant["runs"] + mutant.get("units", [])) or "none"
            print(f"{name:24} {mutant['draw']}; killing tests: {tests}")
        return 0

    names = list(arguments.names)
    if arguments.all:
        names = ["none"] + [name for name, mutant in MUTANTS.items() if mutant["runs"] or mutant.get("units")]
    if not names:
        parser.error("name a mutant, 'none' or --all")

    # judge each mutant against its killing tests, and the unmutated copy against the tests of the mutants named
    chosen = [MUTANTS[name] for name in names if name in MUTANTS] or list(MUTANTS.values())
    every_run = sorted({run for mutant in chosen for run in mutant["runs"]})
    every_unit = sorted({unit for mutant in chosen for unit in mutant.get("units", [])})
    outcomes = []
    for name in names:
        if name == "none":
            edits = []
            runs = arguments.run or every_run
            units = arguments.unit or every_unit
        elif name in MUTANTS:
            edits = MUTANTS[name]["edits"]
            runs = arguments.run or MUTANTS[name]["runs"]
            units = arguments.unit or MUTANTS[name].get("units", [])
            if arguments.run and not arguments.unit:
                units = []
            if arguments.unit and not arguments.run:
                runs = []
        else:
            print(f"{name}: ERROR unknown mutant", flush=True)
            outcomes.append((name, "ERROR"))
            continue
        unknown = [unit for unit in units if unit.partition(":")[0] not in UNIT_RUNNERS]
        if unknown:
            print(f"{name}: ERROR unknown unit runner in {' '.join(unknown)}", flush=True)
            outcomes.append((name, "ERROR"))
            continue
        if not runs and not units and not arguments.tree:
            print(f"{name}: ERROR no killing test is named", flush=True)
            outcomes.append((name, "ERROR"))
            continue
        if arguments.tree:
            try:
                tree = make_tree(name, edits, runs or every_run)
                print(f"{name}: copy in {os.path.relpath(tree, ROOT)}", flush=True)
            except ValueError as error:
                print(f"{name}: ERROR {error}", flush=True)
                return 2
            continue
        try:
            outcomes.append((name, check(name, edits, runs, units, arguments.timeout)))
        except ValueError as error:
            print(f"{name}: ERROR {error}", flush=True)
            outcomes.append((name, "ERROR"))

    if arguments.tree:
        return 0

    # the unmutated copy must pass, every mutant must be killed
    good = sum(1 for name, verdict in outcomes if verdict == ("SURVIVED" if name == "none" else "KILLED"))
    print(f"{good} passed, {len(outcomes) - good} failed", flush=True)
    return 0 if good == len(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
