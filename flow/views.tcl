# Physical views and netlists of the routed block

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views
source flow/views_corner.tcl
read_db $::env(RESULT_DIR)/final.odb

# Write the abstract
# Every metal in use is blocked over the whole block, so only the pins are open to a top's router.
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# Write the netlists, with and without the supply connections
write_verilog $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# Copy the parasitics once a corner, with the corner named in the header
# The kit has one set of extraction rules, so every copy holds the same parasitics.
foreach corner {SS FF} {
    set source [open $::env(RESULT_DIR)/final.spef]
    set copy [open $views/${name}_[string tolower $corner].spef w]
    set named 0
    while {[gets $source line] >= 0} {
        puts $copy $line
        if {!$named && [string match {\*DESIGN_FLOW *} $line]} {
            puts $copy "// Corner $corner. The kit has one set of extraction rules, so the SS and FF files hold the same parasitics."
            set named 1
        }
    }
    close $source
    close $copy
    if {!$named} { error "final.spef has no *DESIGN_FLOW line to name the corner after" }
}
puts "views: [lsort [glob -tails -directory $views $name.lef $name.v ${name}_pg.v ${name}_*.spef]]"
