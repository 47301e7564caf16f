# PRS engine clock trees

source flow/corners.tcl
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
foreach index {0 1 2 3 4 5 6 7} {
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
# The scan enable is let free for hold, so that the shift paths from each flop to the next are padded too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]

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
        if {[get_property [$pin instance] ref_name] eq "fakeram_256x64"} continue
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
# The first height that puts the bank's clock pin 50 to 80 ps ahead of the mean register at the slow corner, and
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
    expr {$slow >= 50 && $slow <= 80 && $fast >= 20}
}
foreach {index gate} $bank_gates {
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set chosen ""
    for {set height 1} {$height <= 3 && $chosen eq ""} {incr height} {
        set net [driver_input $net]
        if {$net eq ""} break
        $clock_pin disconnect
        $clock_pin connect $net
        set offset [bank_offset $index]
        puts [format "cts: bank %d %d above its leaf on %s: %.1f ps ahead slow, %.1f fast" $index $height [$net getName] {*}$offset]
        if {[in_window $offset]} {
            set chosen $net
        } elseif {[lindex $offset 0] > 80} {
            lassign [$gate getLocation] x y
            set trim [insert_buffer -buffer_cell $::env(BANK_TRIM_BUFFER) -load_pins [list [get_pins [$gate getName]/CLK]] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbuf_bank${index}_trim -net_name clknet_bank${index}_trim]
            set offset [bank_offset $index]
            puts [format "cts: bank %d with a trim buffer: %.1f ps ahead slow, %.1f fast" $index {*}$offset]
            if {[in_window $offset]} {
                set chosen $net
            } else {
                set trim_net [$clock_pin getNet]
                odb::dbInst_destroy [$block findInst [get_full_name $trim]]
                odb::dbNet_destroy $trim_net
                $clock_pin connect $net
            }
        }
    }
    if {$chosen eq ""} { error "cts: no place on the tree clocks bank $index 50 to 80 ps ahead of the registers" }
    puts "cts: bank $index hangs on [$chosen getName]"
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
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_case_analysis 0 [get_ports scan_en]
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

# Save
write_db $::env(RESULT_DIR)/cts.odb
write_def $::env(RESULT_DIR)/cts.def
