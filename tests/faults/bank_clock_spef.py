#!/usr/bin/env python3
# Slow clock feed to one bank in the extracted parasitics
#
# Deliberate test bug: the wire from bank 3's clock gate to its clock pin gets
# thirty times its extracted resistance and sixty times its capacitance, as a
# long detour on a thin layer would. The bank then loses its early clock, and
# the clock check must fail.

import os
import re
import sys

PARASITICS = os.path.join("build", "prs_engine", "final.spef")
BANK = r"u_bank3\.u_ram"
RESISTANCE_SCALE = 30.0
CAPACITANCE_SCALE = 60.0


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else PARASITICS
    with open(path) as handle:
        lines = handle.readlines()
    print(f"fault: reading {path}", flush=True)

    # Find the bank's mapped name
    bank = None
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == BANK:
            bank = fields[0]
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
    if bank is None:
        print(f"fault: no {BANK} in the name map", flush=True)
        return 1

    # Scale the net that reaches the bank's clock pin
    net_start = None
    target = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net_start = index
        elif line.startswith(f"*I {bank}:clk "):
            target = net_start
            break
    if target is None:
        print(f"fault: no net reaches {BANK}/clk", flush=True)
        return 1
    section = None
    scaled = 0
    for index in range(target, len(lines)):
        line = lines[index]
        if line.startswith("*END"):
            break
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * CAPACITANCE_SCALE:g}"
        elif line.startswith("*"):
            section = fields[0]
            continue
        elif section == "*CAP" and len(fields) == 3:
            fields[2] = f"{float(fields[2]) * CAPACITANCE_SCALE:g}"
        elif section == "*RES" and len(fields) == 4:
            fields[3] = f"{float(fields[3]) * RESISTANCE_SCALE:g}"
        else:
            continue
        lines[index] = " ".join(fields) + "\n"
        scaled += 1
    print(f"fault: {scaled} values of net {lines[target].split()[1]} to {BANK}/clk scaled, "
          f"resistance by {RESISTANCE_SCALE:g} and capacitance by {CAPACITANCE_SCALE:g}", flush=True)
    if not scaled:
        return 1

    # Replace the file rather than write through it, which leaves a linked original intact
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
