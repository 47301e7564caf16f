# PRS engine final views and reports

source flow/corners.tcl
read_db $::env(RESULT_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Write the hand-off views before extraction
write_db $::env(RESULT_DIR)/final.odb
write_def $::env(RESULT_DIR)/final.def
write_verilog $::env(RESULT_DIR)/final.v
write_verilog -include_pwr_gnd $::env(RESULT_DIR)/final_power.v

# Check the routes
check_placement -verbose
check_antennas
drt::check_drc -output_file $::env(RESULT_DIR)/final_drc.rpt

# Extract and time both corners
# The platform has one set of extraction rules, so both corners read the same parasitics.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULT_DIR)/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULT_DIR)/final.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/final_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(RESULT_DIR)/final_paths.rpt
report_design_area
