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
    set hold_buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend hold_buffers $inst
        }
    }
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
    foreach {stage label} {4_1_cts cts 5_1_global_route global_route 5_2_detail_route detail_route} {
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

    # Classify an endpoint pin
    # A reset synchronizer counts as reset at every pin, since its D input
    # is tied and its set or reset pin carries the reset.
    proc endpoint_class {iterm} {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            return functional
        }
        if {[regexp {\.u_(\w+_)?rst(_[ab])?\.u_stage\d$} [$inst getName]] || $pin in {SETN RESETN}} {
            return reset
        }
        if {$pin eq "SI" || [string match DLL* [$master getName]]} {
            return scan_input
        }
        if {$pin eq "D"} {
            return functional
        }
        return other
    }

    proc is_endpoint {iterm} {
        set master [[$iterm getInst] getMaster]
        return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
    }

    # Follow each buffer through logic to the register, macro and port pins it feeds
    set endpoints_of {}
    set all_endpoints {}
    foreach buffer $hold_buffers {
        set pending [list [[$buffer findITerm Y] getNet]]
        set seen {}
        set ends {}
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    set port [$bterm getName]
                    dict set ends $port [expr {[string match scan_out* $port] ? "scan_output" : "functional"}]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[is_endpoint $iterm]} {
                    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    dict set ends $name [endpoint_class $iterm]
                    continue
                }
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        dict set endpoints_of [$buffer getName] $ends
        foreach name [dict keys $ends] {
            dict set all_endpoints $name 1
        }
    }
    puts "The buffers feed [dict size $all_endpoints] endpoints"

    # Time the worst hold path to each endpoint in each scene
    # The cell delay of the hold buffers on that path is taken off its
    # slack, which gives the slack the path would have without them.
    set endpoint_pins {}
    foreach name [dict keys $all_endpoints] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] == 0} {
            error "the timer finds no pin $name"
        }
        lappend endpoint_pins $pin
    }
    proc plain {name} {
        return [string map {\\ {}} $name]
    }
    set bare {}
    foreach scene [timing_scenes] {
        tee -variable text -quiet [list report_checks -path_delay min -to $endpoint_pins -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 3]
        set in_data 0
        set paths 0
        foreach line [split $text "\n"] {
            if {[regexp {^Startpoint:\s+(\S+)} $line -> start]} {
                set start [plain $start]
                set last_pin ""
                set buffer_delay 0.0
                set latencies {}
                set in_data 1
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
                lappend latencies $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
                if {$in_data} {
                    set last_pin [plain $pin]
                    if {[regexp {^hold\d+/Y$} $last_pin]} {
                        set buffer_delay [expr {$buffer_delay + $delay}]
                    }
                }
            } elseif {[regexp {data arrival time} $line]} {
                set in_data 0
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                if {$last_pin eq "" || [llength $latencies] != 2} {
                    error "cannot read a hold path in $scene, which ends after $last_pin"
                }
                set skew [expr {[lindex $latencies 1] - [lindex $latencies 0]}]
                dict set bare $last_pin $scene [list [expr {$slack - $buffer_delay}] $start $skew]
                incr paths
            }
        }
        puts "Scene $scene: $paths hold paths"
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
                set record [slack_without $bare [plain $end] $mode]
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
        set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "eco"}]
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
            $worst_mode $worst_slack [plain $start] [plain $end] $skew {*}$mode_slacks] ,]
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
        write_table $table "By the stage that added them" {cts global_route detail_route eco} $columns $counts
    }
    close $table
    puts "Wrote $table_file and $list_file"
    exit
} message]} {
    puts "hold_buffers: cannot run: $message"
    exit 1
}
