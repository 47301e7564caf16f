# PRS engine repair

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/scan_stitch.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Buffer the ports
# The scan enable is held by case analysis, which buffer_ports passes over, so it gets its buffer by hand.
buffer_ports -inputs -outputs
set scan_enable [get_nets scan_en]
if {[llength [get_pins -quiet -of_objects $scan_enable]] > 1} {
    insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_port_buffer -net_name scan_en_buffered
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save
write_db $::env(RESULT_DIR)/repair.odb
write_def $::env(RESULT_DIR)/repair.def
