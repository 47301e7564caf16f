# Changed register cones into the routed database

source flow/corners.tcl
source flow/scan_enable.tcl
set out $::env(ECO_RESULT_DIR)
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Time the start on its own parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_SPEF)
}
puts "eco: start"
report_worst_slack -max
report_worst_slack -min
report_tns

# Note every start cell, for locking and for the record
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}

# Take the fill out and open an incremental global route
remove_fillers
global_route -start_incremental

# Connect or free a pin on a net that is held dont_touch, and hold it again
proc connect_held {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}
proc disconnect_held {iterm} {
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

# Resolve a net of the cone patch
proc patch_net {kind args} {
    global block
    switch $kind {
        net {
            set name [lindex $args 0]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        pin {
            lassign $args inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "eco: no cell $inst_name in the layout" }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[$inst getId]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            # Take an input port after its buffer, which the flow put on every port
            set net [[$block findBTerm [lindex $args 0]] getNet]
            set loads [lmap term [$net getITerms] { set term }]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        default { error "eco: patch net of kind $kind is not handled" }
    }
}

# Remove gates that drive nothing, back from a net
set removed {}
proc loaded {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} { return 1 }
    }
    return 0
}
proc sweep {net} {
    global removed
    if {$net eq "NULL" || [loaded $net]} return
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set master [$driver getMaster]
    if {[$driver isDoNotTouch] || [$master isSequential] || [$master isBlock] || [string match spare* [$driver getName]]} return
    set outputs {}
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            if {[loaded [$term getNet]]} return
            lappend outputs [$term getNet]
        }
    }
    set inputs {}
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    lappend removed [list [$driver getName] [$master getName]]
    odb::dbInst_destroy $driver
    foreach output [lsort -unique $outputs] { odb::dbNet_destroy $output }
    foreach input [lsort -unique $inputs] {
        touch $input
        sweep $input
    }
}

# Apply the cone patch: new registers, new gates, then each register's data pin
set added {}
set new_registers {}
set old_data {}
set handle [open $::env(ECO_PATCH)]
set patch [split [string trim [read $handle]] "\n"]
close $handle
foreach line $patch {
    switch [lindex $line 0] {
        register {
            lassign $line - name master output peers
            if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> size vt]} { error "eco: $master is no plain flop" }
            set flop [odb::dbInst_create $block [$db findMaster SDFH${size}_ASAP7_75t_$vt] $name]
            [$flop findITerm QN] connect [patch_net net $output]
            lappend added $flop
            dict set new_registers $flop $peers
        }
        gate {
            lassign $line - name master connections
            set gate [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$gate eq "NULL"} { error "eco: no cell $master" }
            foreach connection $connections {
                set net [patch_net {*}[lrange $connection 1 end]]
                connect_held [$gate findITerm [lindex $connection 0]] $net
                touch $net
            }
            lappend added $gate
        }
        data {
            lassign $line - name
            set flop [$block findInst $name]
            if {$flop eq "NULL"} { error "eco: no register $name" }
            set iterm [$flop findITerm D]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                disconnect_held $iterm
                lappend old_data $old
            }
            set net [patch_net {*}[lrange $line 2 end]]
            connect_held $iterm $net
            touch $net
        }
        default { error "eco: unknown patch line $line" }
    }
}
foreach net $old_data { sweep $net }
puts "eco: [llength $added] cells added from the cone patch, [dict size $new_registers] of them registers"
puts "eco: [llength $removed] cells of the frozen cones removed"
set handle [open $out/removed.txt w]
foreach entry $removed { puts $handle [join $entry " "] }
close $handle
write_db $out/eco_cones.odb

