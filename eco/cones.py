#!/usr/bin/env python3
"""Changed register cones between two synthesized netlists"""

import argparse
import collections
import concurrent.futures
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

CELL_PATTERN = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN_PATTERN = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\)\s*,?\s*$")
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
FUNCTION_PATTERN = re.compile(r"^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$")


def read_directions(lef_files):
    directions = collections.defaultdict(dict)
    for lef in lef_files:
        master = pin = None
        for line in open(lef):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").lower()
    return directions


def read_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[(cell, pin)] = python_expression(match.group(1))
    return functions


def python_expression(function):
    """Liberty function as a Python expression over bit-parallel integers"""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return compile(f"({text}) & mask", function, "eval")


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text.strip("{} ").split(",")]
    return [text]


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        cell = None
        for line in open(path):
            port = PORT_PATTERN.match(line)
            if port and cell is None:
                names = self.inputs if port.group(1) == "input" else self.outputs
                if port.group(2):
                    high, low = int(port.group(3)), int(port.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        names.add(f"{port.group(5)}[{bit}]")
                else:
                    names.add(port.group(5))
                continue
            if line.strip().startswith("assign"):
                raise SystemExit(f"cones: assignments are not read ({line.strip()})")
            match = CELL_PATTERN.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                cell = (match.group(2).lstrip("\\"), match.group(1))
                self.cells[cell[0]] = {"master": cell[1], "pins": {}}
                continue
            if cell:
                pin = PIN_PATTERN.match(line)
                if pin:
                    bits = split_bits(pin.group(2))
                    pins = self.cells[cell[0]]["pins"]
                    if len(bits) == 1:
                        pins[pin.group(1)] = normal(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = normal(bit)
                if line.strip() == ");":
                    cell = None
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for name, cell in self.cells.items():
            pin_directions = directions.get(cell["master"])
            if pin_directions is None:
                raise SystemExit(f"cones: no LEF for {cell['master']}")
            for pin, net in cell["pins"].items():
                direction = pin_directions.get(pin, pin_directions.get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"cones: {cell['master']} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def kind(self, name):
        master = self.cells[name]["master"]
        if master.startswith(("DFF", "SDF", "ICG")):
            return "register"
        if master.startswith("fakeram"):
            return "macro"
        return "gate"

    def inputs_of(self, name):
        directions = self.directions[self.cells[name]["master"]]
        return {pin: net for pin, net in self.cells[name]["pins"].items()
                if directions.get(pin, directions.get(pin.split("[")[0])) == "input"}


def normal(bit):
    bit = bit.strip()
    if bit.startswith("\\"):
        bit = bit[1:].strip()
    return bit


def register_name(name):
    return name.split("$")[0]


def function_of(master):
    match = FUNCTION_PATTERN.match(master)
    return match.group(1) if match else master


class Signatures:
    """Structural signature of every net, with registers, ports and macros as named leaves"""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.table)
        return self.table[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            key, pending = self.key(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = self.intern(key)
            stack.pop()
        return self.memo[net]

    def key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net), []
        if driver[0] == "port":
            return ("port", driver[1]), []
        name, pin = driver[1], driver[2]
        if self.netlist.kind(name) != "gate":
            return ("leaf", register_name(name), pin), []
        inputs = self.netlist.inputs_of(name)
        pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
        if pending:
            return None, pending
        master = self.netlist.cells[name]["master"]
        return ("gate", function_of(master), pin,
                tuple(sorted((input_pin, self.memo[input_net]) for input_pin, input_net in inputs.items()))), []


class Simulation:
    """Bit-parallel values of every net from random leaves, the same leaves in both netlists"""

    def __init__(self, netlist, functions, width=1024, seed=1):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.seed = seed
        self.memo = {}

    def leaf(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self.value(current)
            if pending:
                stack.extend(pending)
                continue
            self.memo[current] = value
            stack.pop()
        return self.memo[net]

    def value(self, net):
        if net == "1'b0":
            return 0, []
        if net == "1'b1":
            return self.mask, []
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0, []
        if driver[0] == "port":
            return self.leaf(("port", driver[1])), []
        name, pin = driver[1], driver[2]
        if self.netlist.kind(name) != "gate":
            return self.leaf(("leaf", register_name(name), pin)), []
        inputs = self.netlist.inputs_of(name)
        pending = [input_net for input_net in inputs.values() if input_net not in self.memo]
        if pending:
            return None, pending
        master = self.netlist.cells[name]["master"]
        function = self.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"cones: no function for {master}/{pin}")
        values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
        return eval(function, {}, {"v": values, "mask": self.mask}), []


def truth_rows(function, pins):
    rows = []
    for index in range(1 << len(pins)):
        values = {pin: (index >> bit) & 1 for bit, pin in enumerate(pins)}
        if eval(function, {}, {"v": values, "mask": 1}):
            rows.append("".join(str((index >> bit) & 1) for bit in range(len(pins))))
    return rows


class Blif:
    """Endpoint cones of a netlist as a combinational BLIF, with leaves and outputs named alike in both"""

    def __init__(self, functions, leaves):
        self.functions = functions
        self.leaves = leaves
        self.rows = {}

    def leaf_name(self, key):
        return self.leaves.setdefault(key, f"leaf{len(self.leaves)}")

    def write(self, netlist, points):
        gates = cone_cells(netlist, [net for _, net in points])
        inputs = set()
        lines = []
        net_names = {}

        def name_of(net):
            if net in ("1'b0", "1'b1"):
                return "const" + net[-1]
            driver = netlist.driver.get(net)
            if driver is None:
                return "const0"
            if driver[0] == "port":
                leaf = self.leaf_name(("port", driver[1]))
                inputs.add(leaf)
                return leaf
            if netlist.kind(driver[1]) != "gate":
                leaf = self.leaf_name(("leaf", register_name(driver[1]), driver[2]))
                inputs.add(leaf)
                return leaf
            return net_names.setdefault(net, f"n{len(net_names)}")

        for gate in sorted(gates):
            cell = netlist.cells[gate]
            inputs_of = netlist.inputs_of(gate)
            pins = sorted(inputs_of)
            for pin, net in cell["pins"].items():
                if pin in inputs_of or net not in netlist.driver:
                    continue
                key = (cell["master"], pin, tuple(pins))
                if key not in self.rows:
                    self.rows[key] = truth_rows(self.functions[(cell["master"], pin)], pins)
                lines.append(".names " + " ".join(name_of(inputs_of[input_pin]) for input_pin in pins)
                             + " " + name_of(net))
                lines.extend(f"{row} 1" for row in self.rows[key])
        outputs = []
        for index, (key, net) in enumerate(points):
            output = f"point{index}"
            outputs.append(output)
            lines.append(f".names {name_of(net)} {output}")
            lines.append("1 1")
        return inputs, outputs, lines

    @staticmethod
    def save(path, inputs, outputs, lines):
        with open(path, "w") as handle:
            handle.write(".model cones\n")
            handle.write(".inputs " + " ".join(sorted(inputs)) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write(".names const0\n.names const1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")


def run_cec(old, new, group, functions, folder, seconds):
    """One equivalence run over a group of endpoint pairs: equal, a differing point, or no answer"""
    blif = Blif(functions, {})
    old_inputs, outputs, old_lines = blif.write(old, [(point, old_net) for point, old_net, _ in group])
    new_inputs, _, new_lines = blif.write(new, [(point, new_net) for point, _, new_net in group])
    Blif.save(f"{folder}/old.blif", old_inputs | new_inputs, outputs, old_lines)
    Blif.save(f"{folder}/new.blif", old_inputs | new_inputs, outputs, new_lines)
    try:
        result = subprocess.run(["yosys-abc", "-c", f"cec -T {seconds} -C 100000 {folder}/old.blif {folder}/new.blif"],
                                capture_output=True, text=True, timeout=seconds + 60)
    except subprocess.TimeoutExpired:
        return "undecided", None
    if "Networks are equivalent" in result.stdout:
        return "equal", None
    match = re.search(r"[Oo]utput\s+(\S*point(\d+))", result.stdout)
    if "NOT EQUIVALENT" in result.stdout and match:
        return "differs", int(match.group(2))
    return "undecided", None


def prove_group(old, new, group, functions, seconds):
    differing = []
    remaining = list(group)
    with tempfile.TemporaryDirectory() as folder:
        while remaining:
            verdict, index = run_cec(old, new, remaining, functions, folder, seconds)
            if verdict == "equal":
                return differing, []
            if verdict == "undecided":
                return differing, [point for point, _, _ in remaining]
            differing.append(remaining[index][0])
            del remaining[index]
    return differing, []


def prove_equal(old, new, points, functions, seconds, workers):
    """Combinational equivalence of each pair of endpoint cones, a register bus at a time

    Returns the points that differ, and those left without an answer in the time given.
    """
    groups = collections.defaultdict(list)
    for entry in points:
        groups[bus_of(entry[0][0])].append(entry)
    differing = []
    undecided = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        runs = {pool.submit(prove_group, old, new, group, functions, seconds): bus for bus, group in groups.items()}
        for done, run in enumerate(concurrent.futures.as_completed(runs), 1):
            found, open_points = run.result()
            differing += found
            undecided += open_points
            for point in found:
                print(f"cones: {point[0]}/{point[1]} differs in function", flush=True)
            if open_points:
                print(f"cones: {runs[run]} left undecided after {seconds} s", flush=True)
            if done % 50 == 0:
                print(f"cones: {done} of {len(groups)} register groups proved", flush=True)
    return differing, undecided


def endpoints(netlist):
    """Every register or macro input pin, and every output port, by a name that both netlists share"""
    points = {}
    for name, cell in netlist.cells.items():
        if netlist.kind(name) == "gate":
            continue
        for pin, net in netlist.inputs_of(name).items():
            points[(register_name(name), pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def cone_cells(netlist, nets):
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[1]) != "gate":
            continue
        cells.add(driver[1])
        stack.extend(netlist.inputs_of(driver[1]).values())
    return cells


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="frozen synthesized netlist")
    parser.add_argument("new", help="synthesized netlist of the patched copy")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or pattern, for pin directions")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file or pattern, for cell functions")
    parser.add_argument("--seconds", type=int, default=120, help="time for the proof of each register group")
    parser.add_argument("--workers", type=int, default=4, help="proofs run side by side")
    parser.add_argument("--undecided", choices=("fail", "keep", "take"), default="fail",
                        help="for cones that no proof decides: fail, keep the released logic, or take the new cone")
    parser.add_argument("--patch", help="write the cone patch for the layout here")
    parser.add_argument("--summary", help="write the figures as JSON here")
    arguments = parser.parse_args()

    lef_files = [path for pattern in arguments.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    directions = read_directions(lef_files)
    print(f"cones: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old, directions)
    print(f"cones: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new, directions)
    table = {}
    old_signatures = Signatures(old, table)
    new_signatures = Signatures(new, table)

    # Compare every endpoint
    old_points = endpoints(old)
    new_points = endpoints(new)
    added = sorted(point for point in new_points if point not in old_points)
    removed = sorted(point for point in old_points if point not in new_points)
    restructured = sorted(point for point in new_points if point in old_points
                          and old_signatures.of(old_points[point]) != new_signatures.of(new_points[point]))
    print(f"cones: {len(old_points)} endpoints in the frozen netlist, {len(new_points)} in the patched one")
    print(f"cones: {len(added)} added, {len(removed)} removed, {len(restructured)} built differently")
    if removed:
        for point in removed[:8]:
            print(f"cones: removed endpoint {point[0]}/{point[1]}")
        raise SystemExit("cones: the layout patch does not remove registers")

    # Simulate the cones built differently, and keep those whose function differs
    # Synthesis restructures logic far from the change, so a different structure alone proves nothing.
    liberty_files = [path for pattern in arguments.liberty for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    functions = read_functions(liberty_files)
    old_values = Simulation(old, functions)
    new_values = Simulation(new, functions)
    changed = [point for point in restructured if old_values.of(old_points[point]) != new_values.of(new_points[point])]
    print(f"cones: {len(changed)} of them differ in function on {old_values.width} random states")

    # Prove the others equal, since a long carry can hide a change from random states
    # Proofs run a register bus at a time, so that the hard ones (multipliers that synthesis built anew) do not
    # hold up the rest.
    alike = [(point, old_points[point], new_points[point]) for point in restructured if point not in changed]
    proved_different, undecided = prove_equal(old, new, alike, functions, arguments.seconds, arguments.workers)
    print(f"cones: {len(alike) - len(proved_different) - len(undecided)} proved equal, "
          f"{len(proved_different)} more differ, {len(undecided)} undecided")
    if undecided and arguments.undecided == "fail":
        raise SystemExit("cones: some cones were neither proved equal nor found to differ")
    changed = sorted(changed + proved_different + (undecided if arguments.undecided == "take" else []))
    unsupported = [point for point in added + changed
                   if point[0] == "port" or point[1] not in ("D", "CLK")]
    if unsupported:
        for point in unsupported:
            print(f"cones: endpoint {point[0]}/{point[1]} is neither a register's data nor its clock")
        raise SystemExit("cones: the layout patch takes only register data cones")

    # Group the endpoints into registers and buses
    by_register = {}
    register_cells = {register_name(name): name for name in new.cells if new.kind(name) == "register"}
    old_registers = {register_name(name): name for name in old.cells if old.kind(name) == "register"}
    for point in added + changed:
        if point[1] != "D":
            continue
        by_register[point[0]] = "new" if point[0] not in old_registers else "changed"
    for point in undecided:
        if point in changed and point[1] == "D":
            by_register[point[0]] = "undecided"
    clock_changed = [point[0] for point in changed if point[1] == "CLK"]
    if clock_changed:
        raise SystemExit(f"cones: clocks changed at {clock_changed[:4]}")

    cones = {}
    for register in sorted(by_register):
        net = new.cells[register_cells[register]]["pins"]["D"]
        cones[register] = cone_cells(new, [net])
    all_cells = set().union(*cones.values()) if cones else set()
    buses = collections.defaultdict(list)
    for register in cones:
        buses[bus_of(register)].append(register)
    print(f"cones: {len(by_register)} registers take a new cone, {len(all_cells)} gates in all")
    print(f"{'register':48s} {'bits':>4s} {'state':8s} {'gates':>6s} {'own':>5s}")
    bus_rows = []
    for bus in sorted(buses):
        members = buses[bus]
        cells = set().union(*(cones[member] for member in members))
        shared_elsewhere = {cell for cell in cells
                            if any(cell in cones[other] for other in cones if bus_of(other) != bus)}
        state = by_register[members[0]]
        print(f"{bus:48s} {len(members):4d} {state:8s} {len(cells):6d} {len(cells - shared_elsewhere):5d}")
        bus_rows.append({"register": bus, "bits": len(members), "state": state, "gates": len(cells),
                         "own_gates": len(cells - shared_elsewhere)})

    # Count the released cones that the patch replaces, which bound what the layout's sweep removes
    old_cone = set()
    for register, state in by_register.items():
        if state != "new":
            old_cone |= cone_cells(old, [old.cells[old_registers[register]]["pins"]["D"]])
    still_used = set()
    for register, name in old_registers.items():
        if by_register.get(register) in ("changed", "undecided"):
            continue
        for net in old.inputs_of(name).values():
            still_used |= cone_cells(old, [net]) & old_cone
    for port in old.outputs:
        still_used |= cone_cells(old, [port]) & old_cone
    for name in old.cells:
        if old.kind(name) == "macro":
            still_used |= cone_cells(old, old.inputs_of(name).values()) & old_cone
    dead = old_cone - still_used
    print(f"cones: the changed registers' frozen cones hold {len(old_cone)} gates, {len(dead)} of them used by no other endpoint")
    by_function = collections.Counter(function_of(new.cells[cell]["master"]) for cell in all_cells)
    print("cones: new gates by function: " + ", ".join(f"{name} {count}" for name, count in by_function.most_common()))

    summary = {
        "registers": len(by_register),
        "new_registers": sum(1 for state in by_register.values() if state == "new"),
        "changed_registers": sum(1 for state in by_register.values() if state == "changed"),
        "undecided_registers": sum(1 for state in by_register.values() if state == "undecided"),
        "new_gates": len(all_cells),
        "frozen_cone_gates": len(old_cone),
        "dead_frozen_gates": len(dead),
        "undecided_endpoints": len(undecided),
        "undecided_buses": sorted({bus_of(point[0]) for point in undecided}),
        "buses": bus_rows,
        "functions": dict(by_function),
    }
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            json.dump(summary, handle, indent=2)

    if arguments.patch:
        write_patch(arguments.patch, new, old, by_register, register_cells, all_cells)
        print(f"cones: wrote {arguments.patch}")


def write_patch(path, new, old, by_register, register_cells, gates):
    """One Tcl list a line: the new registers, the gates, and the data pin of each register"""
    names = {}

    def net_reference(net):
        if net in ("1'b0", "1'b1"):
            return ["const", net[-1]]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"cones: net {net} has no driver")
        if driver[0] == "port":
            return ["port", layout_name(net)]
        name, pin = driver[1], driver[2]
        if name in gates:
            return ["net", names.setdefault(net, f"eco_net_{len(names)}")]
        register = register_name(name)
        if new.kind(name) == "register" and by_register.get(register) == "new":
            return ["net", names.setdefault(net, f"eco_net_{len(names)}")]
        if new.kind(name) == "register":
            return ["pin", layout_name(old_register_name(old, register)), pin]
        return ["pin", layout_name(name), layout_pin(pin)]

    lines = []
    clock_peers = clock_groups(old)
    for register in sorted(by_register):
        name = register_cells[register]
        cell = new.cells[name]
        if by_register[register] == "new":
            clock = cell["pins"]["CLK"]
            peers = clock_peers.get(clock_source(new, clock))
            if not peers:
                raise SystemExit(f"cones: no frozen register shares the clock of {register}")
            output = net_reference(cell["pins"]["QN"])
            lines.append(["register", layout_name(name), cell["master"], output[1],
                          [layout_name(peer) for peer in peers]])
    for gate in sorted(gates):
        cell = new.cells[gate]
        connections = []
        for pin, net in sorted(cell["pins"].items()):
            direction = new.directions[cell["master"]].get(pin, new.directions[cell["master"]].get(pin.split("[")[0]))
            if direction == "output":
                connections.append([pin, "net", names.setdefault(net, f"eco_net_{len(names)}")])
            else:
                connections.append([pin] + net_reference(net))
        lines.append(["gate", f"eco_{layout_name(gate).strip('_')}", cell["master"], connections])
    for register in sorted(by_register):
        name = register_cells[register]
        target = name if by_register[register] == "new" else old_register_name(old, register)
        lines.append(["data", layout_name(target)] + net_reference(new.cells[name]["pins"]["D"]))
    with open(path, "w") as handle:
        for line in lines:
            handle.write(tcl_list(line) + "\n")


def old_register_name(old, register):
    for name in old.cells:
        if register_name(name) == register:
            return name
    raise SystemExit(f"cones: {register} is not in the frozen netlist")


def layout_pin(pin):
    return pin.replace("[", "\\[").replace("]", "\\]")


def clock_source(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return ("net", net)
    if driver[0] == "port":
        return ("port", driver[1])
    return ("cell", register_name(driver[1]), driver[2])


def clock_groups(netlist):
    groups = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if netlist.kind(name) == "register" and "CLK" in cell["pins"] and not cell["master"].startswith("ICG"):
            groups[clock_source(netlist, cell["pins"]["CLK"])].append(name)
    return groups


def tcl_word(word):
    if isinstance(word, list):
        return "{" + tcl_list(word) + "}"
    if word == "" or re.search(r"[\s{}\\\[\]$\"]", word):
        return "{" + word + "}"
    return word


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


if __name__ == "__main__":
    sys.exit(main())
