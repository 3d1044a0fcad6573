# Detailed routing
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_1_global_route $timing_corners
keep_spares_out
define_modes
set_layer_parasitics
estimate_parasitics -global_routing
read_mode_constraints

# Route on the global guides
set options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/5_2_route_drc.rpt -verbose 1]
if {![run_hook detailed_route $options]} {
    detailed_route {*}$options
}
set violations [route_violations $report_dir/5_2_route_drc.rpt]
puts "Detailed routing left $violations violations"

# Save before extraction, which drops the router's patches
save_stage 5_2_detail_route

# Time on extracted wires
# Hold is repaired to the sign-off margin in the routed ECO.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_2_detail_route.spef
read_spef $build_dir/5_2_detail_route.spef

# Check the routing and report
set antennas [check_antennas -report_file $report_dir/5_2_antennas.rpt]
puts "check_antennas finds $antennas violations"
report_clock_trees $report_dir/5_2_detail_route_clocks.txt
report_scenes $report_dir/5_2_detail_route_timing.txt
if {$violations > 0 || $antennas > 0} {
    error "routing is not clean: $violations violations, $antennas antenna violations"
}
