#!/usr/bin/env python3
# Inductive proof of a mutated unit

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, ROOT)
ROOT = os.path.dirname(ROOT)

from unit_proof import ports  # noqa: E402

# Mutants proved by induction. Each names its unit, the lemma module that is proved on the frozen unit alone and then
# assumed in the miter, and the registers that may differ between the two copies, each with the lemma output that
# tells when they must agree. Lemmas about data may be proved with the named cells cut, which the lemma module then
# constrains.
PROOFS = {
    "search_noise_product": {
        "unit": "path_search",
        "lemmas": "tb/formal/search_product_lemmas.sv",
        "relaxed": {"noise_product": "product_live"},
        "cut": [],
    },
    "peak_high_index_valid": {
        "unit": "path_search",
        "lemmas": "tb/formal/search_peak_lemmas.sv",
        "relaxed": {},
        "cut": ["$mul"],
    },
    "search_status_toggle": {
        "unit": "path_search",
        "lemmas": None,
        "relaxed": {},
        "cut": [],
    },
}

LEMMA_PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*$")


def progress(text):
    print(f"induction_proof: {text}", flush=True)


# Registers of a unit, as the targets of its nonblocking assignments
def registers(path):
    text = open(path).read()
    return sorted(set(re.findall(r"^\s*(\w+)(?:\[[^\]]*\])*\s*<=", text, re.M)))


# Name and ports of a lemma module
def lemma_ports(path):
    text = open(path).read()
    name = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    header = re.search(rf"module\s+{name}\b.*?\)\s*\((.*?)\);", text, re.S).group(1)
    found = []
    for line in header.splitlines():
        match = LEMMA_PORT.match(line)
        if match:
            found.append((match.group(1), match.group(3)))
    return name, found


# Connect the lemma module to the frozen copy by the names of its registers
def lemma_instance(path, assume, enable):
    name, found = lemma_ports(path)
    connections = []
    for direction, port in found:
        if port == "clk":
            connections.append("    .clk(clk)")
        elif port == "enable":
            connections.append(f"    .enable({enable})")
        elif direction == "input":
            connections.append(f"    .{port}(u_golden.{port})")
        else:
            connections.append(f"    .{port}()")
    return [f"  {name} #(.ASSUME(1'b{int(assume)})) u_lemmas (", ",\n".join(connections), "  );"]


def instance(module, label, unit_ports):
    lines = [f"  logic {width} {label}_{port};" for direction, width, port in unit_ports if direction == "output"]
    connections = [f"    .{port}({port})" if direction == "input" else f"    .{port}({label}_{port})"
                   for direction, width, port in unit_ports]
    return lines + [f"  {module} u_{label} (\n" + ",\n".join(connections) + "\n  );"]


# Top of the lemma proof: the frozen unit alone, reset in the first cycle, with every lemma asserted after it
def lemma_top(unit, unit_ports, proof):
    inputs = [f"  input logic {width} {port}" for direction, width, port in unit_ports if direction == "input"]
    lines = ["module proof_top", "  import prs_pkg::*;", "(", ",\n".join(inputs), ");", ""]
    lines += ["  logic first = 1'b1;", "", "  always_ff @(posedge clk) first <= 1'b0;", ""]
    lines += instance(unit, "golden", unit_ports) + [""]
    lines += lemma_instance(os.path.join(ROOT, proof["lemmas"]), False, "!first")
    lines += ["", "  // start in reset", "  always_comb begin", "    if (first) assume (!rst_n);", "  end", "",
              "endmodule"]
    return "\n".join(lines) + "\n"


# Top of the miter: both copies on the same inputs, every output compared in every cycle, and each relaxed register
# compared where its lemma output says it is read. The lemmas are assumed on the frozen copy.
def miter_top(unit, unit_ports, proof):
    inputs = [f"  input logic {width} {port}" for direction, width, port in unit_ports if direction == "input"]
    outputs = ["  output logic differ"] + [f"  output logic {register}_differs" for register in proof["relaxed"]]
    lines = ["module proof_top", "  import prs_pkg::*;", "(", ",\n".join(outputs + inputs), ");", ""]
    lines += instance(unit, "golden", unit_ports) + [""] + instance(f"{unit}_mutant", "mutant", unit_ports)
    if proof["lemmas"]:
        lines += [""] + lemma_instance(os.path.join(ROOT, proof["lemmas"]), True, "1'b1")
    lines += ["", "  // compare the outputs", "  always_comb begin", "    differ = 1'b0;"]
    for direction, width, port in unit_ports:
        if direction == "output":
            lines.append(f"    if (golden_{port} != mutant_{port}) differ = 1'b1;")
    lines.append("  end")
    for register, condition in proof["relaxed"].items():
        lines += ["", f"  assign {register}_differs = u_lemmas.{condition} && "
                      f"u_golden.{register} != u_mutant.{register};"]
    return "\n".join(lines + ["", "endmodule"]) + "\n"


