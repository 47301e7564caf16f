# Read-back of the hand-off views

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)/readback
file mkdir $work
set step [expr {[info exists ::env(READ_VIEWS_STEP)] ? $::env(READ_VIEWS_STEP) : "check"}]
set modes {func shift}
set corners {ss tt ff}

# Port groups of the budgets
set port_groups {
    stream_in  {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready}
    stream_out {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}
    ahb_in     {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}
    ahb_out    {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}
    scan_in    {scan_in[*]}
    scan_out   {scan_out[*]}
    enable_in  {scan_en}
}

# Paths of the slow models that a small top times, each port with its clock
# Both clocks and the inputs are driven by a cell in the top, and the outputs carry the constraints' load.
# A driven input must be a port of one bit.
set top_paths {
    func {
        m_axis_tready input  clk_core
        m_axis_tvalid output clk_core
        ahb_hready    input  clk_fab
        ahb_hreadyout output clk_fab
    }
    shift {
        scan_en      input  clk_core
        scan_out[0]  output clk_core
        scan_out[11] output clk_fab
    }
}
set top_driver BUFx4_ASAP7_75t_R

# Clock slews at which the clock tree paths are compared: a sharp edge, and a ramp at an index of the models' tables
set latency_slews {0 40}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts $channel $text
    close $channel
}

# Worst slack of the paths that a selection finds, or "none"
# A group name can have two words (path delay), so the slack is taken from the end of the line.
proc worst_slack {side args} {
    with_output_to_variable text [list report_checks -path_delay $side {*}$args -format slack_only -digits 3]
    set worst none
    foreach line [split $text \n] {
        if {[regexp {^\s*\S.*\s(-?\d+\.\d+)\s*$} $line -> slack]} {
            if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# Required time, arrival and slack of the one path that a selection finds in the group of a clock
proc path_end {side clock args} {
    with_output_to_variable text [list report_checks -path_delay $side {*}$args -format end -digits 3]
    set groups [regexp -all -inline -indices -line {^\S+ group \S+\s*$} $text]
    set section ""
    foreach group $groups next [lrange $groups 1 end] {
        if {[string trim [lindex [string range $text {*}$group] end]] ne $clock} continue
        set section [string range $text [lindex $group 0] [expr {$next eq "" ? "end" : [lindex $next 0] - 1}]]
    }
    set found [regexp -all -inline -line {^\s*\S.*\s(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+\((MET|VIOLATED)\)\s*$} $section]
    if {[llength $found] != 5} { error "no single path end for $side $args in the group of $clock:\n$text" }
    lrange $found 1 3
}

# Read a rising clock arrival at a pin, early and late
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

# Earliest, mean and latest of a list of early and late arrivals
proc spread {pairs} {
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap pair $pairs { lindex $pair 1 }]]
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs { expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0} }]] / [llength $pairs]}]
    list $earliest $mean $latest
}

# Match a port against SDC patterns, whose brackets are literal
proc port_matches {port patterns} {
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} { return 1 }
    }
    return 0
}

proc group_of {port} {
    dict for {group patterns} $::port_groups {
        if {[port_matches $port $patterns]} { return $group }
    }
    return other
}

# Read the port declarations of a netlist: direction, range and name of each port
proc netlist_ports {netlist module} {
    if {![regexp "module $module\\s*\\((\[^;\]*)\\);" $netlist -> header]} { error "no module $module in the netlist" }
    set names [lmap word [split [string map {, " " \n " "} $header]] { if {$word eq ""} continue; string trim $word "\\ " }]
    set declared {}
    foreach {all direction range port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $netlist] {
        if {$port in $names} { lappend declared $direction [string trim $range] $port }
    }
    return $declared
}

# Read the clocks, loads and port delays of a stand-alone SDC without a design
proc read_constraints {path} {
    set reader [interp create -safe]
    set ::found [dict create clocks {} delays {} loads {} derates {early 1.0 late 1.0}]
    foreach kind {ports clocks pins lib_cells} { $reader eval [list proc get_$kind {args} {lindex $args end}] }
    $reader eval { proc all_outputs {} { return * }; proc all_inputs {} { return * }; proc all_clocks {} { return * } }
    $reader alias create_clock ::record_clock
    $reader alias set_clock_uncertainty ::record_uncertainty
    $reader alias set_input_delay ::record_delay input
    $reader alias set_output_delay ::record_delay output
    $reader alias set_load ::record_load
    $reader alias set_timing_derate ::record_derate
    $reader alias unknown ::ignore
    $reader eval [read_file $path]
    interp delete $reader
    return $::found
}
proc ignore {args} {}
proc option {words name} {
    set at [lsearch -exact $words $name]
    if {$at < 0} { error "no $name in: $words" }
    lindex $words $at+1
}
proc record_clock {args} {
    dict set ::found clocks [option $args -name] period [option $args -period]
}
proc record_uncertainty {side value clock} {
    dict set ::found clocks $clock uncertainty[string trimleft $side -] $value
}
proc record_delay {direction args} {
    set clock [option $args -clock]
    set side [expr {"-max" in $args ? "max" : "min"}]
    set value [option $args -$side]
    dict lappend ::found delays [list $direction $side $clock $value [lindex $args end]]
}
proc record_load {value patterns} { dict lappend ::found loads [list $value $patterns] }
proc record_derate {args} {
    if {[llength $args] == 3 && [lindex $args 1] eq "-cell_delay"} { dict set ::found derates [string trimleft [lindex $args 0] -] [lindex $args 2] }
}

