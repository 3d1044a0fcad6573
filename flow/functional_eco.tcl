# Functional ECO
# The routed layout of the last release takes on the netlist of the changed
# RTL. scripts/eco_cones.py has already cut the ends whose cone changed from
# their old cones, joined them to copies of their new cones and swept the
# gates left without loads, in a copy of the release's netlist. Here the
# database takes on that netlist; every cell of the release is locked, so
# that only the new cells are placed, in room that the fill gives up, and
# only the changed nets are routed.
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_2_eco_start $timing_corners
define_modes
set_layer_parasitics
read_mode_constraints

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getMaster]
}
set start_nets [llength [$block getNets]]

# Open the session of edits before the netlist changes
if {![run_hook open_edits]} {
    error "the functional ECO needs the hook that opens a session of edits"
}
set patched $::env(ECO_NETLIST)
if {![run_hook update_netlist $patched]} {
    error "the functional ECO needs the netlist update hook"
}

# Count what changed
set added {}
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        incr kept
    } else {
        lappend added $inst
    }
}
set removed [expr {[dict size $start_cells] - $kept}]
puts "Functional ECO: [llength $added] cells added, $removed removed, [dict size $start_cells] in the release"

# Lock every cell of the release but the fill, place the new cells and route
# the changed nets, then give the release's cells their status back
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0 || [$inst isFixed]} {
        continue
    }
    if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
puts "Functional ECO: [llength $locked] cells locked"
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/6_3_functional_eco_drc.rpt -verbose 1]
if {![run_hook follow_edits $route_args]} {
    error "the functional ECO needs the hook that places and routes the edits"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Fill the gaps again and check the layout
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 1
drt::check_drc -output_file $report_dir/6_3_functional_eco_drc.rpt
set violations [route_violations $report_dir/6_3_functional_eco_drc.rpt]
puts "Functional ECO: $violations routing violations"

# Where the new cells went
set dbu [$block getDbUnitsPerMicron]
set out [open $report_dir/6_3_functional_eco_cells.txt w]
puts $out [format "%-40s %-24s %9s %9s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "%-40s %-24s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out

save_stage 6_3_functional_eco
set spef $build_dir/6_3_functional_eco.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
set failures [timing_failures $report_dir/6_3_functional_eco_timing.txt]
puts "After the functional ECO: [format_failures $failures]"

# The worst setup and hold path through the patch in every scene
set patch_pins {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend patch_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
set out [open $report_dir/6_3_functional_eco_paths.txt w]
if {[llength $patch_pins] == 0} {
    puts $out "The patch adds no driving cell."
} else {
    foreach scene [timing_scenes] {
        foreach side {max min} {
            tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -through $patch_pins \
                -format full_clock_expanded -fields {fanout cap slew} -digits 1]
            puts $out "==== $scene, [expr {$side eq {max} ? {setup} : {hold}}], worst path through the patch"
            puts $out $text
        }
    }
}
close $out
report_clock_trees $report_dir/6_3_functional_eco_clocks.txt
if {$violations > 0} {
    error "the functional ECO left $violations routing violations"
}
