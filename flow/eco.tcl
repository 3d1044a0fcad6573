# Routed ECO
source [file join [file dirname [info script]] settings.tcl]

# The routed layout comes from the fill stage of the flow, or from the
# functional ECO of a released layout (ECO_FROM).
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_1_fill"}]
load_stage $from $timing_corners

# Time every mode on extracted wires
define_modes
set_layer_parasitics
set spef $build_dir/$from.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
read_mode_constraints
set failures [timing_failures $report_dir/${from}_timing.txt $eco_hold_margin]
puts "Before the ECO: [format_failures $failures]"

# Repair only what fails, and hold ends under the margin
# The fill comes out for the repair and goes back after it, and each round
# routes its changes and extracts them again.
if {[tcl::mathop::+ {*}[dict values $failures]] == 0} {
    puts "ECO: nothing fails in the [llength [timing_scenes]] scenes and no hold end is under $eco_hold_margin ps, the layout is unchanged"
} else {
    remove_fillers
    # After a functional ECO every cell of the released layout stays where
    # it is (ECO_LOCK_CELLS), so that the repair only adds and places buffers.
    set locked {}
    if {[info exists ::env(ECO_LOCK_CELLS)] && $::env(ECO_LOCK_CELLS)} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![$inst isFixed]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "ECO: [llength $locked] cells locked"
    }
    if {![run_hook routed_repair $eco_hold_margin 1]} {
        error "the ECO needs the routed repair hook"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_supplies 1
    drt::check_drc -output_file $report_dir/6_final_drc.rpt
    set violations [route_violations $report_dir/6_final_drc.rpt]
    if {$violations > 0} {
        error "the ECO left $violations routing violations"
    }
    set spef $build_dir/6_final.spef
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
    set failures [timing_failures $report_dir/6_final_eco_timing.txt]
    puts "After the ECO: [format_failures $failures]"
}

# Write the final layout, netlist and parasitics
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v
if {$spef ne "$build_dir/6_final.spef"} {
    file copy -force $spef $build_dir/6_final.spef
}
report_clock_trees $report_dir/6_final_clocks.txt
report_scenes $report_dir/6_final_timing.txt
report_design_area
if {[tcl::mathop::+ {*}[dict values $failures]] > 0} {
    error "the final layout still fails: [format_failures $failures]"
}
