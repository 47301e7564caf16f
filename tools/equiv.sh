#!/bin/sh
# Equivalence of the stitched netlist, or the one that EQUIV_NETLIST names, against the RTL
set -eu
netlist=${EQUIV_NETLIST:-$RESULT_DIR/scan_stitch.v}
name=$(basename "$netlist")

# Lay out the inputs one folder below a real work folder
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath "$RESULT_DIR")/equiv_${name%.v}
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/"
cp -r "$SYNTH_DIR/stages" "$work/stages"
libs=""
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
        libs="$libs $(ls "$PLATFORM_DIR"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* | head -1)"
    done
done
libs="$libs $PLATFORM_DIR/lib/NLDM/${BANK_MACRO:-fakeram_256x64}.lib"

# Write the reference
echo "equiv: writing the reference"
lib_flags=""
for lib in $libs; do lib_flags="$lib_flags --lib $lib"; done
gatesyn ref --top "$TOP" $lib_flags --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $RTL_FILES

# Write the job
# The scan enable is held off, so the stitched chains and the gated scan outputs must match the RTL's tied-low outputs.
# Both clocks are listed and the control rule is off, so glitches and crossings are left to the sign-off checks.
# Both designs are compared after both resets, because datapath registers without a reset power up free.
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/$name', 'ref/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: reset
reset: {rst_core_n: 0, rst_fab_n: 0}
reset_cycles: 4
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_fab']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 1500
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Prove
echo "equiv: proving net/$name against the RTL"
cd "$work"
eqcheck --config job.yaml
