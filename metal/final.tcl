# Metal-only change: views, checks and timing of the changed layout

source flow/corners.tcl
set out $::env(METAL_RESULT_DIR)
read_def $out/metal_final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Write the views before extraction
write_db $out/final.odb
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# Check the cells and the routes
check_placement -verbose
check_antennas
drt::check_drc -output_file $out/final_drc.rpt

# Extract and time both corners
# The platform has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/final_paths.rpt
report_checks -path_delay min -digits 1 >> $out/final_paths.rpt
report_design_area
