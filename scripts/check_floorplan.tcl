# Floorplan and scan checks of the placed design

source flow/libraries.tcl
set placed $::env(CHECK_DB)
read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults 0
proc fault {text} {
    puts "check: FAIL $text"
    incr ::faults
}
proc um {value} { expr {$value / $::dbu} }
puts "check: $placed"

# Check the settings
foreach {name value} {CORE_UTILIZATION 47 CORE_ASPECT 1.5 MACRO_CHANNEL 20 PIN_LAYER M5 SCAN_CHAINS 12
                      MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {$::env($name) ne $value} { fault "setting $name is $::env($name), not $value" }
}

# Check the outline
# The long edge lies south, at 3:2, and synthesized cells and banks fill 47% of the core.
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {abs($core_width / $core_height - 1.5) > 0.01} { fault [format "core is %.2f x %.2f um, not 3:2" $core_width $core_height] }
set synthesized 0.0
set source [open $::env(NETLIST)]
set netlist [read $source]
close $source
foreach {- master} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\\?\S+\s+\($} $netlist] {
    set cell [[ord::get_db] findMaster $master]
    if {$cell ne "NULL"} { set synthesized [expr {$synthesized + [um [$cell getWidth]] * [um [$cell getHeight]]}] }
}
set start [expr {100 * $synthesized / ($core_width * $core_height)}]
# A design on another's outline is held to a ceiling, and one sized by its own utilization to the band.
# A level with its own band must also have the core that the floorplan derives from its freeze netlist.
if {[info exists ::env(UTILIZATION_BAND)] && $::env(UTILIZATION_BAND) ne ""} {
    lassign $::env(UTILIZATION_BAND) low high
    if {$start < $low || $start > $high} {
        fault [format "starting utilization is %.2f%%, outside the band of %s to %s%%" $start $low $high]
    }
    set derived_width [expr {0.054 * round(sqrt($synthesized / ($::env(CORE_UTILIZATION) / 100.0) * $::env(CORE_ASPECT)) / 0.054)}]
    set derived_height [expr {0.27 * round($derived_width / $::env(CORE_ASPECT) / 0.27)}]
    puts [format "check: core derived from the freeze netlist %.3f x %.3f um" $derived_width $derived_height]
    if {abs($core_width - $derived_width) > 0.054 + 1e-6 || abs($core_height - $derived_height) > 0.27 + 1e-6} {
        fault [format "core is %.3f x %.3f um, not the %.3f x %.3f um derived from the freeze netlist" $core_width \
            $core_height $derived_width $derived_height]
    }
} elseif {[info exists ::env(UTILIZATION_CEILING)] && $::env(UTILIZATION_CEILING) ne ""} {
    if {$start > $::env(UTILIZATION_CEILING)} {
        fault [format "starting utilization is %.1f%%, above %s%%" $start $::env(UTILIZATION_CEILING)]
    }
} elseif {abs($start - 47) > 0.5} {
    fault [format "starting utilization is %.1f%%, not 47%%" $start]
}

# Check a set outline
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    if {abs($core_width - $::env(CORE_WIDTH)) > 0.01 || abs($core_height - $::env(CORE_HEIGHT)) > 0.01} {
        fault [format "core is %.3f x %.3f um, not the settings' %s x %s" $core_width $core_height $::env(CORE_WIDTH) \
            $::env(CORE_HEIGHT)]
    }
}
set placed_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
        continue
    }
    set placed_area [expr {$placed_area + $area}]
}
set core_area [expr {$core_width * $core_height}]
puts [format "check: core %.2f x %.2f um, starting utilization %.1f%%, placed %.1f%% without the spares, %.1f%% with them" \
    $core_width $core_height $start [expr {100 * $placed_area / $core_area}] [expr {100 * ($placed_area + $spare_area) / $core_area}]]
puts [format "check: %d spare cells of %.1f um2" $spares $spare_area]

