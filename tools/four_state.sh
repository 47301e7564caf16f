#!/bin/bash
# Four-state reset simulation
#
# Usage: tools/four_state.sh [RTL_FOLDER]
#        RTL_FOLDER stands in for rtl/ (a changed copy of the design)
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work"
log="$work/four_state.log"

# Collect the design's sources, with the models of the kit's clock gate and bank
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
sources=(tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv)
for file in "${files[@]}"; do
  sources+=("$rtl/${file#rtl/}")
done
sources+=(tb/four_state/four_state_tb.sv)

# Simulate in four states from an unknown start
# Registers keep X until reset reaches them, which is the point of the run.
echo "four-state: simulating the RTL from $rtl/ in four states"
start=$(date +%s)
status=0
poppy sim -I"$rtl" --timescale 1ns/1ps --threads 4 --build-threads 4 --top four_state_tb \
  "${sources[@]}" > "$log" 2>&1 || status=$?
echo "four-state: simulator exit $status after $(( $(date +%s) - start )) s, log in $log"
grep -E "^four-state:|ERROR|FOUR-STATE" "$log" | head -20 || true

# Judge the exit and the last verdict line
if [[ $status -eq 0 ]] && grep -q "^FOUR-STATE PASS" "$log" && ! grep -q "FOUR-STATE FAIL" "$log"; then
  echo "four-state: PASS"
  exit 0
fi
echo "four-state: FAIL"
exit 1
