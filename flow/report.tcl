# Timing and cell report
source [file join [file dirname [info script]] settings.tcl]

# Time a stage at the slow corner
# A stage with extracted wires is timed on them with its clock trees, and
# a placed stage on estimated wires with ideal clocks.
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
load_stage $stage
set_layer_parasitics
set spef $build_dir/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set ::clock_tree_built 1
    set timing "Routed timing at the slow corner, stage $stage, mode $mode (ps)"
} else {
    estimate_parasitics -placement
    set timing "Placed timing at the slow corner, mode $mode (ps)"
}
read_constraints $::env(SDC_FILE)
if {[file exists $spef]} {
    set_propagated_clock [all_clocks]
}
set summary [open $report_dir/summary_$mode.txt w]
set paths [open $report_dir/paths_$mode.rpt w]

# Report setup slack per path group
puts "Timing mode $mode"
tee -variable ends -quiet {report_checks -path_delay max -format end -group_path_count 1000000 -slack_max 1e9}
set groups {}
set group ""
foreach line [split $ends "\n"] {
    if {[regexp {^\S+ group (.+?)\s*$} $line -> group]} {
        dict set groups $group {}
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        dict lappend groups $group $slack
    }
}
puts $summary $timing
puts $summary [format "%-18s %9s %9s %7s %11s %9s %9s" group period wns wns_pct tns failing endpoints]

foreach clock [all_clocks] {
    set periods([get_name $clock]) [get_property $clock period]
}
dict for {group slacks} $groups {
    set slacks [lsort -real $slacks]
    set tns 0.0
    set failing 0
    foreach slack $slacks {
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    set wns [lindex $slacks 0]
    if {[info exists periods($group)]} {
        set period $periods($group)
        set share [format "%6.1f%%" [expr {100.0 * $wns / $period}]]
    } else {
        set period 0
        set share "      -"
    }
    puts $summary [format "%-18s %9.1f %9.1f %s %11.1f %9d %9d" $group $period $wns $share $tns $failing [llength $slacks]]
    # Give the three worst paths of each clock group
    if {$period > 0} {
        puts $paths "Worst paths of $group"
        tee -variable text -quiet [list report_checks -path_delay max -path_group $group -group_path_count 3 -fields fanout -digits 1]
        puts $paths $text
    }
}
puts $paths "Worst path of every group"
tee -variable text -quiet {report_checks -path_delay max -fields fanout -digits 1}
puts $paths $text
close $paths

# Count cells by flavour
# Synthesis names its gates without the unit, so cells by unit come from
# the unit report of synthesis instead.
puts "Counting cells"
set block [ord::get_db_block]
set flavours {}
set logic_cells 0
set flops 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER)} $master_name]} {
        continue
    }
    incr logic_cells
    if {[regexp {^(SDFH|DFF)} $master_name]} {
        incr flops
    }
    regexp {_ASAP7_75t_(\w+)$} $master_name -> flavour
    dict incr flavours $flavour
}
puts $summary ""
puts $summary "Cells without taps and macros: $logic_cells, of them $flops flops"
dict for {flavour count} $flavours {
    puts $summary [format "%-4s %8d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $logic_cells}]]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
puts $summary [format "SLVT share %.1f%% of cells (at most 32%%)" [expr {100.0 * $slvt / $logic_cells}]]
close $summary
puts "Wrote $report_dir/summary_$mode.txt and $report_dir/paths_$mode.rpt"

