# PRS engine scan stitching

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Sort the scan flops by clock
# A flop whose data come, through a few gates, from a flop of the other clock or from the core reset pin is
# a synchronizer's first stage or a crossing's capture register, and no chain may end on one.
set domain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set domain $inst [clock_root [$inst findITerm CLK]]
}
proc crosses {net clock depth} {
    global domain
    if {$net eq "NULL" || $depth > 6} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "rst_core_n"} { return 1 }
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        if {[dict exists $domain $driver]} { return [expr {[dict get $domain $driver] ne $clock}] }
        if {[[$driver getMaster] isBlock]} { return 0 }
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [crosses [$input getNet] $clock [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}
set first_stage {}
dict for {inst clock} $domain {
    if {[crosses [[$inst findITerm D] getNet] $clock 0]} { dict set first_stage $inst 1 }
}
set core_flops {}
set fab_flops {}
dict for {inst clock} $domain {
    switch $clock {
        clk_core { lappend core_flops $inst }
        clk_fab { lappend fab_flops $inst }
        default { error "scan stitch: [$inst getName] is clocked by neither clk_core nor clk_fab" }
    }
}
puts "scan stitch: [llength $core_flops] clk_core flops, [llength $fab_flops] clk_fab flops, [dict size $first_stage] synchronizer first stages"

# Order flops by location
# Each chain takes a strip of the core: up its west half, down its east half, so it starts and ends near the south pins.
proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc strip_order {flops} {
    set sorted [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre_of $inst] }]]
    set half [expr {[llength $sorted] / 2}]
    set up [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
    lmap entry [concat $up $down] { lindex $entry 0 }
}

# Split the core flops into chains balanced within one flop
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lmap entry [lsort -integer -index 1 [lmap inst $core_flops { list $inst {*}[centre_of $inst] }]] { lindex $entry 0 }]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set size [expr {[llength $by_x] / $core_chains + ($chain < [llength $by_x] % $core_chains)}]
    lappend chains [strip_order [lrange $by_x $start [expr {$start + $size - 1}]]]
    incr start $size
}
lappend chains [strip_order $fab_flops]

# Keep synchronizer first stages off the chain ends
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set index $last
    while {$index >= 0 && [dict exists $first_stage [lindex $chain $index]]} { incr index -1 }
    if {$index < 0} { error "scan stitch: a chain holds only synchronizer first stages" }
    if {$index != $last} {
        set keep [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $keep]]
    }
    lappend ordered $chain
}

# Free the scan outputs
# The RTL ties every scan_out low; the ties and their buffers go before the chains drive the ports.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
    return [$bterm getNet]
}
proc remove_tie {inst} {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            set net [$term getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { remove_tie [$term getInst] }
        }
    }
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [port_net "scan_out\[$chain\]"]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set inst [$term getInst]
            $term disconnect
            remove_tie $inst
        }
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]] > 1} {
        error "scan stitch: scan_out\[$chain\] shares its net with other pins"
    }
}

# Stitch each chain and gate its end with the scan enable
# QN feeds the next SI, so the data invert at every stage of a chain.
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]
set chain 0
foreach flops $ordered {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_enable
    set gated [odb::dbNet_create $block "scan_out_gated$chain"]
    [$gate findITerm Y] connect $gated

    # Drive the port through a buffer of its own
    # Every port that switches needs a buffer or pad; dont_touch keeps the repairs from taking it out.
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer$chain"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect [port_net "scan_out\[$chain\]"]
    $buffer setDoNotTouch 1
    set pin [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
    foreach inst [list $gate $buffer] {
        $inst setLocation [$pin xMin] [[$block getCoreArea] yMin]
        $inst setPlacementStatus PLACED
    }
    puts [format "scan stitch: chain %2d holds %5d flops, ends on %s" $chain [llength $flops] [[lindex $flops end] getName]]
    incr chain
}
global_connect

# Save, with the netlist for the equivalence check
write_db $::env(RESULT_DIR)/scan_stitch.odb
write_def $::env(RESULT_DIR)/scan_stitch.def
write_verilog $::env(RESULT_DIR)/scan_stitch.v
