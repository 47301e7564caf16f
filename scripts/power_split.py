#!/usr/bin/env python3
"""Power of a sign-off power run by unit and class, with the load share of each unit's registers"""

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFERS = re.compile(r"^(BUF|INV|HB)")
UNIT = re.compile(r"^(u_transform\.g_lane\[\d+\]|u_transform\.u_network|u_transform\.u_control|u_bank\d|u_[A-Za-z0-9_]+)[.]")
CLOCK_PINS = ("CLK", "clk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}


def progress(text):
    print(f"power-split: {text}", flush=True)


# Name a register's unit from its path
def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return "top"
    unit = match.group(1)
    unit = re.sub(r"^u_bank\d$", "banks", unit)
    unit = re.sub(r"^u_transform\.g_lane\[\d+\]$", "u_transform lanes", unit)
    unit = unit.replace("u_transform.u_network", "u_transform network").replace("u_transform.u_control",
                                                                                 "u_transform control")
    return unit


# Read the netlist's cells and their pin connections
def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            pins[pin] = [net.strip().lstrip("\\").strip() for net in nets.strip("{} \n").split(",") if net.strip()]
        cells[name] = (master, pins)
    if not cells:
        sys.exit(f"power-split: no cells read from {path}")
    return cells


# Read pin activity written by the sign-off's workload run
def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(path):
        if not line.startswith("set "):
            continue
        match = pattern.match(line.strip())
        if not match:
            sys.exit(f"power-split: unparsed activity line: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the power run's folder (holds power/instances.tsv and activity/activity.tcl)")
    parser.add_argument("netlist", help="the final netlist that the run read")
    parser.add_argument("--clock", default="clk_core", help="the clock whose rising edges count cycles")
    parser.add_argument("--registers", help="write the load share of each register word to this file")
    arguments = parser.parse_args()

    power = {}
    with open(f"{arguments.run}/power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit(f"power-split: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].replace("\\", "")] = (fields[1], float(fields[-1]) * 1e3, float(fields[-2]) * 1e3)
    progress(f"{len(power)} instances, {sum(value[1] for value in power.values()):.3f} mW")
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    cells = read_netlist(arguments.netlist)
    progress(f"{len(cells)} cells in {arguments.netlist}, {len(activity)} pins with activity")
    missing = [name for name, value in power.items() if value[1] > 0 and name not in cells]
    if missing:
        sys.exit(f"power-split: {len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    # Index drivers and readers of each net
    drivers = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    readers[net].append((name, pin))

    # Classify cells
    def kind(name, master):
        if master.startswith("fakeram"):
            return "banks"
        if master.startswith("ICG"):
            return "clock gates"
        if SEQUENTIAL.match(master):
            return "registers"
        if name.startswith("clkbuf") or name.startswith("clkload"):
            return "clock tree"
        if name.startswith("hold"):
            return "hold buffers"
        if name.startswith(("rebuffer", "split", "input", "output", "load_slew", "wire")):
            return "repair buffers"
        if name.startswith("scan_en_tree") or name.startswith("scan_out"):
            return "scan enable"
        if name.startswith("spare"):
            return "spares"
        if name.startswith(("FILLER", "PHY_", "TAP_")):
            return "fill and taps"
        return "combinational"

    classes = {name: kind(name, master) for name, (master, pins) in cells.items()}
    owner = {}
    queue = []
    for name, (master, pins) in cells.items():
        if classes[name] in ("banks", "clock gates", "registers"):
            owner[name] = unit_of(name)
            queue.append(name)

    # Give each data cell the unit of the first register or bank it reaches
    while queue:
        following = []
        for name in queue:
            for pin, nets in cells[name][1].items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS:
                    continue
                for net in nets:
                    source = drivers.get(net)
                    if source and source not in owner and classes[source] not in ("clock tree",):
                        owner[source] = owner[name]
                        following.append(source)
        queue = following

    # Give each clock buffer the unit that most of its sinks belong to
    def clock_unit(name, seen):
        counts = collections.Counter()
        for net in cells[name][1].get("Y", []) + cells[name][1].get("GCLK", []):
            for reader, pin in readers[net]:
                if reader in seen:
                    continue
                seen.add(reader)
                if classes[reader] == "clock tree":
                    counts.update(clock_unit(reader, seen))
                elif reader in owner:
                    counts[owner[reader]] += 1
        return counts

    for name in cells:
        if classes[name] == "clock tree":
            counts = clock_unit(name, set())
            owner[name] = counts.most_common(1)[0][0] if counts else "top"
            if len(counts) > 1 and counts.most_common(1)[0][1] < 0.9 * sum(counts.values()):
                owner[name] = "shared"

    # Sum by unit and class
    table = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    counts = collections.Counter()
    for name, (cell, total, leak) in power.items():
        unit = owner.get(name, "top")
        table[(unit, classes.get(name, "combinational"))] += total
        leakage[classes.get(name, "combinational")] += leak
        counts[(unit, classes.get(name, "combinational"))] += 1
    units = sorted({unit for unit, _ in table}, key=lambda unit: -sum(v for (u, _), v in table.items() if u == unit))
    kinds = ["registers", "clock gates", "clock tree", "combinational", "hold buffers", "repair buffers",
             "scan enable", "spares", "banks"]
    print(f"\n{'unit':26s}" + "".join(f"{k:>15s}" for k in kinds) + f"{'total':>10s}")
    for unit in units:
        row = [table[(unit, k)] for k in kinds]
        print(f"{unit:26s}" + "".join(f"{v:15.3f}" for v in row) + f"{sum(row):10.3f}")
    row = [sum(table[(u, k)] for u in units) for k in kinds]
    print(f"{'all (mW)':26s}" + "".join(f"{v:15.3f}" for v in row) + f"{sum(row):10.3f}")
    print(f"{'leakage (mW)':26s}" + "".join(f"{leakage[k]:15.3f}" for k in kinds))
    print(f"{'cells':26s}" + "".join(f"{sum(counts[(u, k)] for u in units):15d}" for k in kinds))

    # Load share of each unit's registers over the cycles in which their clock runs
    clock = activity.get(arguments.clock)
    if not clock:
        sys.exit(f"power-split: no activity for {arguments.clock}")
    edges = clock[0] / 2
    words = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, pins) in cells.items():
        if classes[name] != "registers" or name.startswith("spare"):
            continue
        output = "QN" if "QN" in pins else "Q"
        clocked = activity.get(f"{name}.CLK")
        changed = activity.get(f"{name}.{output}")
        if clocked is None or changed is None:
            sys.exit(f"power-split: no activity for {name}.CLK or {name}.{output}")
        word = re.sub(r"\[\d+\](\$\w+)?$", "", name).replace("$_", "")
        word = re.sub(r"\$\w+$", "", word)
        entry = words[word]
        entry[0] += 1
        entry[1] += clocked[0] / 2
        entry[2] += changed[0]
        entry[3] += power.get(name, ("", 0.0, 0.0))[1]
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for word, (bits, clocked, changed, watts) in words.items():
        entry = by_unit[unit_of(word + ".")] if not word.startswith("u_") else by_unit[unit_of(word)]
        entry[0] += bits
        entry[1] += clocked
        entry[2] += changed
        entry[3] += watts
    print(f"\nregister loads, over {edges / 1e6:.1f} M rising edges of {arguments.clock} a second")
    print(f"{'unit':26s}{'bits':>7s}{'clocked':>10s}{'changed':>10s}{'share':>8s}{'mW':>9s}")
    for unit, (bits, clocked, changed, watts) in sorted(by_unit.items(), key=lambda item: -item[1][3]):
        print(f"{unit:26s}{bits:7d}{clocked / bits / edges:10.3f}{changed / bits / edges:10.3f}"
              f"{changed / clocked if clocked else 0:8.3f}{watts:9.3f}")
    if arguments.registers:
        with open(arguments.registers, "w") as handle:
            handle.write("word\tbits\tclocked_per_cycle\tchanged_per_cycle\tshare_of_clocked\tmW\n")
            for word, (bits, clocked, changed, watts) in sorted(words.items(), key=lambda item: -item[1][3]):
                handle.write(f"{word}\t{bits}\t{clocked / bits / edges:.4f}\t{changed / bits / edges:.4f}\t"
                             f"{changed / clocked if clocked else 0:.4f}\t{watts:.4f}\n")
        progress(f"wrote {arguments.registers}")


if __name__ == "__main__":
    main()
