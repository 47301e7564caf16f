#!/usr/bin/env python3
# Scan faults in the routed netlist
#
# Deliberate test bug, for the scan shift run to catch. With "skip", one scan
# flop's SI takes the scan input of the flop before it, so that flop drops out
# of its chain and the chain shifts one bit short of the stitch report. With
# "swap", the input buffers of scan_in[2] and scan_in[3] trade their pins, so
# chains 2 and 3 shift each other's patterns.

import argparse
import os
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s+\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(QN|SI)\(\s*([^()]*?)\s*\)")


def skip_flop(text):
    # Map each scan flop's output net to the flop
    flops = []
    for match in FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(2)))
        if "QN" in pins and "SI" in pins:
            flops.append((match, pins))
    driver = {pins["QN"]: (match, pins) for match, pins in flops}
    print(f"fault: {len(flops)} scan flops", flush=True)

    # Bypass the first flop that feeds the next one straight from its QN
    for match, pins in flops:
        previous = driver.get(pins["SI"])
        if previous is None or previous[0] is match:
            continue
        bypass = previous[1]["SI"]
        body = PIN.sub(lambda pin: f".SI({bypass})" if pin.group(1) == "SI" else pin.group(0), match.group(2))
        print(f"fault: {match.group(1)} now shifts from {bypass}, so {previous[0].group(1)} is on no chain", flush=True)
        return text[:match.start(2)] + body + text[match.end(2):]
    return None


def swap_inputs(text):
    first, second = r"(scan_in[2])", r"(scan_in[3])"
    if text.count(first) != 1 or text.count(second) != 1:
        return None
    print("fault: scan_in[2] and scan_in[3] swapped at their input buffers", flush=True)
    return text.replace(first, "(SWAPPED)").replace(second, first).replace("(SWAPPED)", second)


def main():
    parser = argparse.ArgumentParser(description="Plant a scan fault in a routed netlist")
    parser.add_argument("fault", choices=["skip", "swap"])
    parser.add_argument("netlist", nargs="?", default=os.path.join("build", "prs_engine", "final.v"))
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    print(f"fault: reading {options.netlist}", flush=True)
    changed = skip_flop(text) if options.fault == "skip" else swap_inputs(text)
    if changed is None:
        print(f"fault: no place for '{options.fault}' in {options.netlist}, nothing changed", flush=True)
        return 1

    # Replace the file rather than write through it, which leaves a linked original intact
    temporary = options.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(changed)
    os.replace(temporary, options.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
