# Final layout
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_2_detail_route $timing_corners

# Fill the rows around the cells and taps
filler_placement $fill_cells
check_placement -verbose
puts "check_placement is clean"
global_connect
check_supplies 1

# Check the routing with the fill in place
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set violations [route_violations $report_dir/6_final_drc.rpt]
puts "The final layout has $violations routing violations"

# Write the layout and the netlist without the cells that hold no logic
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v
puts "Wrote $build_dir/6_final.v"

# Time every mode on extracted wires
define_modes
set_layer_parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
read_mode_constraints
report_clock_trees $report_dir/6_final_clocks.txt
report_scenes $report_dir/6_final_timing.txt
report_design_area

if {$violations > 0} {
    error "the final layout has $violations routing violations"
}
