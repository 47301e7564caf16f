#!/usr/bin/env python3
# Standard-cell area split

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

DESCRIPTION = """\
Standard-cell area of a synthesized netlist by unit and by class and, given the routed DEF, what the layout flow
adds to it. Areas are LEF areas (width times height) in um2. The banks' macros are counted apart.

Units. A register, latch, clock gate or macro belongs to the unit of its instance path: u_transform.g_lane[N]
counts as u_transform.g_lane, u_bankN as u_bank, any other u_NAME.* as u_NAME, and the rest as top. A
combinational cell joins the unit of the first register whose data it reaches. The walk goes back from the inputs
of every register, one level of cells at a time, with the registers taken in order of instance name as the
router's database holds them, and a cell reached twice keeps its first owner. This is the rule of
scripts/unit_cells.tcl (make cells), whose totals it reproduces.

Classes. Registers, latches and clock gates form one class. Every combinational cell takes the class of the
register vector that owns it (the register's name without its bit index), by the first rule that holds:
  table and ROM    the vector lies in a sine and cosine table (*.u_sincos.*) or a twiddle ROM (*.u_twiddle*)
  multiplier       the vector's name holds product, multiplicand, multiplier, by_ or square_, or it is one of the
                   butterfly's partial products rr, ri, ir and ii _low or _high
  adder/shifter    full and half adders, majority, XOR and XNOR cells make at least 15% of the vector's cone area
  selection        AO, OA, AOI and OAI cells make at least 50% of the cone area
  control          the rest, and cells that reach no register
The cone of a vector is the set of combinational cells that its bits own by the unit rule. The threshold for
adders is low because synthesis maps most of a carry chain to AO and OA cells. A variable shift without an adder
in its cone has no arithmetic cells and so counts as selection.

Flow additions (with --def). Each routed instance is matched by name with the synthesized netlist. A flop that
became a scan flop counts as the scan swap by the area from DFFHQNxN to SDFHxN (DFFLQNxN to SDFLxN). Any further
change of master, like every other one, counts as resizing by its area difference. New instances are grouped by
name: clkbuf_bank* (bank clock trunk and feeds), clkbuf_* and clkload* (clock tree), hold* (hold buffers),
rebuffer*, split*, wire*, load_slew*, max_*, fanout*, remap* and clone* (timing and design repair), input* and
output* (port buffers), scan_en_* and scan_out_* (scan enable tree and scan outputs), spare* (spares),
TAP_TAPCELL_ROW* (taps) and PHY_EDGE_ROW* (row end caps). New TIEHI and TIELO cells under other names are tie
cells, which repair names after their loads. Fill and decap cells (FILLER*, DECAP*) are reported apart and left
out of the routed total. Any other new name fails the run.
"""

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
SCAN_EQUIVALENT = re.compile(r"^DFF(H|L)QN")
ARITHMETIC = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
SELECTION = re.compile(r"^(AO|OA)")
FILL = re.compile(r"^(FILLER|DECAP)")
TIE = re.compile(r"^TIE(HI|LO)")
TABLE_PATH = re.compile(r"\.u_sincos\.|\.u_twiddle")
PRODUCT_NAME = re.compile(r"product|multiplicand|multiplier|^by_|_by_|^square_|^(rr|ri|ir|ii)_(low|high)$")
ARITHMETIC_SHARE = 0.15
SELECTION_SHARE = 0.50

CLASSES = ["registers and clock gates", "table and ROM", "multiplier", "adder/shifter", "selection", "control"]

ADDITIONS = [
    ("clkbuf_bank", "bank clock trunk and feeds"),
    ("clkbuf_", "clock tree"),
    ("clkload", "clock tree"),
    ("hold", "hold buffers"),
    ("rebuffer", "timing and design repair"),
    ("split", "timing and design repair"),
    ("wire", "timing and design repair"),
    ("load_slew", "timing and design repair"),
    ("max_", "timing and design repair"),
    ("fanout", "timing and design repair"),
    ("remap", "timing and design repair"),
    ("clone", "timing and design repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_en_", "scan enable tree and scan outputs"),
    ("scan_out_", "scan enable tree and scan outputs"),
    ("spare", "spares"),
    ("TAP_TAPCELL_ROW", "taps"),
    ("PHY_EDGE_ROW", "row end caps"),
]
ADDITION_ROWS = ["scan swap (DFF to SDF)", "resizing", "removed", "clock tree", "bank clock trunk and feeds",
                 "hold buffers", "timing and design repair", "port buffers", "scan enable tree and scan outputs",
                 "tie cells", "spares", "taps", "row end caps"]

