#!/bin/sh
# Equivalence of a mutated RTL copy against the frozen RTL
#
# Usage: tools/mutant_proof.sh [--unit MODULE] [--work DIR] NAME [BUDGET_S]
#        the mutated copy comes from scripts/mutant_check.py [--work DIR] --tree NAME
set -eu
cd "$(dirname "$0")/.."

# Prove one unit of the mutated copy against the same unit of the frozen RTL. Only exit 0 is a proof.
unit_proof() {
    work=$(realpath "$copies")/../unit_proof/$unit/$name
    rm -rf "$work"
    mkdir -p "$work/golden" "$work/mutant"
    sources="rtl/prs_pkg.sv rtl/sync_cell.sv rtl/$unit.sv"
    mutant_sources=""
    for file in $sources; do mutant_sources="$mutant_sources $tree/$file"; done
    echo "proof: $name: writing $unit of the frozen RTL as the reference"
    gatesyn ref --top "$unit" --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" $sources \
        > "$work/golden.log" 2>&1 || { tail -5 "$work/golden.log"; exit 5; }
    libs=""
    for vt in LVT RVT SLVT; do
        for group in AO INVBUF OA SIMPLE SEQ; do
            libs="$libs $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)"
        done
    done
    echo "proof: $name: synthesizing $unit of the mutated copy"
    TOP=$unit SYNTH_DIR="$work/mutant" PLATFORM_DIR="$platform" THREADS=$threads RTL_FILES="$mutant_sources" \
        SDC_FILE=constraints/prs_engine_func.sdc gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 ||
        { tail -5 "$work/synth.log"; exit 5; }
    lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')

    # Both start from a reset held for four ticks, and registers that no reset sets power up alike.
    cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v']
  - ['mutant/$unit.v']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$lib_list]
mode: reset
reset: {$UNIT_RESET: 0}
reset_cycles: 4
unset_registers: coupled
golden_x: free
registers: free
coarse_cells: true
clock: [$UNIT_CLOCKS]
hints: ['mutant/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'proof.log'
JOB

    echo "proof: $name: proving $unit of the mutated copy against the frozen RTL"
    cd "$work"
    status=0
    eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
    grep -h "Verdict" proof.log eqcheck.out 2>/dev/null | tail -1 || tail -3 eqcheck.out
    echo "proof: $name: unit $unit: exit $status"
    exit $status
}

unit=""
copies=build/mutants/check
while [ $# -gt 0 ]; do
    case $1 in
        --unit) unit=$2; shift 2 ;;
        --work) copies=$2; shift 2 ;;
        *) break ;;
    esac
done
name=$1
budget=${2:-900}
threads=${THREADS:-4}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
tree=$copies/$name
if [ ! -d "$tree/rtl" ]; then
    echo "proof: no mutated copy in $tree"
    exit 5
fi
if [ -n "$unit" ]; then
    UNIT_RESET=${UNIT_RESET:-rst_n}
    UNIT_CLOCKS=${UNIT_CLOCKS:-clk}
    unit_proof
fi

# Lay out the inputs one folder below a real work folder
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath build)/mutants/proof/$name
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libs=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs="$libs $(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)"
    done
done
libs="$libs $platform/lib/NLDM/fakeram_256x64.lib"
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done

# Write the frozen design as the reference, and synthesize the mutated copy with the flow's own script
echo "proof: $name: writing the reference"
gatesyn ref --top prs_engine $lib_flags --findings "$work/golden/findings.txt" -o "$work/golden/ref.v" $files \
    > "$work/golden.log" 2>&1 || { tail -5 "$work/golden.log"; exit 5; }
echo "proof: $name: synthesizing the mutated copy"
mutant_files=""
for file in $files; do mutant_files="$mutant_files $tree/$file"; done
TOP=prs_engine SYNTH_DIR="$work/mutant" PLATFORM_DIR="$platform" THREADS=$threads RTL_FILES="$mutant_files" \
    SDC_FILE=constraints/prs_engine_func.sdc gatesyn tools/synth.tcl > "$work/synth.log" 2>&1 ||
    { tail -5 "$work/synth.log"; exit 5; }

# Write the job
# Both designs start from both resets and scan_en is held off. Both clocks are listed with the control rule off,
# so glitches and crossings are left to the sign-off checks. Only exit 0 is a proof.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['golden/ref.v', 'golden/ref.v.boxes']
  - ['mutant/prs_engine.v', 'golden/ref.v.boxes']
verilog_design1_top: 'prs_engine'
verilog_design2_top: 'prs_engine'
liberty_files: [$lib_list]
mode: reset
reset: {rst_core_n: 0, rst_fab_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_fab']
control_rule: off
constants: {scan_en: 0}
hints: ['mutant/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'proof.log'
JOB

# Prove, and keep the verdict line
echo "proof: $name: proving the mutated design against the frozen RTL"
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" proof.log eqcheck.out 2>/dev/null | tail -1 || tail -3 eqcheck.out
echo "proof: $name: exit $status"
exit $status
