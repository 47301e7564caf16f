#!/bin/bash
# Handshake benches
#
# Usage: tests/benches/run.sh [--work FOLDER] DESIGN_JSON [PLUSARGS...]
#        DESIGN_JSON names the RTL, its top and the clock periods. BANK_MODEL names the model of the banks' SRAM,
#        by default tb/models/fakeram_256x64.sv. Extra plusargs replace the default list of runs.
set -euo pipefail
cd "$(dirname "$0")/../.."

work=""
if [[ ${1:-} == --work ]]; then
  work=$2
  shift 2
fi
design=${1:?give a design description}
shift
runs=("+test=report_reset" "+test=report_reset_full" "+test=drop" "+test=drop_edge")
[[ $# -eq 0 ]] || runs=("$@")
bank_model=${BANK_MODEL:-tb/models/fakeram_256x64.sv}
begin=$(date +%s)

fail() {
  echo "handshake: $*"
  echo "handshake: FAIL"
  exit 1
}
[[ -f $design ]] || fail "no design description $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
period=$(python3 -c 'import json, sys
clocks = {clock["port"]: clock for clock in json.load(open(sys.argv[1]))["clocks"]}
print(clocks["clk_core"]["period_ns"])' "$design")
[[ -n $top && -n $period ]] || fail "no top or clk_core period in $design"
if [[ -z $work ]]; then
  work=build/handshake/$(echo "${design#build/}" | tr -c 'A-Za-z0-9_\n' _)
fi
rm -rf "$work"
mkdir -p "$work"

# Take the RTL, its include folders and the models of the kit's clock gate and bank
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t includes < <(python3 -c 'import json, os, sys
print("\n".join(sorted({"-I" + os.path.dirname(name) for name in json.load(open(sys.argv[1]))["inc"]})))' "$design")
for file in "${files[@]}" "$bank_model"; do
  [[ -f $file ]] || fail "no source $file"
done
echo "handshake: RTL of $top from $design, clk_core period $period ns"

# Build with Verilator
# Registers and memories start from random values. The C++ is built with little optimization, because the
# design's compile time far exceeds its run time.
echo "handshake: building in $work"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module handshake_tb "-DDUT_MODULE=$top" "${includes[@]}" -Mdir "$work/obj" --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  tb/models/ICGx1_ASAP7_75t_R.sv "$bank_model" "${files[@]}" tests/benches/handshake_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  fail "build failed after $(( $(date +%s) - start )) s, see $work/build.log"
}
echo "handshake: built in $(( $(date +%s) - start )) s"

# Make each run and judge its last line
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log=$work/${name//[^A-Za-z0-9_]/_}.log
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$work/obj/Vhandshake_tb" +verilator+rand+reset+2 "+verilator+seed+${BENCH_SEED:-1}" $run "+period_ns=$period" \
    > "$log" 2>&1 || status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  grep -E '^(figure:|short occasion,|full occasion,|beat at the drop:)' "$log" | sed 's/^/handshake:   /' || true
  # the simulator's own closing lines begin with a dash
  last=$(grep -v -E '^- ' "$log" | tail -1 || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|^ERROR|%Error" "$log"; then
    echo "handshake: $name PASS in $seconds s"
  else
    failed=$((failed + 1))
    echo "handshake: $name FAIL in $seconds s, exit $status, log in $log"
    grep -E "^ERROR|%Error" "$log" | head -10 || true
  fi
done
[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs failed on $top after $(( $(date +%s) - begin )) s"
echo "handshake: ${#runs[@]} runs on $top after $(( $(date +%s) - begin )) s"
echo "handshake: PASS"
