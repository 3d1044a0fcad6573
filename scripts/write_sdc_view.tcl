# Constraints view of the final layout in one mode
source [file join [file dirname [info script]] .. flow settings.tcl]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

set view_dir $::env(VIEW_DIR)
set mode [main_mode]
file mkdir $view_dir

load_stage $final_stage
set_layer_parasitics
read_spef $build_dir/$final_stage.spef

# Read the mode as the timer holds it on the built trees
# The port budgets come out as numbers against a register's clock pin, so
# the view needs none of the procedures that the constraints source.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set view_file $view_dir/${design_top}_$mode.sdc
write_sdc $view_file

# Refuse a view that still sources a file or calls a procedure
set stream [open $view_file]
set text [read $stream]
close $stream
set found [regexp -all -line -inline {^\s*(source|at_mean_arrival|mean_clock_arrival)\M.*$} $text]
if {[llength $found] > 0} {
    error "$view_file still holds: [lindex $found 0]"
}
puts "Wrote $view_file"
