#!/bin/bash
# Top-level testbench runs
#
# Usage: tb/run_bench.sh [-s "SIMULATOR COMMAND"] [PLUSARGS ...]
#        BENCH_SEED=N picks the random start of the Verilator runs
#
# Without -s the bench is built once with Verilator and each run starts the binary. With -s the given command
# compiles and runs the sources in one step for every run. With no plusargs every run of design.json is made.
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=""
if [[ "${1:-}" == "-s" ]]; then
  simulator=$2
  shift 2
fi

work=build/bench
mkdir -p "$work"

# read sources, runs and the core period from design.json
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [[ $# -gt 0 ]]; then
  runs=("$*")
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# Our own runs need models of the kit's clock gate and SRAM, which sign-off supplies itself.
sources=(tb/models/*.sv "${files[@]}" "${bench_files[@]}")

# Build once with Verilator. Registers and memories start from random values, as in the netlist runs, and the
# C++ is built unoptimized, because the optimizer takes minutes on the largest file and the runs take seconds.
if [[ -z "$simulator" ]]; then
  echo "building the bench in $work/verilator"
  verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 --output-groups 4 \
    --top-module prs_engine_tb -Mdir "$work/verilator" -o prs_engine_tb "${sources[@]}" > "$work/build.log" 2>&1 &&
    make -s -C "$work/verilator" -f Vprs_engine_tb.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "build failed, see $work/build.log"
    exit 1
  }
fi

# make each run and judge its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$work/${name//[^A-Za-z0-9_=,]/_}.log"
  start=$(date +%s.%N)
  if [[ -z "$simulator" ]]; then
    # shellcheck disable=SC2086
    "$work/verilator/prs_engine_tb" +verilator+rand+reset+2 "+verilator+seed+${BENCH_SEED:-1}" $run \
      "+period_ns=$period" > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    $simulator -Irtl --top prs_engine_tb "${sources[@]}" $run "+period_ns=$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS  %5.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL  %5.1f s  %s\n' "$name" "$seconds" "$(grep -m1 ERROR "$log" || tail -1 "$log")"
  fi
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
