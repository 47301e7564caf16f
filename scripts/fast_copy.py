#!/usr/bin/env python3
"""Copy of the patched design as the faster speed grade: the derivative copy with its own top and two lanes,
whose design description gives clk_core the grade's period"""

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("folder", help="folder of the grade's copy, which is emptied first")
    parser.add_argument("design", help="design description of the grade to write")
    parser.add_argument("--top", required=True, help="the grade's top module")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the grade")
    arguments = parser.parse_args()

    subprocess.run([sys.executable, os.path.join(HERE, "derive_copy.py"), arguments.source, arguments.folder,
                    arguments.design, "--top", arguments.top, "--lanes", "2"], check=True)

    # The bench and the power check take the core clock's period from the description
    with open(arguments.design) as handle:
        design = json.load(handle)
    core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(core) != 1:
        sys.exit(f"fast: {arguments.design} names {len(core)} clk_core clocks, not one")
    core[0]["period_ns"] = arguments.period_ns
    core[0]["target_ns"] = arguments.period_ns
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"fast: {arguments.design} gives clk_core a period of {arguments.period_ns} ns", flush=True)


if __name__ == "__main__":
    main()
