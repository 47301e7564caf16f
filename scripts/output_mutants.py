#!/usr/bin/env python3
# Output stage mutants of the faster speed grade

import argparse
import concurrent.futures
import contextlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGE_FILE = "output_stream.sv"
STAGE_START = "assign load_output"
SINK_PATCH = os.path.join(ROOT, "fast", "benches", "sink_waits_for_valid.patch")
SINK_TESTS = ("workload", "stalls")
FOUR_STATE = os.path.join(ROOT, "tools", "four_state.sh")
FOUR_STATE_CORES = 4

# Start values of the locked bench's runs
# Every reset in the output stage clears its register, so the start of all ones leaves a lost reset holding the
# value that shows. The random starts alone catch such a mutant only for some seeds.
STARTS = [
    ("seed 1", "+verilator+rand+reset+2 +verilator+seed+1"),
    ("all ones", "+verilator+rand+reset+1"),
    ("seed 2", "+verilator+rand+reset+2 +verilator+seed+2"),
]
TESTS = ["locked bench", "sink waits for valid", "four-state"]

# Mutants of the skid buffer that fast/output_ready.patch writes, each an exact edit of the copy's output_stream.sv
MUTANTS = [
    ("load_output with && for ||",
     "assign load_output = !m_axis_tvalid || m_axis_tready;",
     "assign load_output = !m_axis_tvalid && m_axis_tready;"),
    ("load_output !m_axis_tvalid stuck at 0",
     "assign load_output = !m_axis_tvalid || m_axis_tready;",
     "assign load_output = 1'b0 || m_axis_tready;"),
    ("next_valid skid_valid stuck at 0",
     "assign next_valid = skid_valid || push;",
     "assign next_valid = 1'b0 || push;"),
    ("next_last arms swapped",
     "assign next_last = skid_valid ? skid_last : push && fifo_last[read_pointer];",
     "assign next_last = skid_valid ? push && fifo_last[read_pointer] : skid_last;"),
    ("next_data push arms swapped",
     "push ? fifo_data[read_pointer] : m_axis_tdata;",
     "push ? m_axis_tdata : fifo_data[read_pointer];"),
    ("output load stuck at 1",
     "end else if (load_output) begin",
     "end else if (1'b1) begin"),
    ("skid clear stuck at 0",
     "if (load_output) begin\n        skid_valid <= 1'b0;",
     "if (1'b0) begin\n        skid_valid <= 1'b0;"),
    ("skid_valid stuck at 0",
     "skid_valid <= 1'b1;",
     "skid_valid <= 1'b0;"),
    ("skid follow condition inverted",
     "if (!skid_valid) begin",
     "if (skid_valid) begin"),
    ("skid_valid reset lost",
     "skid_valid <= 1'b0;\n      skid_last <= 1'b0;",
     "skid_last <= 1'b0;"),
    ("m_axis_tvalid reset lost",
     "m_axis_tvalid <= 1'b0;\n      m_axis_tlast <= 1'b0;",
     "m_axis_tlast <= 1'b0;"),
    ("m_axis_tlast reset lost",
     "m_axis_tlast <= 1'b0;\n      m_axis_tdata <= '0;",
     "m_axis_tdata <= '0;"),
]

# No input can tell this rewrite from the original, because push already holds !skid_valid. It is added only to
# see the check fail on a survivor.
EQUIVALENT = ("next_data selects reordered (equivalent)",
              "skid_valid ? skid_data : push ? fifo_data[read_pointer] : m_axis_tdata;",
              "push ? fifo_data[read_pointer] : skid_valid ? skid_data : m_axis_tdata;")

printing = threading.Lock()


# Share the cores among the builds and runs of every worker
# Requests are served in order, so that the four-state run, which takes four cores at once, is not held back by the
# stream of builds and runs that take one or two.
class Cores:
    def __init__(self, total):
        self.total = total
        self.free = total
        self.tickets = 0
        self.serving = 0
        self.condition = threading.Condition()

    @contextlib.contextmanager
    def take(self, count):
        count = min(count, self.total)
        with self.condition:
            ticket = self.tickets
            self.tickets += 1
            self.condition.wait_for(lambda: self.serving == ticket and self.free >= count)
            self.serving += 1
            self.free -= count
            self.condition.notify_all()
        try:
            yield
        finally:
            with self.condition:
                self.free += count
                self.condition.notify_all()


