# Metal-only change: the routed layout and its reports
source [file join [file dirname [info script]] settings.tcl]

set stage $::env(ECO_STAGE)
set eco_def $::env(ECO_DEF)
set used_spares $::env(ECO_SPARES)

# Read the spliced layout
read_libraries $timing_corners
read_def $eco_def
define_modes
set_layer_parasitics
set block [ord::get_db_block]

# Check the routing
drt::check_drc -output_file $report_dir/${stage}_drc.rpt
set violations [route_violations $report_dir/${stage}_drc.rpt]
puts "The changed layout has $violations routing violations"
set antennas [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
puts "check_antennas finds $antennas violations"
check_placement -verbose
check_supplies 1

# Time every scene on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
read_spef $build_dir/$stage.spef
read_mode_constraints
set failures [timing_failures $report_dir/${stage}_eco_timing.txt $eco_hold_margin]
puts "Changed layout: [format_failures $failures]"

# Report the worst paths through the used spares
set out [open $report_dir/${stage}_spare_paths.txt w]
set outputs {}
foreach name $used_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the layout has no instance $name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
}
foreach scene [timing_scenes] {
    foreach side {max min} {
        tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -through $outputs \
            -group_path_count 3 -format full -digits 1 -fields {fanout}]
        puts $out "Scene $scene, [expr {$side eq "max" ? "setup" : "hold"}]"
        puts $out $text
    }
}
close $out

# Write the changed layout, netlist and parasitics
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/$stage.v
report_clock_trees $report_dir/${stage}_clocks.txt
report_scenes $report_dir/${stage}_timing.txt
puts "Saved $stage"
if {$violations > 0 || $antennas > 0} {
    error "the changed layout is not clean: $violations routing violations, $antennas antenna violations"
}
if {[tcl::mathop::+ {*}[dict values $failures]] > 0} {
    error "the changed layout fails: [format_failures $failures]"
}
