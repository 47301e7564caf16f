# Setup endpoints below a bound

source flow/corners.tcl
read_db $::env(ENDPOINT_DB)

# Estimate the wires of the stage, with ideal clocks at placement and propagated ones at global route
if {$::env(ENDPOINT_STAGE) eq "global_route"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(ENDPOINT_STAGE) eq "global_route"} {
    read_guides $::env(ENDPOINT_GUIDE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
} elseif {$::env(ENDPOINT_STAGE) in {placement repaired}} {
    estimate_parasitics -placement
} else {
    error "endpoints: ENDPOINT_STAGE is $::env(ENDPOINT_STAGE), not placement, repaired or global_route"
}
report_worst_slack -max

# Write one line an endpoint: slack, endpoint, startpoint, clocks, then each cell on the path with its master
set bound [expr {$::env(ENDPOINT_SLACK_PS) * 1.0}]
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
set out [open $::env(ENDPOINT_OUT) w]
set count 0
foreach end $ends {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set inst [get_property $pin full_name]
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        set master [get_property [get_cells $inst] ref_name]
        if {[lindex $cells end] ne "$inst:$master"} { lappend cells "$inst:$master" }
    }
    set start [get_property [get_property $end startpoint] full_name]
    set endpoint [get_property [get_property $end endpoint] full_name]
    set launch [get_property [get_property $end startpoint_clock] full_name]
    set capture [get_property [get_property $end endpoint_clock] full_name]
    puts $out [join [list [format %.1f [get_property $end slack]] $endpoint $start $launch $capture {*}$cells] "\t"]
    incr count
}
close $out
puts "endpoints: $count setup endpoints at or below $bound ps written to $::env(ENDPOINT_OUT)"