# Look up the delay on a clock, or the load, that the last matching line gives a port
proc port_delay {constraints direction side port clock} {
    set match ""
    foreach entry [dict get $constraints delays] {
        lassign $entry kind entry_side entry_clock value patterns
        if {$kind eq $direction && $entry_side eq $side && $entry_clock eq $clock && [port_matches $port $patterns]} { set match $value }
    }
    return $match
}
proc port_load {constraints port} {
    set match 0.0
    foreach entry [dict get $constraints loads] {
        lassign $entry value patterns
        if {[port_matches $port $patterns]} { set match $value }
    }
    return $match
}

if {$step eq "timing"} {
    # Time one mode at one corner, from the flow's own inputs or from the views
    set mode $::env(VIEW_MODE)
    set corner [string tolower $::env(VIEW_CORNER)]
    set source $::env(VIEW_SOURCE)
    source flow/views_corner.tcl
    if {$source eq "flow"} {
        read_db $::env(RESULT_DIR)/final.odb
        read_spef $::env(RESULT_DIR)/final.spef
        set ::clock_tree_built 1
        source [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
        set_propagated_clock [all_clocks]
        read_spef $::env(RESULT_DIR)/final.spef
    } elseif {$source eq "views"} {
        # The typical corner reads the slow file, since every copy holds the same parasitics
        read_verilog $views/$name.v
        link_design $name
        read_spef $views/${name}_[expr {$corner eq "ff" ? "ff" : "ss"}].spef
        read_sdc $views/${name}_${mode}_$corner.sdc
    } else {
        error "VIEW_SOURCE is $source, not flow or views"
    }

    # Write the worst slack of the mode and of each port group
    set channel [open $work/${mode}_${corner}_$source.tsv w]
    foreach side {max min} {
        puts $channel "all\t$side\t[worst_slack $side]"
        dict for {group patterns} $port_groups {
            set ports [get_ports $patterns]
            set direction [expr {[string match *_in $group] ? "-from" : "-to"}]
            puts $channel "$group\t$side\t[worst_slack $side $direction $ports]"
        }
    }
    close $channel
    puts "read_views: $mode $corner $source timed"
    puts [read_file $work/${mode}_${corner}_$source.tsv]
    exit 0
}

if {$step eq "latency"} {
    # Time the views' netlist at one corner from its clock pins, as the models count their clock tree paths
    # The models are written without input drivers, and their tree paths leave the derates out.
    set corner [string tolower $::env(VIEW_CORNER)]
    source flow/views_corner.tcl
    read_verilog $views/$name.v
    link_design $name
    read_spef $views/${name}_[expr {$corner eq "ff" ? "ff" : "ss"}].spef
    set lines [split [read_file $views/${name}_func_$corner.sdc] \n]
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_timing_derate)\s}]
    write_file $work/latency_$corner.sdc [join $kept \n]
    read_sdc $work/latency_$corner.sdc
    set clocks [lmap clock [all_clocks] { get_full_name $clock }]

    # Write the earliest, mean and latest arrival at the registers and at the banks
    # The last pass puts back the constraints' input drivers, as the flow's own clock checks time the block.
    set channel [open $work/latency_$corner.tsv w]
    foreach slew [concat $latency_slews driven] {
        if {$slew eq "driven"} {
            foreach line [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}] { eval $line }
        } else {
            set_input_transition $slew [get_ports $clocks]
        }
        foreach clock $clocks {
            set arrivals [dict create register {} bank {}]
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                set kind [expr {[get_property [$pin instance] ref_name] eq $::env(BANK_MACRO) ? "bank" : "register"}]
                dict lappend arrivals $kind [clock_arrival $pin $clock]
            }
            dict for {kind pairs} $arrivals {
                if {![llength $pairs]} continue
                lassign [spread $pairs] earliest mean latest
                puts $channel [join [list $clock $slew $kind [llength $pairs] $earliest $mean $latest] \t]
            }
        }
    }
    close $channel
    puts "read_views: clock arrivals from the pins at [string toupper $corner]"
    puts [read_file $work/latency_$corner.tsv]
    exit 0
}