STAGES = ["floorplan", "scan_swap", "place", "scan_stitch", "spares", "repair", "detail_place", "cts",
          "detail_route", "eco", "final"]

LEF_FILES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]


class Failure(Exception):
    pass


def progress(text):
    print(f"area_split: {text}", file=sys.stderr, flush=True)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")


# Read macro sizes, classes and pins
class Master:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.block = False
        self.pins = []
        self.direction = {}

    def function(self):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.name)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "CLASS" and len(words) > 1:
                master.block = master.block or words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
                master.pins.append(pin)
            elif words[0] == "DIRECTION" and pin is not None:
                master.direction[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                if master.area is None:
                    raise Failure(f"{path}:{number}: macro {master.name} has no SIZE")
                master = None
                pin = None
    if not masters:
        raise Failure("no macros in the LEF files")
    return masters


# Split structural Verilog into tokens
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\v]+) | (?P<newline>\n) | (?P<comment>//[^\n]*|/\*.*?\*/) |
    (?P<escaped>\\\S+) | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<punct>[()\[\]{}:;,.=#]) | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise Failure(f"{path}:{line}: unparsed netlist: unexpected character {value!r}")
        if kind in ("space", "newline", "comment"):
            line += value.count("\n")
            continue
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, line))
    tokens.append(("end", "", line))
    return tokens


class Instance:
    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.line = line
        self.pins = {}


class NetlistParser:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.tokens = tokenize(read_text(path), path)
        self.position = 0
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def peek(self):
        return self.tokens[self.position]

    def take(self, expected=None):
        kind, value, line = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        if kind == "end":
            self.fail("unexpected end of file")
        self.position += 1
        return value

    def fail(self, message):
        raise Failure(f"{self.path}:{self.peek()[2]}: unparsed netlist: {message}")

    def integer(self):
        kind, value, _ = self.peek()
        if kind != "number" or not value.isdigit():
            self.fail(f"expected an integer, found {value!r}")
        self.take()
        return int(value)

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module; the netlist must be flat")
            self.top = self.take()
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    self.take()
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            self.fail("no module")
        return self

    def statement(self):
        kind, value, line = self.peek()
        if value in ("input", "output", "inout", "wire"):
            self.declaration()
        elif value == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise Failure(f"{self.path}:{line}: unparsed netlist: assign of {len(right)} bits to {len(left)}")
            self.aliases.extend(zip(left, right))
        elif kind == "name" and value in self.masters:
            self.instance()
        elif kind == "name":
            self.fail(f"statement with unknown cell or keyword {value!r}")
        else:
            self.fail(f"unexpected {value!r}")

    def declaration(self):
        self.take()
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            low = self.integer()
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()
            if bits is not None:
                self.ranges[name] = bits
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def expression(self):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [None] * width
        if kind != "name":
            self.fail(f"expected a net, found {value!r}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
            return [f"{name}[{index}]" for index in bit_range(high, low)]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in bit_range(*self.ranges[name])]
        return [name]

    def instance(self):
        line = self.peek()[2]
        master = self.masters[self.take()]
        if self.peek()[1] == "#":
            self.fail("parameters on a cell instance")
        instance = Instance(self.take(), master, line)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            self.connect(instance, pin, nets)
            if self.peek()[1] != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    def connect(self, instance, pin, nets):
        master = instance.master
        if pin in master.direction:
            if len(nets) > 1:
                raise Failure(f"{self.path}:{instance.line}: unparsed netlist: {len(nets)} bits on pin {pin} "
                              f"of {instance.name}")
            instance.pins[pin] = nets
            return
        bus = sorted((int(name[len(pin) + 1:-1]) for name in master.direction
                      if name.startswith(pin + "[")), reverse=True)
        if not bus or len(bus) != len(nets):
            raise Failure(f"{self.path}:{instance.line}: unparsed netlist: pin {pin} of {instance.name} does not "
                          f"match {master.name}")
        for index, net in zip(bus, nets):
            instance.pins[f"{pin}[{index}]"] = [net]


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Join nets that an assign ties together
def net_root(parents, net):
    while parents.get(net, net) != net:
        parents[net] = parents.get(parents[net], parents[net])
        net = parents[net]
    return net


