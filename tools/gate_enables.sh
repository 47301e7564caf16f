#!/bin/bash
# Clock gate enable run
#
# Usage: tools/gate_enables.sh [DESIGN.json], by default the block's design.json
#        GATE_ENABLES_WORK names the work folder, by default build/gate_enables
#        BANK_MODEL names the model of the banks' SRAM, by default tb/models/fakeram_256x64.sv
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-design.json}
work=${GATE_ENABLES_WORK:-build/gate_enables}
bench=lp/gate_enables_tb.sv
models=(tb/models/ICGx1_ASAP7_75t_R.sv "${BANK_MODEL:-tb/models/fakeram_256x64.sv}")

fail() {
  echo "gate-enables: $*"
  echo "gate-enables: FAIL"
  exit 1
}

# Read the design description
[[ -f $design ]] || fail "no design description $design"
for file in "$bench" "${models[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"
rm -f "$work"/gates.txt "$work"/cells.txt "$work"/gates_expected.txt "$work"/gates_probed.txt "$work"/gate_enables.log
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") ||
  fail "no top in $design"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t folders < <(python3 -c '
import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(sorted({os.path.dirname(path) or "." for path in design["files"][:1] + design.get("inc", [])})))' "$design")
[[ ${#files[@]} -gt 0 && -n ${files[0]} ]] || fail "$design names no sources"
for file in "${files[@]}"; do
  [[ -f $file ]] || fail "no source $file"
done
includes=()
for folder in "${folders[@]}"; do
  includes+=(-I"$folder")
done

# List every clock_gate instance of the elaborated design
# A second elaborator, not the simulator's, lists them with clock_gate and the kit's cell kept as black boxes, so
# that the expected count does not rest on the bind. A cell outside clock_gate would have no probe, so it fails.
echo "gate-enables: listing the clock gates of $top"
census=$work/census.log
TMPDIR=/tmp yosys -q -p "read_slang ${includes[*]} --top $top --blackboxed-module clock_gate \
  --blackboxed-module ICGx1_ASAP7_75t_R ${models[*]} ${files[*]}; hierarchy -top $top; \
  tee -q -o $work/gates.txt select -list t:clock_gate; tee -q -o $work/cells.txt select -list t:ICGx1_ASAP7_75t_R" \
  > "$census" 2>&1 || { tail -20 "$census"; fail "the design could not be elaborated, see $census"; }
for list in gates cells; do
  [[ -f $work/$list.txt ]] || fail "the elaborator wrote no $work/$list.txt, see $census"
done
sed -E "s|^$top/||; s|[\\ ]||g" "$work/gates.txt" | sort -u > "$work/gates_expected.txt"
gates=$(wc -l < "$work/gates_expected.txt")
[[ $gates -gt 0 ]] || fail "no clock_gate instance in $top"
[[ $gates -eq $(wc -l < "$work/gates.txt") ]] || fail "the list of clock gates in $work/gates.txt repeats a name"
if [[ -s $work/cells.txt ]]; then
  cat "$work/cells.txt"
  fail "$(wc -l < "$work/cells.txt") clock gate cells lie outside clock_gate"
fi
echo "gate-enables: $gates clock gates in $top, listed in $work/gates_expected.txt"

# Simulate in four states from an unknown start, with a probe bound into every clock_gate
log=$work/gate_enables.log
echo "gate-enables: simulating $top from $design in four states"
start=$(date +%s)
status=0
poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --top gate_enables_tb "${includes[@]}" \
  -DDESIGN_TOP="$top" "${models[@]}" "${files[@]}" "$bench" +gates="$gates" > "$log" 2>&1 || status=$?
echo "gate-enables: simulator exit $status after $(( $(date +%s) - start )) s, log in $log"

# Show the bench's progress and findings, or the end of a log without a verdict
grep -E "^gate-enables:|ERROR|Error" "$log" | grep -v "^gate-enables: probe " | head -30 || true
grep -E "GATE-ENABLES" "$log" || tail -10 "$log"

# Match the probes with the listed gates
sed -n -E "s/^gate-enables: probe gate_enables_tb\.dut\.//p" "$log" | sed -E 's|[\\ ]||g' | sort > "$work/gates_probed.txt"
probed=$(sort -u "$work/gates_probed.txt" | wc -l)
missing=$(comm -23 "$work/gates_expected.txt" <(sort -u "$work/gates_probed.txt"))
extra=$(comm -13 "$work/gates_expected.txt" <(sort -u "$work/gates_probed.txt"))
echo "gate-enables: $probed of $gates clock gates probed"
if [[ -n $missing ]]; then
  echo "gate-enables: $(echo "$missing" | wc -l) gates without a probe, among them $(echo "$missing" | head -8 | paste -sd ' ')"
fi
[[ -z $extra ]] || echo "gate-enables: probes outside the list in $(echo "$extra" | paste -sd ' ')"

# Judge the exit, the probes and the last verdict line
if [[ $status -eq 0 && -z $missing && -z $extra && $probed -eq $gates ]] &&
  [[ $(wc -l < "$work/gates_probed.txt") -eq $gates ]] &&
  [[ $(grep -c "GATE-ENABLES" "$log") -eq 1 ]] && grep -q "^GATE-ENABLES PASS: $gates of $gates " "$log"; then
  echo "gate-enables: PASS"
  exit 0
fi
echo "gate-enables: FAIL"
exit 1