if {$step eq "top"} {
    # Time a slow model in a small top, or the views' netlist and parasitics behind the same cells
    set mode $::env(VIEW_MODE)
    set source $::env(VIEW_SOURCE)
    if {$source ni {model flat}} { error "VIEW_SOURCE is $source, not model or flat" }
    set paths [dict get $top_paths $mode]
    set top_dir $work/top_$mode
    file mkdir $top_dir
    set sdc_text [read_file $views/${name}_${mode}_ss.sdc]
    set constraints [read_constraints $views/${name}_${mode}_ss.sdc]
    set clocks [dict keys [dict get $constraints clocks]]
    set driven [concat $clocks [lmap {port direction clock} $paths { if {$direction ne "input"} continue; set port }]]
    set netlist [read_file $views/$name.v]
    set declared [netlist_ports $netlist $name]
    foreach port $driven {
        if {[lsearch -exact $declared $port] < 0} { error "$port is no port of $name.v" }
    }

    set ::env(VIEW_CORNER) ss
    source flow/views_corner.tcl
    if {$source eq "model"} {
        # Write the top: each driven port enters through its cell, every other port passes straight to the block
        set lines {}
        set connections {}
        foreach {direction range port} $declared {
            if {$port in $driven} {
                lappend lines "  input ${port}_source;" "  wire $port;" "  $top_driver ${port}_driver (.A(${port}_source), .Y($port));"
            } else {
                lappend lines "  $direction [expr {$range eq "" ? "" : "$range "}]$port;"
            }
            lappend connections ".$port\($port\)"
        }
        set ports [lmap {direction range port} $declared { expr {$port in $driven ? "${port}_source" : $port} }]
        write_file $top_dir/readback_top.v "module readback_top ([join $ports {, }]);\n[join $lines \n]\n  $name u_block ([join $connections {, }]);\nendmodule"
        read_lef $views/$name.lef
        read_liberty $views/${name}_${mode}_ss.lib
        read_verilog $top_dir/readback_top.v
        link_design readback_top
    } else {
        # Put the same cells into a copy of the netlist, in front of the driven ports
        # A hierarchical top would time the nets that cross the block's edge as bare capacitance, without their wires.
        set at [string first ");" $netlist]
        set header [string range $netlist 0 $at]
        set body [string range $netlist $at+1 end]
        foreach port $driven {
            if {[regsub -all "(\[\\s(,\])${port}(?=\[\\s,)\])" $header "\\1${port}_source" header] != 1} { error "$port is not once in the port list" }
            set cell "\n input ${port}_source;\n wire $port;\n $top_driver ${port}_driver (.A(${port}_source), .Y($port));"
            if {[regsub -line "^\\s*input\\s+$port;" $body $cell body] != 1} { error "$port has no input declaration of its own" }
        }
        write_file $top_dir/${name}_driven.v "$header$body"

        # Move each driven port's node in the parasitics to its cell's output
        set name_map {}
        set net ""
        set moved {}
        set input [open $views/${name}_ss.spef]
        set output [open $top_dir/${name}_driven.spef w]
        while {[gets $input line] >= 0} {
            if {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index mapped] && $mapped in $driven} { dict set name_map $index $mapped }
            if {[regexp {^\*D_NET\s+(\S+)\s} $line -> index]} {
                set net [expr {[dict exists $name_map $index] ? [dict get $name_map $index] : ($index in $driven ? $index : "")}]
            } elseif {[string match {\*END*} $line]} {
                set net ""
            } elseif {$net ne ""} {
                if {[regexp "^\\*P\\s+$net\\s" "$line "]} {
                    set line "*I ${net}_driver:Y O *D $top_driver"
                    dict incr moved $net
                } else {
                    set words [split $line]
                    set line [join [lmap word $words { expr {$word eq $net || ([dict exists $name_map $word] && [dict get $name_map $word] eq $net) ? "${net}_driver:Y" : $word} }]]
                }
            } elseif {[regexp {^(\S+)\s+I\s*$} $line -> port] && $port in $driven} {
                set line "${port}_source I"
            }
            puts $output $line
        }
        close $input
        close $output
        foreach port $driven {
            if {![dict exists $moved $port] || [dict get $moved $port] != 1} { error "the parasitics of $port have no port node to move" }
        }
        read_verilog $top_dir/${name}_driven.v
        link_design $name
        read_spef $top_dir/${name}_driven.spef
    }

    # Constrain the top with zero external delays, so that the slacks are the block's own share
    set lines [lsearch -all -inline -regexp [split $sdc_text \n] {^\s*set_case_analysis\s}]
    foreach clock $clocks {
        lappend lines "create_clock -name $clock -period [dict get $constraints clocks $clock period] \[get_ports ${clock}_source\]"
    }
    lappend lines "set_propagated_clock \[all_clocks\]"
    foreach {port direction clock} $paths {
        if {$direction eq "input"} {
            lappend lines "set_input_delay 0 -clock $clock \[get_ports ${port}_source\]"
        } else {
            lappend lines "set_output_delay 0 -clock $clock \[get_ports $port\]" "set_load [port_load $constraints $port] \[get_ports $port\]"
        }
    }
    write_file $top_dir/readback_top.sdc [join $lines \n]
    read_sdc $top_dir/readback_top.sdc

    # Time each path without derates, and then with the block's derates on every cell of the top
    set channel [open $work/top_${mode}_$source.tsv w]
    foreach clock $clocks {
        lassign [clock_arrival [get_pins ${clock}_driver/Y] $clock] early late
        puts $channel [join [list driver $clock $early $late] \t]
    }
    if {$source eq "flat"} {
        foreach clock $clocks {
            set pairs {}
            foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
                if {[get_property [$pin instance] ref_name] eq $::env(BANK_MACRO)} continue
                lappend pairs [clock_arrival $pin $clock]
            }
            puts $channel [join [list registers $clock {*}[spread $pairs]] \t]
        }
    }
    foreach derates {nominal derated} {
        if {$derates eq "derated"} {
            foreach line [lsearch -all -inline -regexp [split $sdc_text \n] {^\s*set_timing_derate\s}] { eval $line }
        }
        foreach {port direction clock} $paths {
            if {$direction eq "input"} {
                set selection [list -from [get_ports ${port}_source]]
            } else {
                set selection [list -to [get_ports $port]]
            }
            foreach side {max min} {
                puts $channel [join [list $derates $port $side {*}[path_end $side $clock {*}$selection]] \t]
            }
        }
    }
    close $channel
    puts "read_views: SS $mode $source in the top timed"
    puts [read_file $work/top_${mode}_$source.tsv]
    exit 0
}

