# Metal-only change: route the changed nets alone
source [file join [file dirname [info script]] settings.tcl]

set connected_def $::env(ECO_CONNECTED_DEF)
set routed_def $::env(ECO_ROUTED_DEF)
set eco_layers $::env(ECO_LAYERS)
set work_dir [file dirname $routed_def]

# Read the layout from its DEF
read_libraries
read_def $connected_def
set block [ord::get_db_block]

# Find the nets to route
set routed {}
foreach name $::env(ECO_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "$connected_def has no net $name"
    }
    lappend routed $net
}
puts "[llength $routed] nets to route: $::env(ECO_NETS)"

# Turn the wire of a net into special wires of a net, shape by shape
# Segments and vias keep their shapes; a box with odd sides both ways grows
# by one unit, because a special segment needs one even side.
proc hold_wire {net target} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $target ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    set count 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
            set x1 [$shape xMin]
            set y1 [$shape yMin]
            set x2 [$shape xMax]
            set y2 [$shape yMax]
            if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
                incr x2
            }
            odb::dbSBox_create $swire [$shape getTechLayer] $x1 $y1 $x2 $y2 STRIPE
        }
        incr count
    }
    odb::delete_dbWireShapeItr $shapes
    odb::delete_dbShape $shape
    odb::dbWire_destroy $wire
    return $count
}

# Hold every other net as a special net, which the router neither moves
# nor routes again
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0 || [$net getWire] eq "NULL"} {
        continue
    }
    incr held_shapes [hold_wire $net $net]
    $net setSpecial
    incr held
}
puts "Held $held nets with $held_shapes shapes as special wires"

# Route the changed nets on the ECO layers alone
# The seed of the router's choices comes from the caller, which tries
# another one if the router moved a wire that the change must keep.
set bottom_layer [lindex $eco_layers 0]
set top_layer [lindex $eco_layers end]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -no_timing -verbose 1 \
    -first_nets $::env(ECO_NETS) -or_seed $::env(ECO_SEED) -output_drc $work_dir/[file rootname [file tail $routed_def]]_drc.rpt
write_def $routed_def
puts "Wrote $routed_def"
