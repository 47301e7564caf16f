# PRS engine clock trees

source flow/corners.tcl
source flow/scan_enable.tcl
read_db $::env(RESULT_DIR)/detail_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Price clock wires on M5
# The platform's clock estimate of 51 ohm/um stands for thin layers; the trunks are routed on M5 and above.
set_wire_rc -clock -layer M5

# Size up the bank clock gates
# The synthesized x1 gate drives the bank's clock pin with a 440 ps edge at the slow corner.
set bank_gates {}
for {set index 0} {$index < $::env(BANK_COUNT)} {incr index} {
    set gate [$block findInst u_bank$index.u_bank_gate.u_icg]
    if {$gate eq "NULL"} { error "cts: no clock gate for bank $index" }
    $gate swapMaster [[ord::get_db] findMaster $::env(BANK_GATE_CELL)]
    lappend bank_gates $index $gate
}

# Build both trees
# The bank gates are leaves of the tree, so that each stands on a net of its own at the depth of the flops.
set_cts_config -leaf_gates [lmap {index gate} $bank_gates {$gate getName}]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# Repair hold at both corners
# The scan enable is let free for hold, so that its tree and the shift paths are padded too.
free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_scan_enable

# Legalize
detailed_placement
check_placement -verbose

# Mean register clock arrival of each corner, midway between early and late
# Hold repair and legalization move the tree's arrivals by up to 20 ps, so the banks are hung after them.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}
proc register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::env(BANK_MACRO)} continue
        if {[string match *u_icg* [get_full_name $pin]]} continue
        set time [clock_arrival $pin $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}
set mean_slow [register_mean slow]
set mean_fast [register_mean fast]
puts [format "cts: mean register clock arrival %.1f ps slow, %.1f ps fast" $mean_slow $mean_fast]

# Hang each bank gate one to three buffers above its leaf
# The first height that puts the bank's clock pin 45 to 80 ps ahead of the mean register at the slow corner, and
# at least 20 ps ahead at the fast one, is kept. A height that overshoots gets a trim buffer ahead of the gate.
# The tree is about twice as fast at the fast corner, so the offset there is half that at the slow one.
proc driver_input {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match clkbuf* [[$term getInst] getName]]} {
            return [[[$term getInst] findITerm A] getNet]
        }
    }
    return ""
}
proc bank_offset {index} {
    global mean_slow mean_fast
    estimate_parasitics -placement
    set bank_pin [get_pins u_bank$index.u_ram/clk]
    list [expr {$mean_slow - [clock_arrival $bank_pin slow]}] [expr {$mean_fast - [clock_arrival $bank_pin fast]}]
}
proc in_window {offset} {
    lassign $offset slow fast
    expr {$slow >= 45 && $slow <= 80 && $fast >= 20}
}
proc miss {offset} {
    lassign $offset slow fast
    expr {max(0, 45 - $slow) + max(0, $slow - 80) + max(0, 20 - $fast)}
}
proc try_net {index gate net label} {
    global best block
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    set offset [bank_offset $index]
    puts [format "cts: bank %d %s on %s: %.1f ps ahead slow, %.1f fast" $index $label [$net getName] {*}$offset]
    if {$best eq "" || [miss $offset] < [lindex $best 0]} { set best [list [miss $offset] $net ""] }
    if {[in_window $offset] || [lindex $offset 0] <= 80} return

    # Trim an overshoot with one buffer of the smallest delay that lands in the window
    lassign [$gate getLocation] x y
    foreach cell $::env(BANK_TRIM_BUFFERS) {
        set trim [insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$gate getName]/CLK]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_bank${index}_trim -net_name clknet_bank${index}_trim]
        set offset [bank_offset $index]
        puts [format "cts: bank %d with a trim %s: %.1f ps ahead slow, %.1f fast" $index $cell {*}$offset]
        set trim_net [$clock_pin getNet]
        odb::dbInst_destroy [$block findInst [get_full_name $trim]]
        odb::dbNet_destroy $trim_net
        $clock_pin connect $net
        if {[miss $offset] < [lindex $best 0]} { set best [list [miss $offset] $net $cell] }
        if {[in_window $offset]} return
    }
}

# Free nets of the core tree, where no other gate stands between the port and the net
set free_nets [list [[ord::get_db_block] findNet clk_core]]
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] && [string match *_clk_core [[[$inst findITerm Y] getNet] getName]]} {
        lappend free_nets [[$inst findITerm Y] getNet]
    }
}

foreach {index gate} $bank_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set leaf $net
    set best ""
    for {set height 1} {$height <= 3 && ($best eq "" || [lindex $best 0] > 0)} {incr height} {
        set net [driver_input $net]
        if {$net eq ""} break
        try_net $index $gate $net "$height above its leaf"
    }

    # Try the free tree nets nearest the gate where no ancestor served
    if {[lindex $best 0] > 0} {
        lassign [$gate getLocation] gate_x gate_y
        set near {}
        foreach free $free_nets {
            if {$free eq $leaf} continue
            foreach term [$free getITerms] {
                if {![$term isOutputSignal]} continue
                lassign [[$term getInst] getLocation] x y
                lappend near [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $free]
            }
        }
        foreach candidate [lrange [lsort -integer -index 0 $near] 0 9] {
            try_net $index $gate [lindex $candidate 1] "near"
            if {[lindex $best 0] == 0} break
        }
    }

    # Hang the gate where it came closest to the window
    lassign $best - net cell
    $clock_pin disconnect
    $clock_pin connect $net
    if {$cell ne ""} {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [list [get_pins [$gate getName]/CLK]] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_bank${index}_trim -net_name clknet_bank${index}_trim
    }
    puts [format "cts: bank %d hangs on %s%s, %.1f ps ahead slow, %.1f fast" $index [$net getName] \
        [expr {$cell eq "" ? "" : " through a trim $cell"}] {*}[bank_offset $index]]
}

# Remove the tree buffers that drive nothing now
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
}
estimate_parasitics -placement

# Repair hold at the bank inputs
free_scan_enable
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_scan_enable
detailed_placement
check_placement -verbose

# Report both corners
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(RESULT_DIR)/cts_paths.rpt
report_checks -path_delay min -digits 1 >> $::env(RESULT_DIR)/cts_paths.rpt
report_design_area

# Delay the scan enable for hold in the shift mode
pad_scan_enable -placement
detailed_placement
check_placement -verbose

# Save
write_db $::env(RESULT_DIR)/cts.odb
write_def $::env(RESULT_DIR)/cts.def
