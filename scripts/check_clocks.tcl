# Clock tree checks at the slow and fast corners

source flow/corners.tcl
set checked $::env(CHECK_DB)
read_db $checked
puts "check: $checked"
set faults 0
proc fault {text} {
    puts "check: FAIL $text"
    incr ::faults
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(CHECK_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

# Read a rising clock arrival, midway between early and late
proc clock_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

# Report insertion delay and skew at the registers
# Clock gates and banks are no registers here. Skew is the spread of the registers' arrivals.
set limits [dict create clk_core $::env(CHECK_MAX_SKEW) clk_fab $::env(CHECK_MAX_SKEW)]
set means {}
foreach clock {clk_core clk_fab} {
    foreach corner {slow fast} {
        set times {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] eq $::env(BANK_MACRO)} continue
            if {[string match *u_icg* [get_full_name $pin]]} continue
            set time [clock_arrival $pin $corner $clock]
            if {$time eq ""} { fault "[get_full_name $pin] has no $clock arrival at the $corner corner"; continue }
            lappend times $time
        }
        if {![llength $times]} { fault "$clock reaches no register"; continue }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        dict set means $clock $corner $mean
        puts [format "check: %-8s %-4s %5d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" \
            $clock $corner [llength $times] $mean $low $high [expr {$high - $low}]]
        if {$high - $low > [dict get $limits $clock]} {
            fault [format "%s skew at the %s corner is %.1f ps, over %s" $clock $corner [expr {$high - $low}] [dict get $limits $clock]]
        }
    }
}

# Report each bank's clock against the registers
# The banks must be clocked 40 to 80 ps ahead of the mean register at the slow corner, and at least 20 ps ahead
# at the fast one, where the whole tree runs about twice as fast.
for {set index 0} {$index < $::env(BANK_COUNT)} {incr index} {
    set pin [get_pins -quiet u_bank$index.u_ram/clk]
    if {$pin eq ""} { fault "bank $index has no clock pin"; continue }
    set offsets {}
    foreach corner {slow fast} {
        set time [clock_arrival $pin $corner clk_core]
        if {$time eq ""} { fault "bank $index has no clk_core arrival at the $corner corner"; continue }
        dict set offsets $corner [expr {[dict get $means clk_core $corner] - $time}]
        puts [format "check: bank %d %-4s clock pin at %.1f ps, %.1f ps ahead of the registers" \
            $index $corner $time [dict get $offsets $corner]]
    }
    if {[dict exists $offsets slow] && ([dict get $offsets slow] < 40 || [dict get $offsets slow] > 80)} {
        fault [format "bank %d is clocked %.1f ps ahead at the slow corner, outside 40 to 80 ps" $index [dict get $offsets slow]]
    }
    if {[dict exists $offsets fast] && [dict get $offsets fast] < 20} {
        fault [format "bank %d is clocked %.1f ps ahead at the fast corner, under 20 ps" $index [dict get $offsets fast]]
    }
}


if {$faults} {
    puts "check: $faults faults"
    exit 1
}
puts "check: clock trees clean"
