#!/usr/bin/env python3
# Output stage mutants of the faster speed grade

import argparse
import concurrent.futures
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


# Build the locked bench with the same Verilator options as the lane runs
def build(folder, rtl, sources, bench, make_jobs):
    top = bench["top"]
    objects = os.path.join(folder, "verilator")
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-I{rtl}", "--x-initial", "unique", "--x-assign", "unique",
               "--output-split-cfuncs", "1000", "--output-groups", "4", "--top-module", top,
               "-Mdir", objects, "-o", top] + sources
    with open(os.path.join(folder, "build.log"), "w") as log:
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
def run_bench(binary, run, period, cwd, log_path, timeout):
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + run.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log_path, "w") as log:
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


def check_variant(number, label, edit, settings, options, cwd):
    name = variant_name(number, label)
    folder = os.path.join(options.work, f"{number:02d}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(os.path.join(folder, "runs"))
    result = {"number": number, "label": label, "run": "", "detail": "", "runs": 0}
    start = time.time()

    # Build the variant
    progress(f"{name}: building in {folder}")
    rtl, copies = make_sources(folder, settings, edit)
    models = os.path.join(ROOT, "tb", "models")
    sources = [os.path.join(models, model) for model in sorted(os.listdir(models)) if model.endswith(".sv")]
    sources += copies + [os.path.join(ROOT, path) for path in settings["bench"]["files"]]
    binary = build(folder, rtl, sources, settings["bench"], options.make_jobs)
    result["build"] = time.time() - start
    if binary is None:
        progress(f"{name}: build failed, see {folder}/build.log")
        result.update(verdict="build failed", detail=f"see {folder}/build.log", seconds=time.time() - start)
        return result

    # Run the bench until a run fails, or every run for the unmutated copy
    failed = []
    for run in settings["bench"]["plusargs"]:
        log_path = os.path.join(folder, "runs", re.sub(r"[^A-Za-z0-9_=,]", "_", run_name(run)) + ".log")
        passed, detail, seconds = run_bench(binary, run, settings["clocks"][0]["period_ns"], cwd, log_path,
                                            options.timeout)
        result["runs"] += 1
        if number == 0:
            progress(f"{name}: {run_name(run)} {'PASS' if passed else 'FAIL'} in {seconds:.1f} s"
                     + ("" if passed else f": {detail}"))
            if not passed:
                failed.append(run_name(run))
                result["detail"] = result["detail"] or detail
            continue
        if not passed:
            progress(f"{name}: caught by {run_name(run)}: {detail}")
            result.update(verdict="caught", run=run_name(run), detail=detail, seconds=time.time() - start)
            return result

    result["seconds"] = time.time() - start
    if number == 0:
        result.update(verdict="fail" if failed else "pass", run=", ".join(failed))
    else:
        progress(f"{name}: survived every run")
        result["verdict"] = "survived"
    return result


def main():
    parser = argparse.ArgumentParser(description="Run mutants of the faster speed grade's output stage against the "
                                                 "locked testbench")
    parser.add_argument("design", help="design description of the grade")
    parser.add_argument("work", help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="variants built and run side by side")
    parser.add_argument("--make-jobs", type=int, default=2, help="jobs of each C++ build")
    parser.add_argument("--timeout", type=int, default=120, help="seconds allowed for one run")
    parser.add_argument("--also-equivalent", action="store_true",
                        help="add an equivalent rewrite, which must survive and so fail the check")
    options = parser.parse_args()
    options.work = os.path.abspath(options.work)
    begin = time.time()

    # Read the description and find the output stage
    if shutil.which("verilator") is None:
        stop("verilator is not on PATH")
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
    progress(f"{len(mutants)} mutants of {stages[0]}, {len(settings['bench']['plusargs'])} runs each at most, "
             f"clk_core {settings['clocks'][0]['period_ns']} ns, cases under {prefix} from {cwd}")

    # Build and run the variants side by side
    variants = [(0, "", None)] + [(number, label, (old, new)) for number, (label, old, new) in enumerate(mutants, 1)]
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(check_variant, number, label, edit, settings, options, cwd)
                   for number, label, edit in variants]
        for future in concurrent.futures.as_completed(futures):
            try:
                results.append(future.result())
            except (OSError, RuntimeError, subprocess.SubprocessError) as error:
                stop(f"a variant could not be checked: {error}")
    results.sort(key=lambda result: result["number"])

    # Print the table
    rows = [("#", "variant", "verdict", "run", "build s", "total s", "detail")]
    for result in results:
        rows.append((str(result["number"]), result["label"] or "unmutated copy", result["verdict"], result["run"],
                     f"{result['build']:.0f}", f"{result['seconds']:.0f}", result["detail"]))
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
    if original["verdict"] != "pass":
        problems.append(f"the unmutated copy {'failed ' + original['run'] if original['run'] else original['verdict']}")
    for result in mutated:
        if result["verdict"] == "build failed":
            problems.append(f"{variant_name(result['number'], result['label'])} did not build")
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
