#!/bin/sh
# Patched copy of the design and its model checks
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/eco}

# copy the frozen tree
echo "copying model, rtl, tb and tests to $work"
rm -rf "$work"
mkdir -p "$work"
for folder in model rtl tb tests; do
    cp -R "$root/$folder" "$work/$folder"
done

# apply every patch in name order, failing on any hunk that does not apply
for patch_file in "$root"/eco/*.patch; do
    echo "applying eco/$(basename "$patch_file")"
    patch -s -p1 -N -d "$work" < "$patch_file"
done

echo "running the model checks on the patched copy"
python3 "$work/model/check_model.py"

echo "writing the patched copy's cases"
python3 "$work/model/make_cases.py"
