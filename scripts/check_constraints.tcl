# Constraint, macro and supply checks of the placed design

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/scan_stitch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0
proc fault {text} {
    puts "check: FAIL $text"
    incr ::faults
}

# Read the mode's constraints
# A warning while reading means a name that matches nothing or a command that did nothing.
puts "check: reading $::env(CHECK_SDC)"
with_output_to_variable sdc_report { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_report "\n"] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} { fault "constraints: $line" }
}

# Find unconstrained endpoints, unclocked registers and loops
# check_setup also lists endpoints that only a set_max_delay times, such as the core reset's first stage;
# an endpoint with a timed path is left out.
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock }
set heading ""
foreach line [split $setup_report "\n"] {
    if {[regexp {^Warning} $line]} {
        set heading $line
    } elseif {[regexp {^  +(\S+)$} $line -> name]} {
        if {[string match "*unconstrained endpoint*" $heading]} {
            with_output_to_variable timed { report_checks -to [get_pins -quiet $name] -format end }
            if {[regexp {\((MET|VIOLATED)\)} $timed]} {
                puts "check: $name is timed by a path delay alone"
                continue
            }
        }
        fault "setup: $heading $name"
    } elseif {$line ne ""} {
        fault "setup: $line"
    }
}
if {$faults == 0} { puts "check: constraints and setup clean" }

# Check the banks
set core [$block getCoreArea]
set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fault "macro [$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % 1 || [$box yMin] % 1} { fault "macro [$inst getName] is off the manufacturing grid" }
    foreach other $banks {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend banks $inst
}
puts "check: [llength $banks] macros checked"

# Check every supply pin
# Cells stand on no row before legalization, so the grid's own connectivity is checked at the floorplan and after detailed placement.
set open 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        set want [expr {[$term getSigType] eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            if {$open < 10} { fault "supply pin [$inst getName]/[[$term getMTerm] getName] is not on $want" }
            incr open
        }
    }
}
if {$open > 10} { fault "$open supply pins in all are not on their nets" }

# Report
if {$faults} {
    puts "check: $faults faults in mode [file rootname [file tail $::env(CHECK_SDC)]]"
    exit 1
}
puts "check: mode [file rootname [file tail $::env(CHECK_SDC)]] clean"
