# PRS engine floorplan

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Size the core
# Cells and banks as synthesized fill the core to the starting utilization, before scan, taps and repair, unless
# CORE_WIDTH and CORE_HEIGHT give the core of a locked outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site_width 0.054
set row_height 0.27
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    # A locked outline: the core's width and height in um, on the site and row grid
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
    foreach {edge size step} [list width $core_width $site_width height $core_height $row_height] {
        if {abs($size / $step - round($size / $step)) > 1e-6} { error "floorplan: core $edge $size um is off the $step um grid" }
    }
} else {
    set core_area [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]
    set core_width [expr {$site_width * round(sqrt($core_area * $::env(CORE_ASPECT)) / $site_width)}]
    set core_height [expr {$row_height * round($core_width / $::env(CORE_ASPECT) / $row_height)}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells and banks %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the banks by their index
set bank_macro $::env(BANK_MACRO)
set bank_count $::env(BANK_COUNT)
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_macro} continue
    regexp {(\d+)} [$inst getName] -> index
    dict set banks $index $inst
}
set indexes {}
for {set index 0} {$index < $bank_count} {incr index} { lappend indexes $index }
if {[lsort -integer [dict keys $banks]] ne $indexes} {
    error "floorplan: banks 0 to [expr {$bank_count - 1}] of $bank_macro expected, found [dict keys $banks]"
}

