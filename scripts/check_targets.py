#!/usr/bin/env python3
# Targets that sign-off does not measure

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN_NAME = os.environ.get("DESIGN_NAME", "prs_engine")
RESULT_DIR = os.environ.get("RESULT_DIR", os.path.join("build", DESIGN_NAME))

SLVT_LIMIT_PCT = 32.0
PLANNED_UTILIZATION_PCT = 47.0
UTILIZATION_TOLERANCE_PCT = 1.0
LATENCY_LIMIT = 10
TRANSFORM_CYCLES_AT_TWO_LANES = 5800
LANES_CHECKED = (1, 2, 3, 4)
CYCLES_CHECKED = (1, 3, 4)

DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_(L|R|SL)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
BANK_CELL = os.environ.get("BANK_MACRO", "fakeram_256x64")
TRANSFORM_BENCH = os.environ.get("TRANSFORM_BENCH", "tb/unit/transform/run.sh")


class Unreadable(Exception):
    pass


def progress(text):
    print(f"targets: {text}", flush=True)


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
    return passed


# Read the masters of a flat netlist, with the spare cells apart
def netlist_masters(path, spares=None):
    if not os.path.isfile(path):
        raise Unreadable(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in DECLARATIONS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[\d+\])?\s*\(", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed statement '{statement[:80]}'")
        counted = spares if spares is not None and match.group(2).lstrip("\\").startswith("spare") else masters
        counted[match.group(1)] = counted.get(match.group(1), 0) + 1
    if not masters:
        raise Unreadable(f"{path}: no instances")
    return masters


# Read cell areas from Liberty
def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text, re.S):
            areas[match.group(1)] = float(match.group(3))
    return areas


