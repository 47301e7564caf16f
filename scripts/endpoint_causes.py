#!/usr/bin/env python3
"""Setup endpoints by unit and cause"""

import argparse
import collections
import re
import sys

UNIT = re.compile(r"^(u_transform\.g_lane\[\d+\]|u_transform\.u_network|u_transform\.u_control|u_bank\d|u_[A-Za-z0-9_]+)[.]")
NAMES = {"u_transform network": "bank network", "u_transform control": "transform control", "u_transform lanes": "lanes",
         "u_cal_loop": "calibration loop", "u_estimator": "estimator", "u_derotator": "derotator", "u_search": "search",
         "u_ingest": "ingest", "u_output": "output", "u_regs": "slave", "u_control": "occasion control",
         "u_config_crossing": "crossings", "u_report_crossing": "crossings", "u_core_reset": "crossings",
         "banks": "banks"}
CAUSES = ["multiplier", "adder or comparator chain", "multiplexer or crossbar", "bank access", "port budget",
          "clock gate enable", "crossing", "other logic"]


def unit_of(name):
    match = UNIT.match(name)
    if not match:
        return None
    unit = match.group(1)
    unit = re.sub(r"^u_bank\d$", "banks", unit)
    unit = re.sub(r"^u_transform\.g_lane\[(\d+)\]$", r"u_transform lane \1", unit)
    unit = unit.replace("u_transform.u_network", "u_transform network").replace("u_transform.u_control",
                                                                                 "u_transform control")
    if unit.startswith("u_transform lane "):
        return "lane " + unit.rsplit(" ", 1)[1]
    return NAMES.get(unit, unit)


# Read the cause off the path
# The unit is the capturing register's (or the launching one's, for an output port); the cause is read off the path:
# crossing           launch and capture clocks differ, or the path ends on a synchronizer's first stage
# port budget        the path starts or ends at a port
# clock gate enable  the path ends on a clock gate's enable
# bank access        the path starts or ends at a bank
# multiplier         the capturing register holds a product or a square (its name holds product, prod or square),
#   or a carry chain (at least four full adders or majority cells) is fed by partial-product
#   gates (AND or NAND) in the path's first third
# adder or comparator chain  any other path through a full adder or majority cell, or whose last three cells hold
#   an XOR or XNOR (a sum or compare bit); the synthesized carry logic is mostly AO21/OA21 cells
# multiplexer or crossbar    any other path whose AO, OA, AOI, OAI and mux cells are at least a third of its cells
# other logic        the rest
# The rules read cell types and names only, so a cause is an estimate to be checked on the worst paths.
def cause_of(slack_line):
    endpoint, start, launch, capture = slack_line[1:5]
    cells = [field.rsplit(":", 1) for field in slack_line[5:]]
    masters = [master for _, master in cells]
    instances = [instance for instance, _ in cells]
    if launch != capture or "first_stage" in endpoint:
        return "crossing"
    if "/" not in endpoint or "/" not in start:
        return "port budget"
    if endpoint.endswith("/ENA") or re.search(r"ICG", masters[-1] if masters else ""):
        return "clock gate enable"
    if any(re.match(r"u_bank\d$", instance) for instance in instances) or re.match(r"u_bank\d/", endpoint):
        return "bank access"
    carry = [index for index, master in enumerate(masters) if re.match(r"(FA|MAJ)", master)]
    arithmetic = sum(1 for master in masters if re.match(r"(FA|HA|MAJ|XOR|XNOR)", master))
    muxes = sum(1 for master in masters if re.match(r"(AO|OA|AOI|OAI|MUX|A2O|O2A)", master))
    third = max(1, len(masters) // 3)
    if re.search(r"(product|prod_|square)", endpoint) or (
            len(carry) >= 4 and any(re.match(r"N?AND", master) for master in masters[:third])):
        return "multiplier"
    if carry or any(re.match(r"(XOR|XNOR)", master) for master in masters[-4:-1]) or arithmetic * 3 >= len(masters):
        return "adder or comparator chain"
    if muxes * 3 >= len(masters):
        return "multiplexer or crossbar"
    return "other logic"


# Count a sign-off timing table's setup endpoints below a bound by unit, where the table holds no path cells
def count_signoff(path, bound_ps):
    table = collections.Counter()
    worst = {}
    total = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] != "setup":
                continue
            try:
                slack = 1000 * float(fields[4])
            except ValueError:
                sys.exit(f"endpoints: {path} line {number} holds no slack: {line[:80]!r}")
            total += 1
            if slack >= bound_ps:
                continue
            unit = unit_of(fields[5]) or unit_of(fields[6]) or "ports"
            table[unit] += 1
            worst[unit] = min(worst.get(unit, slack), slack)
    if not total:
        sys.exit(f"endpoints: {path} holds no setup slack lines")
    print(f"endpoints: {sum(table.values())} of {total} setup endpoints below {bound_ps} ps in {path}")
    print("unit".ljust(18) + "count".rjust(7) + "worst ps".rjust(10))
    for unit in sorted(table, key=lambda name: -table[name]):
        print(unit.ljust(18) + str(table[unit]).rjust(7) + f"{worst[unit]:10.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="endpoint list written by scripts/endpoint_causes.tcl, or with --below a "
                        "sign-off timing table (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--below", type=float, help="count the sign-off table's endpoints below this slack in ps")
    arguments = parser.parse_args()
    if arguments.below is not None:
        count_signoff(arguments.list, arguments.below)
        return
    table = collections.defaultdict(collections.Counter)
    worst = {}
    worst_cause = {}
    count = 0
    with open(arguments.list) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
            except (ValueError, IndexError):
                sys.exit(f"endpoints: {arguments.list} line {number} does not start with a slack: {line[:80]!r}")
            if len(fields) < 5:
                sys.exit(f"endpoints: {arguments.list} line {number} has {len(fields)} fields, not five or more")
            endpoint, start = fields[1], fields[2]
            unit = unit_of(endpoint) or unit_of(start) or "ports"
            cause = cause_of(fields)
            table[unit][cause] += 1
            worst[unit] = min(worst.get(unit, slack), slack)
            if slack < worst_cause.get((unit, cause), (float("inf"),))[0]:
                worst_cause[(unit, cause)] = (slack, start, endpoint)
            count += 1
    print(f"endpoints: {count} in {arguments.list}")
    print("unit".ljust(18) + "count".rjust(7) + "worst ps".rjust(10) + "  " + ", ".join(f"{i + 1} {c}" for i, c in enumerate(CAUSES)))
    for unit in sorted(table, key=lambda name: -sum(table[name].values())):
        counts = table[unit]
        print(unit.ljust(18) + str(sum(counts.values())).rjust(7) + f"{worst[unit]:10.1f}  "
              + " ".join(f"{counts[cause]:5d}" for cause in CAUSES))
    total = collections.Counter()
    for counts in table.values():
        total.update(counts)
    print("all".ljust(18) + str(count).rjust(7) + " " * 10 + "  " + " ".join(f"{total[cause]:5d}" for cause in CAUSES))
    print("worst endpoint of each unit and cause")
    for (unit, cause), (slack, start, endpoint) in sorted(worst_cause.items(), key=lambda item: item[1][0]):
        print(f"{unit:18s} {cause:26s} {slack:8.1f}  {start} -> {endpoint}")


if __name__ == "__main__":
    main()
