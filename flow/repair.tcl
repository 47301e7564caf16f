# PRS engine repair

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/spares.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Buffer the ports
# Placement may have buffered a port already, which buffer_ports passes by, and setup repair may then remove that
# buffer and leave the port on logic. With PORT_BUFFERS_ANEW set, those buffers are taken out first, so that every
# port gets its own.
if {[info exists ::env(PORT_BUFFERS_ANEW)] && $::env(PORT_BUFFERS_ANEW)} {
    set placed_buffers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set terms [$net getITerms]
        if {[llength $terms] != 1} continue
        set inst [[lindex $terms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        lappend placed_buffers [$inst getName]
    }
    puts "repair: placement buffers at ports: $placed_buffers"
    if {[llength $placed_buffers]} { remove_buffers [get_cells $placed_buffers] }
}
buffer_ports -inputs -outputs

# Find the scan enable's loads
# They are the SE pins of the scan flops and of the clock gates, whose test enable it is, and the gates on
# scan_out; the spare flop's SE stays tied. Placement may have buffered the net already; that tree goes, after a check that no load sees it inverted.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set loads {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare* [$inst getName]]} continue
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        lappend loads [$inst findITerm SE]
    } elseif {[string match scan_out_gate* [$inst getName]]} {
        lappend loads [$inst findITerm B]
    }
}
proc scan_enable_path {iterm} {
    set path {}
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getName] ne "scan_en"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            error "repair: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not driven by scan_en through buffers"
        }
        if {[string match INV* [[$driver getMaster] getName]]} { set inverted [expr {!$inverted}] }
        lappend path $driver
        set net [[lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
    }
    if {$net eq "NULL"} { error "repair: [[$iterm getInst] getName] has an open scan enable" }
    if {$inverted} { error "repair: [[$iterm getInst] getName] sees scan_en inverted" }
    return $path
}
set old_tree {}
foreach iterm $loads {
    foreach inst [scan_enable_path $iterm] { dict set old_tree $inst 1 }
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach inst [dict keys $old_tree] {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
}
foreach term [$scan_enable getITerms] {
    if {[lsearch -exact $loads $term] < 0} { error "repair: scan_en also drives [[$term getInst] getName]" }
}
puts "repair: scan_en drives [llength $loads] SE and gate pins, [dict size $old_tree] buffers of placement removed"

# Build the scan enable tree
# Loads are split across their longer spread, in the ratio of the full groups that each side will hold, until a
# group has at most SCAN_ENABLE_FANOUT pins, and each group gets a buffer at its centre. The buffers are grouped
# the same way, level by level, up to the port.
proc pin_location {term} {
    if {[$term getInst] eq "NULL"} { return {} }
    lassign [[$term getInst] getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}
proc split_groups {terms fanout} {
    if {[llength $terms] <= $fanout} { return [list $terms] }
    set located [lmap term $terms { list $term {*}[pin_location $term] }]
    set xs [lmap entry $located { lindex $entry 1 }]
    set ys [lmap entry $located { lindex $entry 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap entry [lsort -real -index $index $located] { lindex $entry 0 }]
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set cut [expr {round([llength $sorted] * ($groups / 2) / double($groups))}]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [split_groups [lrange $sorted $cut end] $fanout]
}
set level 0
foreach cell $::env(SCAN_ENABLE_BUFFERS) {
    set terms [lmap term [$scan_enable getITerms] { set term }]
    if {[llength $terms] <= $::env(SCAN_ENABLE_FANOUT)} break
    set count 0
    foreach group [split_groups $terms $::env(SCAN_ENABLE_FANOUT)] {
        set xs [lmap term $group { lindex [pin_location $term] 0 }]
        set ys [lmap term $group { lindex [pin_location $term] 1 }]
        set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set pins [lmap term $group { sta::db_to_sta_pin $term }]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $centre \
            -buffer_name scan_en_tree${level}_$count -net_name scan_en_tree${level}_$count
        incr count
    }
    puts "repair: scan_en tree level $level has $count buffers $cell"
    incr level
}
if {[llength [$scan_enable getITerms]] > $::env(SCAN_ENABLE_FANOUT)} { error "repair: SCAN_ENABLE_BUFFERS name too few levels" }
insert_buffer -net scan_en -buffer_cell $::env(SCAN_ENABLE_ROOT) -buffer_name scan_en_root -net_name scan_en_root

# Keep the tree as built
# Setup repair would otherwise take out buffers that it finds idle under the functional mode's case analysis,
# and load the remaining ones far past the fanout.
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net ne $scan_enable} { $net setDoNotTouch 1 }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[$term isInputSignal] && [string match scan_en_* [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

# Repair slew, load and fanout, then setup
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

# Save
write_db $::env(RESULT_DIR)/repair.odb
write_def $::env(RESULT_DIR)/repair.def
