# Scan enable in hold repair

# Free the scan enable for hold repair
# The shift paths from each flop to the next are then timed and padded like the functional ones. The scan enable
# port itself gets no delay here: against the functional clocks of unlike periods its hold would be judged at
# edges that the tester never uses.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
}

# Hold the scan enable off again, as the functional mode does
proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack at the scan enable's loads, over both corners
proc scan_enable_hold_slack {} {
    set worst ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare* [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDFH|ICG)} $master]} {
            set term [$inst findITerm SE]
        } elseif {[string match scan_out_gate* [$inst getName]]} {
            set term [$inst findITerm B]
        } else continue
        set slack [get_property [sta::db_to_sta_pin $term] slack_min]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Delay the scan enable at its root until its loads meet hold in the shift mode
# The session then times the shift mode alone, with the tester's arrivals against both clocks, so this comes last.
# The tree is dont_touch, so hold repair cannot pad its loads one by one; one cell at the port serves them all.
proc pad_scan_enable {parasitics} {
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    for {set count 0} {$count <= $::env(SCAN_ENABLE_DELAYS)} {incr count} {
        estimate_parasitics $parasitics
        set slack [scan_enable_hold_slack]
        puts [format "scan enable: %d delay cells added at the root, worst hold slack %.1f ps" $count $slack]
        if {$slack >= $::env(SCAN_ENABLE_HOLD_MARGIN)} break
        if {$count == $::env(SCAN_ENABLE_DELAYS)} { error "scan enable: hold not met with $count delay cells" }
        set delay [insert_buffer -net scan_en -buffer_cell $::env(SCAN_ENABLE_DELAY) \
            -buffer_name scan_en_delay -net_name scan_en_delay]
        set inst [$block findInst [get_full_name $delay]]
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
