# PRS engine scan flop swap

source flow/libraries.tcl
read_db $::env(RESULT_DIR)/floorplan.odb

# Swap every flop for its scan twin
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, and QN only, so functional data keep their polarity.
# odb swaps only masters of one pin set, so each flop is made anew under its own name and pins.
# The scan inputs stay open until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} continue
    set twin [$db findMaster SDFH${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: no scan twin for [$master getName]" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# Check that no other register is left
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        error "scan swap: [$inst getName] is a [$master getName], which has no scan twin"
    }
}
puts "scan swap: $swapped flops now scan flops"

# Save
global_connect
write_db $::env(RESULT_DIR)/scan_swap.odb
write_def $::env(RESULT_DIR)/scan_swap.def
