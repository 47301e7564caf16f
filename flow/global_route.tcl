# PRS engine global routing

source flow/corners.tcl
source flow/scan_enable.tcl
read_db $::env(RESULT_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route on M2 to M7
# M8 and M9 carry the supply grid alone. Clocks keep off M2 and M3, which the cell pins crowd.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULT_DIR)/congestion.rpt -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Hang the bank clock gates again on the routes
global_route -start_incremental
source flow/bank_clocks.tcl

# Repair what the routes cost, and route the changed nets again
# The scan enable is let free for hold, as at the clock tree.
repair_design
repair_timing -setup -repair_tns 100
free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_scan_enable
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(RESULT_DIR)/congestion_repaired.rpt

# Report both corners
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/global_route_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(RESULT_DIR)/global_route_paths.rpt
report_design_area

# Save
write_db $::env(RESULT_DIR)/global_route.odb
write_guides $::env(RESULT_DIR)/global_route.guide
