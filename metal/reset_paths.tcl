# Paths from rst_fab_n in one mode

source flow/corners.tcl
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $::env(PATHS_MODE)]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PATHS_SPEF)
}

# Report the worst setup end at the slow corner and hold end at the fast one, and the five worst of each
foreach {kind delay corner} {setup max slow hold min fast} {
    puts "paths: $::env(PATHS_MODE) $kind from rst_fab_n at the $corner corner"
    report_checks -from [get_ports rst_fab_n] -path_delay $delay -scene $corner -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack -format summary -digits 1
    report_checks -from [get_ports rst_fab_n] -path_delay $delay -scene $corner -digits 1 -fields {fanout}
}