# Prove the lemmas by induction on the frozen unit, after the named cells are cut
def prove_lemmas(folder, files, cut, timeout):
    reads = " ".join(os.path.basename(path) for path in files)
    cuts = [f"cutpoint t:{cell}" for cell in cut]
    text = "\n".join(["[options]", "mode prove", "depth 2", f"timeout {timeout}", "", "[engines]", "smtbmc yices", "",
                      "[script]", f"read_slang --top proof_top {reads}", "prep -top proof_top", *cuts, "",
                      "[files]", *files, ""])
    with open(os.path.join(folder, "lemmas.sby"), "w") as handle:
        handle.write(text)
    try:
        result = subprocess.run(["sby", "-f", "lemmas.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=timeout + 120)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"timed out after {timeout + 120} s"
    with open(os.path.join(folder, "lemmas.log"), "w") as handle:
        handle.write(output)
    status = re.search(r"DONE \((\w+), rc=\d+\)", output)
    failed = sorted(set(re.findall(r"failed assertion \S+ at (\S+)", output)))
    return (status.group(1) if status else "ERROR"), failed


# Run the sequential engine and return its output
def abc(folder, commands, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
        return result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated unit equal to the frozen unit by induction")
    parser.add_argument("name", help="mutant of scripts/mutant_check.py")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants", "induction"),
                        help="folder for the mutated copies and the proofs")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--no-lemmas", action="store_true", help="leave the lemmas and relaxed registers out")
    parser.add_argument("--as", dest="setup", help="use the lemmas and relaxed registers of another mutant")
    arguments = parser.parse_args()

    setup = arguments.setup or arguments.name
    if setup not in PROOFS or arguments.name not in PROOFS:
        progress(f"{arguments.name}: no proof is set up for {setup}")
        return 5
    proof = dict(PROOFS[setup], unit=PROOFS[arguments.name]["unit"])
    if arguments.no_lemmas:
        proof = dict(proof, lemmas=None, relaxed={})
    if proof["relaxed"] and not proof["lemmas"]:
        progress(f"{arguments.name}: relaxed registers need the lemma module that flags their reads")
        return 5
    unit = proof["unit"]
    work = os.path.abspath(arguments.work)
    start = time.time()

    # write the mutated copy
    made = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mutant_check.py"), "--work",
                           os.path.join(work, "check"), "--tree", arguments.name], capture_output=True, text=True)
    mutated = os.path.join(work, "check", arguments.name, "rtl", f"{unit}.sv")
    if made.returncode != 0 or not os.path.exists(mutated):
        progress(f"{arguments.name}: the mutated copy was not written: {(made.stdout + made.stderr).strip()[-300:]}")
        return 5

    # lay out the sources, the mutated module renamed
    folder = os.path.join(work, "proof", arguments.name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    text = open(mutated).read()
    text, count = re.subn(rf"\bmodule\s+{unit}\b", f"module {unit}_mutant", text)
    if count != 1:
        progress(f"{arguments.name}: module {unit} not found once in {mutated}")
        return 5
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write(text)
    shutil.copy(os.path.join(ROOT, "rtl", f"{unit}.sv"), os.path.join(folder, "golden.sv"))
    shutil.copy(os.path.join(ROOT, "rtl", "prs_pkg.sv"), folder)
    unit_ports = ports(os.path.join(ROOT, "rtl", f"{unit}.sv"), unit)
    unknown = [register for register in proof["relaxed"] if register not in registers(mutated)]
    if unknown:
        progress(f"{arguments.name}: no register {' '.join(unknown)} in {unit}")
        return 5
    sources = [os.path.join(folder, "prs_pkg.sv"), os.path.join(folder, "golden.sv")]
    lemma_files = []
    if proof["lemmas"]:
        lemma_files = [os.path.join(folder, os.path.basename(proof["lemmas"]))]
        shutil.copy(os.path.join(ROOT, proof["lemmas"]), folder)

    # Prove the lemmas on the frozen unit alone. Only a complete proof lets the miter assume them.
    if proof["lemmas"]:
        lemma_folder = os.path.join(folder, "lemmas")
        os.makedirs(lemma_folder)
        with open(os.path.join(lemma_folder, "proof_top.sv"), "w") as handle:
            handle.write(lemma_top(unit, unit_ports, proof))
        cut = ", ".join(proof["cut"]) or "nothing"
        progress(f"{arguments.name}: proving {os.path.basename(proof['lemmas'])} on the frozen {unit}, {cut} cut")
        files = sources + lemma_files + [os.path.join(lemma_folder, "proof_top.sv")]
        status, failed = prove_lemmas(lemma_folder, files, proof["cut"], arguments.timeout)
        progress(f"{arguments.name}: lemmas {status}" + (f", failing {' '.join(failed)}" if failed else "") +
                 f" ({time.time() - start:.0f} s)")
        if status != "PASS":
            progress(f"{arguments.name}: {unit}: NO ANSWER, the lemmas were not proved ({time.time() - start:.0f} s)")
            return 2

    # write the miter, with every register of both copies at 0 and rst_n free in every cycle
    with open(os.path.join(folder, "proof_top.sv"), "w") as handle:
        handle.write(miter_top(unit, unit_ports, proof))
    reads = " ".join(os.path.basename(path) for path in sources + [os.path.join(folder, "mutant.sv")] + lemma_files)
    script = (f"read_slang --top proof_top {reads} proof_top.sv; prep -top proof_top; flatten; chformal -lower; "
              "async2sync; techmap; opt -fast -nodffe -nosdff; dffunmap; setundef -undriven -zero; "
              "setundef -init -zero; aigmap; opt_clean; write_aiger -zinit -map proof.map proof.aig")
    built = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    if built.returncode != 0 or not os.path.exists(os.path.join(folder, "proof.aig")):
        progress(f"{arguments.name}: the miter was not written: {(built.stdout + built.stderr).strip()[-300:]}")
        return 5
    names = ["differ"] + [f"{register}_differs" for register in proof["relaxed"]]
    relaxed = "".join(f", {register} compared under {condition}" for register, condition in proof["relaxed"].items())
    progress(f"{arguments.name}: proving {unit} of the mutated copy against the frozen unit, every output compared"
             f"{relaxed}")

    # Merge the registers that correspond by induction under the lemmas, then prove what is left by property directed
    # reachability. The conflict limit is raised because the squares of the two copies are only merged once their
    # words are. A bounded search proves nothing, so only these two answers count.
    remaining = max(60, arguments.timeout - int(time.time() - start))
    output = abc(folder, f"read_aiger proof.aig; strash; print_stats; scorr -c -C 100000; print_stats; fold; "
                         f"pdr -a -T {remaining}", remaining + 60)
    with open(os.path.join(folder, "abc.log"), "w") as handle:
        handle.write(output)
    sizes = re.findall(r"lat\s*=\s*(\d+)", output)
    if len(sizes) >= 2:
        progress(f"{arguments.name}: {sizes[1]} of {sizes[0]} registers left after merging")
    counts = re.search(r"Properties:\s+All = (\d+)\. Proved = (\d+)\. Disproved = (\d+)\. Undecided = (\d+)", output)
    asserted = sorted({int(index) for index in
                       re.findall(r"Output (\d+) (?:of miter .* )?was asserted in frame", output)})
    differing = [names[index] if index < len(names) else f"output {index}" for index in asserted]
    if counts and int(counts.group(1)) == len(names) and int(counts.group(2)) == len(names):
        verdict, line = "PROVED", f"pdr proved all {len(names)} properties"
    elif "differ" in differing:
        verdict, line = "DIFFERS", "pdr found a trace to a differing output"
    elif differing:
        verdict, line = "NO ANSWER", f"pdr found a trace to {', '.join(differing)}, but not to an output"
    else:
        verdict, line = "NO ANSWER", "pdr: " + (output.strip().splitlines() or ["no output"])[-1].strip()
    progress(f"{arguments.name}: {unit}: {verdict}, {line} ({time.time() - start:.0f} s)")
    return {"PROVED": 0, "DIFFERS": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