# Find a place for each new cell
# Each cell goes to the mean of the pins it connects, from the fixed ones inward, before legalizing.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set is_new {}
foreach inst $added { dict set is_new $inst 1 }
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            if {![dict exists $is_new [$other getInst]]} {
                lassign [centre [$other getInst]] x y
                set fixed_x [expr {$fixed_x + $x}]
                set fixed_y [expr {$fixed_y + $y}]
                incr fixed_count
            }
        }
    }
}
if {$fixed_count == 0} { error "eco: the new cells touch no start cell" }
set position {}
foreach inst $added {
    dict set position $inst [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
}
for {set round 0} {$round < 40} {incr round} {
    set next {}
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                if {$cell eq $inst} continue
                if {[dict exists $is_new $cell]} {
                    lassign [dict get $position $cell] x y
                } else {
                    lassign [centre $cell] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next $inst [dict get $position $inst]
        }
    }
    set position $next
}

# Take a spare gate of the same function where one lies near the new cell's place
# Its tied inputs are freed, and it keeps its name and place.
proc function_of {master} {
    regsub {(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare\d+_\d+$} [$inst getName]] && ![[$inst getMaster] isSequential]} {
        dict set spares $inst [function_of [[$inst getMaster] getName]]
    }
}
set radius [expr {$::env(ECO_SPARE_RADIUS) * $unit}]
set used_spares {}
set placed {}
foreach inst $added {
    if {[dict exists $new_registers $inst]} {
        lappend placed $inst
        continue
    }
    set function [function_of [[$inst getMaster] getName]]
    lassign [dict get $position $inst] x y
    set best ""
    set best_distance $radius
    dict for {spare spare_function} $spares {
        if {$spare_function ne $function || [dict exists $used_spares $spare]} continue
        lassign [centre $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance <= $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend placed $inst
        continue
    }
    $best setDoNotTouch 0
    foreach term [$best getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ([$term isInputSignal] || [$term isOutputSignal])} {
            touch $net
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $term disconnect
            $net setDoNotTouch $held
        }
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL"} continue
        set pin [[$term getMTerm] getName]
        disconnect_held $term
        connect_held [$best findITerm $pin] $net
    }
    dict set used_spares $best [$inst getName]
    puts [format "eco: %s takes spare %s (%s), %.1f um from its place" [$inst getName] [$best getName] \
        [[$best getMaster] getName] [expr {$best_distance / $unit}]]
    odb::dbInst_destroy $inst
}
set added $placed
puts "eco: [dict size $used_spares] spare gates used"
set handle [open $out/added.txt w]
foreach inst $added { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle
set handle [open $out/spares_used.txt w]
dict for {spare gate} $used_spares { puts $handle "[$spare getName] [[$spare getMaster] getName] $gate" }
close $handle

# Legalize the new cells with every start cell locked
proc lock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start_cells {} {
    global block start_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED" && [dict get $start_cells $name] eq "PLACED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $added {
    lassign [dict get $position $inst] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $inst setPlacementStatus PLACED
}
lock_start_cells
detailed_placement
unlock_start_cells
check_placement -verbose
set moved 0
foreach inst $added {
    lassign [dict get $position $inst] x y
    lassign [centre $inst] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco: %d new cells placed, at most %.1f um from their aim" [llength $added] [expr {$moved / $unit}]]
write_db $out/eco_place.odb

# Clock each new register from the leaf net of its nearest peer
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
dict for {flop peers} $new_registers {
    set best ""
    foreach peer_name $peers {
        set peer [$block findInst $peer_name]
        if {$peer eq "NULL"} continue
        if {$best eq "" || [distance $flop $peer] < [distance $flop $best]} { set best $peer }
    }
    if {$best eq ""} { error "eco: no peer of [$flop getName] in the layout" }
    set net [[$best findITerm CLK] getNet]
    connect_held [$flop findITerm CLK] $net
    touch $net
    puts "eco: [$flop getName] clocked from [$net getName] beside [$best getName]"
}

# Take each new scan enable from the nearest tree leaf with room
# Where no leaf has room, a new leaf buffer of the tree's leaf cell hangs on the nearest net one level up with room,
# beside the register, and is held dont_touch like the rest of the tree.
proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    return ""
}
set leaf_loads {}
set branch_loads {}
foreach net [$block getNets] {
    if {![string match scan_en* [$net getName]]} continue
    set loads 0
    set buffers 0
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        incr loads
        if {[string match scan_en_tree* [[$term getInst] getName]]} { incr buffers }
    }
    if {$buffers == 0 && [driver_of $net] ne ""} {
        dict set leaf_loads $net $loads
    } elseif {$buffers == $loads && [driver_of $net] ne ""} {
        dict set branch_loads $net $loads
    }
}
proc nearest_with_room {flop candidates} {
    set best ""
    dict for {net loads} $candidates {
        if {$loads >= $::env(SCAN_ENABLE_FANOUT)} continue
        set gap [distance $flop [driver_of $net]]
        if {$best eq "" || $gap < $best_gap} {
            set best $net
            set best_gap $gap
        }
    }
    return $best
}
set leaf_master [$db findMaster [lindex $::env(SCAN_ENABLE_BUFFERS) 0]]
set new_leaves {}
dict for {flop peers} $new_registers {
    set best [nearest_with_room $flop $leaf_loads]
    if {$best ne "" && [distance $flop [driver_of $best]] > $::env(ECO_SCAN_LINK) * $unit} {
        set branch [nearest_with_room $flop $branch_loads]
        if {$branch ne ""} { set best "" }
    }
    if {$best eq ""} {
        set branch [nearest_with_room $flop $branch_loads]
        if {$branch eq ""} { error "eco: no scan enable net has room for [$flop getName]" }
        set leaf [odb::dbInst_create $block $leaf_master "eco_scan_en_leaf[llength $new_leaves]"]
        set best [odb::dbNet_create $block "eco_scan_en_leaf_net[llength $new_leaves]"]
        connect_held [$leaf findITerm A] $branch
        [$leaf findITerm Y] connect $best
        lassign [centre $flop] x y
        $leaf setLocation [expr {round($x)}] [expr {round($y)}]
        $leaf setPlacementStatus PLACED
        lappend new_leaves $leaf
        dict incr branch_loads $branch
        dict set leaf_loads $best 0
        touch $branch
        puts "eco: new scan enable leaf [$leaf getName] on [$branch getName], now [dict get $branch_loads $branch] loads"
    }
    connect_held [$flop findITerm SE] $best
    dict incr leaf_loads $best
    touch $best
    puts "eco: [$flop getName] takes its scan enable from [$best getName], now [dict get $leaf_loads $best] loads"
}
foreach leaf $new_leaves {
    $leaf setDoNotTouch 1
    [[$leaf findITerm Y] getNet] setDoNotTouch 1
}
if {[llength $new_leaves]} {
    lock_start_cells
    detailed_placement
    unlock_start_cells
}
set handle [open $out/added.txt a]
foreach inst $new_leaves { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle

# Trace each chain from its scan input, through buffers, to its output gate
proc chain_loads {net} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $term
        } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
            lappend found $term
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend found {*}[chain_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} { error "eco: chain $chain forks or breaks after [llength $members] flops" }
        set term [lindex $loads 0]
        set inst [$term getInst]
        lappend members $inst
        if {[string match scan_out_gate* [$inst getName]]} break
        set net [[$inst findITerm QN] getNet]
    }
    lappend chains $members
    puts "eco: chain $chain traced, [expr {[llength $members] - 1}] flops"
}

