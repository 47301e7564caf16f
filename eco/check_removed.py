#!/usr/bin/env python3
# Removed cells against the frozen exceptions

import argparse
import collections
import re
import sys
import tomllib

LINE = re.compile(r"^(\S+)\s+(\w+)$")
SHOWN = 20


class Unreadable(Exception):
    pass


def progress(text):
    print(f"removed: {text}", flush=True)


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'} removed list: {text}", flush=True)
    return passed


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listing(names):
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


# Collect the exceptions of a configuration and of every file it includes
# Included files add up in the sign-off, so an exception there counts as well.
def exceptions(path, seen=None):
    seen = seen if seen is not None else set()
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    seen.add(path)
    progress(f"reading {path}")
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")

    names = []
    frozen = config.get("frozen", {})
    if not isinstance(frozen, dict):
        raise Unreadable(f"{path}: frozen is not a table")
    listed = frozen.get("except", [])
    if not isinstance(listed, list) or not all(isinstance(name, str) for name in listed):
        raise Unreadable(f"{path}: [frozen] except is not a list of names")
    names.extend(listed)

    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        names.extend(exceptions(other, seen))
    return names


# Read the cells that the change removed, one name and master a line
def removed_cells(path):
    progress(f"reading {path}")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")

    names = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise Unreadable(f"{path} line {number} is not a cell name and master: {line!r}")
        names.append(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare the change's removed cells with [frozen] except.")
    parser.add_argument("config", help="sign-off configuration of the change")
    parser.add_argument("removed", help="removed.txt of the change's build folder")
    args = parser.parse_args()

    try:
        listed = exceptions(args.config)
        progress(f"{len(listed)} names under [frozen] except")
        removed = removed_cells(args.removed)
        progress(f"{len(removed)} cells removed by the change")
    except Unreadable as error:
        verdict(False, str(error))
        return 1

    # Compare both ways
    passed = True
    twice = {name for name, times in collections.Counter(listed).items() if times > 1}
    if twice:
        passed = verdict(False, f"{count(len(twice), 'name')} more than once under [frozen] except: {listing(twice)}")
    missing = set(removed) - set(listed)
    if missing:
        passed = verdict(False, f"{count(len(missing), 'removed cell')} missing from [frozen] except: {listing(missing)}")
    extra = set(listed) - set(removed)
    if extra:
        passed = verdict(False, f"{count(len(extra), 'name')} under [frozen] except that the change did not remove: {listing(extra)}")

    if passed:
        verdict(True, f"the {len(removed)} removed cells equal the names under [frozen] except")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
