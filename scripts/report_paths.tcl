# Worst paths of one mode for the run record

source flow/corners.tcl
read_db $::env(RESULT_DIR)/final.odb
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $::env(REPORT_MODE)]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULT_DIR)/final.spef
}

# Report the five worst setup ends at the slow corner and hold ends at the fast one, one path an end
foreach {kind delay corner} {setup max slow hold min fast} {
    puts "paths: $::env(REPORT_MODE) $kind at the $corner corner"
    report_checks -path_delay $delay -scene $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -format summary -digits 1
    report_checks -path_delay $delay -scene $corner -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
        -digits 1 -fields {fanout}
}

# Report the five worst clock gate enables at the slow corner
set enables [get_pins -quiet *u_icg/ENA]
puts "paths: $::env(REPORT_MODE) clock gate enables at the slow corner, [llength $enables] gates"
if {[llength $enables]} {
    report_checks -path_delay max -scene slow -to $enables -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack -format summary -digits 1
}
