# Timing model of the routed block in one mode at one corner

set mode $::env(VIEW_MODE)
if {$mode ni {func shift}} { error "VIEW_MODE is $mode, not func or shift" }
set corner [string tolower $::env(VIEW_CORNER)]
set name $::env(DESIGN_NAME)
set model $::env(VIEWS_DIR)/${name}_${mode}_$corner.lib
source flow/views_corner.tcl
read_db $::env(RESULT_DIR)/final.odb
read_spef $::env(RESULT_DIR)/final.spef

# Read the mode's constraints at this corner without the input drivers
# A driving cell on the clock port would be counted into every arc of the model.
set channel [open $::env(VIEWS_DIR)/${name}_${mode}_$corner.sdc]
set constraints [read $channel]
close $channel
set kept [lsearch -all -inline -not -regexp [split $constraints \n] {^\s*set_driving_cell\s}]
set undriven $::env(VIEWS_WORK)/${name}_${mode}_${corner}_model.sdc
file mkdir $::env(VIEWS_WORK)
set channel [open $undriven w]
puts $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $undriven
read_spef $::env(RESULT_DIR)/final.spef

# Write the model
# The writer puts the constraints' derates into the setup and hold arcs only. Delays and clock tree paths stay
# nominal, so that a top derates them with its own cells.
write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name $model

# Add the leakage of the whole block, which the model does not carry
# Leakage depends on no activity, so the design's default activity serves.
lassign [sta::design_power [sta::cmd_corner]] internal switching leakage total
set picowatts [format %.1f [expr {$leakage * 1e12}]]
set channel [open $model]
set text [read $channel]
close $channel
if {![regexp {leakage_power_unit : 1pW;} $text]} { error "the model's leakage unit is not 1pW" }
set cell "cell (\"$name\") \{\n"
set at [string first $cell $text]
if {$at < 0} { error "no cell $name in $model" }
set at [expr {$at + [string length $cell]}]
set text "[string range $text 0 $at-1]    cell_leakage_power : $picowatts;\n[string range $text $at end]"
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts [format "views_model: %s, leakage %.3f mW" $model [expr {$leakage * 1e3}]]
