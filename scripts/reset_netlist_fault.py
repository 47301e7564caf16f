#!/usr/bin/env python3
# Reset fault in a routed netlist
#
# Deliberate test bug, for the four-state reset run of the netlist to catch.
# The CTRL enable flop of the AHB slave takes its own QN as D, so it loses
# its reset and keeps the X it starts with, which the CTRL and STATUS reads
# and the core's start then show.

import argparse
import os
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\\u_regs\.enable\$\S*|\\u_regs\.enable)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(QN|D)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Plant a reset fault in a routed netlist")
    parser.add_argument("netlist", nargs="?", default=os.path.join("build", "prs_engine_x4", "final.v"))
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    print(f"fault: reading {options.netlist}", flush=True)

    # Find the enable flop, exactly one
    matches = list(FLOP.finditer(text))
    if len(matches) != 1:
        print(f"fault: {len(matches)} flops of u_regs.enable in {options.netlist}, not one; nothing changed", flush=True)
        return 1
    match = matches[0]
    pins = dict(PIN.findall(match.group(2)))
    if "QN" not in pins or "D" not in pins:
        print(f"fault: {match.group(1)} has no QN and D pins, nothing changed", flush=True)
        return 1

    # Feed the flop its own output
    body = PIN.sub(lambda pin: f".D({pins['QN']})" if pin.group(1) == "D" else pin.group(0), match.group(2))
    print(f"fault: {match.group(1)} now loads {pins['QN']} in place of {pins['D']}", flush=True)
    changed = text[:match.start(2)] + body + text[match.end(2):]

    # Replace the file rather than write through it, which leaves a linked original intact
    temporary = options.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(changed)
    os.replace(temporary, options.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
