#!/usr/bin/env bash
# Transform engine unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_transform}
simulator=${VERILATOR:-verilator}
mkdir -p "$work"
cd "$root"

echo "== vectors from the reference model"
python3 tb/unit/transform/make_vectors.py "$work/vectors" ${CORRUPT:+--corrupt}
cases=$(cat "$work/vectors/cases.txt")

sources=(
  rtl/prs_pkg.sv
  rtl/twiddle_rom.sv
  rtl/butterfly_lane.sv
  rtl/fft_control.sv
  rtl/bank_network.sv
  rtl/transform_engine.sv
  tb/models/fakeram_256x64.sv
  tb/unit/transform/transform_engine_tb.sv
)

failures=0
for lanes in ${LANES_LIST:-1 2 3 4}; do
  build="$work/lanes$lanes"
  echo "== building LANES $lanes"
  # Unread bank data becomes random, so a read taken on the wrong cycle shows up as a mismatch.
  "$simulator" --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet \
    --x-assign unique --x-initial unique -Irtl -GLANES="$lanes" \
    --top-module transform_engine_tb -Mdir "$build" "${sources[@]}" >"$build.build.log" 2>&1 || {
      echo "build failed, see $build.build.log"
      failures=$((failures + 1))
      continue
    }

  echo "== running LANES $lanes"
  if "$build/Vtransform_engine_tb" +dir="$work/vectors" +cases="$cases" +verilator+rand+reset+2 >"$build.log" 2>&1 \
      && tail -n 8 "$build.log" | grep -q "^BENCH PASS"; then
    grep -E "transform_cycles [0-9]+,|^FIGURE|^BENCH" "$build.log" | tail -n 3
  else
    grep -E "differ|is [0-9a-f]+, expected|wrong|Error|^BENCH" "$build.log" | head -n 12
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "UNIT TRANSFORM FAIL: $failures runs"
  exit 1
fi
echo "UNIT TRANSFORM PASS"
