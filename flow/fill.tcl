# Fill
source [file join [file dirname [info script]] settings.tcl]

load_stage 5_2_detail_route $timing_corners
keep_spares_out

# Fill the rows around the cells and taps
filler_placement $fill_cells
check_placement -verbose
puts "check_placement is clean"
global_connect
check_supplies 1

# Check the routing with the fill in place
drt::check_drc -output_file $report_dir/6_1_fill_drc.rpt
set violations [route_violations $report_dir/6_1_fill_drc.rpt]
puts "The filled layout has $violations routing violations"
if {$violations > 0} {
    error "the filled layout has $violations routing violations"
}
save_stage 6_1_fill