def resolve_aliases(netlist):
    parents = {}
    for left, right in netlist.aliases:
        if left is None or right is None:
            continue
        left, right = net_root(parents, left), net_root(parents, right)
        if left != right:
            parents[left] = right
    if parents:
        for instance in netlist.instances:
            for pin, nets in instance.pins.items():
                instance.pins[pin] = [None if net is None else net_root(parents, net) for net in nets]


# Name a register's unit by its instance path
UNIT_PATH = re.compile(r"^(u_transform\.g_lane\[\d+\]|u_bank\d|u_[A-Za-z0-9_]+)\.")


def unit_of(name):
    match = UNIT_PATH.match(name)
    if match:
        unit = re.sub(r"\[\d+\]$", "", match.group(1))
        return re.sub(r"^u_bank\d$", "u_bank", unit)
    if re.match(r"^u_[A-Za-z0-9_]+$", name):
        return name
    return "top"


def is_register(master):
    return master.block or bool(SEQUENTIAL.match(master.name))


# Give every cell the first register whose data it reaches
def assign_owners(instances):
    drivers = defaultdict(list)
    for instance in instances:
        for pin, nets in instance.pins.items():
            if instance.master.direction.get(pin) in ("OUTPUT", "INOUT"):
                for net in nets:
                    if net is not None:
                        drivers[net].append(instance)
    owner = {}
    queue = []
    for instance in sorted(instances, key=lambda instance: instance.name):
        if is_register(instance.master):
            owner[instance.name] = instance
            queue.append(instance)
    while queue:
        following = []
        for instance in queue:
            register = owner[instance.name]
            for pin in instance.master.pins:
                if instance.master.direction.get(pin) not in ("INPUT", "INOUT") or pin not in instance.pins:
                    continue
                for net in instance.pins[pin]:
                    for source in drivers.get(net, ()):
                        if source.name in owner:
                            continue
                        owner[source.name] = register
                        following.append(source)
        queue = following
    return owner


def register_signal(name):
    signal = name.split("$")[0]
    return re.sub(r"\[\d+\]$", "", signal)


# Class each register's cone by its name and its cells
def classify(instances, owner):
    cones = defaultdict(list)
    for instance in instances:
        if instance.master.block or is_register(instance.master):
            continue
        register = owner.get(instance.name)
        cones[register_signal(register.name) if register else None].append(instance)
    classes = {}
    for signal, cells in cones.items():
        total = sum(cell.master.area for cell in cells)
        arithmetic = sum(cell.master.area for cell in cells if ARITHMETIC.match(cell.master.function()))
        selection = sum(cell.master.area for cell in cells if SELECTION.match(cell.master.function()))
        if signal is None:
            kind = "control"
        elif TABLE_PATH.search(signal):
            kind = "table and ROM"
        elif PRODUCT_NAME.search(signal.rsplit(".", 1)[-1]):
            kind = "multiplier"
        elif arithmetic >= ARITHMETIC_SHARE * total:
            kind = "adder/shifter"
        elif selection >= SELECTION_SHARE * total:
            kind = "selection"
        else:
            kind = "control"
        for cell in cells:
            classes[cell.name] = kind
    for instance in instances:
        if is_register(instance.master) and not instance.master.block:
            classes[instance.name] = "registers and clock gates"
    return classes, cones


# Read the placed components of a DEF
def read_components(path):
    components = {}
    inside = False
    statement = []
    declared = None
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    inside = True
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                if statement[0] != "-" or len(statement) < 3:
                    raise Failure(f"{path}:{number}: unparsed component {' '.join(statement)}")
                components[statement[1].replace("\\", "")] = statement[2]
                statement = []
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} but {len(components)} were read")
    return components


def addition_kind(name):
    for prefix, kind in ADDITIONS:
        if name.startswith(prefix):
            return kind
    return None


