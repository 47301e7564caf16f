#!/usr/bin/env bash
# Search and output unit benches on the wide banks
#
# Usage: wide/unit/top/run.sh [-b swap|flip] [RTL_DIR] [search] [output]
#        RTL_DIR defaults to the derivative's copy, build/prs_engine_wide/copy/rtl. Every bench runs in Verilator and in the four-state simulator.
#        -b swap stores slots 1 and 2 of every set B word swapped, -b flip flips one expected bit of the first case;
#        both must fail. WORK sets the build folder.
set -euo pipefail

bad=""
if [[ "${1:-}" == "-b" ]]; then
  bad=$2
  shift 2
fi
rtl=build/prs_engine_wide/copy/rtl
if [[ $# -gt 0 && -d "$1" ]]; then
  rtl=$(cd "$1" && pwd)
  shift
fi
groups=" ${*:-search output} "

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
models="$root/wide/models/fakeram_256x128.sv $root/tb/models/ICGx1_ASAP7_75t_R.sv"
work=${WORK:-build/wide_unit/top${bad:+_$bad}}
mkdir -p "$work"

# check the inputs before anything runs
for file in "$rtl/prs_pkg.sv" "$rtl/path_search.sv" "$rtl/output_stream.sv" "$rtl/clock_gate.sv" $models; do
  if [[ ! -f "$file" ]]; then
    echo "missing $file"
    exit 2
  fi
done
for tool in verilator poppy python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing $tool"
    exit 2
  fi
done

echo "== vectors from the reference model, RTL from $rtl"
case "$bad" in
  "") options="" ;;
  swap) options="--swap-slots" ;;
  flip) options="--corrupt" ;;
  *) echo "unknown bad input $bad"; exit 2 ;;
esac
# shellcheck disable=SC2086
python3 "$here/make_vectors.py" "$work/vectors" $options

declare -A sources
common="$rtl/prs_pkg.sv $rtl/clock_gate.sv $models $here/unit_banks.sv"
sources[path_search_tb]="$common $rtl/path_search.sv $here/path_search_tb.sv"
sources[output_stream_tb]="$common $rtl/output_stream.sv $here/output_stream_tb.sv"

build() {
  local top=$1
  echo "== building $top in Verilator"
  rm -rf "${work:?}/$top"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique \
      --top-module "$top" -Mdir "$work/$top" ${sources[$top]} >"$work/$top.build.log" 2>&1; then
    echo "build of $top failed, see $work/$top.build.log"
    return 1
  fi
}

failures=0
check() {
  local simulator=$1
  local name=$2
  local top=$3
  local seed=$4
  shift 4
  local began
  local status=0
  local log="$work/$name.$simulator.log"
  began=$(date +%s.%N)
  echo "== $name in $simulator"
  if [[ "$simulator" == verilator ]]; then
    if [[ -x "$work/$top/V$top" ]]; then
      "$work/$top/V$top" +verilator+rand+reset+2 "+verilator+seed+$seed" "$@" >"$log" 2>&1 || status=$?
    else
      echo "no binary for $top" >"$log"
      status=1
    fi
  else
    # shellcheck disable=SC2086
    timeout 1800 poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$work/poppy_cache" \
      --seed "$seed" --top "$top" ${sources[$top]} "$@" >"$log" 2>&1 || status=$?
  fi
  if [[ $status -eq 0 ]] && tail -n 20 "$log" | grep -q "^BENCH PASS"; then
    grep -E "^case|^BENCH" "$log" | tail -n 3
  else
    grep -E "^case .* word|^case .*words, expected|^BENCH|Error|error|ERROR" "$log" | head -n 12 || true
    echo "FAIL: $name in $simulator, exit $status, see $log"
    failures=$((failures + 1))
  fi
  printf '%s in %s took %.1f s\n' "$name" "$simulator" "$(echo "$(date +%s.%N) - $began" | bc)"
}

if [[ "$groups" == *" search "* ]]; then
  cases=$(ls "$work"/vectors/search_*.hex | wc -l)
  build path_search_tb || failures=$((failures + 1))
  for simulator in verilator poppy; do
    check "$simulator" search path_search_tb 1 +dir="$work/vectors" +cases="$cases"
  done
fi

if [[ "$groups" == *" output "* ]]; then
  cases=$(ls "$work"/vectors/output_*.hex | wc -l)
  build output_stream_tb || failures=$((failures + 1))
  for simulator in verilator poppy; do
    for ready in 100 60 15; do
      check "$simulator" "output_ready$ready" output_stream_tb "$ready" +dir="$work/vectors" +cases="$cases" \
        +ready="$ready"
    done
  done
fi

if [[ "$failures" -ne 0 ]]; then
  echo "UNIT TOP FAIL: $failures runs"
  exit 1
fi
echo "UNIT TOP PASS"