# Check the threshold mix
# SLVT cells may make up at most 32% of the standard cells, for the standby budget.
set standard 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match spare* [$inst getName]]} continue
    incr standard
    if {[string match *_75t_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / $standard}]
if {$share > 32} { fault [format "SLVT cells are %.1f%% of %d" $share $standard] }
puts [format "check: SLVT cells %.1f%% of %d" $share $standard]

# Check the banks
# Each bank's side, orientation and pin edge follow the plan; macros stand a channel apart, or stacked 96 nm apart.
switch $::env(BANK_PLAN) {
    ring { set expected {0 {west MY} 1 {west MY} 2 {north MY} 3 {north R0} 4 {north MY} 5 {north R0} 6 {east R0} 7 {east R0}} }
    pairs { set expected {0 {west R180} 1 {north R180} 2 {north MX} 3 {east MX}} }
    default { fault "no bank plan $::env(BANK_PLAN)"; set expected {} }
}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} continue
    regexp {(\d+)} [$inst getName] -> index
    dict set banks $index $inst
}
if {[lsort -integer [dict keys $banks]] ne [lsort -integer [dict keys $expected]]} { fault "banks found: [dict keys $banks]" }
set edge 0.05
set bank_height [um [[[ord::get_db] findMaster $::env(BANK_MACRO)] getHeight]]
dict for {index inst} $banks {
    if {![dict exists $expected $index]} continue
    lassign [dict get $expected $index] side orientation
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} { fault "bank $index is [$inst getOrient], not $orientation" }
    set at_west [expr {abs([um [$box xMin]] - [um [$core xMin]]) < $edge}]
    set at_east [expr {abs([um [$box xMax]] - [um [$core xMax]]) < $edge}]
    set at_north [expr {abs([um [$box yMax]] - [um [$core yMax]]) < $edge}]
    switch $side {
        west { set ok [expr {$at_west}] }
        east { set ok [expr {$at_east}] }
        north { set ok [expr {$at_north && !$at_west && !$at_east}] }
    }
    if {!$ok} { fault "bank $index is not flush with the $side edge" }
    if {$side ne "north" && !$at_north && [um [$box yMax]] < [um [$core yMax]] - $bank_height - 0.2} {
        fault "bank $index is not at the north end of the $side edge"
    }
}
set indexes [dict keys $banks]
foreach a $indexes {
    foreach b $indexes {
        if {$a >= $b} continue
        set first [[dict get $banks $a] getBBox]
        set second [[dict get $banks $b] getBBox]
        set gap [um [expr {max(max([$second xMin] - [$first xMax], [$first xMin] - [$second xMax]),
                              max([$second yMin] - [$first yMax], [$first yMin] - [$second yMax]))}]]
        if {$gap > 0.15 && $gap < $::env(MACRO_CHANNEL) - 0.05} { fault [format "banks %d and %d stand %.2f um apart" $a $b $gap] }
    }
}
foreach {pins facing} [dict get {ring {2 3 4 5} pairs {0 1 2 3}} $::env(BANK_PLAN)] {
    if {![dict exists $banks $pins] || ![dict exists $banks $facing]} continue
    set gap [um [expr {[[[dict get $banks $facing] getBBox] xMin] - [[[dict get $banks $pins] getBBox] xMax]}]]
    if {abs($gap - $::env(MACRO_CHANNEL)) > 0.05} { fault [format "channel between banks %d and %d is %.2f um" $pins $facing $gap] }
}

