# Floorplan check

# Stop with an error code on any failure, since the viewer exits with 0
# after a script error.
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    # Targets of the specification
    set target_utilization 0.53
    set target_aspect_ratio 1.3
    set top_signal_layer M7
    set reserved_share 3
    set reserved_pitch 0.064

    set def_file $::env(CHECK_DEF)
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

    # Read the layout
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    puts "Checking $def_file"

    # Check the outline
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set aspect [expr {$height / $width}]
    result [expr {abs($aspect - $target_aspect_ratio) < 0.01}] aspect_ratio \
        [format "%.3f x %.3f um, height over width %.3f (target %.2f)" $width $height $aspect $target_aspect_ratio]
    result [expr {abs($width - $die_width) < 1e-6 && abs($height - $die_height) < 1e-6 &&
                  [$die xMin] == 0 && [$die yMin] == 0}] outline \
        [format "die %.3f x %.3f um at the origin, %.0f um2 (fixed at %.3f x %.3f)" $width $height \
        [expr {$width * $height}] $die_width $die_height]

    # Sort the instances
    set macros {}
    set cells {}
    set logic_area 0.0
    set macro_area 0.0
    set placed_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            lappend macros $inst
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        lappend cells $inst
        if {[$inst isPlaced]} {
            incr placed_cells
        }
        if {[$master getType] ne "CORE_WELLTAP"} {
            # Count a scan flop at the size of the flop that synthesis chose
            if {[regexp {^SDFHx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
                set plain [[ord::get_db] findMaster DFFHQNx${drive}_$suffix]
                if {$plain ne "NULL"} {
                    set area [expr {double([$plain getWidth]) * [$plain getHeight] / ($dbu * $dbu)}]
                }
            }
            set logic_area [expr {$logic_area + $area}]
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

    # Check the starting utilization on a floorplan, before cells are added
    set utilization [expr {($logic_area + $macro_area) / $core_area}]
    if {$placed_cells < [llength $cells] / 2} {
        result [expr {abs($utilization - $target_utilization) < 0.01}] start_utilization \
            [format "cells %.0f um2 and macros %.0f um2 over core %.0f um2: %.1f%% (target %.0f%%)" \
            $logic_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
    } else {
        puts [format "INFO utilization: %.1f%% with the cells added since synthesis; the start is checked on the floorplan" \
            [expr {100 * $utilization}]]
    }

    # Check the pin sides
    set misplaced {}
    set counts {west 0 east 0 south 0}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[string match phy_* $name]} {
            set side west
        } elseif {[string match m_axis_* $name]} {
            set side east
        } else {
            set side south
        }
        set box [$bterm getBBox]
        switch $side {
            west {set ok [expr {[$box xMin] == [$die xMin]}]}
            east {set ok [expr {[$box xMax] == [$die xMax]}]}
            south {set ok [expr {[$box yMin] == [$die yMin]}]}
        }
        if {$ok} {
            dict incr counts $side
        } else {
            lappend misplaced "$name (not $side)"
        }
    }
    result [expr {[llength $misplaced] == 0}] pin_sides \
        "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts south] south; misplaced: [lrange $misplaced 0 9]"

    # Check the south pin order against the groups of the settings
    set expected {}
    set first_chain 0
    dict for {domain share} $scan_chain_shares {
        dict set chain_start $domain $first_chain
        incr first_chain $share
    }
    foreach {region share kind members} $south_pin_groups {
        if {$kind eq "scan"} {
            set first [dict get $chain_start $members]
            for {set chain $first} {$chain < $first + [dict get $scan_chain_shares $members]} {incr chain} {
                lappend expected "scan_in\[$chain\]" "scan_out\[$chain\]"
            }
            continue
        }
        foreach member $members {
            set bits {}
            foreach bterm [$block getBTerms] {
                if {[regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit] && $base eq $member} {
                    lappend bits [list [expr {$bit eq "" ? -1 : $bit}] [$bterm getName]]
                }
            }
            if {[llength $bits] == 0} {
                lappend expected "$member (missing)"
            }
            foreach entry [lsort -integer -index 0 $bits] {
                lappend expected [lindex $entry 1]
            }
        }
    }
    set out_of_order {}
    set previous_x -1
    foreach name $expected {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend out_of_order "$name (no port)"
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] != [$die yMin] || $x <= $previous_x} {
            lappend out_of_order $name
        }
        set previous_x $x
    }
    result [expr {[llength $out_of_order] == 0 && [llength $expected] == [dict get $counts south]}] south_order \
        "[llength $expected] south pins in [expr {[llength $south_pin_groups] / 4}] groups, west to east; out of order: [lrange $out_of_order 0 9]"

    # Check that the macro pins face a channel
    # Every pin of these macros is on the left edge of the master, so an
    # unmirrored macro faces west and a mirrored one faces east.
    set wrong {}
    foreach inst $macros {
        set box [$inst getBBox]
        set orientation [$inst getOrient]
        switch $orientation {
            R0 {set face west}
            MY {set face east}
            default {set face other}
        }
        if {$face eq "other"} {
            lappend wrong "[$inst getName] $orientation"
            continue
        }
        # Find the nearest macro on the pin side at the same height
        set gap 1e9
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
                continue
            }
            if {$face eq "west" && [$other_box xMax] <= [$box xMin]} {
                set gap [expr {min($gap, double([$box xMin] - [$other_box xMax]) / $dbu)}]
            }
            if {$face eq "east" && [$other_box xMin] >= [$box xMax]} {
                set gap [expr {min($gap, double([$other_box xMin] - [$box xMax]) / $dbu)}]
            }
        }
        if {[[$inst getMaster] getName] eq $bank_master} {
            # A bank faces its partner across the channel
            set ok [expr {abs($gap - $channel_width) < 0.06}]
        } else {
            # A register file faces the east strip, with no macro beyond it
            set ok [expr {$face eq "east" && $gap > 1e8}]
        }
        if {!$ok} {
            lappend wrong [format "%s %s gap %.2f" [$inst getName] $orientation $gap]
        }
    }
    result [expr {[llength $wrong] == 0}] macro_orientation \
        "[llength $macros] macros, channel $channel_width um; wrong: [lrange $wrong 0 5]"

    # Check the keep-outs around the macros
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders {}
    foreach inst $macros {
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set y_min [expr {[$box yMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_max [expr {[$box yMax] + $halo}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < $x_max && [$other_box xMax] > $x_min &&
                [$other_box yMin] < $y_max && [$other_box yMax] > $y_min} {
                lappend intruders "[$other getName] in [$inst getName]"
            }
        }
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $x_max && [$row_box xMax] > $x_min &&
                [$row_box yMin] < $y_max && [$row_box yMax] > $y_min} {
                lappend intruders "row [$row getName] at [$inst getName]"
            }
        }
    }
    # Cells are held to the keep-outs once they sit on the rows; before
    # legalization only the rows are, since the legalizer keeps to them.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set on_rows 1
    foreach inst $cells {
        if {[$inst isPlaced] && [lindex [$inst getOrigin] 1] % $row_height != 0} {
            set on_rows 0
            break
        }
    }
    if {$on_rows} {
        foreach inst $cells {
            if {![$inst isPlaced]} {
                continue
            }
            set cell_box [$inst getBBox]
            foreach macro $macros {
                set box [$macro getBBox]
                if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
                    [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
                    lappend intruders "[$inst getName] at [$macro getName]"
                }
            }
        }
        set checked "$placed_cells cells on rows"
    } else {
        set checked "rows only, cells not yet legalized"
    }
    result [expr {[llength $intruders] == 0}] keep_outs \
        "$macro_halo um around [llength $macros] macros, $checked; intruders: [lrange $intruders 0 5]"

    # Check the routing layers
    set top_layer [[$tech findLayer $top_signal_layer] getRoutingLevel]
    lassign [split $signal_layers -] low high
    set layers_ok [expr {[[$tech findLayer $low] getRoutingLevel] >= 1 && $high eq $top_signal_layer}]
    set high_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
                    lappend high_pins [$bterm getName]
                }
            }
        }
    }
    set high_wires {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    continue
                }
                if {[[$shape getTechLayer] getRoutingLevel] > $top_layer} {
                    lappend high_wires [$net getName]
                    break
                }
            }
        }
    }
    result [expr {$layers_ok && [llength $high_pins] == 0 && [llength $high_wires] == 0}] routing_layers \
        "signal layers $signal_layers (allowed M1 to $top_signal_layer); pins above: [lrange $high_pins 0 4]; wires above: [lrange $high_wires 0 4]"

    # Check the M7 reservation
    set m7 [$tech findLayer $reserved_layer]
    set grid [$block findTrackGrid $m7]
    set track_x [$grid getGridX]
    set pitch [expr {double([lindex $track_x 1] - [lindex $track_x 0]) / $dbu}]
    set lef_pitch [expr {double([$m7 getPitch]) / $dbu}]
    result [expr {abs($pitch - $reserved_pitch) < 1e-6 && abs($lef_pitch - $reserved_pitch) < 1e-6 &&
        $reserved_every == $reserved_share}] reservation_settings \
        [format "%s pitch %.3f um in the tracks and %.3f in the LEF, one track in %d from track %d at %.3f um" \
        $reserved_layer $pitch $lef_pitch $reserved_every $reserved_phase [expr {double([lindex $track_x $reserved_phase]) / $dbu}]]

    set reserved {}
    for {set i $reserved_phase} {$i < [llength $track_x]} {incr i $reserved_every} {
        dict set reserved [lindex $track_x $i] 0
    }
    set half_width [expr {[$m7 getWidth] / 2}]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} {
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[dict exists $reserved $x] && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
            dict set reserved $x 1
        }
    }
    set open_tracks [llength [lsearch -all [dict values $reserved] 0]]
    result [expr {$open_tracks == 0}] reservation_obstructions \
        "[dict size $reserved] of [llength $track_x] tracks reserved, $open_tracks without a full-height obstruction"

    # Check that no block shape on M7 touches a reserved track
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $m7} {
                        lappend shapes [list [$box xMin] [$box xMax] [$net getName]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set via_x [lindex [$box getViaXY] 0]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $m7} {
                        lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] [$net getName]]
                    }
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $m7} {
                    lappend shapes [list [$box xMin] [$box xMax] [$bterm getName]]
                }
            }
        }
    }
    set reserved_x [lsort -integer [dict keys $reserved]]
    set hits {}
    foreach shape $shapes {
        lassign $shape x_min x_max owner
        # Find the first reserved track at or right of the shape's left edge less a half width
        set low 0
        set high [llength $reserved_x]
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $reserved_x $middle] + $half_width <= $x_min} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        if {$low < [llength $reserved_x] && [lindex $reserved_x $low] - $half_width < $x_max} {
            lappend hits [format "%s at x %.3f um" $owner [expr {double($x_min) / $dbu}]]
        }
    }
    result [expr {[llength $hits] == 0}] reservation_clear \
        "[llength $shapes] block shapes on $reserved_layer, [llength $hits] on reserved tracks: [lrange $hits 0 5]"

    if {$failures > 0} {
        puts "check_floorplan: $failures checks failed"
        exit 1
    }
    puts "check_floorplan: all checks passed"
    exit 0
} message]} {
    puts "check_floorplan: cannot run: $message"
    exit 1
}
