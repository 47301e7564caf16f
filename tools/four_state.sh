#!/bin/bash
# Four-state reset simulation
#
# Usage: tools/four_state.sh [RTL_FOLDER | DESIGN.json]
#        tools/four_state.sh -n NETLIST
#        RTL_FOLDER stands in for rtl/ (a changed copy of the design)
#        DESIGN.json names the sources and top of a derivative's copy
#        -n runs a flat netlist on the kit's own cell models
#        BANK_MODEL names the model of the banks' SRAM, by default tb/models/fakeram_256x64.sv
set -euo pipefail
cd "$(dirname "$0")/.."
bank_model=${BANK_MODEL:-tb/models/fakeram_256x64.sv}

netlist=
if [[ ${1:-} == -n ]]; then
  netlist=${2:?give a netlist after -n}
  shift 2
fi
source=${1:-rtl}
work=${FOUR_STATE_WORK:-build/four_state}
mkdir -p "$work"
log="$work/four_state.log"
bench=tb/four_state/four_state_tb.sv

fail() {
  echo "four-state: $*"
  echo "four-state: FAIL"
  exit 1
}

if [[ -z $netlist ]]; then
  # Collect the design's sources, with the models of the kit's clock gate and bank
  sources=(tb/models/ICGx1_ASAP7_75t_R.sv "$bank_model")
  if [[ $source == *.json ]]; then
    [[ -f $source ]] || fail "no design description $source"
    top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$source")
    mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$source")
    include=$(dirname "${files[0]}")
    sources+=("${files[@]}")
  else
    top=prs_engine
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    include=$source
    for file in "${files[@]}"; do
      sources+=("$source/${file#rtl/}")
    done
  fi
  options=(-I"$include")
  what="the RTL of $top from $include/"
else
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
  [[ -f $netlist ]] || fail "no netlist $netlist"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  rm -rf "$work/cells"
  mkdir -p "$work/cells"

  # Drop fill, decap and tap instances, which have no function
  grep -v -E '^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);\s*$' "$netlist" > "$work/netlist.v"
  modules=$(grep -c -E '^module ' "$work/netlist.v" || true)
  [[ $modules -eq 1 ]] || fail "$netlist holds $modules modules, not one flat top"
  top=$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' "$work/netlist.v")

  # Copy the kit's models, sequential cells and UDP tables included, for every threshold
  # The kit ships RVT models only. The other thresholds share their function, so the copies are renamed.
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v | head -1)
      [[ -f $model ]] || fail "no kit model for $group"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${group}_$vt.v"
    done
  done
  echo "four-state: kit models of $(cat "$work"/cells/*.v | grep -c '^module') cells and their UDP tables in $work/cells"
  sources=("$bank_model" "$work"/cells/*.v "$work/netlist.v")

  # Paths and timing checks are off, because the kit's models give them zero delays and zero limits.
  options=(-nospecify)
  what="the netlist $netlist"
fi

# Point the bench at the top, and in a netlist at the clock gate cells' enable pins
# Synthesis flattens each clock_gate into its cell u_icg, so the bench's dut.u_NAME_gate.enable becomes the
# escaped instance's ENA pin. Every reference must be found and rewritten, or the gate check would read nothing.
run_bench=$work/four_state_tb.sv
instances=$(grep -c -E '^\s*prs_engine dut\b' "$bench" || true)
[[ $instances -eq 1 ]] || fail "$bench instantiates prs_engine $instances times, not once"
sed -E "s/^(\s*)prs_engine dut\b/\1$top dut/" "$bench" > "$run_bench"
if [[ -n $netlist ]]; then
  gates=$(grep -o -E '\bdut\.u_[a-z]+_gate\.enable\b' "$bench" | sort -u)
  [[ $(echo "$gates" | wc -l) -eq 7 ]] || fail "$bench reads $(echo "$gates" | wc -l) clock gate enables, not 7"
  for gate in $gates; do
    instance=$(echo "$gate" | cut -d. -f2)
    grep -q -E "^\s*ICG[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) \\\\$instance\.u_icg " "$work/netlist.v" ||
      fail "the netlist holds no clock gate cell $instance.u_icg"
  done
  sed -i -E 's/\bdut\.(u_[a-z]+_gate)\.enable\b/dut.\\\1.u_icg .ENA/g' "$run_bench"
  ! grep -q -E '\bdut\.u_[a-z_]+\.' "$run_bench" || fail "$run_bench still reads an RTL name inside the top"
  echo "four-state: the bench reads 7 clock gate enables at their cells' ENA pins"
fi
sources+=("$run_bench")

# Simulate in four states from an unknown start
# Registers keep X until reset reaches them, which is the point of the run.
echo "four-state: simulating $what in four states"
start=$(date +%s)
status=0
poppy sim "${options[@]}" --timescale 1ns/1ps --threads 4 --build-threads 4 --top four_state_tb \
  "${sources[@]}" > "$log" 2>&1 || status=$?
echo "four-state: simulator exit $status after $(( $(date +%s) - start )) s, log in $log"

# Show the first findings and the bench's verdict
# The verdict is printed apart, because a run with many failed checks pushes it past the excerpt.
grep -E "^four-state:|ERROR" "$log" | head -20 || true
grep -E "FOUR-STATE" "$log" || true

# Judge the exit and the last verdict line
if [[ $status -eq 0 ]] && grep -q "^FOUR-STATE PASS" "$log" && ! grep -q "FOUR-STATE FAIL" "$log"; then
  echo "four-state: PASS"
  exit 0
fi
echo "four-state: FAIL"
exit 1
