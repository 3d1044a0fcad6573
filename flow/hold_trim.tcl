# Hold buffer removal on the routed layout
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_2_routed_eco $timing_corners
keep_spares_out
define_modes
set_layer_parasitics
read_spef $build_dir/6_2_routed_eco.spef
read_mode_constraints
set block [ord::get_db_block]

# Find what each hold buffer feeds
set buffers [hold_buffer_insts]
set ends_of {}
set all_ends {}
foreach buffer $buffers {
    set ends [dict keys [buffer_endpoints $buffer]]
    dict set ends_of [$buffer getName] $ends
    foreach end $ends {
        dict set all_ends $end 1
    }
}
puts "[llength $buffers] hold buffers feed [dict size $all_ends] ends"

# Time the worst hold path to each end in each scene
set paths [hold_paths [dict keys $all_ends]]

# Take each buffer's delay in each scene from the paths that pass it
set delay_of {}
dict for {end scenes} $paths {
    dict for {scene record} $scenes {
        dict for {buffer delay} [lindex $record 3] {
            if {![dict exists $delay_of $buffer $scene] || $delay > [dict get $delay_of $buffer $scene]} {
                dict set delay_of $buffer $scene $delay
            }
        }
    }
}

# Choose the buffers that no end needs
# Each end keeps a budget in each scene, its slack less the sign-off
# margin and a guard for the lighter load on its driver. A buffer goes only
# if every end that it feeds can pay its delay in every scene; the
# shortest delays go first, so that the most buffers come out. A buffer
# that no timed path passes in some scene stays.
set guard 0.5
set budget {}
dict for {end scenes} $paths {
    dict for {scene record} $scenes {
        dict set budget $end $scene [expr {[lindex $record 0] - $eco_hold_margin - $guard}]
    }
}
set candidates {}
foreach buffer $buffers {
    set name [$buffer getName]
    if {![dict exists $delay_of $name] || [dict size [dict get $delay_of $name]] != [llength [timing_scenes]]} {
        continue
    }
    lappend candidates [list $name [tcl::mathfunc::max {*}[dict values [dict get $delay_of $name]]]]
}
set removed {}
foreach entry [lsort -real -index 1 $candidates] {
    set name [lindex $entry 0]
    set fits 1
    foreach end [dict get $ends_of $name] {
        set plain [plain_name $end]
        if {![dict exists $budget $plain]} {
            set fits 0
            break
        }
        foreach scene [timing_scenes] {
            if {![dict exists $budget $plain $scene]
                || [dict get $budget $plain $scene] < [dict get $delay_of $name $scene]} {
                set fits 0
                break
            }
        }
    }
    if {!$fits} {
        continue
    }
    foreach end [dict get $ends_of $name] {
        set plain [plain_name $end]
        foreach scene [timing_scenes] {
            dict set budget $plain $scene [expr {[dict get $budget $plain $scene] - [dict get $delay_of $name $scene]}]
        }
    }
    lappend removed $name
}
puts "[llength $removed] of [llength $buffers] hold buffers are needed by no end at $eco_hold_margin ps"

# Take them out and route the joined nets
# The session of edits opens first. Every other cell stays where it is.
if {![run_hook open_edits]} {
    error "the removal needs the hook that opens a session of edits"
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}
remove_buffers [lmap name $removed {get_cells $name}]
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/6_3_hold_trim_drc.rpt -verbose 1]
if {![run_hook follow_edits $route_args]} {
    error "the removal needs the hook that routes the edits"
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Time again on extracted wires and repair any end under the margin
set spef $build_dir/6_3_hold_trim.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
set failures [timing_failures $report_dir/6_3_hold_trim_removed.txt $eco_hold_margin]
puts "After the removal: [format_failures $failures]"
if {[tcl::mathop::+ {*}[dict values $failures]] > 0} {
    if {![run_hook routed_repair $eco_hold_margin 1]} {
        error "the removal needs the routed repair hook"
    }
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
    set failures [timing_failures $report_dir/6_3_hold_trim_repaired.txt $eco_hold_margin]
    puts "After the repair: [format_failures $failures]"
}

# Fill the gaps again and check the layout
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies 1
drt::check_drc -output_file $report_dir/6_3_hold_trim_drc.rpt
set violations [route_violations $report_dir/6_3_hold_trim_drc.rpt]
if {$violations > 0} {
    error "the removal left $violations routing violations"
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
read_spef $spef
set failures [timing_failures $report_dir/6_3_hold_trim_timing.txt $eco_hold_margin]
puts "Hold buffers: [llength $buffers] before, [llength [hold_buffer_insts]] after; [format_failures $failures]"
save_stage 6_3_hold_trim
