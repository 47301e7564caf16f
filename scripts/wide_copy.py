#!/usr/bin/env python3
"""Copy of the patched design as the derivative with wide banks"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def progress(text):
    print(f"wide: {text}", flush=True)


# Give a path from the project's root, so that the description holds in any checkout
# The sign-off copies the project with its build folder for each fault, and a path that leaves the copy would
# reach the real build.
def from_root(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    if relative.startswith(".."):
        sys.exit(f"wide: {path} lies outside the project, so the description would hold only on this machine")
    return relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("folder", help="folder of the derivative's copy, which is emptied first")
    parser.add_argument("design", help="design description of the derivative to write")
    parser.add_argument("--top", required=True, help="the derivative's top module")
    parser.add_argument("--macro", required=True, help="the SRAM of every bank")
    parser.add_argument("--config", required=True, help="the derivative's flow settings")
    parser.add_argument("--sdc", required=True, help="the derivative's constraints of the functional mode")
    arguments = parser.parse_args()

    subprocess.run([sys.executable, os.path.join(HERE, "derive_copy.py"), arguments.source, arguments.folder,
                    arguments.design, "--top", arguments.top, "--lanes", "2"], check=True)

    # Find the SRAMs that the copy's RTL instantiates
    # A copy without the bank patch loses its description, so that make takes it for unbuilt.
    with open(arguments.design) as handle:
        design = json.load(handle)
    macros = set()
    for path in design["files"]:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        macros.update(re.findall(r"^\s*(fakeram\w*)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, re.M | re.S))
    found = ", ".join(sorted(macros)) or "no SRAM"
    progress(f"the copy's RTL instantiates {found}")
    if macros != {arguments.macro}:
        os.remove(arguments.design)
        sys.exit(f"wide: the copy's RTL instantiates {found}, not {arguments.macro} alone, so the bank patch is "
                 f"missing or partial")

    # Name the wide SRAM and the derivative's own flow, and write every path from the project's root
    design["macros"] = [arguments.macro]
    design["flow"] = {"config": arguments.config, "sdc": [arguments.sdc]}
    for key in ("files", "inc"):
        design[key] = [from_root(path) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [from_root(path) for path in design["bench"][key]]
    design["model"] = from_root(design["model"])
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    progress(f"{arguments.design} names {arguments.macro} and {len(design['files'])} sources from the project's root")


if __name__ == "__main__":
    main()
