# Scan enable tree of the routed design

source flow/corners.tcl
set checked $::env(CHECK_DB)
read_db $checked
puts "check: $checked"
set block [ord::get_db_block]
set faults 0
proc fault {text} {
    puts "check: FAIL $text"
    incr ::faults
}

# Time the shift mode, whose scan enable is free
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
}

# Trace the tree from the port
# Every net on it is driven by scan_en or a buffer, holds at most SCAN_ENABLE_FANOUT loads, and reaches only
# buffers and the SE pins of the scan flops and clock gates, or the B pins of the gates on scan_out.
set loads {}
set buffers 0
set depth 0
set nets [list [list [$block findNet scan_en] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    set fanout [llength [lmap term [$net getITerms] { if {[$term isInputSignal]} { set term } else continue }]]
    if {$level > 0 && $fanout > $::env(SCAN_ENABLE_FANOUT)} { fault "[$net getName] drives $fanout loads" }
    set depth [expr {max($depth, $level)}]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            incr buffers
            lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        } elseif {$pin eq "SE" && [regexp {^(SDFH|ICG)} $master]} {
            dict set loads $term $level
        } elseif {$pin eq "B" && [string match scan_out_gate* [$inst getName]]} {
            dict set loads $term $level
        } else {
            fault "scan_en reaches [$inst getName]/$pin of a $master"
        }
    }
}

# Check that every scan flop and clock gate hangs on the tree
# The spare flop keeps its SE tied low.
set expected 0
set missing 0
foreach inst [$block getInsts] {
    if {[string match spare* [$inst getName]]} continue
    if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
    incr expected
    if {![dict exists $loads [$inst findITerm SE]]} {
        if {$missing < 5} { fault "[$inst getName]/SE is not on the scan enable tree" }
        incr missing
    }
}
if {$missing > 5} { fault "$missing SE pins in all are not on the scan enable tree" }
set gates [llength [lmap term [dict keys $loads] { if {[[$term getMTerm] getName] eq "B"} { set term } else continue }]]
if {$gates != $::env(SCAN_CHAINS)} { fault "the tree reaches $gates scan_out gates, not $::env(SCAN_CHAINS)" }
puts "check: scan_en reaches [dict size $loads] pins ($expected SE pins, $gates scan_out gates) through $buffers buffers, at most $depth deep"

# Report insertion from the port at each corner
set port [get_ports scan_en]
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        fault "no arrival at [get_full_name $pin] at the $corner corner"
        return {0 0}
    }
    list $early $late
}
set pins [lmap term [dict keys $loads] { sta::db_to_sta_pin $term }]
foreach corner {slow fast} {
    lassign [arrival $port $corner] port_early port_late
    set first ""
    set last ""
    foreach pin $pins {
        lassign [arrival $pin $corner] early late
        set early [expr {$early - $port_early}]
        set late [expr {$late - $port_late}]
        if {$first eq "" || $early < $first} { set first $early }
        if {$last eq "" || $late > $last} { set last $late }
    }
    puts [format "check: %s corner insertion from the port %.1f to %.1f ps" $corner $first $last]
}

# Report the worst setup and hold on the SE pins at each corner, for the tester's edge against each clock
foreach corner {slow fast} {
    foreach clock {clk_core clk_fab} {
        foreach {kind delay} {setup max hold min} {
            with_output_to_variable text [list report_checks -path_delay $delay -scene $corner \
                -from [get_clocks $clock] -through $port -to $pins -digits 2]
            if {![regexp {Endpoint: (\S+)} $text -> end] || ![regexp {([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
                fault "no $kind path from scan_en against $clock to the SE pins at the $corner corner"
                continue
            }
            puts [format "check: %s corner, scan_en against %s, worst %s slack %.2f ps at %s" $corner $clock $kind $slack $end]
        }
    }
}
set slew 0.0
foreach pin $pins { set slew [expr {max($slew, [get_property $pin slew_max])}] }
puts [format "check: worst slew at the SE pins %.1f ps" $slew]

# Report
if {$faults} {
    puts "check: $faults faults"
    exit 1
}
puts "check: scan enable tree clean"
