#!/usr/bin/env python3
"""Placed pins of the routed block, from its DEF."""
import csv
import re
import sys

ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}


def pin_records(lines, units):
    """Yield one row per pin shape: port, direction, layer, centre and size in um."""
    name = direction = None
    shapes = []
    for line in lines:
        start = re.match(r"\s*- (\S+) \+ NET \S+", line)
        if start:
            name, shapes = start.group(1), []
            found = re.search(r"\+ DIRECTION (\w+)", line)
            direction = found.group(1) if found else None
        found = re.search(r"\+ DIRECTION (\w+)", line)
        if found:
            direction = found.group(1)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
            shapes.append((layer, int(x1), int(y1), int(x2), int(y2)))
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if placed:
            if name is None or direction is None or not shapes:
                raise ValueError(f"pin placement without a name, direction or shape: {line.strip()}")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation not in ROTATIONS:
                raise ValueError(f"pin {name} has orientation {orientation}, which this script does not turn")
            a, b, c, d = ROTATIONS[orientation]
            for layer, x1, y1, x2, y2 in shapes:
                centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
                width, height = abs(x2 - x1), abs(y2 - y1)
                if b:
                    width, height = height, width
                yield (name, direction.lower(), layer,
                       f"{(x + a * centre_x + b * centre_y) / units:.4f}",
                       f"{(y + c * centre_x + d * centre_y) / units:.4f}",
                       f"{width / units:.4f}", f"{height / units:.4f}")
            shapes = []


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_file.py FINAL.def PINS.csv")
    with open(sys.argv[1]) as def_file:
        text = def_file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_file: no PINS section")
    rows = list(pin_records(section.group(2).splitlines(), units))
    ports = {row[0] for row in rows}
    if len(ports) != int(section.group(1)):
        sys.exit(f"pin_file: {len(ports)} pins placed, the DEF declares {section.group(1)}")
    with open(sys.argv[2], "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["port", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
        writer.writerows(rows)
    print(f"pin_file: {len(ports)} pins, {len(rows)} shapes into {sys.argv[2]}")


if __name__ == "__main__":
    main()
