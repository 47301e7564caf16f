# PRS engine global placement

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/scan_swap.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place globally, by timing and routability
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 0 -pad_right 0

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Save
write_db $::env(RESULT_DIR)/place.odb
write_def $::env(RESULT_DIR)/place.def