# Stitch each new register where it adds the least wire, into a shortest chain of its clock
# A register whose peers lie on the clk_fab chain joins that chain, any other one of the core chains.
set chain_of {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [lindex $chains $chain] { dict set chain_of $inst $chain }
}
set fab_chain $::env(SCAN_FAB_CHAIN)
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict keys $new_registers]] {
    set on_fab 0
    foreach peer_name [dict get $new_registers $flop] {
        set peer [$block findInst $peer_name]
        if {$peer ne "NULL" && [dict exists $chain_of $peer] && [dict get $chain_of $peer] == $fab_chain} { set on_fab 1 }
    }
    set allowed {}
    for {set chain 0} {$chain < [llength $chains]} {incr chain} {
        if {($chain == $fab_chain) == $on_fab} { dict set allowed $chain 1 }
    }
    set shortest ""
    foreach chain [dict keys $allowed] {
        set length [llength [lindex $chains $chain]]
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
    }
    set best ""
    foreach chain [dict keys $allowed] {
        set members [lindex $chains $chain]
        if {[llength $members] != $shortest} continue
        for {set index 0} {$index < [llength $members]} {incr index} {
            set after [lindex $members $index]
            set before [expr {$index ? [lindex $members [expr {$index - 1}]] : ""}]
            set cost [distance $flop $after]
            if {$before ne ""} { set cost [expr {$cost + [distance $before $flop] - [distance $before $after]}] }
            if {$best eq "" || $cost < [lindex $best 2]} { set best [list $chain $index $cost] }
        }
    }
    lassign $best chain index cost
    set members [lindex $chains $chain]
    set after [lindex $members $index]
    set after_term [expr {[string match scan_out_gate* [$after getName]] ? [$after findITerm A] : [$after findITerm SI]}]
    set net [$after_term getNet]
    disconnect_held $after_term
    connect_held [$flop findITerm SI] $net
    connect_held $after_term [[$flop findITerm QN] getNet]
    touch $net
    lset chains $chain [linsert $members $index $flop]
    dict set chain_of $flop $chain
    puts [format "eco: %s joins chain %d before %s, %.1f um more wire" [$flop getName] $chain [$after getName] [expr {$cost / $unit}]]
}

