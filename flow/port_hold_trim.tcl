# PRS engine hold buffer trim at the stream inputs

source flow/corners.tcl
source flow/scan_enable.tcl
read_db $::env(RESULT_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set margin $::env(HOLD_SLACK_MARGIN)
set ports {}
foreach port [get_ports {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready}] {
    lappend ports [get_full_name $port]
}

# Extract the routed wires, as the final views do
proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(RESULT_DIR)/port_hold_trim.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULT_DIR)/port_hold_trim.spef
    }
    report_worst_slack -max
    report_worst_slack -min
}

# List the buffers from a port up to its first logic, each with the buffer that drives it
proc port_buffers {port} {
    set parents {}
    set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] ""]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net parent
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            dict set parents [$inst getName] $parent
            lappend nets [list [[$inst findITerm Y] getNet] [$inst getName]]
        }
    }
    return $parents
}

# Read the worst hold slack through a buffer at one corner, and its delay on that path
proc hold_through {name corner} {
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -scenes $corner -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    set path [lindex $paths 0]
    set arrivals {}
    foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    if {![dict exists $arrivals $name/A] || ![dict exists $arrivals $name/Y]} { return "" }
    list [get_property $path slack] [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
}

proc ancestors {parents name} {
    set found {}
    while {[dict exists $parents $name] && [dict get $parents $name] ne ""} {
        set name [dict get $parents $name]
        lappend found $name
    }
    return $found
}

# Take off, in rounds, the hold buffers whose hold slack pays for their delay at both corners
# Hold repair at the clock tree, the global routes and the routed design stacks buffers on these inputs, and each
# costs setup at the slow corner two to three times what it buys at the fast one. A round takes at most one buffer
# from any path, then routes and extracts again.
set total 0
for {set round 1} {$round <= 3} {incr round} {
    extract
    set chosen {}
    foreach port $ports {
        set parents [port_buffers $port]
        set candidates {}
        foreach name [dict keys $parents] {
            if {![string match hold* $name]} continue
            set fits 1
            set cost 0
            foreach corner {slow fast} {
                set found [hold_through $name $corner]
                if {$found eq ""} { set fits 0; break }
                lassign $found slack delay
                if {$delay > $slack - $margin} { set fits 0 }
                if {$corner eq "slow"} { set cost $delay }
            }
            if {$fits} { lappend candidates [list $name $cost] }
        }
        set taken {}
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            set name [lindex $candidate 0]
            set related 0
            foreach other $taken {
                if {$other in [ancestors $parents $name] || $name in [ancestors $parents $other]} { set related 1 }
            }
            if {$related} continue
            lappend taken $name
        }
        if {[llength $taken]} {
            puts "trim: round $round, $port loses $taken"
            lappend chosen {*}$taken
        }
    }
    puts "trim: round $round takes [llength $chosen] hold buffers off the stream inputs"
    if {![llength $chosen]} break
    incr total [llength $chosen]

    # Route the joined nets again
    remove_fillers
    global_route -start_incremental
    remove_buffers [get_cells $chosen]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(RESULT_DIR)/port_hold_trim_drc.rpt
}
puts "trim: $total hold buffers taken off in all"

# Repair what the new routes miss, as the routed repair does
remove_fillers
free_scan_enable
repair_routed_timing -hold_margin $margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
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
