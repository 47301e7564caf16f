#!/bin/bash
# Fabric reset entry bench
#
# Usage: metal/fab_reset.sh [--netlist NETLIST] [--work FOLDER] DESIGN_JSON
#        DESIGN_JSON names the RTL, its top and the clock periods. With --netlist the bench runs on that
#        netlist instead, on the kit's cell models. BANK_MODEL names the model of the banks' SRAM, by default
#        tb/models/fakeram_256x64.sv.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=""
work=""
while [[ $# -gt 1 ]]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) break ;;
  esac
done
design=${1:?give a design description}
runs=("+test=transfers" "+test=report")
bank_model=${BANK_MODEL:-tb/models/fakeram_256x64.sv}
begin=$(date +%s)

fail() {
  echo "fab-reset: $*"
  echo "fab-reset: FAIL"
  exit 1
}
[[ -f $design ]] || fail "no design description $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
if [[ -z $work ]]; then
  source=${netlist:-$(dirname "$design")}
  work=build/fab_reset/$(echo "${source#build/}" | tr -c 'A-Za-z0-9_\n' _)
fi
rm -rf "$work"
mkdir -p "$work"

if [[ -z $netlist ]]; then
  # Take the RTL, its include folders and the models of the kit's clock gate and bank
  mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
  mapfile -t includes < <(python3 -c 'import json, os, sys
print("\n".join(sorted({"-I" + os.path.dirname(name) for name in json.load(open(sys.argv[1]))["inc"]})))' "$design")
  sources=(tb/models/ICGx1_ASAP7_75t_R.sv "$bank_model" "${files[@]}")
  echo "fab-reset: RTL of $top from $design"
else
  [[ -f $netlist ]] || fail "no netlist $netlist"
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
  cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$work/cells"

  # Drop fill, decap and tap instances, which have no function
  grep -v -E '^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);\s*$' "$netlist" > "$work/netlist.v"
  modules=$(grep -c -E '^module ' "$work/netlist.v" || true)
  [[ $modules -eq 1 ]] || fail "$netlist holds $modules modules, not one flat top"
  top=$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' "$work/netlist.v")

  # Give every threshold the kit's combinational models
  # The kit models one threshold only, so its cells are renamed for the others, and its UDP tables are dropped.
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE; do
      model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v | head -1)
      [[ -f $model ]] || fail "no kit model for $group"
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${group}_$vt.v"
    done
  done

  # Name the flop and clock gate models of the scan shift after the netlist's sequential cells
  # The kit keeps their state in UDP tables, which Verilator does not schedule as flops.
  wrappers=$work/cells/sequential.v
  : > "$wrappers"
  missing=""
  for cell in $(grep -o -E '^\s*[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) ' "$work/netlist.v" | sort -u); do
    case $cell in
      DFFHQN*) printf 'module %s (output QN, input D, CLK);\n  scan_flop_model u_model (.QN, .D, .SE(1'"'"'b0), .SI(1'"'"'b0), .CLK);\nendmodule\n' "$cell" ;;
      SDFH*) printf 'module %s (output QN, input D, SE, SI, CLK);\n  scan_flop_model u_model (.*);\nendmodule\n' "$cell" ;;
      ICG*) printf 'module %s (output GCLK, input ENA, SE, CLK);\n  clock_gate_model u_model (.*);\nendmodule\n' "$cell" ;;
      *) grep -q -E "^module $cell\b" "$work"/cells/{AO,INVBUF,OA,SIMPLE}_*.v || missing="$missing $cell" ;;
    esac >> "$wrappers"
  done
  [[ -z $missing ]] || fail "no model for$missing"
  echo "fab-reset: netlist $netlist, top $top, $(grep -c '^module' "$wrappers") sequential cells modelled"
  sources=("$bank_model" tb/scan/scan_cells.sv "$wrappers" "$work"/cells/{AO,INVBUF,OA,SIMPLE}_*.v
    "$work/netlist.v")
  includes=()
fi

# Build with Verilator
# Registers and memories start from random values. The C++ is built with little optimization, because the
# design's compile time far exceeds its run time.
echo "fab-reset: building in $work"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  --top-module fab_reset_tb "-DDUT_MODULE=$top" "${includes[@]}" -Mdir "$work/obj" --build-jobs 4 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  "${sources[@]}" metal/fab_reset_tb.sv > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  fail "build failed after $(( $(date +%s) - start )) s, see $work/build.log"
}
echo "fab-reset: built in $(( $(date +%s) - start )) s"

# Make each run and judge its last line
failed=0
for run in "${runs[@]}"; do
  name=${run#+}
  log=$work/${name//[^A-Za-z0-9_]/_}.log
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$work/obj/Vfab_reset_tb" +verilator+rand+reset+2 "+verilator+seed+${BENCH_SEED:-1}" $run "+period_ns=$period" \
    > "$log" 2>&1 || status=$?
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  # the simulator's own closing lines begin with a dash
  last=$(grep -v -E '^- ' "$log" | tail -1 || true)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q -E "BENCH FAIL|^ERROR|%Error" "$log"; then
    echo "fab-reset: $name PASS in $seconds s"
  else
    failed=$((failed + 1))
    echo "fab-reset: $name FAIL in $seconds s, exit $status, log in $log"
    grep -E "^ERROR|%Error" "$log" | head -10 || true
  fi
done
[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs failed on $top after $(( $(date +%s) - begin )) s"
echo "fab-reset: PASS, ${#runs[@]} runs on $top after $(( $(date +%s) - begin )) s"
