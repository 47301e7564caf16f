#!/usr/bin/env python3
"""Copy of the patched design as a derivative with its own top and lane count"""

import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_lanes import adjust_cases, transform_cycles  # noqa: E402

FOLDERS = ("rtl", "tb", "tests", "model")
PLANNED_LANES = 2


def progress(text):
    print(f"derive: {text}", flush=True)


# Replace one pattern that must occur exactly once
def replace_once(path, pattern, replacement, flags=0):
    with open(path) as handle:
        text = handle.read()
    found = len(re.findall(pattern, text, flags))
    if found != 1:
        sys.exit(f"derive: {path} holds {found} matches of {pattern!r}, not one")
    with open(path, "w") as handle:
        handle.write(re.sub(pattern, replacement, text, flags=flags))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("folder", help="folder of the derivative's copy, which is emptied first")
    parser.add_argument("design", help="design description of the derivative to write")
    parser.add_argument("--top", required=True, help="the derivative's top module")
    parser.add_argument("--lanes", type=int, required=True, help="butterfly lanes, 1 to 4")
    arguments = parser.parse_args()
    if arguments.lanes not in (1, 2, 3, 4):
        sys.exit(f"derive: LANES must lie in 1 to 4, not {arguments.lanes}")

    # Find the patched copy's folder from its top file
    with open(arguments.source) as handle:
        source = json.load(handle)
    top_file = [path for path in source["files"] if os.path.basename(path) == f"{source['top']}.sv"]
    if len(top_file) != 1:
        sys.exit(f"derive: {arguments.source} names no single {source['top']}.sv")
    source_folder = os.path.dirname(os.path.dirname(top_file[0]))
    progress(f"copying {', '.join(FOLDERS)} from {source_folder} to {arguments.folder}")
    shutil.rmtree(arguments.folder, ignore_errors=True)
    os.makedirs(arguments.folder)
    for folder in FOLDERS:
        if folder == "tests":
            continue
        shutil.copytree(os.path.join(source_folder, folder), os.path.join(arguments.folder, folder),
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    # Rename the top and set its lane count
    old_top = os.path.join(arguments.folder, "rtl", f"{source['top']}.sv")
    new_top = os.path.join(arguments.folder, "rtl", f"{arguments.top}.sv")
    os.rename(old_top, new_top)
    replace_once(new_top, rf"\bmodule {source['top']}\b", f"module {arguments.top}")
    replace_once(new_top, rf"parameter int LANES = {PLANNED_LANES}\b", f"parameter int LANES = {arguments.lanes}")
    progress(f"{os.path.relpath(new_top, arguments.folder)}: module {arguments.top}, LANES {arguments.lanes}")

    # Copy the cases with the report's cycle field for this lane count
    cases = os.path.join(source_folder, "tests", "cases")
    shutil.copytree(os.path.join(source_folder, "tests"), os.path.join(arguments.folder, "tests"),
                    ignore=shutil.ignore_patterns("cases", "__pycache__", "*.pyc"))
    os.makedirs(os.path.join(arguments.folder, "tests"), exist_ok=True)
    changed = adjust_cases(cases, os.path.join(arguments.folder, "tests", "cases"), arguments.lanes)
    progress(f"{changed} reports expect {transform_cycles(arguments.lanes)} transform cycles")

    # Point the bench at the new top and the new cases
    bench = source["bench"]
    if len(bench["files"]) != 1:
        sys.exit(f"derive: {arguments.source} names {len(bench['files'])} bench files, not one")
    bench_file = os.path.join(arguments.folder, os.path.relpath(bench["files"][0], source_folder))
    replace_once(bench_file, rf"^(\s*){source['top']} dut\b", rf"\g<1>{arguments.top} dut", re.M)
    replace_once(bench_file, rf'"{re.escape(cases)}/', f'"{arguments.folder}/tests/cases/')
    progress(f"{os.path.relpath(bench_file, arguments.folder)} instantiates {arguments.top} and reads the new cases")

    # Write the design description
    def moved(path):
        if not path.startswith(source_folder + "/"):
            return path
        path = os.path.join(arguments.folder, os.path.relpath(path, source_folder))
        return new_top if path == os.path.join(arguments.folder, "rtl", f"{source['top']}.sv") else path

    design = dict(source)
    design["top"] = arguments.top
    for key in ("files", "inc"):
        design[key] = [moved(path) for path in source[key]]
    design["bench"] = dict(bench)
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in bench[key]]
    design["model"] = moved(source["model"])
    for path in design["files"] + design["inc"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"derive: {path} of the new description does not exist")
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    progress(f"wrote {arguments.design}")


if __name__ == "__main__":
    main()
