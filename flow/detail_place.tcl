# PRS engine detailed placement

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/repair.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $::env(RESULT_DIR)/detail_place_ends.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/detail_place_paths.rpt
report_worst_slack -max
report_tns
report_design_area

# Save
write_db $::env(RESULT_DIR)/detail_place.odb
write_def $::env(RESULT_DIR)/detail_place.def
write_verilog $::env(RESULT_DIR)/detail_place.v
