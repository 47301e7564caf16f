#!/usr/bin/env python3
# Clock gate fault in the routed netlist
#
# Deliberate test bug, for the scan shift run to catch. One clock gate of the
# bank write data has its test enable tied low, so in shift its registers take
# no clock while the write enable is off and drop out of their chains.

import argparse
import re
import sys

GATE = "u_transform.u_network.g_bank[3].u_data_gate.u_icg"


def main():
    parser = argparse.ArgumentParser(description="Tie one clock gate's test enable low")
    parser.add_argument("netlist", help="routed netlist, changed in place")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the gate and tie its SE pin
    pattern = re.compile(r"(ICG\w+\s+\\" + re.escape(GATE) + r"\s+\(.*?)\.SE\(([^()]*)\)(.*?\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"fault: no clock gate {GATE} in {arguments.netlist}")
    print(f"fault: {GATE} takes SE from 1'b0 instead of {match.group(2).strip()}", flush=True)
    text = text[:match.start()] + match.group(1) + ".SE(1'b0)" + match.group(3) + text[match.end():]
    with open(arguments.netlist, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