if {$step ne "check"} { error "READ_VIEWS_STEP is $step, not timing, latency, top or check" }
set tolerance 3.0
set failures 0
set passes 0

# Report a result line and count it
proc result {passed text} {
    if {$passed} {
        puts "check: PASS $text"
        incr ::passes
    } else {
        puts "check: FAIL $text"
        incr ::failures
    }
}

# Check that every view is there
set expected [list $name.gds $name.lef $name.v ${name}_pg.v ${name}_ss.spef ${name}_ff.spef ${name}_pins.csv]
foreach mode $modes {
    foreach corner $corners {
        lappend expected ${name}_${mode}_$corner.lib ${name}_${mode}_$corner.sdc
    }
}
foreach file $expected {
    set path $views/$file
    result [expr {[file exists $path] && [file size $path] > 0}] "$file present, [expr {[file exists $path] ? [file size $path] : 0}] bytes"
}

# Read the port list of the netlist view and the pin file
set netlist [read_file $views/$name.v]
if {![regexp "module $name\\s*\\((\[^;\]*)\\);" $netlist -> header]} { error "no module $name in $name.v" }
set netlist_ports [lsort [lmap word [split [string map {, " " \n " "} $header]] { if {$word eq ""} continue; string trim $word "\\ " }]]
set bits {}
foreach {direction range port} [netlist_ports $netlist $name] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
        for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { lappend bits "$port\[$bit\]" }
    } else {
        lappend bits $port
    }
}
set netlist_bits [lsort $bits]
set csv_pins {}
set csv_rows {}
foreach line [lrange [split [string trim [read_file $views/${name}_pins.csv]] \n] 1 end] {
    lassign [split $line ,] port direction layer x y width height
    dict set csv_pins $port $direction
    if {$port ni {VDD VSS}} { dict set csv_rows $port [list $layer $x $y $width $height] }
}
set signal_pins [lsort [lsearch -all -inline -not -regexp [dict keys $csv_pins] {^(VDD|VSS)$}]]
result [expr {$signal_pins eq $netlist_bits}] \
    "pin file has [llength $signal_pins] signal pins and the netlist [llength $netlist_bits] port bits ([llength $netlist_ports] ports), the same names"
result [expr {[dict exists $csv_pins VDD] && [dict exists $csv_pins VSS]}] "pin file holds the VDD and VSS shapes"
set power_netlist [read_file $views/${name}_pg.v]
result [expr {[regexp "module $name\\s*\\(\[^;\]*\\mVDD\\M\[^;\]*\\);" $power_netlist] && [regexp "module $name\\s*\\(\[^;\]*\\mVSS\\M\[^;\]*\\);" $power_netlist]
              && ![regexp {\mVDD\M} $header]}] "${name}_pg.v has VDD and VSS ports, $name.v has none"

