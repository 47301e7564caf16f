#!/bin/bash
# Handshake benches in four states
#
# Usage: tools/handshake_four_state.sh [--work FOLDER] DESIGN_JSON [PLUSARGS...]
#        DESIGN_JSON names the RTL, its top and the clock periods. BANK_MODEL names the model of the banks' SRAM,
#        by default tb/models/fakeram_256x64.sv. Extra plusargs replace the default list of runs.
set -euo pipefail
cd "$(dirname "$0")/.."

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
  echo "handshake-four-state: $*"
  echo "handshake-four-state: FAIL"
  exit 1
}
[[ -f $design ]] || fail "no design description $design"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
period=$(python3 -c 'import json, sys
clocks = {clock["port"]: clock for clock in json.load(open(sys.argv[1]))["clocks"]}
print(clocks["clk_core"]["period_ns"])' "$design")
[[ -n $top && -n $period ]] || fail "no top or clk_core period in $design"
if [[ -z $work ]]; then
  work=build/handshake_four_state/$(echo "${design#build/}" | tr -c 'A-Za-z0-9_\n' _)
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
echo "handshake-four-state: RTL of $top from $design, clk_core period $period ns"

# Simulate each run in four states from an unknown start
# Registers keep X until reset or their first load reaches them. The compiled design is kept between runs.
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log=$work/${name//[^A-Za-z0-9_]/_}.log
  start=$(date +%s)
  status=0
  # shellcheck disable=SC2086
  poppy sim --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$work/cache" --top handshake_tb \
    "-DDUT_MODULE=$top" "${includes[@]}" tb/models/ICGx1_ASAP7_75t_R.sv "$bank_model" "${files[@]}" \
    tests/benches/handshake_tb.sv $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  grep -E '^(figure:|short occasion,|full occasion,|beat at the drop:)' "$log" | sed 's/^/handshake-four-state:   /' ||
    true
  if [[ $status -eq 0 ]] && grep -q "^BENCH PASS" "$log" && ! grep -q -E "BENCH FAIL|^ERROR" "$log"; then
    echo "handshake-four-state: $name PASS in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "handshake-four-state: $name FAIL in $(( $(date +%s) - start )) s, exit $status, log in $log"
    grep -E "^ERROR|[Ee]rror" "$log" | head -10 || true
  fi
done
[[ $failed -eq 0 ]] || fail "$failed of ${#runs[@]} runs failed on $top after $(( $(date +%s) - begin )) s"
echo "handshake-four-state: ${#runs[@]} runs on $top after $(( $(date +%s) - begin )) s"
echo "handshake-four-state: PASS"
