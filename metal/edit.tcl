# Metal-only change: netlist edits on the spare cells

source flow/libraries.tcl
set out $::env(METAL_RESULT_DIR)
read_db $::env(METAL_START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Look up a pin, and move it from the net that it must be on to another
proc find_pin {name} {
    set split [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { error "metal: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} { error "metal: no pin $name" }
    return $iterm
}
proc move_pin {name from to} {
    set iterm [find_pin $name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $from} { error "metal: $name is not on $from" }
    lappend ::removed($from) $name
    $iterm disconnect
    $iterm connect [$::block findNet $to]
    lappend ::added($to) $name
    puts "metal: $name moves from $from to $to"
}

# Take the nearest free spare of a master for a new gate
# A free spare has every input on its group's tie net and its output open. Distance counts from the centre of the
# pins that the gate will join.
proc take_spare {master pins} {
    set x 0
    set y 0
    foreach name $pins {
        set box [[find_pin $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    set best ""
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![regexp {^spare(\d+)_\d+$} [$inst getName] -> group]} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare${group}_low"} { set free 0 }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {!$free} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "metal: no free spare $master" }
    lassign [$best getLocation] ix iy
    puts [format "metal: spare %s (%s) at %.3f %.3f um, %.1f um from its pins" [$best getName] $master \
        [expr {$ix / double($::dbu)}] [expr {$iy / double($::dbu)}] [expr {$best_distance / double($::dbu)}]]
    lappend ::spares [list [$best getName] $master [expr {$ix / double($::dbu)}] [expr {$iy / double($::dbu)}]]
    return $best
}
# Spares and their tie nets are dont_touch, so that no repair takes them out: lift that for the edit.
proc tie_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    regexp {^(spare\d+)_} [$inst getName] -> group
    set tie [$::block findNet ${group}_low]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    lappend ::removed(${group}_low) [$inst getName]/$pin
    $iterm disconnect
    $iterm connect [$::block findNet $net]
    lappend ::added($net) [$inst getName]/$pin
    $tie setDoNotTouch 1
}

# Registered reset and the slave's roots
# The flop has only QN, so its net carries the reset asserted high. Four inverters under it feed every reset gate
# of the slave and a few of the crossings; the crossings' gates and the scan link on that tree move to copies of
# the registered reset, and the four inverters take the slave's reset, asserted while either reset is low.
set flop_out [[[find_pin {fab_rst_n$_DFF_P_/QN}] getNet] getName]
set rst_in [[[find_pin {fab_rst_n$_DFF_P_/D}] getNet] getName]
set roots {rebuffer3589/A rebuffer3590/A rebuffer529/A rebuffer530/A}
set high_loads {_071622_/A _084307_/B {u_config_crossing.u_fab_reset_sync.first_stage$_DFF_P_/D}
    {u_report_crossing.u_fab_reset_sync.first_stage$_DFF_P_/D}}
set low_loads {_071627_/A _071653_/B _071654_/B _071655_/B _084363_/A _084364_/A _084365_/A
    {u_regs.ahb_hrdata[19]$_SDFF_PP0_/SI}}
foreach name $roots {
    if {[[[find_pin $name] getNet] getName] ne $flop_out} { error "metal: $name is not on $flop_out" }
}
puts "metal: registered reset on $flop_out, rst_fab_n on $rst_in"

# Create the two new nets
set fab_high [odb::dbNet_create $block metal_fab_rst_n]
set slave_reset [odb::dbNet_create $block metal_slave_reset]
foreach net [list $fab_high $slave_reset] { $net setSigType SIGNAL }

# Map the NAND of the registered reset and rst_fab_n, then the inverter in front of it
set nand [take_spare NAND2x2_ASAP7_75t_R [concat $roots {fab_rst_n$_DFF_P_/D}]]
set inverter [take_spare INVx2_ASAP7_75t_R [concat {fab_rst_n$_DFF_P_/QN} $high_loads [$nand getName]/A]]
tie_pin $inverter A $flop_out
[$inverter findITerm Y] connect $fab_high
lappend added(metal_fab_rst_n) [$inverter getName]/Y
tie_pin $nand A metal_fab_rst_n
tie_pin $nand B $rst_in
[$nand findITerm Y] connect $slave_reset
lappend added(metal_slave_reset) [$nand getName]/Y

# Move the roots and the crossings' loads
foreach name $roots { move_pin $name $flop_out metal_slave_reset }
foreach name $high_loads { move_pin $name [[[find_pin $name] getNet] getName] metal_fab_rst_n }
foreach name $low_loads { move_pin $name [[[find_pin $name] getNet] getName] $flop_out }

# List the changes for the wiring
# Nets that lose pins keep their wires, cut back to the pins that stay. Nets that gain pins are routed again.
set handle [open $out/changes.txt w]
foreach spare $spares { puts $handle "spare [join $spare { }]" }
foreach net [lsort [array names removed]] {
    if {[info exists added($net)]} continue
    puts $handle "cut $net [join $removed($net) { }]"
}
foreach net [lsort [array names added]] { puts $handle "route $net" }
proc pin_place {iterm} {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
    }
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [join [lsort -unique $layers] ,]"
}
foreach net [lsort -unique [concat [array names removed] [array names added]]] {
    foreach iterm [[$block findNet $net] getITerms] {
        puts $handle "pin $net [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [pin_place $iterm]"
    }
    if {[info exists removed($net)]} {
        foreach name $removed($net) { puts $handle "gone $net $name [pin_place [find_pin $name]]" }
    }
}
close $handle

# Write the edited layout, with the old wires still in place
write_def $out/metal_edit.def