def progress(text):
    with printing:
        print(f"output-mutants: {text}", flush=True)


def stop(text):
    progress(text)
    print(f"OUTPUT-MUTANTS FAIL: {text}", flush=True)
    sys.exit(1)


def variant_name(number, label):
    return "unmutated copy" if number == 0 else f"mutant {number} ({label})"


def run_name(run):
    return run.lstrip("+").replace(" +", ",")


def log_name(text):
    return re.sub(r"[^A-Za-z0-9_=,]", "_", text) + ".log"


# Pick the runs of the sink that waits for valid from the description
def sink_runs(plusargs):
    runs = [run for run in plusargs if run.split()[0] in [f"+test={test}" for test in SINK_TESTS]]
    missing = [test for test in SINK_TESTS if not any(run.split()[0] == f"+test={test}" for run in runs)]
    if missing:
        stop(f"the description lists no {' or '.join(missing)} run for the sink that waits for valid")
    return runs


# Copy the bench into the folder and let its sink wait for valid
def patch_bench(folder, bench_files):
    bench = os.path.join(folder, "tb")
    os.makedirs(bench)
    copies = []
    for path in bench_files:
        target = os.path.join(bench, os.path.basename(path))
        shutil.copy(os.path.join(ROOT, path), target)
        copies.append(target)
    before = [open(copy).read() for copy in copies]
    with open(SINK_PATCH) as handle:
        completed = subprocess.run(["patch", "-p1", "-N", "-s", "--fuzz=0", "--no-backup-if-mismatch", "-r", "-",
                                    "-d", folder], stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
    if completed.returncode != 0:
        raise RuntimeError(f"{os.path.relpath(SINK_PATCH, ROOT)} does not apply to the bench in {folder}: "
                           + " ".join(completed.stdout.split())[:200])
    if [open(copy).read() for copy in copies] == before:
        raise RuntimeError(f"{os.path.relpath(SINK_PATCH, ROOT)} changes none of the bench files in {folder}")
    return copies


# Check every edit against the copy before anything is built
def check_edits(text, mutants, path):
    start = text.find(STAGE_START)
    if start < 0:
        stop(f"{path} holds no '{STAGE_START}', so it is not the patched output stage")
    for number, (label, old, new) in enumerate(mutants, 1):
        count = text.count(old)
        if count != 1:
            stop(f"{variant_name(number, label)}: its edit matches {count} times in {path}, not exactly once")
        if text.find(old) < start:
            stop(f"{variant_name(number, label)}: its edit lies ahead of the patched output stage in {path}")


# Find the folder from which the bench's case paths resolve
def run_folder(bench_files):
    prefixes = set()
    for path in bench_files:
        prefixes.update(re.findall(r'"([^"]*tests/cases/)"', open(os.path.join(ROOT, path)).read()))
    if len(prefixes) != 1:
        stop(f"the bench names {len(prefixes)} case folders ({', '.join(sorted(prefixes)) or 'none'}), not one")
    prefix = prefixes.pop()
    folder = ROOT
    if not os.path.isdir(os.path.join(folder, prefix)):
        stop(f"the bench's case folder {prefix} does not resolve from {folder}")
    return folder, prefix


# Copy the design's files into the variant's folder and apply its edit there
def make_sources(folder, settings, edit):
    rtl = os.path.join(folder, "rtl")
    os.makedirs(rtl)
    copies = []
    for path in settings["files"] + settings.get("inc", []):
        target = os.path.join(rtl, os.path.basename(path))
        if os.path.exists(target):
            raise RuntimeError(f"two design files are named {os.path.basename(path)}")
        shutil.copy(os.path.join(ROOT, path), target)
        if path in settings["files"]:
            copies.append(target)
    if edit:
        stage = os.path.join(rtl, STAGE_FILE)
        text = open(stage).read()
        if text.count(edit[0]) != 1:
            raise RuntimeError(f"the edit matches {text.count(edit[0])} times in {stage}")
        with open(stage, "w") as handle:
            handle.write(text.replace(edit[0], edit[1]))
    return rtl, copies


# Build a bench with the same Verilator options as the lane runs
def build(folder, rtl, sources, bench, make_jobs, cores):
    top = bench["top"]
    objects = os.path.join(folder, "verilator")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{rtl}", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "--top-module", top,
               "-Mdir", objects, "-o", top] + sources
    with open(os.path.join(folder, "build.log"), "w") as log, cores.take(make_jobs):
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
        make = ["make", "-s", "-C", objects, "-f", f"V{top}.mk", "-j", str(make_jobs), "OPT_FAST=-O0",
                "OPT_GLOBAL=-O1"]
        if subprocess.run(make, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None

    # Drop the precompiled headers and objects, which take nine tenths of the folder once the binary is linked
    for name in os.listdir(objects):
        if name.endswith((".gch", ".o", ".a")):
            os.remove(os.path.join(objects, name))
    return os.path.join(objects, top)


# Run one plusargs entry and judge it by its BENCH lines and its exit
def run_bench(binary, run, start_options, period, cwd, log_path, timeout, cores):
    command = [binary] + start_options.split() + run.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log, cores.take(1):
        try:
            completed = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"timed out after {timeout} s", time.time() - start
    seconds = time.time() - start
    text = open(log_path, errors="replace").read()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.MULTILINE)
    if verdicts[-1:] == ["PASS"] and "FAIL" not in verdicts and completed.returncode == 0:
        return True, "BENCH PASS", seconds
    error = re.search(r"^ERROR [^:]*: (.*)$", text, re.MULTILINE)
    if error:
        return False, error.group(1).strip()[:100], seconds
    if completed.returncode != 0:
        return False, f"exit {completed.returncode}, {'no BENCH line' if not verdicts else 'BENCH ' + verdicts[-1]}", \
            seconds
    return False, "BENCH FAIL" if "FAIL" in verdicts else "no BENCH line", seconds


