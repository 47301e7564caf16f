# Read-back of the hand-off views

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)/readback
file mkdir $work
set step [expr {[info exists ::env(READ_VIEWS_STEP)] ? $::env(READ_VIEWS_STEP) : "check"}]

# Port groups of the budgets
set port_groups {
    stream_in  {s_axis_tdata[*] s_axis_tid[*] s_axis_tlast s_axis_tvalid m_axis_tready}
    stream_out {s_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tvalid}
    ahb_in     {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fab_n}
    ahb_out    {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}
    scan_in    {scan_in[*]}
    scan_out   {scan_out[*]}
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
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

if {$step ne "check"} { error "READ_VIEWS_STEP is $step, not timing or check" }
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

# Check that every view is there
set corners {ss tt ff}
set expected [list $name.gds $name.lef $name.v ${name}_pg.v ${name}_ss.spef ${name}_ff.spef ${name}_pins.csv]
foreach corner $corners {
    lappend expected ${name}_$corner.lib ${name}_func_$corner.sdc ${name}_shift_$corner.sdc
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
foreach {all direction range port} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $netlist] {
    if {$port ni $netlist_ports} continue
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

# Load the abstract and the three models with the kit's views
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
foreach corner $corners {
    set loaded [catch {read_liberty $views/${name}_$corner.lib} message]
    result [expr {!$loaded}] "${name}_$corner.lib reads with the kit's Liberty[expr {$loaded ? ": $message" : ""}]"
    if {$loaded} continue
    set cell [get_lib_cells ${name}_$corner/$name]
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set pin_name [get_property $pin name]
        if {![regexp {\[} $pin_name] && [llength [get_lib_pins -quiet ${name}_$corner/$name/$pin_name\[*\]]]} continue
        lappend pins $pin_name
    }
    set pins [lsort -unique $pins]
    result [expr {$pins eq $signal_pins}] "${name}_$corner.lib has [llength $pins] pins, the same names as the pin file"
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

# Read the clocks, loads and port delays of a stand-alone SDC without a design
proc read_constraints {path} {
    set reader [interp create -safe]
    set ::found [dict create clocks {} delays {} loads {}]
    foreach kind {ports clocks pins lib_cells} { $reader eval [list proc get_$kind {args} {lindex $args end}] }
    $reader eval { proc all_outputs {} { return * }; proc all_inputs {} { return * }; proc all_clocks {} { return * } }
    $reader alias create_clock ::record_clock
    $reader alias set_clock_uncertainty ::record_uncertainty
    $reader alias set_input_delay ::record_delay input
    $reader alias set_output_delay ::record_delay output
    $reader alias set_load ::record_load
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

# Look up the delay or load that the last matching line gives a port
proc port_delay {constraints direction side port} {
    set match ""
    foreach entry [dict get $constraints delays] {
        lassign $entry kind entry_side clock value patterns
        if {$kind eq $direction && $entry_side eq $side && [port_matches $port $patterns]} { set match [list $clock $value] }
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

# Check the model's port arcs against the budgets of the stand-alone constraints
# Input setup: S + input delay max <= period - setup uncertainty. Input hold: input delay min - H >= hold uncertainty.
# Output: clock-to-output max + output delay max <= period - setup uncertainty, and min + output delay min >= hold uncertainty.
# The port delays hold the budget plus the clock's mean register arrival at the corner.
set arc_rows {}
foreach corner $corners {
    lassign [parse_model $views/${name}_$corner.lib] templates arcs
    set constraints [read_constraints $views/${name}_func_$corner.sdc]
    set worst {}
    set insertion {}
    set unchecked {}
    set failing {}
    foreach port $signal_pins {
        set group [group_of $port]
        set kinds {}
        set found 0
        foreach arc $arcs {
            if {[dict get $arc pin] ne $port} continue
            set type [dict get $arc type]
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                set first [lindex [dict get $arc tables] 0]
                dict set insertion $port $type [lindex $first 2 0 0]
            }
            set clock [dict get $arc related]
            if {$type in {setup_rising hold_rising}} {
                set direction input
                set side [expr {$type eq "setup_rising" ? "max" : "min"}]
                set value [tcl::mathfunc::max {*}[lmap table [dict get $arc tables] {
                    table_extreme $templates [lindex $table 1] [lindex $table 2] max }]]
            } elseif {$type eq "rising_edge"} {
                set direction output
                set load [port_load $constraints $port]
                set cell_tables [lsearch -all -inline -regexp [dict get $arc tables] {^cell_}]
                if {[dict get $arc early]} {
                    set side min
                    set value [tcl::mathfunc::min {*}[lmap table $cell_tables { table_extreme $templates [lindex $table 1] [lindex $table 2] min $load }]]
                } else {
                    set side max
                    set value [tcl::mathfunc::max {*}[lmap table $cell_tables { table_extreme $templates [lindex $table 1] [lindex $table 2] max $load }]]
                }
            } else {
                continue
            }
            set found 1
            set delay [port_delay $constraints $direction $side $port]
            if {![llength $delay] || [lindex $delay 0] ne $clock} { lappend unchecked "$port ($type to $clock, no delay on that clock)"; continue }
            set external [lindex $delay 1]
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
            lappend kinds $side
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $value $external $port]
            }
            if {$slack < 0} { lappend failing [format "%s %s %.1f" $port $side $slack] }
        }
        if {!$found} { lappend unchecked "$port (no arc)" }
    }
    dict for {port paths} $insertion {
        puts [format "read_views: %s %s clock tree path %.1f to %.1f ps at a sharp edge" [string toupper $corner] $port \
            [dict get $paths min_clock_tree_path] [dict get $paths max_clock_tree_path]]
    }
    dict for {key entry} $worst {
        lassign $key group direction side
        lassign $entry slack value external port
        set arc_name [expr {$direction eq "input" ? ($side eq "max" ? "setup" : "hold") : ($side eq "max" ? "clock-to-output max" : "clock-to-output min")}]
        puts [format "read_views: %s %-10s %-19s %8.1f ps, external %8.1f ps, margin %7.1f ps (%s)" \
            [string toupper $corner] $group $arc_name $value $external $slack $port]
        lappend arc_rows [list $corner $group $arc_name $value $external $slack $port]
    }
    result [expr {![llength $failing]}] "${name}_$corner.lib port arcs fit the budgets[expr {[llength $failing] ? ": [lrange $failing 0 9]" : ""}]"
    puts "read_views: [string toupper $corner] ports without a checked arc: [llength $unchecked]"
    foreach entry $unchecked { puts "read_views:   $entry" }
}

# Compare the stand-alone constraints with the flow's own timing
foreach mode {func shift} {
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
