#!/usr/bin/env python3
"""Wires of the metal-only change in a DEF"""

import argparse
import re
import sys

STATEMENT = re.compile(r"^(M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?"
                       r"(?: (VIA(\d)(\d)\S*)| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?\s*$")


def progress(text):
    print(f"wires: {text}", flush=True)


def fail(text):
    sys.exit(f"wires: FAIL {text}")


# Split the NETS section into its entries
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    start = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start) + 1
    entries = {}
    order = []
    for match in re.finditer(r"    - (\S+) .*?;\n", text[start:end], re.S):
        name = match.group(1).replace("\\", "")
        entries[name] = match.group(0)
        order.append(name)
    return text, start, end, entries, order


# Parse one entry into its connections and its wiring statements
def split_entry(entry):
    if "+ ROUTED " not in entry:
        return entry.rstrip()[:-1].rstrip(), []
    head, wiring = entry.split("+ ROUTED ", 1)
    wiring = wiring.rstrip()
    if not wiring.endswith(";"):
        fail(f"entry does not end in a semicolon: {entry[:80]}")
    statements = [part.strip() for part in wiring[:-1].split("\n      NEW ")]
    return head.rstrip(), statements


def join_entry(head, statements):
    if not statements:
        return head + " ;\n"
    return head + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"


# One wiring statement as a piece: its layers and the points at which others join it
def piece(statement):
    match = STATEMENT.match(statement)
    if not match:
        fail(f"unparsed wiring statement: {statement}")
    layer, x1, y1, x2, y2, via, low, high = match.group(1, 2, 3, 4, 5, 6, 7, 8)
    x1, y1 = int(x1), int(y1)
    if via:
        if layer != f"M{low}":
            fail(f"via {via} does not start on {layer}: {statement}")
        return {"kind": "via", "layers": (f"M{low}", f"M{high}"), "a": (x1, y1), "b": (x1, y1), "via": via}
    if x2 is not None:
        x2 = x1 if x2 == "*" else int(x2)
        y2 = y1 if y2 == "*" else int(y2)
        if x1 != x2 and y1 != y2:
            fail(f"diagonal segment: {statement}")
        return {"kind": "segment", "layers": (layer,), "a": (x1, y1), "b": (x2, y2)}
    return {"kind": "patch", "layers": (layer,), "a": (x1, y1), "b": (x1, y1)}


def in_box(node, box):
    layer, x, y = node
    return layer in box[4] and box[0] <= x <= box[2] and box[1] <= y <= box[3]


def statement_text(layer, first, second):
    return f"{layer} ( {first[0]} {first[1]} ) ( {second[0] if second[0] != first[0] else '*'} " \
           f"{second[1] if second[1] != first[1] else '*'} )"


# Cut a net's wiring back to the pins that stay
# The wiring becomes a graph of its junctions. Leaves that are not on a pin that stays are taken off until none is
# left. Wires and vias on held layers stay even when they lead nowhere any more, and so does the whole shape on the
# layer below that their vias land on, so that those masks keep their shapes and no cut shape falls under its
# minimum area.
def cut(name, statements, pins, gone, held):
    pieces = [piece(statement) for statement in statements]
    points = {}
    for item in pieces:
        for point in (item["a"], item["b"]):
            for layer in item["layers"]:
                points.setdefault(layer, set()).add(point)
    edges = []
    for index, item in enumerate(pieces):
        if item["kind"] == "via":
            edges.append((index, (item["layers"][0], *item["a"]), (item["layers"][1], *item["a"])))
        elif item["kind"] == "segment":
            layer = item["layers"][0]
            (ax, ay), (bx, by) = item["a"], item["b"]
            inside = sorted(point for point in points[layer]
                            if min(ax, bx) <= point[0] <= max(ax, bx) and min(ay, by) <= point[1] <= max(ay, by))
            for first, second in zip(inside, inside[1:]):
                edges.append((index, (layer, *first), (layer, *second)))
    adjacent = {}
    for number, (_, first, second) in enumerate(edges):
        adjacent.setdefault(first, set()).add(number)
        adjacent.setdefault(second, set()).add(number)
    for index, item in enumerate(pieces):
        if item["kind"] == "patch" and (item["layers"][0], *item["a"]) not in adjacent:
            fail(f"{name}: a patch joins no wire: {statements[index]}")

    def reach(alive_edges):
        nodes = {node for number in alive_edges for node in edges[number][1:]}
        groups = []
        seen = set()
        for start in nodes:
            if start in seen:
                continue
            group = {start}
            stack = [start]
            seen.add(start)
            while stack:
                node = stack.pop()
                for number in adjacent[node] & alive_edges:
                    for other in edges[number][1:]:
                        if other not in seen:
                            seen.add(other)
                            group.add(other)
                            stack.append(other)
            groups.append(group)
        return groups

    everything = set(range(len(edges)))
    if len(reach(everything)) != 1:
        fail(f"{name}: the released wiring is not in one piece")
    for pin, box in list(pins.items()) + list(gone.items()):
        if not any(in_box(node, box) for node in adjacent):
            fail(f"{name}: no wire reaches {pin} in the released wiring")
    keep = {node for node in adjacent for box in pins.values() if in_box(node, box)}
    protect = {number for number, edge in enumerate(edges) if set(pieces[edge[0]]["layers"]) & held}
    landing = [node for number in protect for node in edges[number][1:] if node[0] not in held]
    while landing:
        node = landing.pop()
        for number in adjacent[node] - protect:
            if pieces[edges[number][0]]["kind"] != "via":
                protect.add(number)
                landing.extend(edges[number][1:])
    alive = set(everything)
    leaves = [node for node in adjacent]
    while leaves:
        node = leaves.pop()
        if node in keep:
            continue
        live = adjacent[node] & alive
        if len(live) != 1 or live & protect:
            continue
        number = live.pop()
        alive.discard(number)
        leaves.extend(edges[number][1:])
    nodes = {node for number in alive for node in edges[number][1:]}
    for pin, box in gone.items():
        for node in nodes:
            if in_box(node, box) and not any(in_box(node, other) for other in pins.values()):
                fail(f"{name}: a wire that stays still reaches {pin} at {node}")
    groups = reach(alive)
    reached = [group for group in groups if group & keep]
    if len(reached) != 1:
        fail(f"{name}: the wires that stay are in {len(reached)} pieces that reach pins")
    for pin, box in pins.items():
        if not any(in_box(node, box) for node in reached[0]):
            fail(f"{name}: {pin} lost its wire")

    # Write the statements that stay, a segment shortened to the part that stays
    kept = []
    for index, (statement, item) in enumerate(zip(statements, pieces)):
        if item["kind"] == "patch":
            if (item["layers"][0], *item["a"]) in nodes:
                kept.append(statement)
            continue
        parts = [edges[number] for number in alive if edges[number][0] == index]
        if not parts:
            continue
        total = sum(1 for edge in edges if edge[0] == index)
        if item["kind"] == "via" or len(parts) == total:
            kept.append(statement)
            continue
        ends = sorted(point[1:] for part in parts for point in part[1:])
        kept.append(statement_text(item["layers"][0], ends[0], ends[-1]))
    dangling = sum(len(group) for group in groups if group is not reached[0])
    dangling += sum(1 for node in reached[0] if node not in keep and len(adjacent[node] & alive) == 1)
    progress(f"{name}: {len(statements) - len(kept)} of {len(statements)} wiring statements cut, "
             f"{len(kept) - sum(1 for s in kept if s in statements)} shortened, {dangling} held wire ends left "
             f"without a pin")
    return kept


