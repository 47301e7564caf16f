# PRS engine timing repair on the routed design

source flow/corners.tcl
source flow/scan_enable.tcl
read_db $::env(RESULT_DIR)/detail_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Take the fill out, so that repair finds room
remove_fillers

# Repair on extracted wires, then route and extract again
# The scan enable is let free, so that its tree and the shift paths keep their hold margin too.
free_scan_enable
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
hold_scan_enable
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(RESULT_DIR)/eco_drc.rpt

# Save
write_db $::env(RESULT_DIR)/eco.odb
write_def $::env(RESULT_DIR)/eco.def