# Check that each bank's pins face the core
# The pins lie on one edge of the bank, which must neither run along the core edge nor abut another bank.
dict for {index inst} $banks {
    set box [$inst getBBox]
    set pin [[$inst findITerm clk] getBBox]
    set pin_side ""
    foreach {side far} [list west [expr {abs([$pin xMin] - [$box xMin])}] east [expr {abs([$pin xMax] - [$box xMax])}] \
                            south [expr {abs([$pin yMin] - [$box yMin])}] north [expr {abs([$pin yMax] - [$box yMax])}]] {
        if {$far == 0} { set pin_side $side }
    }
    if {$pin_side eq ""} { fault "bank $index has its clock pin on no edge"; continue }
    set on_core [dict create west [expr {[um [$box xMin]] - [um [$core xMin]]}] east [expr {[um [$core xMax]] - [um [$box xMax]]}] \
        south [expr {[um [$box yMin]] - [um [$core yMin]]}] north [expr {[um [$core yMax]] - [um [$box yMax]]}]]
    if {[dict get $on_core $pin_side] < $edge} { fault "bank $index has its pins on the $pin_side core edge" }
    dict for {other neighbour} $banks {
        if {$other == $index} continue
        set near [$neighbour getBBox]
        set apart [um [dict get [dict create west [expr {[$box xMin] - [$near xMax]}] east [expr {[$near xMin] - [$box xMax]}] \
            south [expr {[$box yMin] - [$near yMax]}] north [expr {[$near yMin] - [$box yMax]}]] $pin_side]]
        if {$pin_side in {west east}} {
            set beside [expr {[$near yMax] > [$box yMin] && [$near yMin] < [$box yMax]}]
        } else {
            set beside [expr {[$near xMax] > [$box xMin] && [$near xMin] < [$box xMax]}]
        }
        if {$beside && $apart >= 0 && $apart < 0.15} { fault "bank $index has its pins against bank $other" }
    }
    puts "check: bank $index [$inst getOrient], pins facing $pin_side"
}

# Check the keep-outs
# Every bank halo holds a placement blockage and no row. Global placement may still spread a few cells over a
# blockage, so cells are held to the halos only once they are legalized.
set halo [expr {$::env(MACRO_ROWS_HALO) * $dbu - 1}]
dict for {index bank} $banks {
    set keep [$bank getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [$keep xMin] - $halo && [$box yMin] <= [$keep yMin] - $halo &&
            [$box xMax] >= [$keep xMax] + $halo && [$box yMax] >= [$keep yMax] + $halo} { set covered 1 }
    }
    if {!$covered} { fault "bank $index has no placement blockage over its halo" }
}
set crowded 0
foreach inst [$block getInsts] {
    if {!$::env(CHECK_LEGAL)} break
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {index bank} $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$crowded < 5} { fault "[$inst getName] stands within the halo of bank $index" }
            incr crowded
        }
    }
}
if {$crowded > 5} { fault "$crowded cells in all stand within bank halos" }
set crowded_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {index bank} $banks {
        set keep [$bank getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$crowded_rows < 5} { fault "row [$row getName] runs within the halo of bank $index" }
            incr crowded_rows
        }
    }
}
if {$crowded_rows > 5} { fault "$crowded_rows rows in all run within bank halos" }

# Check the pins
# Every pin lies on the south edge on M5, in the pin file's order, buses LSB first, with the clocks and resets at the centre.
set order {}
set centre_pins {}
set group ""
set source [open $::env(PIN_FILE)]
foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\w+)\]$} $line -> group]} continue
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $line} { lappend bits [list 0 [$bterm getName]] }
        if {[regexp "^[string map {\[ \\\[ \] \\\]} $line]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { lappend bits [list $bit [$bterm getName]] }
    }
    foreach entry [lsort -integer -index 0 $bits] {
        lappend order [lindex $entry 1]
        if {$group eq "centre"} { lappend centre_pins [lindex $entry 1] }
    }
}
close $source
set signal_pins [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]
if {[llength $order] != [llength $signal_pins]} { fault "pin file covers [llength $order] of [llength $signal_pins] pins" }
set die [$block getDieArea]
set last -1
set previous ""
foreach name $order {
    set bterm [$block findBTerm $name]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ne $::env(PIN_LAYER)} { fault "pin $name is on $layer" }
    if {[$box yMin] != [$die yMin]} { fault "pin $name is not on the south edge" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x <= $last} { fault "pin $name stands west of $previous" }
    set last $x
    set previous $name
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name $centre_pins {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $middle) > 5 * $dbu} { fault "pin $name is not at the centre" }
}
puts "check: [llength $order] pins checked"

