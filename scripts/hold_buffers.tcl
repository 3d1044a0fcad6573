# Hold buffer census

# Stop with an error code on any failure, also after a script error
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set def_file $::env(CENSUS_DEF)
    set spef_file $::env(CENSUS_SPEF)
    set table_file $::env(CENSUS_TABLE)
    set list_file $::env(CENSUS_LIST)

    # Read the routed layout in every mode at both corners
    read_libraries $timing_corners
    read_def $def_file
    define_modes
    set_layer_parasitics
    read_spef $spef_file
    read_mode_constraints
    set block [ord::get_db_block]
    puts "Census of $def_file with $spef_file"

    # Find the hold buffers
    # Hold repair names its buffers hold<N>, with one counter over the
    # whole flow, so the stage that added a buffer is found from the
    # earlier layouts that hold it.
    set hold_buffers [hold_buffer_insts]
    if {[llength $hold_buffers] == 0} {
        error "no hold buffer in $def_file"
    }
    set dbu [$block getDbUnitsPerMicron]
    set hold_area 0.0
    foreach inst $hold_buffers {
        set master [$inst getMaster]
        set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts "Found [llength $hold_buffers] hold buffers"

    set stage_of {}
    foreach {stage label} {4_2_scan_order placement 5_1_global_route global_route 6_2_routed_eco routed_eco 6_3_hold_trim removal} {
        set stage_def [file join [file dirname $def_file] $stage.def]
        if {![file exists $stage_def] || [file mtime $stage_def] > [file mtime $def_file]} {
            puts "No $stage_def older than the final layout, so the stage of a buffer is not told"
            set stage_of {}
            break
        }
        set stream [open $stage_def]
        set in_components 0
        while {[gets $stream line] >= 0} {
            if {[string match "COMPONENTS *" $line]} {
                set in_components 1
            } elseif {[string match "END COMPONENTS*" $line]} {
                break
            } elseif {$in_components && [regexp {^\s*-\s+(hold\d+)\s} $line -> name]
                      && ![dict exists $stage_of $name]} {
                dict set stage_of $name $label
            }
        }
        close $stream
    }

    # Follow each buffer through logic to the register, macro and port pins it feeds
    set endpoints_of {}
    set all_endpoints {}
    foreach buffer $hold_buffers {
        set ends [buffer_endpoints $buffer]
        dict set endpoints_of [$buffer getName] $ends
        foreach name [dict keys $ends] {
            dict set all_endpoints $name 1
        }
    }
    puts "The buffers feed [dict size $all_endpoints] endpoints"

    # Time the worst hold path to each endpoint in each scene
    # The cell delay of the hold buffers on that path is taken off its
    # slack, which gives the slack the path would have without them.
    set paths [hold_paths [dict keys $all_endpoints]]
    set bare {}
    dict for {end scenes} $paths {
        dict for {scene record} $scenes {
            lassign $record slack start skew delays
            set buffer_delay [tcl::mathop::+ 0.0 {*}[dict values $delays]]
            dict set bare $end $scene [list [expr {$slack - $buffer_delay}] $start $skew]
        }
    }

    # Decide the modes that need each buffer
    # A mode needs a buffer when one of its endpoints would miss hold in
    # that mode, at either corner, without the hold buffers on its path.
    # The mode with the least slack so is listed as its worst mode.
    proc slack_without {bare name mode} {
        global timing_corners
        set worst {}
        foreach corner [dict keys $timing_corners] {
            set scene [scene_name $mode $corner]
            if {[dict exists $bare $name $scene]} {
                set record [dict get $bare $name $scene]
                if {[llength $worst] == 0 || [lindex $record 0] < [lindex $worst 0]} {
                    set worst $record
                }
            }
        }
        return $worst
    }

    set classes {scan_input scan_output functional reset other}
    set counts {}
    set mixed 0
    set list_stream [open $list_file w]
    puts $list_stream [join [list buffer master stage class endpoints needed_by worst_mode worst_slack_without \
        startpoint endpoint skew {*}[lmap mode $timing_modes {string cat slack_without_ $mode}]] ,]
    foreach buffer $hold_buffers {
        set name [$buffer getName]
        set ends [dict get $endpoints_of $name]
        set needed {}
        set worst {}
        set mode_slacks {}
        foreach mode $timing_modes {
            set mode_worst {}
            foreach end [dict keys $ends] {
                set record [slack_without $bare [plain_name $end] $mode]
                if {[llength $record] > 0 && ([llength $mode_worst] == 0 || [lindex $record 0] < [lindex $mode_worst 0])} {
                    set mode_worst [list {*}$record $end $mode]
                }
            }
            lappend mode_slacks [lindex $mode_worst 0]
            if {[llength $mode_worst] == 0} {
                continue
            }
            if {[lindex $mode_worst 0] < 0} {
                lappend needed $mode
            }
            if {[llength $worst] == 0 || [lindex $mode_worst 0] < [lindex $worst 0]} {
                set worst $mode_worst
            }
        }
        lassign $worst worst_slack start skew end worst_mode

        # A buffer that feeds several classes takes the class of its worst end
        set found_classes [lsort -unique [dict values $ends]]
        if {[llength $found_classes] == 1} {
            set class [lindex $found_classes 0]
        } elseif {$end ne ""} {
            set class [dict get $ends $end]
            incr mixed
        } else {
            set class other
            incr mixed
        }
        if {[llength $worst] == 0} {
            set label untimed
        } elseif {[llength $needed] == 0} {
            set label none
        } elseif {[llength $needed] == 1} {
            set label "$needed only"
        } else {
            set label [join $needed +]
        }
        set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "final"}]
        dict incr counts $label,$class
        dict incr counts $label,total
        dict incr counts all,$class
        dict incr counts all,total
        foreach mode $needed {
            dict incr counts $mode,$class
            dict incr counts $mode,total
        }
        dict incr counts $stage,$class
        dict incr counts $stage,total
        puts $list_stream [join [list $name [[$buffer getMaster] getName] $stage $class [dict size $ends] $label \
            $worst_mode $worst_slack [plain_name $start] [plain_name $end] $skew {*}$mode_slacks] ,]
    }
    close $list_stream

    # Write the tables
    proc write_table {stream title rows columns counts} {
        puts $stream ""
        puts $stream $title
        set format "%-14s[string repeat { %11s} [llength $columns]]"
        puts $stream [format $format "" {*}$columns]
        foreach row $rows {
            set values [lmap column $columns {expr {[dict exists $counts $row,$column] ? [dict get $counts $row,$column] : 0}}]
            if {[lindex $values end] > 0 || $row eq "all"} {
                puts $stream [format $format $row {*}$values]
            }
        }
    }
    set columns [concat $classes total]
    set table [open $table_file w]
    puts $table [format "Hold buffers of %s: %d, %.1f um2 of cells" [file tail $def_file] [llength $hold_buffers] $hold_area]
    puts $table "Buffers that feed more than one class of endpoint: $mixed"
    write_table $table "By the modes whose paths would miss hold without them (none: margin only)" \
        {r1+r2+shift r1+r2 r1+shift r2+shift "r1 only" "r2 only" "shift only" none untimed all} $columns $counts
    write_table $table "Needed in each mode (a buffer counts in every mode that needs it)" $timing_modes $columns $counts
    if {[dict size $stage_of] > 0} {
        write_table $table "By the stage that added them" {placement global_route routed_eco removal final} $columns $counts
    }
    close $table
    puts "Wrote $table_file and $list_file"
    exit
} message]} {
    puts "hold_buffers: cannot run: $message"
    exit 1
}
