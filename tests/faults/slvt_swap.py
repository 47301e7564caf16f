#!/usr/bin/env python3
# Threshold swap over the whole routed netlist
#
# Deliberate test bug: every RVT combinational cell that synthesis placed is
# swapped to its SLVT twin, as a leakage-blind repair would leave it. The SLVT
# share then lies far above the specification's limit, and the target check
# must fail.

import os
import re
import sys

NETLIST = os.path.join("build", "prs_engine", "final.v")

# Synthesis names its own cells _NNNNNN_; the flow's buffers and the flops keep their threshold
CELL = re.compile(r"^(\s*)(?!SDFH|ICG|DFF|FILLER|DECAP|TAPCELL)(\w+)_ASAP7_75t_R(\s+_\d+_\s+\()", re.M)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else NETLIST
    with open(path) as handle:
        text = handle.read()
    print(f"fault: reading {path}", flush=True)

    # Swap the thresholds
    text, swapped = CELL.subn(r"\1\2_ASAP7_75t_SL\3", text)
    print(f"fault: {swapped} RVT cells swapped to SLVT", flush=True)
    if not swapped:
        return 1

    # Replace the file rather than write through it, which leaves a linked original intact
    temporary = path + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
