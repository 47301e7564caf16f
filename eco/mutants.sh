#!/bin/sh
# Mutants of the carried rest against the patched copy's benches
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
copy=${1:-$root/build/eco}
work=${2:-$root/build/eco_mutants}
if [ ! -f "$copy/tests/cases/carried_rest/expect.hex" ]; then
    echo "no patched copy with its cases in $copy, run eco/run.sh first" >&2
    exit 1
fi

survivors=0
for mutant in "$root"/eco/mutants/*.patch; do
    name=$(basename "$mutant" .patch)
    dir=$work/$name

    # copy the patched tree and mutate it
    echo "mutant $name: copying $copy and applying eco/mutants/$name.patch"
    rm -rf "$dir"
    mkdir -p "$dir/scripts"
    for folder in model rtl tb tests; do
        cp -R "$copy/$folder" "$dir/$folder"
    done
    cp "$copy/scripts/run_lanes.py" "$dir/scripts/"
    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = ["+test=fullscale"]; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
        "$copy/design.json" "$dir/design.json"
    patch -s -p1 -N -d "$dir" < "$mutant"

    # run the estimator's unit bench and the bench's fullscale run at LANES 2
    echo "mutant $name: estimator unit bench"
    python3 "$dir/tb/unit/front/run_units.py" offset_estimator > "$dir/unit.log" 2>&1 || true
    echo "mutant $name: testbench run fullscale at LANES 2"
    python3 "$dir/scripts/run_lanes.py" 2 > "$dir/bench.log" 2>&1 || true

    # a build failure or a missing verdict decides nothing
    if grep -q "BUILD FAILED" "$dir/unit.log" || ! grep -q "offset_estimator: \(PASS\|FAIL\)" "$dir/unit.log"; then
        echo "mutant $name: the unit bench gave no verdict, see $dir/unit.log" >&2
        exit 1
    fi
    if ! grep -q "test=fullscale: \(PASS\|FAIL\)" "$dir/bench.log"; then
        echo "mutant $name: the testbench gave no verdict, see $dir/bench.log" >&2
        exit 1
    fi
    unit=$(grep -o "offset_estimator: \(PASS\|FAIL\)" "$dir/unit.log" | tail -1 | cut -d' ' -f2)
    bench=$(grep -o "test=fullscale: \(PASS\|FAIL\)" "$dir/bench.log" | tail -1 | cut -d' ' -f2)
    if [ "$unit" = PASS ] && [ "$bench" = PASS ]; then
        echo "mutant $name: SURVIVED (unit bench PASS, testbench PASS)"
        survivors=$((survivors + 1))
    else
        echo "mutant $name: killed (unit bench $unit, testbench $bench)"
    fi
done

echo "$survivors mutants survived"
[ "$survivors" -eq 0 ]
