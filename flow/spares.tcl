# PRS engine spare cells

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/scan_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Find group sites on a grid over the core
# A site inside a bank or its channel moves toward the core's centre until it is clear, and each group is set
# into the row under its site, where detailed placement legalizes it with the rest.
set keepout [expr {int($::env(SPARE_KEEPOUT) * 1000)}]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend banks [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}
proc in_bank {x y} {
    foreach box $::banks {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}
lassign $::env(SPARE_GRID) columns rows
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        set step 0
        while {[in_bank $x $y] && $step < 20} {
            set x [expr {$x + ($centre_x - $x) / 10.0}]
            set y [expr {$y + ($centre_y - $y) / 10.0}]
            incr step
        }
        if {[in_bank $x $y]} { error "spares: no room near grid point $column $row" }
        lappend sites [list [expr {int($x)}] [expr {int($y)}]]
    }
}

# Place one group at each site
# Every input is tied low through the group's own tie cell. Gates and ties are dont_touch, so that no repair takes
# them out; the flop stays free, because a dont_touch flop stops the clock tree builder.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set group 0
set count 0
foreach site $sites {
    lassign $site x y
    set row ""
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} { set row $candidate }
    }
    if {$row eq ""} { error "spares: no row under [expr {$x / 1000.0}] [expr {$y / 1000.0}]" }
    set site_width [[$row getSite] getWidth]
    set row_x [[$row getBBox] xMin]
    set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
    set y [[$row getBBox] yMin]

    set tie [odb::dbInst_create $block $tie_master spare${group}_tie]
    set tied [odb::dbNet_create $block spare${group}_low]
    [$tie findITerm L] connect $tied
    set members [list $tie]
    set index 0
    foreach name $::env(SPARE_CELLS) {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no cell $name" }
        set inst [odb::dbInst_create $block $master spare${group}_$index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tied }
        }
        lappend members $inst
        incr index
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr count
    }
    $tied setDoNotTouch 1
    puts [format "spares: group %2d at %.2f %.2f um, %d cells" $group [expr {[lindex $site 0] / 1000.0}] [expr {[lindex $site 1] / 1000.0}] [llength $members]]
    incr group
}
puts "spares: $group groups, $count cells"
global_connect

# Save
write_db $::env(RESULT_DIR)/spares.odb
write_def $::env(RESULT_DIR)/spares.def
