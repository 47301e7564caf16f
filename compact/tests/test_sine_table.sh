#!/bin/bash
# Folded sine table check test

root=$(cd "$(dirname "$0")/../.." && pwd)
generator="$root/compact/make_folded_sine_table.py"
patch="$root/compact/sine_fold.patch"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
misses=0

# Run the check on one patch and compare the exit status and the message
run_case() {
    local name=$1 want_status=$2 want_text=$3 target=$4
    echo "test_sine_table: $name"
    python3 "$generator" --check "$target" >"$work/log" 2>&1
    local status=$?
    if { [ "$want_status" = pass ] && [ $status -ne 0 ]; } || { [ "$want_status" = fail ] && [ $status -ne 1 ]; }; then
        echo "test_sine_table: MISS $name exited $status"
        tail -n 8 "$work/log"
        misses=$((misses + 1))
        return
    fi
    if ! grep -q -- "$want_text" "$work/log"; then
        echo "test_sine_table: MISS $name printed no '$want_text'"
        tail -n 8 "$work/log"
        misses=$((misses + 1))
        return
    fi
    grep -m 1 -- "$want_text" "$work/log"
}

# Make a patch whose fold point sample is one too high
sed "s/^+    default: quarter_sine = {15'd23170, /+    default: quarter_sine = {15'd23171, /" "$patch" >"$work/wrong_sample.patch"
if cmp -s "$patch" "$work/wrong_sample.patch"; then
    echo "test_sine_table: FAILED, the fold point sample was not found in $patch"
    exit 1
fi

run_case "released patch" pass "folded table: PASS" "$patch"
run_case "one wrong sample" fail "folded table: FAIL" "$work/wrong_sample.patch"
run_case "no patch" fail "does not exist" "$work/missing.patch"

if [ $misses -ne 0 ]; then
    echo "test_sine_table: FAILED, $misses cases missed"
    exit 1
fi
echo "test_sine_table: PASS, 3 cases"
