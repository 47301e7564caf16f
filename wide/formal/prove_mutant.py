#!/usr/bin/env python3
# Inductive proof of a mutated wide search against the wide search

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from induction_proof import abc, lemma_top, miter_top, prove_lemmas  # noqa: E402
from unit_proof import ports  # noqa: E402

# Mutants of the wide search, as text edits, each with the lemma module proved first and assumed in the miter.
# peak_high_index_valid loads the peak index outside the stream wherever the power lies above the peak, which the
# peak index lemma makes harmless. search_status_toggle changes the report and must differ.
MUTANTS = {
    "peak_high_index_valid": {
        "edits": [("      if (pair_valid && !pass_number) begin\n",
                   "      if (!clear && !power_valid && !pass_number && power_high > peak_high_power) begin\n"
                   "        peak_high_index <= scan_tap;\n"
                   "      end\n"
                   "      if (pair_valid && !pass_number) begin\n")],
        "lemmas": os.path.join(HERE, "search_peak_lemmas.sv"),
        "cut": ["$mul"],
    },
    "search_status_toggle": {
        "edits": [("        status <= first_found ? STATUS_FOUND : STATUS_NO_PATH;\n      end\n    end\n",
                   "        status <= first_found ? STATUS_FOUND : STATUS_NO_PATH;\n      end\n"
                   "    end else begin\n      status[3] <= !status[3];\n    end\n")],
        "lemmas": os.path.join(HERE, "search_peak_lemmas.sv"),
        "cut": ["$mul"],
    },
}


def progress(text):
    print(f"prove_mutant: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated wide search equal to the wide search by induction")
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="build/prs_engine_wide/copy/rtl")
    parser.add_argument("--work", default="build/wide_formal/mutants")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    unit = "path_search"
    mutant = MUTANTS[arguments.name]
    rtl = os.path.abspath(arguments.rtl)
    start = time.time()

    # write the mutated copy, renamed
    folder = os.path.join(os.path.abspath(arguments.work), arguments.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    text = open(os.path.join(rtl, f"{unit}.sv")).read()
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            progress(f"{arguments.name}: edit anchor not found once in {unit}.sv")
            return 5
        text = text.replace(old, new)
    text, count = re.subn(rf"\bmodule\s+{unit}\b", f"module {unit}_mutant", text)
    if count != 1:
        progress(f"{arguments.name}: module {unit} not found once")
        return 5
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write(text)
    shutil.copy(os.path.join(rtl, f"{unit}.sv"), os.path.join(folder, "golden.sv"))
    for path in (os.path.join(rtl, "prs_pkg.sv"), os.path.join(rtl, "clock_gate.sv"),
                 os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv"), mutant["lemmas"]):
        shutil.copy(path, folder)
    sources = [os.path.join(folder, name) for name in
               ("prs_pkg.sv", "clock_gate.sv", "ICGx1_ASAP7_75t_R.sv", "golden.sv")]
    lemma_file = os.path.join(folder, os.path.basename(mutant["lemmas"]))
    unit_ports = ports(os.path.join(rtl, f"{unit}.sv"), unit)
    proof = {"unit": unit, "lemmas": mutant["lemmas"], "relaxed": {}, "cut": mutant["cut"]}

    # prove the lemmas on the unmutated search alone
    lemma_folder = os.path.join(folder, "lemmas")
    os.makedirs(lemma_folder)
    with open(os.path.join(lemma_folder, "proof_top.sv"), "w") as handle:
        handle.write(lemma_top(unit, unit_ports, proof))
    progress(f"{arguments.name}: proving {os.path.basename(mutant['lemmas'])} on the wide {unit}")
    status, failed = prove_lemmas(lemma_folder, sources + [lemma_file, os.path.join(lemma_folder, "proof_top.sv")],
                                  mutant["cut"], arguments.timeout)
    progress(f"{arguments.name}: lemmas {status}" + (f", failing {' '.join(failed)}" if failed else "") +
             f" ({time.time() - start:.0f} s)")
    if status != "PASS":
        progress(f"{arguments.name}: NO ANSWER, the lemmas were not proved")
        return 2

    # write the miter as an and-inverter graph
    with open(os.path.join(folder, "proof_top.sv"), "w") as handle:
        handle.write(miter_top(unit, unit_ports, proof))
    reads = " ".join(os.path.basename(path) for path in sources + [os.path.join(folder, "mutant.sv"), lemma_file])
    script = (f"read_slang --top proof_top {reads} proof_top.sv; prep -top proof_top; flatten; chformal -lower; "
              "async2sync; techmap; opt -fast -nodffe -nosdff; dffunmap; setundef -undriven -zero; "
              "setundef -init -zero; aigmap; opt_clean; write_aiger -zinit -map proof.map proof.aig")
    built = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    if built.returncode != 0 or not os.path.exists(os.path.join(folder, "proof.aig")):
        progress(f"{arguments.name}: the miter was not written: {(built.stdout + built.stderr).strip()[-300:]}")
        return 5
    progress(f"{arguments.name}: proving the mutated {unit} against the wide {unit}, every output compared")

    # merge corresponding registers, then prove what is left by property directed reachability
    remaining = max(60, arguments.timeout - int(time.time() - start))
    output = abc(folder, f"read_aiger proof.aig; strash; print_stats; scorr -c -C 100000; print_stats; fold; "
                         f"pdr -a -T {remaining}", remaining + 60)
    with open(os.path.join(folder, "abc.log"), "w") as handle:
        handle.write(output)
    sizes = re.findall(r"lat\s*=\s*(\d+)", output)
    if len(sizes) >= 2:
        progress(f"{arguments.name}: {sizes[1]} of {sizes[0]} registers left after merging")
    counts = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)", output)
    asserted = re.findall(r"Output (\d+) (?:of miter .* )?was asserted in frame", output)
    if counts and int(counts.group(1)) == 1 and int(counts.group(2)) == 1:
        verdict, code = "PROVED, pdr proved the property", 0
    elif asserted:
        verdict, code = "DIFFERS, pdr found a trace to a differing output", 1
    else:
        verdict, code = "NO ANSWER, pdr: " + (output.strip().splitlines() or ["no output"])[-1].strip(), 2
    progress(f"{arguments.name}: {unit}: {verdict} ({time.time() - start:.0f} s)")
    return code


if __name__ == "__main__":
    sys.exit(main())