# Read cell sizes from the kit's LEF files
def lef_areas(paths):
    areas = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF file {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", match.group(2), re.M)
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


# Derive the core from the starting utilization, as the floorplan does
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def derived_core(area, utilization, aspect):
    width = SITE_WIDTH * round((area / (utilization / 100.0) * aspect) ** 0.5 / SITE_WIDTH)
    height = ROW_HEIGHT * round(width / aspect / ROW_HEIGHT)
    return width, height


# Hold a core sized from its own freeze netlist to the band and the derived outline, by LEF areas
def check_derived_core(netlist, floorplan_def, platform, band):
    low, high = (float(value) for value in band.split())
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    lefs.append(os.path.join(platform, "lef", f"{BANK_CELL}.lef"))
    areas = lef_areas(lefs)
    masters = netlist_masters(netlist)
    missing = sorted(master for master in masters if master not in areas)
    if missing:
        raise Unreadable(f"no LEF size for {', '.join(missing[:5])}")
    bank_area = masters.get(BANK_CELL, 0) * areas[BANK_CELL]
    cell_area = sum(count * areas[master] for master, count in masters.items() if master != BANK_CELL)
    width, height = core_area(floorplan_def)
    set_width, set_height = os.environ.get("CORE_WIDTH", ""), os.environ.get("CORE_HEIGHT", "")
    if set_width and (abs(width - float(set_width)) > 0.01 or abs(height - float(set_height)) > 0.01):
        return verdict("utilization", False, f"core {width:.3f} x {height:.3f} um, not the settings' "
                       f"{set_width} x {set_height}")
    utilization = 100.0 * (cell_area + bank_area) / (width * height)
    derived_width, derived_height = derived_core(cell_area + bank_area, float(os.environ.get("CORE_UTILIZATION", "47")),
                                                 float(os.environ.get("CORE_ASPECT", "1.5")))
    progress(f"by LEF areas: cells {cell_area:.1f} um2, {masters.get(BANK_CELL, 0)} banks {bank_area:.1f} um2; core "
             f"{width:.3f} x {height:.3f} um, derived {derived_width:.3f} x {derived_height:.3f} um")
    results = [verdict("utilization", low <= utilization <= high,
                       f"starting utilization {utilization:.2f}% by LEF areas, band {low} to {high}%")]
    matched = abs(width - derived_width) <= SITE_WIDTH + 1e-6 and abs(height - derived_height) <= ROW_HEIGHT + 1e-6
    results.append(verdict("derived_core", matched,
                           f"core {width:.3f} x {height:.3f} um against {derived_width:.3f} x {derived_height:.3f} um "
                           f"derived from the freeze netlist, within one site and one row"))
    return all(results)


# Read the core area from a floorplan DEF's rows
def core_area(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no floorplan DEF {path}")
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
                if not match:
                    raise Unreadable(f"{path}: unparsed row '{line.strip()}'")
                x, y, count, _, step, _ = (int(value) for value in match.groups())
                rows.append((x, y, x + count * step))
    if units is None or len(rows) < 2:
        raise Unreadable(f"{path}: no units or fewer than two rows")
    heights = sorted({y for _, y, _ in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    width = (max(end for _, _, end in rows) - min(x for x, _, _ in rows)) / units
    height = (heights[-1] + row_height - heights[0]) / units
    return width, height


def check_slvt(netlist):
    progress(f"counting thresholds in {netlist}")
    spares = {}
    masters = netlist_masters(netlist, spares)
    fill = sum(count for master, count in masters.items() if FILL_CELL.match(master))
    banks = masters.get(BANK_CELL, 0)
    standard = {master: count for master, count in masters.items()
                if STANDARD_CELL.match(master) and not FILL_CELL.match(master)}
    other = sorted(set(masters) - set(standard) - {BANK_CELL} - {m for m in masters if FILL_CELL.match(m)})
    if other:
        raise Unreadable(f"{netlist}: masters of no known kind: {', '.join(other[:5])}")
    total = sum(standard.values())
    by_threshold = {vt: sum(count for master, count in standard.items() if master.endswith(f"_ASAP7_75t_{vt}"))
                    for vt in ("L", "R", "SL")}
    share = 100.0 * by_threshold["SL"] / total
    progress(f"{total} standard cells ({by_threshold['L']} LVT, {by_threshold['R']} RVT, {by_threshold['SL']} SLVT), "
             f"{fill} fill, decap and tap cells, {sum(spares.values())} spare cells and {banks} banks left out")
    return verdict("slvt", share <= SLVT_LIMIT_PCT, f"SLVT share {share:.2f}% of {total} cells, limit {SLVT_LIMIT_PCT:.0f}%")


def check_utilization(netlist, floorplan_def, platform):
    band = os.environ.get("UTILIZATION_BAND", "")
    if band:
        return check_derived_core(netlist, floorplan_def, platform, band)
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("LVT", "RVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
            if not found:
                raise Unreadable(f"no {group} {vt} Liberty file in {platform}")
            libraries.append(found[0])
    libraries.append(os.path.join(platform, "lib", "NLDM", f"{BANK_CELL}.lib"))
    progress(f"reading cell areas from {len(libraries)} Liberty files")
    areas = liberty_areas(libraries)

    progress(f"summing the areas of {netlist}")
    masters = netlist_masters(netlist)
    missing = sorted(master for master in masters if master not in areas)
    if missing:
        raise Unreadable(f"no Liberty area for {', '.join(missing[:5])}")
    bank_area = masters.get(BANK_CELL, 0) * areas[BANK_CELL]
    cell_area = sum(count * areas[master] for master, count in masters.items() if master != BANK_CELL)

    width, height = core_area(floorplan_def)
    utilization = 100.0 * (cell_area + bank_area) / (width * height)
    progress(f"cells {cell_area:.1f} um2, {masters.get(BANK_CELL, 0)} banks {bank_area:.1f} um2, "
             f"core {width:.3f} x {height:.3f} um = {width * height:.1f} um2 from {floorplan_def}")
    # Hold a set outline to the settings' core
    set_width, set_height = os.environ.get("CORE_WIDTH", ""), os.environ.get("CORE_HEIGHT", "")
    if set_width and (abs(width - float(set_width)) > 0.01 or abs(height - float(set_height)) > 0.01):
        return verdict("utilization", False, f"core {width:.3f} x {height:.3f} um, not the settings' "
                       f"{set_width} x {set_height}")

    # Hold a design on another's outline to a ceiling, and one sized by its own utilization to the band
    ceiling = os.environ.get("UTILIZATION_CEILING", "")
    if ceiling:
        passed = utilization <= float(ceiling)
        return verdict("utilization", passed, f"starting utilization {utilization:.2f}%, at most {float(ceiling):.0f}% "
                       f"on the outline that the settings give")
    passed = abs(utilization - PLANNED_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
    return verdict("utilization", passed, f"starting utilization {utilization:.2f}%, "
                   f"planned {PLANNED_UTILIZATION_PCT:.0f}% +/- {UTILIZATION_TOLERANCE_PCT:.0f}")


# Run the transform unit bench at every lane count
def run_transform_bench(work):
    progress(f"running the transform unit bench at LANES {' '.join(map(str, LANES_CHECKED))} in {work}")
    environment = dict(os.environ, WORK=os.path.abspath(work), LANES_LIST=" ".join(map(str, LANES_CHECKED)))
    start = time.time()
    process = subprocess.Popen([os.path.join(ROOT, TRANSFORM_BENCH)], cwd=ROOT, env=environment,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        print(f"  {line.rstrip()}", flush=True)
    process.wait()
    progress(f"transform bench exit {process.returncode} after {time.time() - start:.0f} s")
    return process.returncode == 0


def check_transform(work, run):
    bench_passed = run_transform_bench(work) if run else True
    results = []
    case_line = re.compile(r"^case (\d+): transform_cycles (\d+), bank edges (\d+), .* worst read to write (\d+) edges$")
    for lanes in LANES_CHECKED:
        log = os.path.join(work, f"lanes{lanes}.log")
        if not os.path.isfile(log):
            raise Unreadable(f"no transform bench log {log}")
        with open(log) as handle:
            lines = handle.read().splitlines()
        cases = [case_line.match(line) for line in lines if re.match(r"^case \d+: transform_cycles", line)]
        if not cases or not all(cases):
            raise Unreadable(f"{log}: no parsable 'case N: transform_cycles ... worst read to write N edges' line")
        if not any(line.startswith("BENCH PASS") for line in lines):
            raise Unreadable(f"{log}: no BENCH PASS line")
        cycles = max(int(match.group(2)) for match in cases)
        latency = max(int(match.group(4)) for match in cases)
        results.append(verdict(f"latency_lanes{lanes}", latency <= LATENCY_LIMIT,
                               f"LANES {lanes}: worst bank read to bank write {latency} cycles over {len(cases)} cases, "
                               f"limit {LATENCY_LIMIT}"))
        bound = TRANSFORM_CYCLES_AT_TWO_LANES * 2 // lanes
        if lanes in CYCLES_CHECKED:
            results.append(verdict(f"transform_lanes{lanes}", cycles <= bound,
                                   f"LANES {lanes}: transform {cycles} cycles, bound {bound}"))
        else:
            progress(f"LANES {lanes}: transform {cycles} cycles (bound {bound}, judged by sign-off's goal)")
    if not bench_passed:
        results.append(verdict("transform_bench", False, "the transform unit bench failed"))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description="Check the targets that sign-off does not measure")
    parser.add_argument("checks", nargs="*", help="slvt, utilization or transform (default: all three)")
    parser.add_argument("--final-netlist", default=os.path.join(RESULT_DIR, "final.v"))
    parser.add_argument("--synth-netlist", default=os.path.join(RESULT_DIR, "synth", f"{DESIGN_NAME}.v"))
    parser.add_argument("--floorplan-def", default=os.path.join(RESULT_DIR, "floorplan.def"))
    parser.add_argument("--transform-work", default=os.path.join("build", "targets", "transform"))
    parser.add_argument("--transform-logs", help="judge these bench logs and run nothing")
    options = parser.parse_args()
    os.chdir(ROOT)
    options.checks = options.checks or ["slvt", "utilization", "transform"]
    unknown = sorted(set(options.checks) - {"slvt", "utilization", "transform"})
    if unknown:
        parser.error(f"unknown checks: {', '.join(unknown)}")

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    failures = 0
    for check in options.checks:
        try:
            if check == "slvt":
                passed = check_slvt(options.final_netlist)
            elif check == "utilization":
                passed = check_utilization(options.synth_netlist, options.floorplan_def, platform)
            elif options.transform_logs:
                passed = check_transform(options.transform_logs, run=False)
            else:
                passed = check_transform(options.transform_work, run=True)
        except (Unreadable, OSError) as error:
            passed = verdict(check, False, f"could not be judged: {error}")
        failures += not passed

    progress(f"{failures} of {len(options.checks)} checks failed" if failures else f"{len(options.checks)} of {len(options.checks)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
