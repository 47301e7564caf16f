#!/usr/bin/env bash
# Wide-bank transform engine unit bench
#
# Usage: wide/unit/transform/run.sh [-s "SIMULATOR COMMAND"] [RTL_FOLDER]
#        RTL_FOLDER is the derivative's copy (default build/prs_engine_wide/copy/rtl); its model folder lies beside it.
#        Without -s each lane count is built with Verilator. With -s the command compiles and runs it in one step.
set -euo pipefail

command=""
if [[ "${1:-}" == "-s" ]]; then
  command=$2
  shift 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=$(cd "${1:-build/prs_engine_wide/copy/rtl}" && pwd)
if [[ -n "$command" ]]; then
  work=${WORK:-$root/build/wide_unit_four_state/transform}
else
  work=${WORK:-$root/build/wide_unit/transform}
fi
simulator=${VERILATOR:-verilator}
mkdir -p "$work"

echo "== vectors from the reference model in $(dirname "$rtl")/model"
python3 wide/unit/transform/make_vectors.py "$work/vectors" --model "$(dirname "$rtl")/model" ${CORRUPT:+--corrupt}
cases=$(cat "$work/vectors/cases.txt")

sources=(
  "$rtl/prs_pkg.sv"
  tb/models/ICGx1_ASAP7_75t_R.sv
  "$rtl/clock_gate.sv"
  "$rtl/twiddle_rom.sv"
  "$rtl/butterfly_lane.sv"
  "$rtl/fft_control.sv"
  "$rtl/bank_network.sv"
  "$rtl/transform_engine.sv"
  wide/models/fakeram_256x128.sv
  wide/unit/transform/transform_engine_tb.sv
)

failures=0
for lanes in ${LANES_LIST:-1 2 3 4}; do
  build="$work/lanes$lanes"
  began=$(date +%s.%N)
  status=0
  if [[ -z "$command" ]]; then
    echo "== building LANES $lanes"
    # Unread bank data becomes random, so a read taken on the wrong cycle shows up as a mismatch.
    "$simulator" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet \
      --x-assign unique --x-initial unique -I"$rtl" -GLANES="$lanes" \
      --top-module transform_engine_tb -Mdir "$build" "${sources[@]}" >"$build.build.log" 2>&1 || {
        echo "build failed, see $build.build.log"
        failures=$((failures + 1))
        continue
      }

    echo "== running LANES $lanes"
    "$build/Vtransform_engine_tb" +dir="$work/vectors" +cases="$cases" +verilator+rand+reset+2 >"$build.log" 2>&1 ||
      status=$?
  else
    # Unread bank data is unknown here, which shows up as a mismatch just as random data does.
    echo "== compiling and running LANES $lanes"
    # shellcheck disable=SC2086
    $command -I"$rtl" -GLANES="$lanes" --top transform_engine_tb "${sources[@]}" +dir="$work/vectors" +cases="$cases" \
      >"$build.log" 2>&1 || status=$?
  fi

  # judge the run by its exit and its last lines
  if [[ $status -eq 0 ]] && tail -n 8 "$build.log" | grep -q "^BENCH PASS"; then
    grep -E "transform_cycles [0-9]+,|^FIGURE|^BENCH" "$build.log" | tail -n 3
  else
    grep -E "differ|is [0-9a-f]+, expected|wrong|edges after|Error|ERROR|^BENCH" "$build.log" | head -n 12
    failures=$((failures + 1))
  fi
  printf 'LANES %s took %.1f s\n' "$lanes" "$(echo "$(date +%s.%N) - $began" | bc)"
done

if [ "$failures" -ne 0 ]; then
  echo "WIDE UNIT TRANSFORM FAIL: $failures runs"
  exit 1
fi
echo "WIDE UNIT TRANSFORM PASS"
