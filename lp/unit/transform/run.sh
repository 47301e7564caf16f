#!/usr/bin/env bash
# Transform engine unit bench on a derived copy with clock gates
#
# Usage: lp/unit/transform/run.sh [-s "SIMULATOR COMMAND"] [COPY]
#        COPY is a level's copy of the design (default TRANSFORM_COPY, else build/$DESIGN_NAME/copy), whose RTL,
#        reference model and vector generator the runs take. Without -s each lane count is built with Verilator.
#        With -s the command compiles and runs it in one step.
set -euo pipefail

command=""
if [[ "${1:-}" == "-s" ]]; then
  command=$2
  shift 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
copy=${1:-${TRANSFORM_COPY:-build/${DESIGN_NAME:?DESIGN_NAME or a copy is needed}/copy}}
if [[ ! -f "$copy/rtl/transform_engine.sv" || ! -f "$copy/tb/unit/transform/make_vectors.py" ]]; then
  echo "transform: $copy holds no transform RTL or vector generator"
  echo "UNIT TRANSFORM FAIL: no copy"
  exit 1
fi
copy=$(cd "$copy" && pwd)
work=${WORK:-$root/build/unit_transform_copy}
simulator=${VERILATOR:-verilator}
mkdir -p "$work"

echo "== vectors from the reference model of $copy"
python3 "$copy/tb/unit/transform/make_vectors.py" "$work/vectors" ${CORRUPT:+--corrupt}
cases=$(cat "$work/vectors/cases.txt")

sources=(
  tb/models/ICGx1_ASAP7_75t_R.sv
  tb/models/fakeram_256x64.sv
  "$copy/rtl/prs_pkg.sv"
  "$copy/rtl/clock_gate.sv"
  "$copy/rtl/twiddle_rom.sv"
  "$copy/rtl/butterfly_lane.sv"
  "$copy/rtl/fft_control.sv"
  "$copy/rtl/bank_network.sv"
  "$copy/rtl/transform_engine.sv"
  lp/unit/transform/transform_engine_tb.sv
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
      --x-assign unique --x-initial unique -I"$copy/rtl" -GLANES="$lanes" \
      --top-module transform_engine_tb -Mdir "$build" "${sources[@]}" >"$build.build.log" 2>&1 || {
        echo "build failed, see $build.build.log"
        failures=$((failures + 1))
        continue
      }

    echo "== running LANES $lanes"
    "$build/Vtransform_engine_tb" +dir="$work/vectors" +cases="$cases" +verilator+rand+reset+2 >"$build.log" 2>&1 ||
      status=$?
  else
    echo "== compiling and running LANES $lanes"
    # shellcheck disable=SC2086
    $command -I"$copy/rtl" -GLANES="$lanes" --top transform_engine_tb "${sources[@]}" +dir="$work/vectors" \
      +cases="$cases" >"$build.log" 2>&1 || status=$?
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
  echo "UNIT TRANSFORM FAIL: $failures runs"
  exit 1
fi
echo "UNIT TRANSFORM PASS"