# Compare the routed components with the synthesized cells
def flow_additions(netlist, components, masters, path):
    synthesized = {instance.name: instance.master for instance in netlist.instances if not instance.master.block}
    rows = {row: [0, 0.0] for row in ADDITION_ROWS}
    fill = [0, 0.0]
    unknown = []
    resized = [0, 0, 0]
    routed = [0, 0.0]
    for name, master_name in components.items():
        master = masters.get(master_name)
        if master is None:
            raise Failure(f"{path}: component {name} has master {master_name}, which no LEF holds")
        if master.block:
            continue
        if FILL.match(master.name):
            fill[0] += 1
            fill[1] += master.area
            continue
        routed[0] += 1
        routed[1] += master.area
        before = synthesized.get(name)
        if before is not None:
            if before.name == master.name:
                continue
            if SCAN_FLOP.match(master.name) and not SCAN_FLOP.match(before.name):
                scan = masters.get(SCAN_EQUIVALENT.sub(lambda match: "SDF" + match.group(1), before.name), master)
                rows["scan swap (DFF to SDF)"][0] += 1
                rows["scan swap (DFF to SDF)"][1] += scan.area - before.area
                before = scan
                if before.name == master.name:
                    continue
            change = master.area - before.area
            resized[0 if change > 1e-9 else 1 if change < -1e-9 else 2] += 1
            rows["resizing"][0] += 1
            rows["resizing"][1] += change
            continue
        kind = addition_kind(name) or ("tie cells" if TIE.match(master.name) else None)
        if kind is None:
            unknown.append(name)
            continue
        rows[kind][0] += 1
        rows[kind][1] += master.area
    for name, master in synthesized.items():
        if name not in components:
            rows["removed"][0] += 1
            rows["removed"][1] -= master.area
    if unknown:
        raise Failure(f"{path}: {len(unknown)} new instances of no known kind, e.g. {', '.join(unknown[:5])}")
    return rows, fill, routed, resized


def stage_area(path, masters):
    cells = 0
    area = 0.0
    taps = 0.0
    for name, master_name in read_components(path).items():
        master = masters.get(master_name)
        if master is None:
            raise Failure(f"{path}: component {name} has master {master_name}, which no LEF holds")
        if master.block or FILL.match(master.name):
            continue
        cells += 1
        area += master.area
        if master.name.startswith("TAPCELL"):
            taps += master.area
    return cells, area, taps


