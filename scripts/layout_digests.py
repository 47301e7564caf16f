#!/usr/bin/env python3
"""Digests of the released levels' final layouts"""

import argparse
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = [
    "prs_engine",
    "prs_engine_x4",
    "prs_engine_lp",
    "prs_engine_fast",
    "prs_engine_wide",
    "prs_engine_compact",
]
FILES = ["final.def", "final.v"]
DIGEST_LINE = re.compile(r"^(\S+) (\S+) sha256 ([0-9a-f]{64}) bytes (\d+)$")


def digest(path):
    sha = hashlib.sha256()
    size = 0
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
            size += len(block)
    return sha.hexdigest(), size


def commit():
    result = subprocess.run(["git", "-C", ROOT, "log", "-1", "--format=%h"], capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit(f"layout digests: cannot read the commit of {ROOT}: {result.stderr.strip()}")
    name = result.stdout.strip()
    changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    return f"{name} with local changes" if changed else name


def read_digests(path):
    if not os.path.isfile(path):
        return None, [f"{path} is missing"]
    entries = {}
    problems = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Written by scripts/layout_digests.py"):
        problems.append(f"{path}: the first line is not the generator's")
    for number, line in enumerate(lines[1:], 2):
        match = DIGEST_LINE.match(line)
        if not match:
            problems.append(f"{path}:{number}: unparsed line: {line!r}")
            continue
        level, name, sha, size = match.groups()
        if level not in LEVELS or name not in FILES:
            problems.append(f"{path}:{number}: unknown level or file: {level} {name}")
        elif (level, name) in entries:
            problems.append(f"{path}:{number}: {level} {name} listed twice")
        else:
            entries[(level, name)] = (sha, int(size))
    return entries, problems


def write(arguments):
    build = os.path.realpath(arguments.build)
    lines = []

    # Digest every level's files, and refuse to write a partial list
    for level in LEVELS:
        for name in FILES:
            path = os.path.join(build, level, name)
            if not os.path.isfile(path):
                print(f"layout digests: FAIL {level} {name}: {path} is missing", flush=True)
                return 1
            sha, size = digest(path)
            print(f"layout digests: {level} {name} {sha[:16]} {size} bytes", flush=True)
            lines.append(f"{level} {name} sha256 {sha} bytes {size}")

    # Write the list under its header
    header = (f"# Written by scripts/layout_digests.py from the build folder {build} at commit {commit()};"
              " sha256 of each level's final DEF and netlist, as written by the flow")
    with open(arguments.digests, "w") as handle:
        handle.write("\n".join([header] + lines) + "\n")
    print(f"layout digests: wrote {len(lines)} digests to {arguments.digests}", flush=True)
    return 0


def check(arguments):
    build = os.path.realpath(arguments.build)
    levels = arguments.level or LEVELS
    for level in levels:
        if level not in LEVELS:
            print(f"layout digests: FAIL unknown level {level}; the levels are {' '.join(LEVELS)}", flush=True)
            return 1

    # Read the committed digests
    print(f"layout digests: checking {' '.join(levels)} in {build} against {arguments.digests}", flush=True)
    entries, problems = read_digests(arguments.digests)
    for problem in problems:
        print(f"layout digests: FAIL {problem}", flush=True)
    if entries is None:
        return 1
    failures = len(problems)

    # Compare each rebuilt file with its digest
    for level in levels:
        for name in FILES:
            path = os.path.join(build, level, name)
            expected = entries.get((level, name))
            if expected is None:
                print(f"layout digests: FAIL {level} {name}: no digest in {arguments.digests}", flush=True)
                failures += 1
                continue
            if not os.path.isfile(path):
                print(f"layout digests: FAIL {level} {name}: {path} is missing", flush=True)
                failures += 1
                continue
            sha, size = digest(path)
            if (sha, size) == expected:
                print(f"layout digests: {level} {name} matches", flush=True)
            else:
                print(f"layout digests: FAIL {level} {name}: {path} differs from its committed digest "
                      f"(sha256 {sha[:16]} and {size} bytes, committed {expected[0][:16]} and {expected[1]} bytes)",
                      flush=True)
                failures += 1

    checked = len(levels) * len(FILES)
    if failures:
        noun = "problem" if failures == 1 else "problems"
        print(f"layout digests: FAILED with {failures} {noun} over {checked} files", flush=True)
        return 1
    print(f"layout digests: all {checked} files match", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder (default build)")
    parser.add_argument("--digests", default=os.path.join(ROOT, "runs", "layout_digests.txt"))
    parser.add_argument("--level", action="append", help="check this level only (repeatable)")
    arguments = parser.parse_args()
    if arguments.mode == "write":
        if arguments.level:
            parser.error("write takes every level")
        return write(arguments)
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
