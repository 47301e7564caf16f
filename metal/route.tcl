# Metal-only change: routing of the changed nets alone

source flow/libraries.tcl
set out $::env(METAL_RESULT_DIR)

# Read the cut layout from DEF
# Every wire that stays becomes a special wire of its own net, shape for shape, so that the router sees it as fixed
# and cannot move it. The router otherwise rips up neighbours of the new wires.
read_def $out/metal_cut.def
set block [ord::get_db_block]
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal: $held nets held as $shapes fixed shapes"

# Route what is left
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open [$net getName] }
}
puts "metal: routing [llength $open] nets: [join $open { }]"
set_routing_layers -signal $::env(METAL_BOTTOM_LAYER)-$::env(METAL_TOP_LAYER)
global_route -verbose
detailed_route -output_drc $out/metal_route_drc.rpt -bottom_routing_layer $::env(METAL_BOTTOM_LAYER) \
    -top_routing_layer $::env(METAL_TOP_LAYER) -verbose 1
write_def $out/metal_routed.def