def print_table(title, header, rows, csv_path=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    line = "  ".join(f"{header[0]:<{widths[0]}}" if column == 0 else f"{header[column]:>{widths[column]}}"
                     for column in range(len(header)))
    print(line)
    print("-" * len(line))
    for row in rows:
        if row and row[0] in ("total", "routed standard cells"):
            print("-" * len(line))
        print("  ".join(f"{row[0]:<{widths[0]}}" if column == 0 else f"{row[column]:>{widths[column]}}"
                        for column in range(len(row))))
    print()
    if csv_path:
        with open(csv_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)


def share(area, total):
    return f"{100.0 * area / total:.1f}%" if total else "-"


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist", help="synthesized netlist (flat structural Verilog)")
    parser.add_argument("--def", dest="layout", help="routed layout (final.def) for the flow's additions")
    parser.add_argument("--stages", action="store_true",
                        help="also total the standard cells of every stage DEF beside the routed one")
    parser.add_argument("--signoff-area", type=float,
                        help="sign-off cell_area_um2 to match against the routed totals with and without taps")
    parser.add_argument("--lef", action="append",
                        help="LEF file with cell sizes (repeat); by default the kit's three cell LEFs and the bank's")
    parser.add_argument("--csv", metavar="DIR", help="also write each table as a CSV file into DIR")
    arguments = parser.parse_args()

    try:
        run(arguments)
    except Failure as failure:
        print(f"area_split: FAILED: {failure}", file=sys.stderr)
        return 1
    return 0


def run(arguments):
    lef_paths = arguments.lef
    if not lef_paths:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set and no --lef was given")
        lef_paths = [os.path.join(flow_home, "platforms/asap7/lef", name) for name in LEF_FILES]
    if arguments.csv:
        os.makedirs(arguments.csv, exist_ok=True)

    def csv_path(name):
        return os.path.join(arguments.csv, name) if arguments.csv else None

    progress(f"reading {len(lef_paths)} LEF files")
    masters = read_lef(lef_paths)
    progress(f"reading {arguments.netlist}")
    netlist = NetlistParser(arguments.netlist, masters).parse()
    resolve_aliases(netlist)
    instances = netlist.instances
    progress(f"{len(instances)} instances; walking the registers' cones")
    owner = assign_owners(instances)
    classes, cones = classify(instances, owner)

    # Total by unit
    units = defaultdict(lambda: [0, 0, 0.0])
    macros = [0, 0.0]
    for instance in instances:
        if instance.master.block:
            macros[0] += 1
            macros[1] += instance.master.area
            continue
        register = owner.get(instance.name)
        unit = unit_of(register.name) if register else "top"
        units[unit][0] += 1
        units[unit][1] += is_register(instance.master)
        units[unit][2] += instance.master.area
    total_cells = sum(value[0] for value in units.values())
    total_area = sum(value[2] for value in units.values())
    rows = [[unit, cells, registers, f"{area:.1f}", share(area, total_area)]
            for unit, (cells, registers, area) in sorted(units.items(), key=lambda item: -item[1][2])]
    rows.append(["total", total_cells, sum(value[1] for value in units.values()), f"{total_area:.1f}", "100.0%"])
    print(f"Design {netlist.top}: {total_cells} standard cells, {total_area:.1f} um2 by LEF areas, "
          f"and {macros[0]} bank macros of {macros[1]:.1f} um2 apart\n")
    print_table("Synthesized standard cells by unit", ["unit", "cells", "registers", "area_um2", "share"], rows,
                csv_path("units.csv"))

    # Total by class
    totals = {kind: [0, 0.0, 0] for kind in CLASSES}
    for instance in instances:
        if instance.master.block:
            continue
        totals[classes[instance.name]][0] += 1
        totals[classes[instance.name]][1] += instance.master.area
    for signal, cells in cones.items():
        if cells:
            totals[classes[cells[0].name]][2] += signal is not None
    rows = [[kind, cells, cones_count if kind != "registers and clock gates" else "-", f"{area:.1f}",
             share(area, total_area)] for kind, (cells, area, cones_count) in totals.items()]
    rows.append(["total", total_cells, sum(value[2] for value in totals.values()), f"{total_area:.1f}", "100.0%"])
    print_table("Synthesized standard cells by class", ["class", "cells", "vectors", "area_um2", "share"], rows,
                csv_path("classes.csv"))

    if not arguments.layout:
        return

    # Match the routed layout against synthesis
    progress(f"reading {arguments.layout}")
    components = read_components(arguments.layout)
    additions, fill, routed, resized = flow_additions(netlist, components, masters, arguments.layout)
    rows = [["synthesized standard cells", total_cells, f"{total_area:.1f}", share(total_area, routed[1])]]
    for kind in ADDITION_ROWS:
        cells, area = additions[kind]
        rows.append([kind, cells, f"{area:+.1f}", share(area, routed[1])])
    rows.append(["routed standard cells", routed[0], f"{routed[1]:.1f}", "100.0%"])
    print_table("Routed standard cells against the synthesized ones", ["part", "cells", "area_um2", "share"], rows,
                csv_path("additions.csv"))
    counted = total_area + sum(area for _, area in additions.values())
    print(f"resizing: {resized[0]} cells to a larger master, {resized[1]} to a smaller one, {resized[2]} to another "
          f"of the same size (threshold voltage)")
    print(f"fill and decap, left out: {fill[0]} cells, {fill[1]:.1f} um2")
    print(f"synthesized plus additions {counted:.2f} um2 against routed {routed[1]:.2f} um2")
    if abs(counted - routed[1]) > 0.01:
        raise Failure("the additions do not sum to the routed area")
    taps = additions["taps"][1] + additions["row end caps"][1]
    candidates = {
        "all routed standard cells": routed[1],
        "routed standard cells less taps and end caps": routed[1] - taps,
        "routed standard cells less taps": routed[1] - additions["taps"][1],
        "routed standard cells less end caps": routed[1] - additions["row end caps"][1],
        "routed standard cells less spares": routed[1] - additions["spares"][1],
        "routed standard cells with fill": routed[1] + fill[1],
    }
    for label, area in candidates.items():
        print(f"  {label}: {area:.2f} um2")
    if arguments.signoff_area is not None:
        matches = [label for label, area in candidates.items() if abs(area - arguments.signoff_area) < 0.01]
        if matches:
            print(f"sign-off cell area {arguments.signoff_area:.2f} um2 matches: {'; '.join(matches)}")
        else:
            print(f"sign-off cell area {arguments.signoff_area:.2f} um2 matches none of these")
    print()

    if not arguments.stages:
        return

    # Total each stage's cells
    folder = os.path.dirname(os.path.abspath(arguments.layout))
    rows = [["synthesis", total_cells, f"{total_area:.1f}", "-", "-"]]
    previous = total_area
    for stage in STAGES:
        path = os.path.join(folder, f"{stage}.def")
        if not os.path.exists(path):
            continue
        progress(f"reading {path}")
        cells, area, taps = stage_area(path, masters)
        rows.append([stage, cells, f"{area:.1f}", f"{area - previous:+.1f}", f"{taps:.1f}"])
        previous = area
    print_table("Standard cells at each stage, fill left out", ["stage", "cells", "area_um2", "change", "tapcell_um2"],
                rows, csv_path("stages.csv"))


if __name__ == "__main__":
    sys.exit(main())