# Load the abstract and the models with the kit's views
set ::env(VIEW_CORNER) ss
source flow/views_corner.tcl
set loaded [catch {read_lef $views/$name.lef} message]
result [expr {!$loaded}] "$name.lef reads with the kit's LEF[expr {$loaded ? ": $message" : ""}]"
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} { error "$name.lef defines no macro $name" }

# Compare the abstract's pins with the pin file
set lef_pins {}
set misplaced {}
foreach mterm [$master getMTerms] {
    set port [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes $box
        }
    }
    dict set lef_pins $port [list [string tolower [$mterm getIoType]] [lsort -unique $layers] [$mterm getSigType]]
    if {$port in {VDD VSS}} continue
    if {[llength $boxes] != 1 || ![dict exists $csv_rows $port]} { lappend misplaced $port; continue }
    set box [lindex $boxes 0]
    lassign [dict get $csv_rows $port] layer x y width height
    set units 1000.0
    if {$layer ne [lindex $layers 0]
        || abs(([$box xMin] + [$box xMax]) / 2.0 / $units - $x) > 0.001 || abs(([$box yMin] + [$box yMax]) / 2.0 / $units - $y) > 0.001
        || abs([$box getDX] / $units - $width) > 0.001 || abs([$box getDY] / $units - $height) > 0.001} {
        lappend misplaced $port
    }
}
set lef_signal [lsort [lsearch -all -inline -not -regexp [dict keys $lef_pins] {^(VDD|VSS)$}]]
result [expr {$lef_signal eq $signal_pins}] "abstract has [llength $lef_signal] signal pins, the same names as the pin file"
result [expr {![llength $misplaced]}] "abstract's signal pins lie on the pin file's layer, centre and size[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $supply]} { result 0 "abstract has no $supply pin"; continue }
    lassign [dict get $lef_pins $supply] direction layers sigtype
    result [expr {$layers eq "M9" && $sigtype eq $type}] "abstract's $supply pin is $sigtype on [join $layers {, }]"
}
set blocked {}
foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
set missing [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { if {$layer in $blocked} continue; set layer }]
result [expr {![llength $missing]}] "abstract blocks M1 to M9[expr {[llength $missing] ? ", not [join $missing {, }]" : ""}]"
puts [format "read_views: abstract %.3f by %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

# Read the models and compare their pins
foreach mode $modes {
    foreach corner $corners {
        set model ${name}_${mode}_$corner
        set loaded [catch {read_liberty $views/$model.lib} message]
        result [expr {!$loaded}] "$model.lib reads with the kit's Liberty[expr {$loaded ? ": $message" : ""}]"
        if {$loaded} continue
        set cell [get_lib_cells $model/$name]
        set pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set pin_name [get_property $pin name]
            if {![regexp {\[} $pin_name] && [llength [get_lib_pins -quiet $model/$name/$pin_name\[*\]]]} continue
            lappend pins $pin_name
        }
        set pins [lsort -unique $pins]
        result [expr {$pins eq $signal_pins}] "$model.lib has [llength $pins] pins, the same names as the pin file"
    }
}

# Parse each model's tables
# Setup and hold are read at related and constrained transitions up to the limit, clock-to-output at the port's load.
set transition_limit 40.0
proc numbers {text} { lmap value [split [string map {\" "" \\ "" " " ""} $text] ,] { if {$value eq ""} continue; set value } }
proc parse_model {path} {
    set templates {}
    set arcs {}
    set pin ""
    set table ""
    foreach line [split [read_file $path] \n] {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} { set current $template; continue }
        if {[regexp {^\s*index_(\d)\s*\(\s*"([^"]*)"} $line -> axis values]} {
            dict set templates $current index_$axis [numbers $values]
            continue
        }
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
        if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set arc [dict create pin $pin related "" type "" early 0 tables {}]
            lappend arcs $arc
            continue
        }
        if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} { dict set arc related $related; lset arcs end $arc; continue }
        if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} { dict set arc type $type; lset arcs end $arc; continue }
        if {[regexp {^\s*sdf_cond\s*:} $line]} { dict set arc early 1; lset arcs end $arc; continue }
        if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\((\w+)\)} $line -> table template]} {
            set values ""
            continue
        }
        if {$table ne ""} {
            if {[regexp {values\s*\((.*)} $line -> rest]} { set line $rest }
            append values $line
            if {[string match {*);} [string trim $line]]} {
                set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { numbers $row }]
                dict lappend arc tables [list $table $template $rows]
                lset arcs end $arc
                set table ""
            }
        }
    }
    list $templates $arcs
}