def read_changes(path):
    changes = {"cut": {}, "route": [], "pin": {}, "gone": {}, "spare": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "cut":
                changes["cut"][words[1]] = words[2:]
            elif words[0] == "route":
                changes["route"].append(words[1])
            elif words[0] in ("pin", "gone"):
                if len(words) != 8:
                    fail(f"a pin needs its box and layers: {line.strip()}")
                place = tuple(int(value) for value in words[3:7]) + (tuple(words[7].split(",")),)
                changes[words[0]].setdefault(words[1], {})[words[2]] = place
            elif words[0] == "spare":
                changes["spare"].append(words[1:])
            else:
                fail(f"unknown line in {path}: {line.strip()}")
    return changes


def write(path, text, start, end, entries, order):
    body = "".join(entries[name] for name in order)
    with open(path, "w") as handle:
        handle.write(text[:start] + body + text[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    cut_parser = sub.add_parser("cut", help="cut the nets that lose pins, and strip the nets to route again")
    cut_parser.add_argument("edited", help="DEF of the edited netlist, with the released wires")
    cut_parser.add_argument("changes", help="list of changes written by the edit")
    cut_parser.add_argument("output", help="DEF to write")
    cut_parser.add_argument("--held", nargs="*", default=[], help="metal layers whose shapes stay")
    splice_parser = sub.add_parser("splice", help="take the routed nets' wiring into the cut DEF")
    splice_parser.add_argument("cut", help="DEF written by cut")
    splice_parser.add_argument("routed", help="DEF of the routing session")
    splice_parser.add_argument("changes", help="list of changes written by the edit")
    splice_parser.add_argument("output", help="DEF to write")
    arguments = parser.parse_args()

    changes = read_changes(arguments.changes)
    if arguments.command == "cut":
        text, start, end, entries, order = read_nets(arguments.edited)
        held = set(arguments.held)
        for name, lost in changes["cut"].items():
            head, statements = split_entry(entries[name])
            gone = changes["gone"].get(name, {})
            if sorted(gone) != sorted(lost):
                fail(f"{name}: the pins it loses have no places")
            entries[name] = join_entry(head, cut(name, statements, changes["pin"][name], gone, held))
        for name in changes["route"]:
            head, statements = split_entry(entries[name])
            entries[name] = join_entry(head, [])
            progress(f"{name}: {len(statements)} wiring statements taken off, to be routed again")
        write(arguments.output, text, start, end, entries, order)
    else:
        text, start, end, entries, order = read_nets(arguments.cut)
        _, _, _, routed, _ = read_nets(arguments.routed)
        for name in changes["route"]:
            if name not in routed:
                fail(f"{name} is missing from the routed DEF")
            head, statements = split_entry(routed[name])
            if not statements:
                fail(f"{name} has no wires in the routed DEF")
            old_head, old_statements = split_entry(entries[name])
            if old_statements:
                fail(f"{name} still has wires in the cut DEF")
            if sorted(re.findall(r"\( \S+ \S+ \)", head)) != sorted(re.findall(r"\( \S+ \S+ \)", old_head)):
                fail(f"{name} has other pins in the routed DEF")
            layers = sorted({piece(statement)["layers"][-1] for statement in statements})
            entries[name] = join_entry(old_head, statements)
            progress(f"{name}: {len(statements)} wiring statements routed, up to {layers[-1]}")
        write(arguments.output, text, start, end, entries, order)


if __name__ == "__main__":
    main()
