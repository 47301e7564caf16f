# PRS engine detailed routing

source flow/corners.tcl
read_db $::env(RESULT_DIR)/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Route on the global guides
# The technology LEF holds no antenna rules, so the router's antenna cure finds nothing to do.
detailed_route -output_drc $::env(RESULT_DIR)/detail_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches
write_db $::env(RESULT_DIR)/detail_route.odb
write_def $::env(RESULT_DIR)/detail_route.def
