#!/usr/bin/env python3
"""Patched copy of the design"""

import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ("rtl", "tb", "tests", "model")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the copy, which is emptied first")
    parser.add_argument("design", help="design description of the copy to write")
    parser.add_argument("patches", nargs="*", help="patches for patch -p1, applied in this order")
    arguments = parser.parse_args()

    # Copy the frozen tree
    print(f"copy: copying {', '.join(FOLDERS)} to {arguments.folder}", flush=True)
    shutil.rmtree(arguments.folder, ignore_errors=True)
    os.makedirs(arguments.folder)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(arguments.folder, folder),
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))

    # Apply each patch, failing on any hunk that does not apply
    if not arguments.patches:
        sys.exit("copy: no patch given, so the copy would equal the released design")
    touched = set()
    for patch in arguments.patches:
        print(f"copy: applying {patch}", flush=True)
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-N", "-s", "-d", arguments.folder], stdin=handle)
        if result.returncode:
            sys.exit(f"copy: {patch} does not apply")
        with open(patch) as handle:
            for line in handle:
                if line.startswith("+++ "):
                    path = line.split()[1].split("/", 1)[-1]
                    touched.add(path.split("/")[0])
    unknown = touched - set(FOLDERS)
    if unknown:
        sys.exit(f"copy: the patches change {', '.join(sorted(unknown))}, which the copy does not hold")

    # Write the cases of a patched model
    if "model" in touched:
        print("copy: writing the patched model's cases", flush=True)
        subprocess.run([sys.executable, os.path.join(arguments.folder, "model", "make_cases.py")], check=True)
    else:
        print("copy: note: no patch changes the model, so the cases are the released ones")

    # Point the copy's benches at the copy's cases
    # The benches open their cases by a path from the project's root, where the released cases lie.
    for folder, _, names in os.walk(os.path.join(arguments.folder, "tb")):
        for name in names:
            if not name.endswith((".sv", ".svh", ".v")):
                continue
            path = os.path.join(folder, name)
            with open(path) as handle:
                text = handle.read()
            if '"tests/cases/' in text:
                with open(path, "w") as handle:
                    handle.write(text.replace('"tests/cases/', f'"{arguments.folder}/tests/cases/'))
                print(f"copy: {os.path.relpath(path, arguments.folder)} reads the copy's cases")

    # Point the design description at the copy
    with open("design.json") as handle:
        design = json.load(handle)

    def moved(path):
        return os.path.join(arguments.folder, path) if path.split("/")[0] in FOLDERS else path

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design[key]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [moved(path) for path in design["bench"][key]]
    design["model"] = moved(design["model"])
    with open(arguments.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"copy: wrote {arguments.design}")


if __name__ == "__main__":
    main()