# Worst value of a table where the first index is within the limit, at a given second index if one is named
proc table_extreme {templates template rows which {at ""}} {
    set first [dict get $templates $template index_1]
    set second [expr {[dict exists $templates $template index_2] ? [dict get $templates $template index_2] : {}}]
    set found {}
    foreach row $rows index $first {
        if {$index > $::transition_limit} continue
        if {![llength $second]} { lappend found [lindex $row 0]; continue }
        if {$at eq ""} {
            foreach value $row column $second { if {$column <= $::transition_limit} { lappend found $value } }
            continue
        }
        # Interpolate at the load, between the table's points around it
        set previous ""
        foreach value $row column $second {
            if {$column >= $at && $previous ne ""} {
                lassign $previous low_column low_value
                lappend found [expr {$low_value + ($value - $low_value) * ($at - $low_column) / ($column - $low_column)}]
                break
            }
            set previous [list $column $value]
        }
    }
    if {![llength $found]} { error "table $template has no point within the limit" }
    tcl::mathfunc::$which {*}$found
}

# Value of a table of one index, interpolated between its points
proc table_at {templates template values at} {
    set previous ""
    foreach index [dict get $templates $template index_1] value $values {
        if {$index == $at} { return $value }
        if {$index > $at && $previous ne ""} {
            lassign $previous low_index low_value
            return [expr {$low_value + ($value - $low_value) * ($at - $low_index) / ($index - $low_index)}]
        }
        set previous [list $index $value]
    }
    error "table $template does not reach $at"
}

# Check the model's port arcs against the budgets of the stand-alone constraints
# Input setup: S + input delay max <= period - setup uncertainty. Input hold: input delay min - H >= hold uncertainty.
# Output: clock-to-output max + output delay max <= period - setup uncertainty, and min + output delay min >= hold uncertainty.
# Through: input delay max + delay max + output delay max <= period - setup uncertainty, and the same sum of the
# minimum values >= hold uncertainty, for each pair of clocks of one period that have delays on the two ports.
# The port delays hold the budget plus the clock's mean register arrival at the corner. The delays of the model are
# scaled by the constraints' cell derates, as a top scales them, while its setup and hold arcs carry them already.
set arc_rows {}
set tree_paths {}
foreach mode $modes {
    foreach corner $corners {
        set model ${name}_${mode}_$corner
        lassign [parse_model $views/$model.lib] templates arcs
        set constraints [read_constraints $views/${name}_${mode}_$corner.sdc]
        set worst {}
        set unchecked {}
        set failing {}
        foreach port $signal_pins {
            set group [group_of $port]
            set found 0
            foreach arc $arcs {
                if {[dict get $arc pin] ne $port} continue
                set type [dict get $arc type]
                if {$type in {min_clock_tree_path max_clock_tree_path}} {
                    set first [lsearch -inline -index 0 [dict get $arc tables] cell_rise]
                    lassign $first table template rows
                    foreach slew $::latency_slews {
                        dict set tree_paths $mode $corner $port $slew $type [table_at $templates $template [lindex $rows 0] $slew]
                    }
                    continue
                }
                set related [dict get $arc related]
                set cell_tables [lsearch -all -inline -regexp [dict get $arc tables] {^cell_}]
                set load [port_load $constraints $port]
                if {$type in {setup_rising hold_rising}} {
                    set direction input
                    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                    set value [tcl::mathfunc::max {*}[lmap table [dict get $arc tables] {
                        table_extreme $templates [lindex $table 1] [lindex $table 2] max }]]
                } elseif {$type in {rising_edge combinational}} {
                    set direction [expr {$type eq "rising_edge" ? "output" : "through"}]
                    if {[dict get $arc early]} {
                        set side min
                        set value [tcl::mathfunc::min {*}[lmap table $cell_tables { table_extreme $templates [lindex $table 1] [lindex $table 2] min $load }]]
                        set value [expr {$value * [dict get $constraints derates early]}]
                    } else {
                        set side max
                        set value [tcl::mathfunc::max {*}[lmap table $cell_tables { table_extreme $templates [lindex $table 1] [lindex $table 2] max $load }]]
                        set value [expr {$value * [dict get $constraints derates late]}]
                    }
                } else {
                    continue
                }
                set found 1

                # Find the external delays with the clock that captures each
                # The timer pairs every two clocks of one period, so a port with delays on both clocks of the shift
                # mode meets the other clock's registers too.
                set budgets {}
                set clocks [dict get $constraints clocks]
                if {$direction eq "through"} {
                    foreach launch [dict keys $clocks] {
                        foreach capture [dict keys $clocks] {
                            if {[dict get $clocks $launch period] != [dict get $clocks $capture period]} continue
                            set before [port_delay $constraints input $side $related $launch]
                            set after [port_delay $constraints output $side $port $capture]
                            if {$before ne "" && $after ne ""} { lappend budgets $capture [expr {$before + $after}] "$launch to $capture" }
                        }
                    }
                } else {
                    foreach clock [dict keys $clocks] {
                        if {[dict get $clocks $clock period] != [dict get $clocks $related period]} continue
                        set external [port_delay $constraints $direction $side $port $clock]
                        if {$external eq ""} continue
                        if {$direction eq "input"} {
                            lappend budgets $related $external "$clock to $related"
                        } else {
                            lappend budgets $clock $external "$related to $clock"
                        }
                    }
                }
                if {![llength $budgets]} { lappend unchecked "$port ($type to $related, no delay on that clock)"; continue }
                foreach {clock external pair} $budgets {
                    set clock_entry [dict get $constraints clocks $clock]
                    set period [dict get $clock_entry period]
                    if {$side eq "max"} {
                        set slack [expr {$period - [dict get $clock_entry uncertaintysetup] - $value - $external}]
                    } elseif {$direction eq "input"} {
                        set slack [expr {$external - $value - [dict get $clock_entry uncertaintyhold]}]
                    } else {
                        set slack [expr {$value + $external - [dict get $clock_entry uncertaintyhold]}]
                    }
                    set key [list $group $direction $side]
                    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                        dict set worst $key [list $slack $value $external "$port, $pair"]
                    }
                    if {$slack < 0} { lappend failing [format "%s %s %s %.1f" $port $pair $side $slack] }
                }
            }
            if {!$found} { lappend unchecked "$port (no arc)" }
        }
        dict for {key entry} $worst {
            lassign $key group direction side
            lassign $entry slack value external port
            set arc_name [dict get {input,max setup input,min hold output,max {clock-to-output max} output,min {clock-to-output min}
                through,max {through max} through,min {through min}} $direction,$side]
            puts [format "read_views: %-5s %s %-10s %-19s %8.1f ps, external %8.1f ps, margin %7.1f ps (%s)" \
                $mode [string toupper $corner] $group $arc_name $value $external $slack $port]
            lappend arc_rows [list $mode $corner $group $arc_name $value $external $slack $port]
        }
        result [expr {![llength $failing]}] "$model.lib port arcs fit the budgets[expr {[llength $failing] ? ": [lrange $failing 0 9]" : ""}]"
        puts "read_views: $mode [string toupper $corner] ports without a checked arc: [llength $unchecked]"
        foreach entry $unchecked { puts "read_views:   $entry" }
    }
}