# Run a bench until a run fails, or every run for the unmutated copy
def bench_test(name, test, folder, rtl, sources, runs, settings, options, cwd, cores, keep_going):
    record = {"state": "pass", "run": "", "detail": "", "runs": 0}
    progress(f"{name}: building the {test} in {folder}")
    binary = build(folder, rtl, sources, settings["bench"], options.make_jobs, cores)
    if binary is None:
        progress(f"{name}: the {test} did not build, see {folder}/build.log")
        record.update(state="error", detail=f"build failed, see {folder}/build.log")
        return record

    os.makedirs(os.path.join(folder, "runs"))
    failed = []
    for run, (start_name, start_options) in runs:
        label = f"{run_name(run)}, {start_name}"
        log_path = os.path.join(folder, "runs", log_name(f"{run_name(run)},{start_name}"))
        passed, detail, seconds = run_bench(binary, run, start_options, settings["clocks"][0]["period_ns"], cwd,
                                            log_path, options.timeout, cores)
        record["runs"] += 1
        if keep_going:
            progress(f"{name}: {test} {label} {'PASS' if passed else 'FAIL'} in {seconds:.1f} s"
                     + ("" if passed else f": {detail}"))
        if not passed:
            failed.append(label)
            record["detail"] = record["detail"] or detail
            if not keep_going:
                progress(f"{name}: caught by the {test}, {label}: {detail}")
                break
    if failed:
        record.update(state="fail", run="; ".join(failed))
    elif not keep_going:
        progress(f"{name}: passes the {test}, {record['runs']} runs")
    return record


