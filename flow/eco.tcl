# Routed hold repair
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_1_fill $timing_corners
keep_spares_out

# Time every mode on extracted wires
define_modes
set_layer_parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_1_fill.spef
read_spef $build_dir/6_1_fill.spef
read_mode_constraints
set failures [timing_failures $report_dir/6_1_fill_timing.txt $eco_hold_margin]
puts "Before the ECO: [format_failures $failures]"

# Repair what fails, and hold ends under the sign-off margin
# The fill comes out for the repair and goes back after it, and each round
# routes its changes and extracts them again.
set spef $build_dir/6_1_fill.spef
if {[tcl::mathop::+ {*}[dict values $failures]] == 0} {
    puts "ECO: nothing fails in the [llength [timing_scenes]] scenes and no hold end is under $eco_hold_margin ps"
} else {
    remove_fillers
    if {![run_hook routed_repair $eco_hold_margin 1]} {
        error "the ECO needs the routed repair hook"
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supplies 1
    drt::check_drc -output_file $report_dir/6_2_routed_eco_drc.rpt
    set violations [route_violations $report_dir/6_2_routed_eco_drc.rpt]
    if {$violations > 0} {
        error "the ECO left $violations routing violations"
    }
    set spef $build_dir/6_2_routed_eco.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
    set failures [timing_failures $report_dir/6_2_routed_eco_timing.txt $eco_hold_margin]
    puts "After the ECO: [format_failures $failures]"
}
if {$spef ne "$build_dir/6_2_routed_eco.spef"} {
    file copy -force $spef $build_dir/6_2_routed_eco.spef
}
report_scenes $report_dir/6_2_routed_eco_scenes.txt
save_stage 6_2_routed_eco
