#!/bin/bash
# Scan shift simulation of a netlist
#
# Usage: tools/scan_shift.sh [-s verilator|four-state] [NETLIST] [STITCH_LOG]
#        NETLIST defaults to the routed netlist, STITCH_LOG to the flow's scan stitching log
#        -s four-state runs poppy on the kit's own cell models from an unknown start, Verilator is the default
#        BANK_MODEL names the model of the banks' SRAM, by default tb/models/fakeram_256x64.sv
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
if [[ ${1:-} == -s ]]; then
  simulator=$2
  shift 2
fi

netlist=${1:-build/prs_engine/final.v}
stitch_log=${2:-build/prs_engine/logs/scan_stitch.log}
chains=12
bank_model=${BANK_MODEL:-tb/models/fakeram_256x64.sv}
name=$(basename "$netlist" .v)
begin=$(date +%s)

fail() {
  echo "scan: $*"
  echo "scan: FAIL"
  exit 1
}
case $simulator in
  verilator) work=${SCAN_WORK:-build/scan_shift}/$name ;;
  four-state) work=${SCAN_WORK:-build/scan_shift_four_state}/$name ;;
  *) fail "unknown simulator $simulator, give verilator or four-state" ;;
esac
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $stitch_log ]] || fail "no stitch log $stitch_log"
rm -rf "$work"
mkdir -p "$work/cells"

# Drop fill, decap and tap instances, which have no function
echo "scan: reading $netlist into the $simulator run"
grep -v -E '^\s*(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);\s*$' "$netlist" > "$work/netlist.v"

# Give a derivative's top the block's name, which the shift bench instantiates
modules=$(grep -c -E '^module ' "$work/netlist.v" || true)
[[ $modules -eq 1 ]] || fail "$netlist holds $modules modules, not one flat top"
top=$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' "$work/netlist.v")
if [[ $top != prs_engine ]]; then
  sed -i -E "s/^module $top\b/module prs_engine/" "$work/netlist.v"
  echo "scan: top $top renamed prs_engine for the shift bench"
fi

if [[ $simulator == verilator ]]; then
  # Give every threshold the kit's combinational models
  # The kit models one threshold only; its cells are renamed for the others, and its UDP tables are dropped.
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE; do
      model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v | head -1)
      [[ -f $model ]] || fail "no kit model for $group"
      sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${group}_$vt.v"
    done
  done

  # Name the scan flop and clock gate models after the netlist's cells
  wrappers=$work/cells/sequential.v
  : > "$wrappers"
  for cell in $(grep -o -E '^\s*(SDFH|ICG)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' "$work/netlist.v" | sort -u); do
    case $cell in
      SDFH*) printf 'module %s (output QN, input D, SE, SI, CLK);\n  scan_flop_model u_model (.*);\nendmodule\n' "$cell" ;;
      ICG*) printf 'module %s (output GCLK, input ENA, SE, CLK);\n  clock_gate_model u_model (.*);\nendmodule\n' "$cell" ;;
    esac >> "$wrappers"
  done
  echo "scan: $(grep -c '^module' "$wrappers") scan flop and clock gate cells modelled"

  # Build with Verilator
  # The C++ is built with little optimization, because the netlist's compile time far exceeds its run time.
  echo "scan: building $name in $work"
  start=$(date +%s)
  verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$work/obj" --build-jobs 4 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$bank_model" tb/scan/scan_cells.sv "$wrappers" "$work"/cells/{AO,INVBUF,OA,SIMPLE}_*.v \
    "$work/netlist.v" tb/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    fail "build failed after $(( $(date +%s) - start )) s, see $work/build.log"
  }
  echo "scan: built in $(( $(date +%s) - start )) s"

  # Shift from a random start
  start=$(date +%s)
  status=0
  "$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 "+verilator+seed+${SCAN_SEED:-1}" > "$work/run.log" 2>&1 || status=$?
else
  # Copy the kit's models, sequential cells and UDP tables included, for every threshold
  # The kit ships RVT models only. The other thresholds share their function, so the copies are renamed.
  for vt in R L SL; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      model=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v | head -1)
      [[ -f $model ]] || fail "no kit model for $group"
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/${group}_$vt.v"
    done
  done
  for cell in $(grep -o -E '^\s*(SDFH|ICG)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL) ' "$work/netlist.v" | sort -u); do
    grep -q "^module $cell " "$work"/cells/SEQ_*.v || fail "no kit model for $cell"
  done
  echo "scan: kit models of $(cat "$work"/cells/*.v | grep -c '^module') cells and their UDP tables in $work/cells"

  # Compile and shift from an unknown start
  # Paths and timing checks are off, because the kit's models give them zero delays and zero limits.
  printf '%s\n' "$bank_model" "$work"/cells/*.v "$work/netlist.v" tb/scan/scan_shift_tb.sv > "$work/sources.f"
  echo "scan: compiling and simulating $name in $work"
  start=$(date +%s)
  status=0
  poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed "${SCAN_SEED:-1}" \
    --top scan_shift_tb -f "$work/sources.f" > "$work/run.log" 2>&1 || status=$?
fi
echo "scan: simulation exit $status after $(( $(date +%s) - start )) s, log in $work/run.log"
grep -E "^scan:|^SCAN|Error|ERROR" "$work/run.log" | head -30 || true

# Hold each chain's length to the stitch report
failures=0
for ((chain = 0; chain < chains; chain++)); do
  simulated=$(sed -n -E "s/^SCAN chain $chain length ([0-9]+),.*/\1/p" "$work/run.log")
  stitched=$(sed -n -E "s/^scan stitch: chain +$chain holds +([0-9]+) flops.*/\1/p" "$stitch_log" | tail -1)
  if [[ -n $simulated && -n $stitched && $simulated -eq $stitched ]]; then
    printf 'scan: chain %2d  %4d flops shifted, %4d stitched  PASS\n' "$chain" "$simulated" "$stitched"
  else
    printf 'scan: chain %2d  %4s flops shifted, %4s stitched  FAIL\n' "$chain" "${simulated:-none}" "${stitched:-none}"
    failures=$((failures + 1))

    # Give a count mismatch a verdict free of the chain's length, which changes with every layout
    if [[ -n $simulated && -n $stitched ]]; then
      difference=$((simulated - stitched))
      if [[ ${difference#-} -eq 1 ]]; then
        amount="one flop"
      else
        amount="${difference#-} flops"
      fi
      if [[ $difference -lt 0 ]]; then
        echo "SCAN COUNT FAIL: $amount fewer shifted than stitched on chain $chain"
      else
        echo "SCAN COUNT FAIL: $amount more shifted than stitched on chain $chain"
      fi
    fi
  fi
done
if [[ $status -ne 0 ]] || ! grep -q "^SCAN PASS" "$work/run.log" || grep -q "SCAN FAIL" "$work/run.log"; then
  failures=$((failures + 1))
fi

# A four-state run must start from X, or it shows no more than a two-state one
if [[ $simulator == four-state ]] && ! grep -q "^scan: $chains of $chains chain outputs unknown at the start" "$work/run.log"; then
  echo "scan: the chain outputs were not all unknown at the start"
  failures=$((failures + 1))
fi
[[ $failures -eq 0 ]] || fail "$failures failures on $netlist in the $simulator run after $(( $(date +%s) - begin )) s"
echo "scan: PASS on $netlist in the $simulator run after $(( $(date +%s) - begin )) s"