# Run the four-state reset bench on the variant's own sources
def four_state_test(name, folder, settings, rtl, options, cores, keep_going):
    record = {"state": "error", "run": "reset run", "detail": "", "runs": 1}
    description = os.path.join(folder, "design.json")
    variant = dict(settings)
    variant["files"] = [os.path.join(rtl, os.path.basename(path)) for path in settings["files"]]
    variant["inc"] = [os.path.join(rtl, os.path.basename(path)) for path in settings.get("inc", [])]
    with open(description, "w") as handle:
        json.dump(variant, handle, indent=2)
        handle.write("\n")

    work = os.path.join(folder, "four_state")
    os.makedirs(work)
    log_path = os.path.join(work, "summary.log")
    start = time.time()
    with open(log_path, "w") as log, cores.take(FOUR_STATE_CORES):
        try:
            completed = subprocess.run([FOUR_STATE, description], cwd=ROOT, env=dict(os.environ, FOUR_STATE_WORK=work),
                                       stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        except subprocess.TimeoutExpired:
            completed = None
    seconds = time.time() - start

    # Judge the exit, the script's verdict and the bench's verdict together
    text = open(log_path, errors="replace").read()
    verdicts = re.findall(r"^four-state: (PASS|FAIL)$", text, re.MULTILINE)
    bench = re.findall(r"^FOUR-STATE (PASS|FAIL)", text, re.MULTILINE)
    finding = re.search(r"^ERROR: [^:]*:\d+: (.*)$", text, re.MULTILINE)
    notes = [line.split(", log in")[0] for line in re.findall(r"^four-state: (.*)$", text, re.MULTILINE)
             if line not in ("PASS", "FAIL")]
    if completed is None:
        record["detail"] = f"timed out after {options.timeout} s"
    elif completed.returncode == 0 and verdicts == ["PASS"] and bench == ["PASS"]:
        record.update(state="pass", detail="four-state PASS")
    elif completed.returncode == 1 and verdicts == ["FAIL"] and "FAIL" in bench:
        record.update(state="fail", detail=finding.group(1).strip()[:100] if finding else "FOUR-STATE FAIL")
    else:
        record["detail"] = (f"exit {completed.returncode}, {verdicts[-1] if verdicts else 'no verdict'}"
                            + (f", {notes[-1]}" if notes else ""))[:100]

    if record["state"] == "error":
        progress(f"{name}: the four-state run could not run: {record['detail']}, see {log_path}")
    elif keep_going:
        progress(f"{name}: four-state reset run {record['state'].upper()} in {seconds:.1f} s"
                 + ("" if record["state"] == "pass" else f": {record['detail']}"))
    elif record["state"] == "fail":
        progress(f"{name}: caught by the four-state reset run: {record['detail']}")
    else:
        progress(f"{name}: passes the four-state reset run")
    return record


def check_variant(number, label, edit, settings, options, cwd, cores):
    name = variant_name(number, label)
    folder = os.path.join(options.work, f"{number:02d}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    keep_going = number == 0
    result = {"number": number, "label": label, "tests": {}}
    start = time.time()

    # Write the variant's sources
    rtl, copies = make_sources(folder, settings, edit)
    models = os.path.join(ROOT, "tb", "models")
    models = [os.path.join(models, model) for model in sorted(os.listdir(models)) if model.endswith(".sv")]

    # Run the four-state reset bench
    result["tests"]["four-state"] = four_state_test(name, folder, settings, rtl, options, cores, keep_going)

    # Run the bench whose sink waits for valid beside the locked bench, which runs from every start
    sink = os.path.join(folder, "sink")
    sink_bench = patch_bench(sink, settings["bench"]["files"])
    sink_plusargs = [(run, STARTS[0]) for run in options.sink_runs]
    bench = [os.path.join(ROOT, path) for path in settings["bench"]["files"]]
    runs = [(run, start_value) for start_value in STARTS for run in settings["bench"]["plusargs"]]
    with concurrent.futures.ThreadPoolExecutor(max_workers=1) as beside:
        sink_record = beside.submit(bench_test, name, "sink waits for valid", sink, rtl, models + copies + sink_bench,
                                    sink_plusargs, settings, options, cwd, cores, keep_going)
        result["tests"]["locked bench"] = bench_test(name, "locked bench", folder, rtl, models + copies + bench, runs,
                                                     settings, options, cwd, cores, keep_going)
        result["tests"]["sink waits for valid"] = sink_record.result()

    result["seconds"] = time.time() - start
    states = [record["state"] for record in result["tests"].values()]
    if "error" in states:
        result["verdict"] = "error"
    elif number == 0:
        result["verdict"] = "fail" if "fail" in states else "pass"
    else:
        result["verdict"] = "caught" if "fail" in states else "survived"
    if result["verdict"] == "survived":
        progress(f"{name}: survived every test")
    return result


def main():
    parser = argparse.ArgumentParser(description="Run mutants of the faster speed grade's output stage against the "
                                                 "locked testbench, the testbench with a sink that waits for valid "
                                                 "and the four-state reset run")
    parser.add_argument("design", help="design description of the grade")
    parser.add_argument("work", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="variants built and run side by side")
    parser.add_argument("--make-jobs", type=int, default=2, help="jobs of each C++ build")
    parser.add_argument("--cores", type=int, default=8, help="cores shared by every build and run")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    parser.add_argument("--also-equivalent", action="store_true",
                        help="add an equivalent rewrite, which must survive and so fail the check")
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    begin = time.time()

    # Read the description and find the output stage
    for program in ("verilator", "patch"):
        if shutil.which(program) is None:
            stop(f"{program} is not on PATH")
    for path in (SINK_PATCH, FOUR_STATE):
        if not os.path.isfile(path):
            stop(f"{os.path.relpath(path, ROOT)} is missing")
    if not os.access(FOUR_STATE, os.X_OK):
        stop(f"{os.path.relpath(FOUR_STATE, ROOT)} is not executable")
    with open(options.design) as handle:
        settings = json.load(handle)
    stages = [path for path in settings["files"] if os.path.basename(path) == STAGE_FILE]
    if len(stages) != 1:
        stop(f"{options.design} names {len(stages)} files called {STAGE_FILE}, not one")
    stage_path = os.path.join(ROOT, stages[0])
    if not settings["bench"]["plusargs"]:
        stop(f"{options.design} lists no bench runs")
    mutants = MUTANTS + ([EQUIVALENT] if options.also_equivalent else [])
    check_edits(open(stage_path).read(), mutants, stages[0])
    cwd, prefix = run_folder(settings["bench"]["files"])
    options.sink_runs = sink_runs(settings["bench"]["plusargs"])

    # Check that the sink's patch applies before anything is built
    trial = os.path.join(options.work, "sink_trial")
    shutil.rmtree(trial, ignore_errors=True)
    try:
        patch_bench(trial, settings["bench"]["files"])
    except (OSError, RuntimeError) as error:
        stop(str(error))
    progress(f"{len(mutants)} mutants of {stages[0]}, clk_core {settings['clocks'][0]['period_ns']} ns, cases under "
             f"{prefix} from {cwd}")
    progress(f"locked bench: {len(settings['bench']['plusargs'])} runs from each of {len(STARTS)} starts "
             f"({', '.join(name for name, _ in STARTS)}), up to the first failing run of a mutant")
    progress(f"sink waits for valid: {', '.join(run_name(run) for run in options.sink_runs)}, "
             f"bench patched by {os.path.relpath(SINK_PATCH, ROOT)}")
    progress(f"four-state reset run: {os.path.relpath(FOUR_STATE, ROOT)} on each variant's own sources")

    # Build and run the variants side by side
    variants = [(0, "", None)] + [(number, label, (old, new)) for number, (label, old, new) in enumerate(mutants, 1)]
    results = []
    cores = Cores(options.cores)
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(check_variant, number, label, edit, settings, options, cwd, cores)
                   for number, label, edit in variants]
        for future in concurrent.futures.as_completed(futures):
            try:
                results.append(future.result())
            except (OSError, RuntimeError, subprocess.SubprocessError) as error:
                stop(f"a variant could not be checked: {error}")
    results.sort(key=lambda result: result["number"])

    # Print the table
    rows = [["#", "variant", "verdict"] + TESTS + ["total s", "detail"]]
    for result in results:
        cells = []
        for test in TESTS:
            record = result["tests"][test]
            cells.append({"pass": "pass", "fail": record["run"], "error": "could not run"}[record["state"]])
        failing = [result["tests"][test] for test in TESTS if result["tests"][test]["state"] != "pass"]
        rows.append([str(result["number"]), result["label"] or "unmutated copy", result["verdict"]] + cells
                    + [f"{result['seconds']:.0f}", failing[0]["detail"] if failing else ""])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    print(flush=True)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1], flush=True)
    print(flush=True)
    progress(f"{len(results)} variants in {time.time() - begin:.0f} s")

    # Give the verdict
    original = results[0]
    mutated = results[1:]
    caught = [result for result in mutated if result["verdict"] == "caught"]
    problems = []
    for result in results:
        for test in TESTS:
            record = result["tests"][test]
            if record["state"] == "error":
                problems.append(f"{variant_name(result['number'], result['label'])}: the {test} could not run "
                                f"({record['detail']})")
    failed = [f"the {test} ({original['tests'][test]['run']})" for test in TESTS
              if original["tests"][test]["state"] == "fail"]
    if failed:
        problems.append("the unmutated copy failed " + ", ".join(failed))
    survivors = [variant_name(result["number"], result["label"]) for result in mutated
                 if result["verdict"] == "survived"]
    if survivors:
        problems.append("survived: " + ", ".join(survivors))
    if problems:
        print(f"OUTPUT-MUTANTS FAIL: {len(caught)} of {len(mutated)} caught; " + "; ".join(problems), flush=True)
        return 1
    print(f"OUTPUT-MUTANTS PASS: {len(caught)} of {len(mutated)} caught", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
