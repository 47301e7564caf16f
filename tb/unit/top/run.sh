#!/usr/bin/env bash
# Search and output unit benches
#
# Usage: tb/unit/top/run.sh [-s "SIMULATOR COMMAND"] [search] [output] [smoke]
#        Without -s each bench is built once with Verilator. With -s the command compiles and runs every run in one
#        step, from the simulator's own start state and seed. Naming groups runs only those.
set -euo pipefail

command=""
if [[ "${1:-}" == "-s" ]]; then
  command=$2
  shift 2
fi
groups=" ${*:-search output smoke} "

root=$(cd "$(dirname "$0")/../../.." && pwd)
if [[ -n "$command" ]]; then
  work=${WORK:-$root/build/unit_four_state/top}
else
  work=${WORK:-$root/build/unit_top}
fi
mkdir -p "$work"
cd "$root"

echo "== vectors from the reference model"
python3 tb/unit/top/make_vectors.py "$work/vectors" ${CORRUPT:+--corrupt}

declare -A sources
sources[path_search_tb]="rtl/prs_pkg.sv rtl/path_search.sv tb/unit/top/unit_banks.sv tb/unit/top/path_search_tb.sv"
sources[output_stream_tb]="rtl/prs_pkg.sv rtl/output_stream.sv tb/unit/top/unit_banks.sv tb/unit/top/output_stream_tb.sv"
sources[smoke_tb]="rtl/prs_pkg.sv $(ls rtl/*.sv | grep -v prs_pkg.sv | tr '\n' ' ') $(ls tb/models/*.sv | tr '\n' ' ')tb/unit/top/smoke_tb.sv"

build() {
  local top=$1
  [[ -z "$command" ]] || return 0
  echo "== building $top"
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet -Irtl \
    --top-module "$top" -Mdir "$work/$top" ${sources[$top]} >"$work/$top.build.log" 2>&1 ||
    echo "build of $top failed, see $work/$top.build.log"
}

# Verilator's runs take a seed each, the other simulator's runs its default
seed() {
  [[ -n "$command" ]] || echo "+verilator+seed+$1"
}

failures=0
check() {
  local name=$1
  local top=$2
  shift 2
  local began
  local status=0
  began=$(date +%s.%N)
  echo "== $name"
  if [[ -z "$command" ]]; then
    "$work/$top/V$top" "$@" >"$work/$name.log" 2>&1 || status=$?
  else
    # shellcheck disable=SC2086
    $command -Irtl --top "$top" ${sources[$top]} "$@" >"$work/$name.log" 2>&1 || status=$?
  fi
  if [[ $status -eq 0 ]] && tail -n 20 "$work/$name.log" | grep -q "^BENCH PASS"; then
    grep -E "^case|^occasion|^BENCH" "$work/$name.log" | tail -n 3
  else
    grep -E "^case .* word|^BENCH|Error|error|ERROR" "$work/$name.log" | head -n 20
    failures=$((failures + 1))
  fi
  printf '%s took %.1f s\n' "$name" "$(echo "$(date +%s.%N) - $began" | bc)"
}

if [[ "$groups" == *" search "* ]]; then
  build path_search_tb
  cases=$(ls "$work"/vectors/search_*.hex | wc -l)
  check search path_search_tb +dir="$work/vectors" +cases="$cases"
fi

if [[ "$groups" == *" output "* ]]; then
  build output_stream_tb
  cases=$(ls "$work"/vectors/output_*.hex | wc -l)
  for ready in 100 60 15; do
    check "output_ready$ready" output_stream_tb +dir="$work/vectors" +cases="$cases" +ready="$ready" $(seed "$ready")
  done
fi

if [[ "$groups" == *" smoke "* ]]; then
  echo "== whole-engine smoke vectors"
  python3 tb/unit/top/make_smoke.py "$work/smoke.hex" one_hop two_hops four_hops:noir two_hops:badhop four_hops:reset two_hops four_hops
  build smoke_tb
  for ready in 100 40; do
    check "smoke_ready$ready" smoke_tb +vectors="$work/smoke.hex" +ready="$ready" $(seed "$ready")
  done
fi

if [ "$failures" -ne 0 ]; then
  echo "UNIT TOP FAIL: $failures runs"
  exit 1
fi
echo "UNIT TOP PASS"