# Compare the models' clock tree paths with the arrivals from the clock pins
# A tree path runs from the pin to the earliest sink or to the latest one, banks included, without derates.
set latency_tolerance 1.0
foreach corner $corners {
    set path $work/latency_$corner.tsv
    if {![file exists $path]} { result 0 "no clock arrivals from the pins at $corner in $path"; continue }
    set sinks {}
    foreach line [split [string trim [read_file $path]] \n] {
        if {[llength [split $line \t]] != 7} { result 0 "unparsed line in $path: $line"; continue }
        lassign [split $line \t] clock slew kind count earliest mean latest
        dict set sinks $clock $slew $kind [list $count $earliest $mean $latest]
    }
    dict for {clock by_slew} $sinks {
        dict for {slew kinds} $by_slew {
            set earliest [tcl::mathfunc::min {*}[lmap {kind entry} $kinds { lindex $entry 1 }]]
            set latest [tcl::mathfunc::max {*}[lmap {kind entry} $kinds { lindex $entry 3 }]]
            if {$slew eq "driven"} {
                set text [format "read_views: %s %-8s behind the constraints' driving cell:" [string toupper $corner] $clock]
            } else {
                set text [format "read_views: %s %-8s from its pin at %2s ps:" [string toupper $corner] $clock $slew]
            }
            dict for {kind entry} $kinds {
                lassign $entry count kind_earliest mean kind_latest
                append text [format " %d %ss %.1f to %.1f ps (mean %.1f)" $count $kind $kind_earliest $kind_latest $mean]
            }
            puts $text
            if {$slew ni $latency_slews} continue
            foreach mode $modes {
                if {![dict exists $tree_paths $mode $corner $clock $slew]} { result 0 "${name}_${mode}_$corner.lib has no clock tree path on $clock"; continue }
                set model_min [dict get $tree_paths $mode $corner $clock $slew min_clock_tree_path]
                set model_max [dict get $tree_paths $mode $corner $clock $slew max_clock_tree_path]
                result [expr {abs($model_min - $earliest) <= $latency_tolerance && abs($model_max - $latest) <= $latency_tolerance}] \
                    [format "%s %s tree path at %s ps slew: model %.1f to %.1f ps, netlist %.1f to %.1f ps, within %.0f ps" \
                        ${name}_${mode}_$corner $clock $slew $model_min $model_max $earliest $latest $latency_tolerance]
            }
        }
    }
}