# Drive each long chain link from a buffer beside its driver
# A new register's output then carries no long wire into its timed logic, and a start register's output
# carries no more load than a buffer pin.
set link_master [$db findMaster $::env(ECO_SCAN_BUFFER)]
set buffers {}
set linked {}
proc chain_buffer {term driver} {
    global block link_master buffers touched
    set net [$term getNet]
    set buffer [odb::dbInst_create $block $link_master "eco_scan_buffer[llength $buffers]"]
    set output [odb::dbNet_create $block "eco_scan_link[llength $buffers]"]
    disconnect_held $term
    connect_held [$buffer findITerm A] $net
    [$buffer findITerm Y] connect $output
    $term connect $output
    lassign [centre $driver] x y
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    dict set touched [$net getName] 1
    dict set touched [$output getName] 1
}
foreach members $chains {
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set from [lindex $members $index]
        set to [lindex $members [expr {$index + 1}]]
        if {![dict exists $new_registers $from] && ![dict exists $new_registers $to]} continue
        set term [expr {[string match scan_out_gate* [$to getName]] ? [$to findITerm A] : [$to findITerm SI]}]
        set driver ""
        foreach other [[$term getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [distance $driver $to] < $::env(ECO_SCAN_LINK) * $unit} continue
        chain_buffer $term $driver
        puts [format "eco: chain link %s to %s buffered, %.1f um" [$driver getName] [$to getName] \
            [expr {[distance $driver $to] / $unit}]]
    }
}
if {[llength $buffers]} {
    lock_start_cells
    detailed_placement
    unlock_start_cells
}
set handle [open $out/added.txt a]
foreach inst $buffers { puts $handle "[$inst getName] [[$inst getMaster] getName]" }
close $handle
puts "eco: [llength $buffers] chain links buffered"

# Write the stitch report of the new chains
set handle [open $out/scan_stitch.log w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lrange [lindex $chains $chain] 0 end-1]
    set line [format "scan stitch: chain %2d holds %5d flops, ends on %s" $chain [llength $members] [[lindex $members end] getName]]
    puts $handle $line
    puts $line
}
close $handle
global_connect
write_db $out/eco_scan.odb

# Route the changed nets globally
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { dict set touched [$net getName] 1 }
    }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets changed, $destroyed routed ones unrouted"
set handle [open $out/nets_changed.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# Time the global routes
# No repair here: the start's nets would be timed on estimates that miss their extracted wires.
estimate_parasitics -global_routing
puts "eco: on the global routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# Save, with the start cells that remain
set handle [open $out/start_cells.txt w]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} { puts $handle [$inst getName] }
}
close $handle
write_db $out/eco_global_route.odb