# Check the layers
# Signals may use M2 to M7 as the database holds them; M8 and M9 carry only the supplies, whose block pins are on M9.
set tech [$block getTech]
foreach {which name} [list Min $::env(MIN_ROUTING_LAYER) Max $::env(MAX_ROUTING_LAYER)] {
    set level [$block get${which}RoutingLayer]
    set layer [$tech findRoutingLayer $level]
    if {$layer eq "NULL" || [$layer getName] ne $name} { fault "routing layers: [string tolower $which] level $level, not $name" }
}
foreach net [$block getNets] {
    set type [$net getSigType]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL"} continue
            if {[$layer getName] in {M8 M9} && $type ni {POWER GROUND}} { fault "signal net [$net getName] has a wire on [$layer getName]" }
        }
    }
}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fault "no $name block pin"; continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} { fault "$name pin on [[$box getTechLayer] getName]" }
        }
    }
}

# Trace the scan chains
# Each chain runs from scan_in through SI and QN to an AND with scan_en that drives scan_out.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set term [$inst findITerm $input]
        if {$term eq "NULL"} break
        set net [$term getNet]
    }
    return ""
}
# Follow a net through buffers and inverters to the pins that it reaches
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found $term
            }
        }
    }
    return $found
}
set seen {}
set sizes {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clock [expr {$chain == $::env(SCAN_FAB_CHAIN) ? "clk_fab" : "clk_core"}]
    set length 0
    set last ""
    set loads [reached $net]
    while 1 {
        set next ""
        foreach term $loads {
            if {[[$term getMTerm] getName] eq "SI"} { set next [$term getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $seen $next]} { fault "chain $chain meets [$next getName] twice"; break }
        dict set seen $next $chain
        if {[clock_root [$next findITerm CLK]] ne $clock} { fault "chain $chain holds [$next getName], not clocked by $clock" }
        incr length
        set last $next
        set loads [reached [[$next findITerm QN] getNet]]
    }
    lappend sizes $length
    if {$last eq ""} { fault "chain $chain is empty"; continue }
    if {[string match *first_stage* [$last getName]]} { fault "chain $chain ends on a synchronizer's first stage" }
    set ends 0
    foreach term $loads {
        set gate [$term getInst]
        if {![string match AND2* [[$gate getMaster] getName]]} continue
        set other [expr {[[$term getMTerm] getName] eq "A" ? "B" : "A"}]
        set net [[$gate findITerm Y] getNet]
        while {![llength [$net getBTerms]]} {
            set buffer ""
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} { set buffer [$load getInst] }
            }
            if {$buffer eq ""} break
            set net [[$buffer findITerm Y] getNet]
        }
        set port [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
        if {[clock_root [$gate findITerm $other]] eq "scan_en" && $port eq "scan_out\[$chain\]"} { set ends 1 }
    }
    if {!$ends} { fault "chain $chain does not end in scan_out\[$chain\] through an AND with scan_en" }
}
set core_sizes [lrange $sizes 0 end-1]
if {[tcl::mathfunc::max {*}$core_sizes] - [tcl::mathfunc::min {*}$core_sizes] > 1} { fault "clk_core chains are not balanced: $core_sizes" }
set flops 0
set missing 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare* [$inst getName]]} continue
    incr flops
    if {![dict exists $seen $inst]} {
        if {$missing < 5} { fault "[$inst getName] is on no chain" }
        incr missing
    }
}
if {$missing > 5} { fault "$missing scan flops in all are on no chain" }
puts "check: $flops scan flops on chains of $sizes"

# Report
if {$faults} {
    puts "check: $faults faults"
    exit 1
}
puts "check: floorplan and scan clean"
