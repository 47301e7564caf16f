#!/usr/bin/env bash
# Sine table unit bench on a level's copy
#
# Usage: compact/unit/sincos/run.sh [-s "SIMULATOR COMMAND"] [RTL]
#        RTL is the rtl folder of a level's copy (default build/prs_engine_compact/copy/rtl); the expected values
#        come from the reference model beside it. Without -s the bench is built with Verilator. With -s the command
#        compiles and runs it in one step.
set -uo pipefail

command=""
if [[ "${1:-}" == "-s" ]]; then
  command=$2
  shift 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${1:-build/prs_engine_compact/copy/rtl}
model="$rtl/../model/prs_model.py"
for file in "$rtl/prs_pkg.sv" "$rtl/sincos.sv" "$rtl/sine_table.svh" "$model"; do
  if [[ ! -f "$file" ]]; then
    echo "sincos: $file is missing"
    echo "COMPACT UNIT SINCOS FAIL: no copy"
    exit 1
  fi
done
rtl=$(cd "$rtl" && pwd)
model=$(cd "$(dirname "$model")" && pwd)/prs_model.py
if [[ -z "$command" ]]; then
  work=${WORK:-$root/build/compact_unit_sincos/verilator}
else
  work=${WORK:-$root/build/compact_unit_sincos/four_state}
fi
rm -rf "$work"
mkdir -p "$work"
began=$(date +%s.%N)

echo "== vectors from $model"
python3 compact/unit/sincos/make_vectors.py "$work/vectors" --model "$model" --seed "${SEED:-1}" || {
  echo "COMPACT UNIT SINCOS FAIL: no vectors"
  exit 1
}
count=$(cat "$work/vectors/count.txt")

sources=("$rtl/prs_pkg.sv" "$rtl/sincos.sv" compact/unit/sincos/tb_sincos.sv)
log="$work/run.log"
status=0
if [[ -z "$command" ]]; then
  echo "== building with Verilator on $rtl"
  # Registers start random, so a result taken before the table has delivered it cannot match by chance.
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --quiet --x-assign unique --x-initial unique \
    -I"$rtl" --top-module tb_sincos -Mdir "$work/obj" "${sources[@]}" >"$work/build.log" 2>&1 || {
      tail -n 20 "$work/build.log"
      echo "COMPACT UNIT SINCOS FAIL: build failed, see $work/build.log"
      exit 1
    }
  echo "== running"
  "$work/obj/Vtb_sincos" +vectors="$work/vectors" +count="$count" +verilator+rand+reset+2 >"$log" 2>&1 || status=$?
else
  echo "== compiling and running in four states on $rtl"
  # shellcheck disable=SC2086
  (cd "$work" && $command -I"$rtl" --top tb_sincos "${sources[@]/#compact/$root/compact}" +vectors="$work/vectors" \
    +count="$count") >"$log" 2>&1 || status=$?
fi

# Judge the run by its exit and its last lines
grep -E "^sincos:|^  angle|Error|ERROR|^BENCH" "$log" | head -n 30
printf 'sincos took %.1f s\n' "$(echo "$(date +%s.%N) - $began" | bc)"
if [[ $status -eq 0 ]] && tail -n 5 "$log" | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" "$log"; then
  echo "COMPACT UNIT SINCOS PASS"
  exit 0
fi
echo "COMPACT UNIT SINCOS FAIL: see $log"
exit 1