# Place the banks flush with the core edge
set channel $::env(MACRO_CHANNEL)
set left $margin
set right [expr {$margin + $core_width}]
set top [expr {$margin + $core_height}]
set macro_grid 0.048
switch $::env(BANK_PLAN) {
    ring {
        # The north edge is taken down to the macro grid, which leaves the banks at most 48 nm below the core edge.
        # West and east columns stand at the north end; banks 0 and 1 are mirrored so their pins face east.
        # The lower bank of each column stands two macro grid steps below the upper one. A bank's lowest pin lies
        # 48 nm above its edge, and wide metal such as the other bank's obstruction needs 72 nm.
        # The north row holds two pairs whose pin edges face a channel that opens south, and the pairs abut back
        # to back.
        set bank_width 16.72
        set bank_height 42.0
        set pair_width [expr {2 * $bank_width + $channel}]
        set north [expr {$macro_grid * floor(($top - $bank_height) / $macro_grid)}]
        set stack_gap [expr {2 * $macro_grid}]
        set south [expr {$north - $bank_height - $stack_gap}]
        set row_start [expr {$site_width * round(($margin + $core_width / 2 - $pair_width) / $site_width)}]
        set places [dict create \
            0 [list $left $north MY] \
            1 [list $left $south MY] \
            2 [list $row_start $north MY] \
            3 [list [expr {$row_start + $bank_width + $channel}] $north R0] \
            4 [list [expr {$row_start + $pair_width}] $north MY] \
            5 [list [expr {$row_start + $pair_width + $bank_width + $channel}] $north R0] \
            6 [list [expr {$right - $bank_width}] $north R0] \
            7 [list [expr {$right - $bank_width}] $south R0]]
    }
    pairs {
        # Each side holds one set, a pair a channel apart with both pin edges facing the centre: banks 0 and 3
        # stand at the north ends of the west and east edges, and banks 1 and 2 on the north edge. The outer
        # bank's wires leave its channel over the inner bank on M5 to M7.
        # The banks are turned half round (R180, mirrored as MX in the east), which puts the read data at the
        # north end of the pin edge, level with the lanes, and the clock pin at the south end, nearest the clock
        # pin of the block. Their pins fall on M4 tracks when the bank's foot lies 24 nm off the macro grid.
        # No bank is turned a quarter to lie along an edge, because the router finds no access to its M4 pins
        # on a horizontal edge.
        set master [[dict get $banks 0] getMaster]
        set bank_width [expr {[$master getWidth] / double($dbu)}]
        set bank_height [expr {[$master getHeight] / double($dbu)}]
        set half_grid [expr {$macro_grid / 2}]
        set north [expr {$half_grid + $macro_grid * floor(($top - $bank_height - $half_grid) / $macro_grid)}]
        set places [dict create \
            0 [list $left $north R180] \
            1 [list [expr {$left + $bank_width + $channel}] $north R180] \
            2 [list [expr {$right - 2 * $bank_width - $channel}] $north MX] \
            3 [list [expr {$right - $bank_width}] $north MX]]
    }
    default { error "floorplan: BANK_PLAN is $::env(BANK_PLAN), not ring or pairs" }
}
dict for {index place} $places {
    lassign $place x y orientation
    set inst [dict get $banks $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Check the gaps between banks
# Rows narrower than 14 um get no taps, so banks either stand 20 um apart or so close that the halos leave no row.
set boxes {}
dict for {index inst} $banks {
    set box [$inst getBBox]
    lappend boxes [list $index [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach first $boxes {
    foreach second $boxes {
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$a >= $b} continue
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap > 0.15 && $gap < $channel - 0.01} {
            error "floorplan: banks $a and $b stand [format %.2f $gap] um apart"
        }
    }
}

# Keep cells out of the bank halos
# Rows there are cut too, but global placement would still spread cells over them.
set halo [expr {round($::env(MACRO_ROWS_HALO) * $dbu)}]
dict for {index inst} $banks {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Place the pins on the south edge
# Each group is spread at one pitch; the clocks and resets take the middle at a wider pitch.
set groups {}
set group ""
set source [open $::env(PIN_FILE)]
foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^\[(\w+)\]$} $line -> group]} continue
    set bits [lsort -unique [lmap port [get_ports -quiet "$line $line\\\[*\\\]"] {get_name $port}]]
    if {![llength $bits]} { error "floorplan: pin file names $line, which the design lacks" }
    foreach bit [lsort -command {apply {{a b} {
        regexp {\[(\d+)\]$} $a -> x; regexp {\[(\d+)\]$} $b -> y
        if {![info exists x]} { return 0 }
        expr {$x - $y}
    }}} $bits] {
        dict lappend groups $group $bit
    }
}
close $source
set placed [concat {*}[dict values $groups]]
foreach port [get_ports *] {
    if {[get_name $port] ni $placed} { error "floorplan: [get_name $port] is missing from the pin file" }
}
set track 0.048
set track_offset 0.012
set centre [expr {$die_width / 2}]
set centre_pitch 1.92
set centre_half [expr {[llength [dict get $groups centre]] * $centre_pitch / 2}]
set widest [expr {max([llength [dict get $groups west]], [llength [dict get $groups east]])}]
set pitch [expr {$track * floor(($core_width / 2 - $centre_half - 2.0) / $widest / $track)}]
set pitch [expr {min($pitch, 0.96)}]
proc snap_to_track {x} {
    expr {$::track_offset + $::track * round(($x - $::track_offset) / $::track)}
}
set pin_size [list 0.024 0.4]
set pin_y [expr {[lindex $pin_size 1] / 2}]
set x [expr {$centre - $centre_half - $pitch * [llength [dict get $groups west]]}]
foreach name [dict get $groups west] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [snap_to_track $x] $pin_y] -pin_size $pin_size
    set x [expr {$x + $pitch}]
}
set x [expr {$centre - $centre_half + $centre_pitch / 2}]
foreach name [dict get $groups centre] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [snap_to_track $x] $pin_y] -pin_size $pin_size
    set x [expr {$x + $centre_pitch}]
}
set x [expr {$centre + $centre_half + $pitch}]
foreach name [dict get $groups east] {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [snap_to_track $x] $pin_y] -pin_size $pin_size
    set x [expr {$x + $pitch}]
}
puts [format "floorplan: %d pins on %s at %.3f um, clocks and resets at %.3f um" \
    [llength $placed] $::env(PIN_LAYER) $pitch $centre_pitch]

# Insert taps and end caps
# Rows are cut 2 um around each bank; no cell may stand further than the kit's distance from a tap.
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M8 and M9 carry power only, with the block's supply pins on M9.
# The via pitches between M6 and M7 and between M8 and M9 keep the cuts at the deck's spacing.
# M8 and M9 straps stand 5.4 um apart on each rail, the least that keeps 1.6 um straps at the 1 um wide-metal
# spacing. At 10.8 um the drop from the assumed bumps to the north row of banks reached 3.2%, almost all of it
# along the M8 and M9 mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the bank grid
# M5 straps over each bank join its M4 supply stripes to the core grid.
define_pdn_grid -name banks -macro -cells $bank_macro -voltage_domains CORE \
    -halo [lrepeat 4 $::env(MACRO_ROWS_HALO)]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

# Limit routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Check and save
check_power_grid -net VDD
check_power_grid -net VSS
report_design_area
write_db $::env(RESULT_DIR)/floorplan.odb
write_def $::env(RESULT_DIR)/floorplan.def