# Compare each slow model in the small top with the netlist and parasitics behind the same cells
# The model's setup and hold arcs carry the block's derates, while its delays take the top's, so only a top with the
# block's derates can agree with the netlist. The nominal top is reported and not judged.
# The tolerance allows for the model's input pins, which the top's cells drive as bare capacitances (3 ps on the
# slow clock), and for its tables, which are interpolated between their index points.
set top_tolerance 5.0
foreach mode $modes {
    set tops {}
    foreach source {model flat} {
        set path $work/top_${mode}_$source.tsv
        if {![file exists $path]} { result 0 "no timing of the $mode $source in the top in $path"; continue }
        foreach line [split [string trim [read_file $path]] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                driver { dict set tops $source driver [lindex $fields 1] [lrange $fields 2 end] }
                registers { dict set tops $source registers [lindex $fields 1] [lrange $fields 2 end] }
                nominal - derated {
                    if {[llength $fields] != 6} { result 0 "unparsed line in $path: $line"; continue }
                    lassign $fields derates port side required arrival slack
                    dict set tops $source $derates $port $side [list $required $arrival $slack]
                }
                default { result 0 "unparsed line in $path: $line" }
            }
        }
    }
    if {[dict size $tops] != 2} continue
    foreach {port direction clock} [dict get $top_paths $mode] {
        foreach side {max min} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            foreach derates {nominal derated} {
                if {![dict exists $tops model $derates $port $side] || ![dict exists $tops flat $derates $port $side]} {
                    result 0 "$mode $derates $check of $port missing in the top's timing"
                    continue
                }
                set model_slack [lindex [dict get $tops model $derates $port $side] 2]
                set flat_slack [lindex [dict get $tops flat $derates $port $side] 2]
                set text [format "%s %s %s %s %s slack in the top: model %.1f ps, netlist %.1f ps" \
                    ${name}_${mode}_ss $port $direction $check $derates $model_slack $flat_slack]
                if {$derates eq "derated"} {
                    result [expr {abs($model_slack - $flat_slack) <= $top_tolerance}] [format "%s, within %.0f ps" $text $top_tolerance]
                } else {
                    puts [format "read_views: %s, %+.1f ps" $text [expr {$model_slack - $flat_slack}]]
                }
            }
        }
    }
    foreach clock [dict keys [dict get $tops flat driver]] {
        lassign [dict get $tops flat driver $clock] early late
        lassign [dict get $tops flat registers $clock] earliest mean latest
        puts [format "read_views: %s SS %-8s behind a %s in the top: cell %.1f to %.1f ps, registers %.1f to %.1f ps (mean %.1f)" \
            $mode $clock $top_driver $early $late $earliest $latest $mean]
    }
}

# Compare the stand-alone constraints with the flow's own timing
foreach mode $modes {
    foreach corner $corners {
        set tables {}
        foreach source {flow views} {
            set path $work/${mode}_${corner}_$source.tsv
            if {![file exists $path]} { result 0 "$mode $corner: no $source timing in $path"; continue }
            foreach line [split [string trim [read_file $path]] \n] {
                lassign [split $line \t] group side slack
                dict set tables $source $group $side $slack
            }
        }
        if {[dict size $tables] != 2} continue
        foreach side {max min} {
            set flow [dict get $tables flow all $side]
            set standalone [dict get $tables views all $side]
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set agree [expr {[string is double -strict $flow] && [string is double -strict $standalone] && abs($flow - $standalone) <= $tolerance}]
            result $agree [format "%s %s worst %s: flow %s ps, stand-alone %s ps, within %.0f ps" $mode $corner $check $flow $standalone $tolerance]
            # A port group may read more pessimistic stand-alone, never more optimistic
            set optimistic {}
            dict for {group patterns} $port_groups {
                set flow_group [dict get $tables flow $group $side]
                set view_group [dict get $tables views $group $side]
                puts "read_views: $mode $corner $check $group flow $flow_group stand-alone $view_group"
                if {$flow_group eq "none" && $view_group eq "none"} continue
                if {$flow_group eq "none" || $view_group eq "none" || $view_group > $flow_group + $tolerance} {
                    lappend optimistic "$group ($flow_group, $view_group)"
                }
            }
            result [expr {![llength $optimistic]}] "$mode $corner port $check: no group reads better stand-alone than in the flow[expr {[llength $optimistic] ? ": $optimistic" : ""}]"
        }
    }
}

set channel [open $work/arcs.tsv w]
foreach row $arc_rows { puts $channel [join $row \t] }
close $channel
puts "check: $passes passed, $failures failed"
if {$failures} { exit 1 }
