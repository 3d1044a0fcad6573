# Global routing
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_2_scan_order $timing_corners
keep_spares_out
define_modes
set_layer_parasitics
estimate_parasitics -placement
read_mode_constraints

# Route on the adjusted capacity
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes $report_dir/5_1_global_route_before_repair.txt

# Repair timing on the routed wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if {![run_hook repair_hold $route_hold_margin]} {
    repair_timing -hold -hold_margin $route_hold_margin
}
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies 1

# Check the antenna rules
# The kit has no antenna rules and no diode cell, so a violation here
# would mean a changed technology LEF.
set antennas [check_antennas -report_file $report_dir/5_1_antennas.rpt]
if {$antennas > 0} {
    error "$antennas antenna violations, and the kit has no diode to repair them"
}
puts "check_antennas finds no violation"

estimate_parasitics -global_routing
report_clock_trees $report_dir/5_1_global_route_clocks.txt
report_scenes $report_dir/5_1_global_route_timing.txt
report_design_area
save_stage 5_1_global_route
