#!/usr/bin/env bash
# Search and output unit benches
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/unit_top}
mkdir -p "$work"
cd "$root"

echo "== vectors from the reference model"
python3 tb/unit/top/make_vectors.py "$work/vectors" ${CORRUPT:+--corrupt}

build() {
  local top=$1
  shift
  echo "== building $top"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet \
    --top-module "$top" -Mdir "$work/$top" rtl/prs_pkg.sv "$@" tb/unit/top/unit_banks.sv "tb/unit/top/$top.sv" >"$work/$top.build.log" 2>&1
}

build path_search_tb rtl/path_search.sv
build output_stream_tb rtl/output_stream.sv

failures=0
check() {
  local name=$1
  shift
  echo "== $name"
  if "$@" >"$work/$name.log" 2>&1 && tail -n 20 "$work/$name.log" | grep -q "^BENCH PASS"; then
    grep -E "^case|^occasion|^BENCH" "$work/$name.log" | tail -n 3
  else
    grep -E "^case .* word|^BENCH|Error|error" "$work/$name.log" | head -n 20
    failures=$((failures + 1))
  fi
}

cases=$(ls "$work"/vectors/search_*.hex | wc -l)
check search "$work/path_search_tb/Vpath_search_tb" +dir="$work/vectors" +cases="$cases"

cases=$(ls "$work"/vectors/output_*.hex | wc -l)
for ready in 100 60 15; do
  check "output_ready$ready" "$work/output_stream_tb/Voutput_stream_tb" +dir="$work/vectors" +cases="$cases" +ready="$ready" +verilator+seed+"$ready"
done

echo "== whole-engine smoke vectors"
python3 tb/unit/top/make_smoke.py "$work/smoke.hex" one_hop two_hops four_hops:noir two_hops:badhop four_hops:reset two_hops four_hops
echo "== building smoke_tb"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet -Irtl \
  --top-module smoke_tb -Mdir "$work/smoke_tb" rtl/prs_pkg.sv $(ls rtl/*.sv | grep -v prs_pkg.sv) \
  tb/models/*.sv tb/unit/top/smoke_tb.sv >"$work/smoke_tb.build.log" 2>&1
for ready in 100 40; do
  check "smoke_ready$ready" "$work/smoke_tb/Vsmoke_tb" +vectors="$work/smoke.hex" +ready="$ready" +verilator+seed+"$ready"
done

if [ "$failures" -ne 0 ]; then
  echo "UNIT TOP FAIL: $failures runs"
  exit 1
fi
echo "UNIT TOP PASS"
