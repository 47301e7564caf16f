# Bank clock feeds on the global routes

# The banks must be clocked 40 to 80 ps ahead of the mean register at the slow corner and at least 20 ps ahead at
# the fast one. The placement estimate of the tree came out about 100 ps short of the global routes, and the
# global routes' estimate of each bank's offset lay within 12 ps of the extracted one, so the feeds are chosen here.
set feed_block [ord::get_db_block]
set feed_master [ord::get_db]
set feed_banks {}
for {set index 0} {$index < $::env(BANK_COUNT)} {incr index} { lappend feed_banks $index }

# Read a rising clk_core arrival, midway between early and late
proc feed_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Mean clock arrival of the registers, without banks and clock gates
proc feed_register_mean {corner} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] eq $::env(BANK_MACRO)} continue
        if {[string match *u_icg* [get_full_name $pin]]} continue
        set time [feed_arrival $pin $corner]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$sum / $count}
}

# Offset of a bank ahead of the registers at both corners, and the worst slew on the given pins in ps
proc feed_offset {index pins} {
    global feed_mean
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
    }
    set bank_pin [get_pins u_bank$index.u_ram/clk]
    list [expr {[dict get $feed_mean slow] - [feed_arrival $bank_pin slow]}] \
        [expr {[dict get $feed_mean fast] - [feed_arrival $bank_pin fast]}] $slew
}

# Distance from the aim at the slow corner, with a heavy price on a short fast offset or a slow edge
# The extracted tree put the banks about 10 ps further ahead at the fast corner too, so 20 ps here leaves that much.
proc feed_miss {offset} {
    lassign $offset slow fast slew
    expr {abs($slow - $::env(BANK_OFFSET_AIM)) + 10 * max(0, 20 - $fast) + 10 * max(0, $slew - 250)}
}

# Report the banks as the clock tree left them
estimate_parasitics -global_routing
set feed_mean [dict create slow [feed_register_mean slow] fast [feed_register_mean fast]]
puts [format "bank clocks: mean register clock arrival %.1f ps slow, %.1f ps fast" \
    [dict get $feed_mean slow] [dict get $feed_mean fast]]
foreach index $feed_banks {
    puts [format "bank clocks: bank %d before, %.1f ps ahead slow, %.1f fast, slew %.1f ps" \
        $index {*}[feed_offset $index [list u_bank$index.u_bank_gate.u_icg/CLK]]]
}

# Put a feed buffer beside each gate, on the free tree's first net
# The root buffer's net lies ahead of every other gate of the core, so every bank can be reached from it.
set source_net [$feed_block findNet clknet_0_clk_core]
set feed_cells $::env(BANK_FEED_BUFFERS)
set feeds {}
foreach index $feed_banks {
    set gate [$feed_block findInst u_bank$index.u_bank_gate.u_icg]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $source_net
    lassign [$gate getLocation] x y
    set feed [insert_buffer -buffer_cell [lindex $feed_cells 0] -load_pins [list [get_pins [$gate getName]/CLK]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clkbuf_bank${index}_feed -net_name clknet_bank${index}_feed]
    dict set feeds $index [get_full_name $feed]
}

# Remove the tree buffers that drive nothing now
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$feed_block getInsts] {
        if {![string match clkbuf* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
        puts "bank clocks: removed [$inst getName]"
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
    }
}

# Drive the feeds of each half of the banks through a trunk buffer at their middle
# One long wire from the root to every gate gave the gates' clock pins 0.34 ns edges at the slow corner. The lower
# half of the bank numbers stands in the west.
set trunks {}
set half [expr {[llength $feed_banks] / 2}]
foreach {side banks} [list west [lrange $feed_banks 0 $half-1] east [lrange $feed_banks $half end]] {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach index $banks {
        set inst [$feed_block findInst [dict get $feeds $index]]
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x / 1000.0}]
        set sum_y [expr {$sum_y + $y / 1000.0}]
        lappend pins [get_pins [dict get $feeds $index]/A]
    }
    set count [llength $banks]
    lappend trunks [get_full_name [insert_buffer -buffer_cell $::env(BANK_TRUNK_BUFFER) -load_pins $pins \
        -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
        -buffer_name clkbuf_bank_$side -net_name clknet_bank_$side]]
}

# Route the new nets before they are timed
global_route -end_incremental
global_route -start_incremental
estimate_parasitics -global_routing

# Size each feed to the cell that lands its bank nearest the aim
foreach index $feed_banks {
    set feed [$feed_block findInst [dict get $feeds $index]]
    set pins [list [dict get $feeds $index]/A u_bank$index.u_bank_gate.u_icg/CLK]
    set best ""
    foreach cell $feed_cells {
        $feed swapMaster [$feed_master findMaster $cell]
        set offset [feed_offset $index $pins]
        puts [format "bank clocks: bank %d fed by %s, %.1f ps ahead slow, %.1f fast, slew %.1f ps" $index $cell {*}$offset]
        if {$best eq "" || [feed_miss $offset] < [lindex $best 0]} { set best [list [feed_miss $offset] $cell] }
    }
    $feed swapMaster [$feed_master findMaster [lindex $best 1]]
    puts [format "bank clocks: bank %d keeps %s, %.1f ps ahead slow, %.1f fast, slew %.1f ps" \
        $index [lindex $best 1] {*}[feed_offset $index $pins]]
}
set_dont_touch [concat [dict values $feeds] $trunks]
