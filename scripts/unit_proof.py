#!/usr/bin/env python3
# Unit-level proof of a mutant

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Outputs that the specification leaves undefined at some times are compared only where it defines them. Each entry
# names the unit, the outputs it holds back, and the condition under which they are compared.
MASKS = {
    "search_first_power": {
        "unit": "path_search",
        "outputs": ["report"],
        "rule": "the report is compared from done until the next start, when the output reads it",
    },
    "output_bank3_row": {
        "unit": "output_stream",
        "outputs": ["mem_addr"],
        "rule": "a bank's address is compared only in cycles where its chip enable is high",
    },
}

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*$")


def progress(text):
    print(f"unit_proof: {text}", flush=True)


# Read the unit's ports from its source
def ports(path, unit):
    text = open(path).read()
    header = re.search(rf"module\s+{unit}\b(.*?)\);", text, re.S).group(1)
    found = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), match.group(2).replace(" ", ""), match.group(3)))
    return found


# Write a miter: both units on the same inputs, with an output that rises when the compared outputs differ
def miter(unit, unit_ports, name):
    mask = MASKS.get(name, {})
    held = set(mask.get("outputs", []))
    inputs = [f"  input logic {width} {port}" for direction, width, port in unit_ports if direction == "input"]
    lines = ["module proof_top", "  import prs_pkg::*;", "(", ",\n".join(inputs + ["  output logic differ"]), ");", ""]
    for direction, width, port in unit_ports:
        if direction == "output":
            lines.append(f"  logic {width} golden_{port};")
            lines.append(f"  logic {width} mutant_{port};")
    for label, module in (("golden", unit), ("mutant", f"{unit}_mutant")):
        connections = []
        for direction, width, port in unit_ports:
            connections.append(f"    .{port}({port})" if direction == "input" else f"    .{port}({label}_{port})")
        lines.append("")
        lines.append(f"  {module} u_{label} (\n" + ",\n".join(connections) + "\n  );")

    if name == "search_first_power":
        lines.append("")
        lines.append("  // track the time from done to the next start")
        lines.append("  logic settled;")
        lines.append("  always_ff @(posedge clk) begin")
        lines.append("    if (!rst_n || start) settled <= 1'b0;")
        lines.append("    else if (golden_done) settled <= 1'b1;")
        lines.append("  end")

    lines.append("")
    lines.append("  // compare the outputs")
    lines.append("  always_comb begin")
    lines.append("    differ = 1'b0;")
    for direction, width, port in unit_ports:
        if direction != "output":
            continue
        if port not in held:
            lines.append(f"    if (golden_{port} != mutant_{port}) differ = 1'b1;")
        elif name == "search_first_power":
            lines.append(f"    if ((settled || golden_done) && golden_{port} != mutant_{port}) differ = 1'b1;")
        elif name == "output_bank3_row":
            lines.append("    for (int bank = 0; bank < 8; bank++) begin")
            lines.append(f"      if (golden_mem_ce[bank] && golden_{port}[bank] != mutant_{port}[bank]) differ = 1'b1;")
            lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Run the sequential equivalence engine on the miter and return its verdict
