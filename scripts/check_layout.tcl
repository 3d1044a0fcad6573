# Final layout check

# Stop with an error code on any failure, also after a script error
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    # Targets of the specification
    set max_skew 80.0
    set max_insertion 350.0
    set max_slvt_share 0.32
    set check_modes {r1 r2}

    set def_file $::env(CHECK_DEF)
    set spef_file $::env(CHECK_SPEF)
    set lef_file $::env(CHECK_LEF)
    set failures 0
    proc result {ok name detail} {
        global failures
        if {$ok} {
            puts "PASS $name: $detail"
        } else {
            puts "FAIL $name: $detail"
            incr failures
        }
    }

    # Read the routed layout with its parasitics at the slow and fast corners
    set timing_modes $check_modes
    set timing_corners {ss SS ff FF}
    read_libraries $timing_corners
    read_def $def_file
    define_modes
    set_layer_parasitics
    read_spef $spef_file
    read_mode_constraints
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    puts "Checking $def_file with $spef_file"

    # Check skew and insertion of each tree in each rate
    # The derates are taken off, so that the figures are nominal. A sink's
    # latency is its late arrival of the rising edge, counted from the clock
    # port through the test mux and the rate mux. The bars hold over every
    # sink of a tree, the macro clock pins among them; the registers and the
    # macros are also given apart.
    foreach mode $check_modes {
        set_mode $mode
        unset_timing_derate
    }
    dict for {domain root} $tree_roots {
        set registers {}
        set macros {}
        foreach iterm [clock_tree_pins [tree_root_net $root]] {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros $pin
            } else {
                lappend registers $pin
            }
        }
        set sinks [concat $registers $macros]
        foreach scene [timing_scenes] {
            set_mode [lindex [split $scene _] 0]
            foreach kind {sinks registers macros} {
                set latencies {}
                foreach pin [set $kind] {
                    lappend latencies [lindex [clock_arrival $pin $scene] 1]
                }
                if {[llength $latencies] == 0} {
                    continue
                }
                set earliest [tcl::mathfunc::min {*}$latencies]
                set latest [tcl::mathfunc::max {*}$latencies]
                set detail [format "%d %s, latency %.1f to %.1f ps, skew %.1f ps, insertion %.1f ps" \
                    [llength $latencies] $kind $earliest $latest [expr {$latest - $earliest}] $latest]
                if {$kind eq "sinks"} {
                    result [expr {$latest - $earliest <= $max_skew && $latest <= $max_insertion}] \
                        clock_tree_${domain}_$scene "$detail (at most $max_skew and $max_insertion)"
                } else {
                    puts "INFO clock_tree_${domain}_$scene: $detail"
                }
            }
        }
    }

    # Check the threshold flavour mix
    set logic_cells 0
    set slvt_cells 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^FILLER} [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^TAPCELL} [$master getName]]} {
            continue
        }
        incr logic_cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
    }
    set share [expr {double($slvt_cells) / $logic_cells}]
    result [expr {$share <= $max_slvt_share}] slvt_share \
        [format "%d of %d cells without taps and fill are SLVT, %.1f%% (at most %.0f%%)" \
        $slvt_cells $logic_cells [expr {100 * $share}] [expr {100 * $max_slvt_share}]]

    # Report the final utilization
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    puts [format "INFO utilization: cells and taps %.0f um2 and macros %.0f um2 over core %.0f um2, %.1f%%" \
        $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

    # Collect the reserved tracks
    set m7 [[ord::get_db_tech] findLayer $reserved_layer]
    set track_x [[$block findTrackGrid $m7] getGridX]
    set reserved_x {}
    for {set i $reserved_phase} {$i < [llength $track_x]} {incr i $reserved_every} {
        lappend reserved_x [lindex $track_x $i]
    }
    set reserved_x [lsort -integer $reserved_x]
    set half_width [expr {[$m7 getWidth] / 2}]

    # Tell whether a shape from x_min to x_max touches a reserved track
    proc on_reserved {x_min x_max} {
        global reserved_x half_width
        set index [lsearch -bisect -integer -sorted $reserved_x [expr {$x_max + $half_width - 1}]]
        return [expr {$index >= 0 && [lindex $reserved_x $index] + $half_width > $x_min}]
    }

    # Collect the block's own shapes on the reserved layer
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {![$shape isVia]} {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
                    }
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $m7} {
                        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] [$net getName]]
                    }
                }
            }
        }
    }

    # Check that no routed shape lies on a reserved track
    set hits {}
    foreach entry $shapes {
        lassign $entry x_min y_min x_max y_max owner
        if {[on_reserved $x_min $x_max]} {
            lappend hits [format "%s at x %.3f um" $owner [expr {double($x_min) / $dbu}]]
        }
    }
    result [expr {[llength $hits] == 0}] reservation_routed \
        "[llength $shapes] signal and supply shapes on $reserved_layer, [llength $reserved_x] reserved tracks, [llength $hits] shapes on them: [lrange $hits 0 4]"

    # Read the abstract view
    set stream [open $lef_file]
    set size {}
    set pins {}
    set lef_rects {}
    set layer ""
    while {[gets $stream line] >= 0} {
        set text [string trim $line]
        if {[regexp {^SIZE (\S+) BY (\S+) ;} $text -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^PIN (\S+)} $text -> name]} {
            dict set pins $name 1
        } elseif {[regexp {^LAYER (\S+) ;} $text -> layer]} {
        } elseif {$layer eq $reserved_layer && [regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $text -> x0 y0 x1 y1]} {
            lappend lef_rects [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
    }
    close $stream
    puts "Checking $lef_file"

    # Check its outline and pins
    set die [$block getDieArea]
    set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    set missing {}
    foreach bterm [$block getBTerms] {
        if {![dict exists $pins [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    result [expr {[llength $size] == 2 && abs([lindex $size 0] - [lindex $die_size 0]) < 1e-3 &&
        abs([lindex $size 1] - [lindex $die_size 1]) < 1e-3 && [llength $missing] == 0}] abstract_pins \
        "size $size against the die $die_size, [dict size $pins] pins, missing: [lrange $missing 0 4]"

    # Check that the reserved tracks are open in it
    set hits {}
    foreach rect $lef_rects {
        lassign $rect x_min y_min x_max y_max
        if {[on_reserved $x_min $x_max]} {
            lappend hits [format "x %.3f to %.3f um, y %.3f to %.3f um" [expr {double($x_min) / $dbu}] \
                [expr {double($x_max) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($y_max) / $dbu}]]
        }
    }
    result [expr {[llength $lef_rects] > 0 && [llength $hits] == 0}] reservation_abstract \
        "[llength $lef_rects] $reserved_layer shapes, [llength $hits] on reserved tracks: [lrange $hits 0 2]"

    # Check that it covers every shape of the block on the layer
    set first_track [lindex $track_x 0]
    set pitch [expr {[lindex $track_x 1] - $first_track}]
    set by_track {}
    foreach rect $lef_rects {
        lassign $rect x_min y_min x_max y_max
        set low [expr {max(0, int(ceil(double($x_min - $first_track) / $pitch)))}]
        set high [expr {min([llength $track_x] - 1, int(floor(double($x_max - $first_track) / $pitch)))}]
        for {set track $low} {$track <= $high} {incr track} {
            dict lappend by_track $track $rect
        }
    }
    set uncovered {}
    foreach entry $shapes {
        lassign $entry x_min y_min x_max y_max owner
        set covered 0
        set track [expr {round(double(($x_min + $x_max) / 2 - $first_track) / $pitch)}]
        if {[dict exists $by_track $track]} {
            foreach rect [dict get $by_track $track] {
                lassign $rect rect_x_min rect_y_min rect_x_max rect_y_max
                if {$rect_x_min <= $x_min && $rect_x_max >= $x_max && $rect_y_min <= $y_min && $rect_y_max >= $y_max} {
                    set covered 1
                    break
                }
            }
        }
        if {!$covered} {
            lappend uncovered [format "%s at x %.3f y %.3f um" $owner \
                [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}]]
        }
    }
    result [expr {[llength $uncovered] == 0}] abstract_covers \
        "[llength $shapes] routed shapes on $reserved_layer, [llength $uncovered] outside the abstract's obstructions: [lrange $uncovered 0 2]"

    if {$failures > 0} {
        puts "check_layout: $failures checks failed"
        exit 1
    }
    puts "check_layout: all checks passed"
    exit 0
} message]} {
    puts "check_layout: cannot run: $message"
    exit 1
}
