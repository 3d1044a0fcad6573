# Delays of the final layout for netlist simulation
source [file join [file dirname [info script]] .. flow settings.tcl]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

set sdf_file $::env(SDF_FILE)
set tag $::env(SDF_CORNER)
set corner [string tolower $tag]

# Load one corner with the extracted wires
load_stage $final_stage [list $corner $tag]
set_layer_parasitics
read_spef $build_dir/$final_stage.spef

# Drive and load the ports as the constraints do, but read no mode.
# Case analysis and the disabled idle gate arcs of a mode would leave out
# the arcs that the other rate uses.
source [file join [file dirname $::env(SDC_FILE)] common.tcl]

# Write every arc with a typical value
# The timer leaves the set and reset arcs of the reset synchronizers
# unused, and they would hold 0 without -compute_unused_arcs.
file mkdir [file dirname $sdf_file]
write_sdf -include_typ -compute_unused_arcs -digits 4 $sdf_file
puts "Wrote $sdf_file at the $tag corner"