def abc(folder, commands, timeout):
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True, text=True,
                                timeout=timeout)
        return result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a mutated unit equal to the frozen unit with a miter")
    parser.add_argument("name", help="mutant of scripts/mutant_check.py, or none")
    parser.add_argument("unit", help="module of the unit")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants2", "check"),
                        help="folder of the mutated copies")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--compare-all", action="store_true", help="compare every output at all times, with no mask")
    arguments = parser.parse_args()

    if arguments.name in MASKS and MASKS[arguments.name]["unit"] != arguments.unit:
        progress(f"{arguments.name}: its outputs are compared in {MASKS[arguments.name]['unit']}, not {arguments.unit}")
        return 5
    tree = os.path.join(os.path.abspath(arguments.work), arguments.name)
    mutated = os.path.join(tree, "rtl", f"{arguments.unit}.sv")
    if not os.path.exists(mutated):
        progress(f"{arguments.name}: no mutated copy in {tree}")
        return 5

    # lay out the sources, the mutated module renamed
    folder = os.path.join(ROOT, "build", "mutants2", "miter", f"{arguments.unit}_{arguments.name}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    text = open(mutated).read()
    text, count = re.subn(rf"\bmodule\s+{arguments.unit}\b", f"module {arguments.unit}_mutant", text)
    if count != 1:
        progress(f"{arguments.name}: module {arguments.unit} not found once in {mutated}")
        return 5
    with open(os.path.join(folder, "mutant.sv"), "w") as handle:
        handle.write(text)
    shutil.copy(os.path.join(ROOT, "rtl", "prs_pkg.sv"), folder)
    shutil.copy(os.path.join(ROOT, "rtl", f"{arguments.unit}.sv"), os.path.join(folder, "golden.sv"))
    unit_ports = ports(os.path.join(ROOT, "rtl", f"{arguments.unit}.sv"), arguments.unit)
    if not any(port == "rst_n" for _, _, port in unit_ports) or not any(port == "clk" for _, _, port in unit_ports):
        progress(f"{arguments.name}: {arguments.unit} has no clk and rst_n, which the miter needs")
        return 5
    with open(os.path.join(folder, "proof_top.sv"), "w") as handle:
        handle.write(miter(arguments.unit, unit_ports, "" if arguments.compare_all else arguments.name))
    if arguments.name in MASKS and not arguments.compare_all:
        progress(f"{arguments.name}: {MASKS[arguments.name]['rule']}")

    # Every register of both copies powers up at 0 and rst_n is free in every cycle, so a reset may come at any time.
    script = ("read_slang --top proof_top prs_pkg.sv golden.sv mutant.sv proof_top.sv; prep -top proof_top; flatten; "
              "async2sync; techmap; opt -fast -nodffe -nosdff; dffunmap; setundef -undriven -zero; "
              "setundef -init -zero; aigmap; opt_clean; write_aiger -zinit proof.aig")
    progress(f"{arguments.name}: writing the miter of {arguments.unit}")
    built = subprocess.run(["yosys", "-q", "-p", script], cwd=folder, capture_output=True, text=True)
    if built.returncode != 0 or not os.path.getsize(os.path.join(folder, "proof.aig")):
        progress(f"{arguments.name}: the miter was not written: {(built.stdout + built.stderr).strip()[-300:]}")
        return 5

    # Merge the registers that correspond by induction, then prove what is left by property-directed reachability.
    # A result from a bounded search would prove nothing, so only these two answers count.
    progress(f"{arguments.name}: proving {arguments.unit} of the mutated copy against the frozen unit")
    start = time.time()
    output = abc(folder, "read_aiger proof.aig; strash; print_stats; scorr; dc2; print_stats; write_aiger reduced.aig",
                 arguments.timeout)
    sizes = re.findall(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", output)
    if len(sizes) != 2:
        output += abc(folder, "", 1)
        verdict, line = "NO ANSWER", "the register correspondence gave no result"
    else:
        progress(f"{arguments.name}: {sizes[0][0]} registers and {sizes[0][1]} gates, "
                 f"{sizes[1][0]} and {sizes[1][1]} left after merging")
        if sizes[1][0] == "0":
            output += abc(folder, "read_aiger reduced.aig; iprove", arguments.timeout)
            if re.search(r"^UNSATISFIABLE", output, re.M):
                verdict, line = "PROVED", "scorr left no register and iprove: UNSATISFIABLE"
            elif re.search(r"^SATISFIABLE", output, re.M):
                verdict, line = "DIFFERS", "iprove: SATISFIABLE"
            else:
                verdict, line = "NO ANSWER", "iprove gave no result"
        else:
            remaining = max(1, arguments.timeout - int(time.time() - start))
            output += abc(folder, f"read_aiger reduced.aig; pdr -T {remaining}", remaining + 30)
            proved = re.search(r"^Property proved.*$", output, re.M)
            asserted = re.search(r"^Output 0 of miter .* was asserted in frame \d+.*$", output, re.M)
            if proved:
                verdict, line = "PROVED", "pdr: " + proved.group(0).strip()
            elif asserted:
                verdict, line = "DIFFERS", "pdr: " + asserted.group(0).strip()
            else:
                verdict, line = "NO ANSWER", "pdr: " + (output.strip().splitlines() or ["no output"])[-1].strip()
    with open(os.path.join(folder, "abc.log"), "w") as handle:
        handle.write(output)
    seconds = time.time() - start
    progress(f"{arguments.name}: {arguments.unit}: {verdict}, {line} ({seconds:.0f} s)")
    return {"PROVED": 0, "DIFFERS": 1}.get(verdict, 2)


if __name__ == "__main__":
    sys.exit(main())
