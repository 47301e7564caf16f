# Cells of the synthesized netlist by unit

source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Name each register's unit by its instance path
# Registers carry their RTL path; each other cell joins the unit of the first register whose data it reaches.
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_transform\.g_lane\[\d+\]|u_bank\d|u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        regsub {\[\d+\]$} $unit {} unit
        regsub {^u_bank\d$} $unit u_bank unit
        return $unit
    }
    if {[regexp {^u_[A-Za-z0-9_]+$} $name]} { return $name }
    return top
}
set owner {}
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        set unit [unit_of [$inst getName]]
        dict set owner $inst $unit
        lappend queue $inst
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set unit [dict get $owner $inst]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
            foreach driver [[$term getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $owner $source]} continue
                dict set owner $source $unit
                lappend next $source
            }
        }
    }
    set queue $next
}

# Count
set counts {}
foreach inst [$block getInsts] {
    set unit [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : "top"}]
    set master [$inst getMaster]
    dict incr counts "$unit cells"
    if {[$master isSequential]} { dict incr counts "$unit sequential" }
    if {[string match *_75t_SL [$master getName]]} { dict incr counts "$unit slvt" }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    dict set counts "$unit area" [expr {[expr {[dict exists $counts "$unit area"] ? [dict get $counts "$unit area"] : 0}] + $area}]
}
proc count {unit what} {
    expr {[dict exists $::counts "$unit $what"] ? [dict get $::counts "$unit $what"] : 0}
}
set units [lsort -unique [lmap key [dict keys $counts] { lindex $key 0 }]]
puts [format "%-22s %8s %10s %10s %6s" unit cells sequential area_um2 slvt]
foreach what {cells sequential area slvt} { set total($what) 0 }
foreach unit $units {
    puts [format "%-22s %8d %10d %10.1f %6d" $unit [count $unit cells] [count $unit sequential] [count $unit area] [count $unit slvt]]
    foreach what {cells sequential area slvt} { set total($what) [expr {$total($what) + [count $unit $what]}] }
}
puts [format "%-22s %8d %10d %10.1f %6d" total $total(cells) $total(sequential) $total(area) $total(slvt)]
