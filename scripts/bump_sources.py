# Supply sources of the IR check at the bumps

import re
import sys

# The chip's bumps are assumed on a 50 um pitch for each rail, the two rails staggered by half a pitch in both
# directions, with 16 um pads centred on the block. Each pad feeds every M9 strap of its rail that runs under it.
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0

def_file = sys.argv[1]
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

# Collect the M9 straps of each rail
straps = {}
for block in special.split(";"):
    name = re.search(r"-\s+(\S+)", block)
    if not name:
        continue
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        straps.setdefault(name.group(1), []).append(
            (float(x0) / units, min(float(y0), float(y1)) / units, max(float(y0), float(y1)) / units))
print(f"bumps: {def_file}, die {die[2]:.2f} x {die[3]:.2f} um", file=sys.stderr)

# Place the bumps and take the strap points under each pad
centre_x = (die[0] + die[2]) / 2
centre_y = (die[1] + die[3]) / 2
half = PAD_WIDTH / 2
for rail, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
    if rail not in straps:
        sys.exit(f"bumps: no M9 straps on {rail}")
    points = []
    for i in range(-5, 6):
        for j in range(-5, 6):
            x = centre_x + shift + i * BUMP_PITCH
            y = centre_y + shift + j * BUMP_PITCH
            if x - half < die[0] or x + half > die[2] or y - half < die[1] or y + half > die[3]:
                continue
            for strap_x, low, high in straps[rail]:
                if abs(strap_x - x) <= half and low <= y <= high:
                    points.append((strap_x, y))
    print(f"bumps: {rail} {len(points)} points", file=sys.stderr)
    print(f"sources.{rail} = [" + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in sorted(points)) + "]")
