#!/usr/bin/env python3
"""Where the units' registers and the banks stand in a placed DEF"""

import argparse
import collections
import os
import re
import sys

UNIT = re.compile(r"(u_transform\.g_lane\[\d+\]\.u_\w+|u_transform\.u_\w+|u_estimator\.u_\w+|u_\w+)\.")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BANK_CELL = os.environ.get("BANK_MACRO", "fakeram_256x64")
BANK_COUNT = int(os.environ.get("BANK_COUNT", "8"))
REGISTER = re.compile(r"^(SDFH|DFFH|ICG)\w*_ASAP7_75t_(L|R|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--least", type=int, default=40, help="leave out units with fewer registers")
    arguments = parser.parse_args()

    # Read the placed components
    print(f"places: reading {arguments.def_file}", flush=True)
    units = None
    places = collections.defaultdict(list)
    banks = {}
    in_components = False
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"places: unparsed component line: {line.strip()[:100]}")
                name, master, _, x, y, _ = match.groups()
                name = name.replace("\\", "")
                if master == BANK_CELL:
                    banks[name] = (int(x), int(y))
                elif REGISTER.match(master):
                    unit = UNIT.match(name)
                    if unit:
                        places[unit.group(1)].append((int(x), int(y)))
    if units is None or not places or len(banks) != BANK_COUNT:
        sys.exit(f"places: {arguments.def_file} gave no units line, no registers or {len(banks)} banks, "
                 f"not {BANK_COUNT}")

    # Give the median and the middle 80% of each unit
    print(f"{'unit':36s} {'registers':>9s}  {'x median (10-90%)':>20s}  {'y median (10-90%)':>20s}")
    for unit, points in sorted(places.items(), key=lambda item: -len(item[1])):
        if len(points) < arguments.least:
            continue
        spans = []
        for axis in (0, 1):
            values = sorted(point[axis] / units for point in points)
            low, middle, high = (values[int(fraction * (len(values) - 1))] for fraction in (0.1, 0.5, 0.9))
            spans.append(f"{middle:6.1f} ({low:5.1f}-{high:5.1f})")
        print(f"{unit:36s} {len(points):9d}  {spans[0]:>20s}  {spans[1]:>20s}")
    for name, (x, y) in sorted(banks.items()):
        print(f"{name:36s} {'bank':>9s}  {x / units:6.1f}{'':14s}  {y / units:6.1f}")


if __name__ == "__main__":
    main()
