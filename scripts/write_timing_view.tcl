# Timing view of the final layout in one mode at one corner
source [file join [file dirname [info script]] .. flow settings.tcl]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
set tag $::env(VIEW_CORNER)
set mode [main_mode]
file mkdir $view_dir $work_dir

# Load one corner only
# With several corners in the session every view would take the slow
# clock-to-output, which hides hold at the top.
set corner [string tolower $tag]
load_stage $final_stage [list $corner $tag]
set_layer_parasitics
read_spef $build_dir/$final_stage.spef

# Copy the constraints without the input drivers
# A driver on the clock ports would be counted into every arc of the view.
set sdc_dir [file dirname $::env(SDC_FILE)]
set copy_dir $work_dir/constraints_${mode}_$corner
file mkdir $copy_dir
set dropped 0
foreach file [glob -directory $sdc_dir *.sdc *.tcl] {
    set input [open $file]
    set output [open [file join $copy_dir [file tail $file]] w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}
if {$dropped == 0} {
    error "no set_driving_cell line found in $sdc_dir"
}
puts "Dropped $dropped set_driving_cell lines in $copy_dir"

set ::clock_tree_built 1
read_constraints [file join $copy_dir [file tail $::env(SDC_FILE)]]
set_propagated_clock [all_clocks]

# Write the view with the mode in its name
set name ${design_top}_${mode}_$tag
set view_file $view_dir/$name.lib
write_timing_model -scene [scene_name $mode $corner] -library_name $name -cell_name $design_top $view_file
puts "Wrote $view_file"
