#!/bin/sh
# Patched copy of the design and its checks
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
lanes="1 2 3 4"
model_only=0
while [ $# -gt 0 ]; do
    case $1 in
        --model-only) model_only=1; shift ;;
        --lanes) lanes=$2; shift 2 ;;
        -*) echo "usage: eco/run.sh [--model-only] [--lanes \"1 2\"] [folder]" >&2; exit 2 ;;
        *) break ;;
    esac
done
work=${1:-$root/build/eco}

# copy the tree
echo "copying model, rtl, tb, tests and the bench scripts to $work"
rm -rf "$work"
mkdir -p "$work/scripts"
for folder in model rtl tb tests; do
    cp -R "$root/$folder" "$work/$folder"
done
cp "$root/design.json" "$work/"
cp "$root/scripts/run_lanes.py" "$work/scripts/"

# add the change's cases and unit vectors to the locked benches, failing on any hunk that does not apply
echo "applying eco/bench.patch"
patch -s -p1 -N -d "$work" < "$root/eco/bench.patch"

echo "running the model checks on the patched copy"
python3 "$work/model/check_model.py"

echo "writing the patched copy's cases"
python3 "$work/model/make_cases.py"
[ "$model_only" = 1 ] && exit 0

# unit benches of the estimator and of the units it drives
echo "running the estimator's unit benches on the patched copy"
python3 "$work/tb/unit/front/run_units.py" sincos cordic_vector cal_loop offset_estimator

# top testbench, bit for bit against the patched model's cases
echo "running the testbench on the patched copy at LANES $lanes"
# shellcheck disable=SC2086
python3 "$work/scripts/run_lanes.py" $lanes
