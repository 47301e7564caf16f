# Routing, repair and views of the patched layout

source flow/corners.tcl
source flow/scan_enable.tcl
source $::env(ECO_REPAIR)
set out $::env(ECO_RESULT_DIR)
read_db $out/eco_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Route the unrouted nets
detailed_route -output_drc $out/eco_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $out/eco_detail_route.odb

# Hold every start cell as it is during repair
# Repair may then only size, buffer and pad the new cells and nets, and legalize what it adds.
set handle [open $out/start_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] { dict set start $name 1 }
close $handle
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
puts "eco: [llength $held] start cells held dont_touch, [llength $locked] locked"

# Count the start cells that left their place
set start_places {}
foreach inst $locked { dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
proc report_moved {step} {
    global block start_places
    set moved {}
    dict for {name place} $start_places {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [list {*}[$inst getLocation] [$inst getOrient]] ne $place} { lappend moved $name }
    }
    puts "eco: [llength $moved] start cells moved after $step [lrange $moved 0 3]"
}

# Repair on extracted wires, then route and extract again, until setup and hold are met
# The scan enable is let free, so that the new shift paths get their hold margin too. Repair works on the quick
# extraction, which lets it buffer: after the exact one it only sized cells, and the new sums stayed 96 ps late.
# The quick one read the late paths about 15 ps early, which the setup margin covers.
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    puts "eco: round $round starts at"
    report_worst_slack -max
    report_worst_slack -min
    if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $round > 1} break
    global_route -start_incremental
    free_scan_enable
    repair_new_logic $::env(ECO_SETUP_MARGIN) $::env(HOLD_SLACK_MARGIN) $::env(ECO_AREA_PER_PERIOD)
    hold_scan_enable
    report_moved "repair round $round"
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $out/eco_repair_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    report_moved "routing round $round"
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach inst $held { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/eco_repair.odb

# Fill the rows again
filler_placement $::env(FILL_CELLS)
report_moved fill
global_connect
check_placement -verbose

# Write the views before extraction
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# Check the routes
check_antennas
drt::check_drc -output_file $out/final_drc.rpt

# Extract and time both corners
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
