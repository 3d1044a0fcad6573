# Floorplan
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints $::env(SDC_FILE)
check_constraints

# Report the starting utilization of the fixed outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
if {abs([snap_down $die_width $site_width] - $die_width) > 1e-6 ||
    abs([snap_down $die_height [expr {2 * $row_height}]] - $die_height) > 1e-6} {
    error "the outline $die_width x $die_height um is off the site and row grid"
}
set core_width $die_width
set core_height $die_height
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%% (planned %.0f%%)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100 * $start_utilization}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height]

# Make the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Find the macros by master
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set index [lrange [regexp -inline $pattern [$inst getName]] 1 end]
        if {[llength $index] == 0} {
            error "cannot read an index from [$inst getName]"
        }
        dict set found [join $index ,] $inst
    }
    return $found
}
set banks [find_macros $bank_master $bank_pattern]
set regfiles [find_macros $regfile_master $regfile_pattern]
puts "Found [dict size $banks] banks and [dict size $regfiles] register files"
set bank_count [tcl::mathop::+ {*}$bank_groups]
if {[dict size $banks] != $bank_count || [dict size $regfiles] != 8} {
    error "expected $bank_count banks and 8 register files"
}

# Derive the macro block from the macro sizes
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set pair_gap [expr {2 * $macro_halo}]
set pair_width [expr {2 * $bank_width + $channel_width}]
set pair_count [llength $bank_groups]
set block_width [expr {$pair_count * $pair_width + ($pair_count - 1) * $pair_gap}]
set west_strip [snap_down [expr {($core_width - $block_width) / 2}] $site_width]

# Place the banks in facing column pairs
# The west column of a pair is mirrored so that its pins face the channel.
set row_y {}
set y [snap_down [expr {$core_height - $bank_height}] $macro_grid_y]
for {set row 0} {$row < $bank_rows} {incr row} {
    lappend row_y $y
    set y [snap_down [expr {$y - $pair_gap - $bank_height}] $macro_grid_y]
}
# Each column starts on the site grid, so a gap may grow by part of a site.
set pair 0
set x_start $west_strip
foreach group_size $bank_groups {
    set west_x [snap_up $x_start $site_width]
    set east_x [snap_up [expr {$west_x + $bank_width + $channel_width}] $site_width]
    for {set slot 0} {$slot < $group_size} {incr slot} {
        if {$slot % 2 == 0} {
            set x $west_x
            set orientation MY
        } else {
            set x $east_x
            set orientation R0
        }
        set name [[dict get $banks $pair,$slot] getName]
        set y [lindex $row_y [expr {$slot / 2}]]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    set x_start [expr {$east_x + $bank_width + $pair_gap}]
    incr pair
}
set block_east [expr {$east_x + $bank_width}]
set south_band [lindex $row_y end]
puts [format "West strip 0 to %.3f, macro block %.3f to %.3f, south band 0 to %.3f" \
    $west_strip $west_strip $block_east $south_band]

# Stack the register files east of the macro block, pins facing east
set regfile [[ord::get_db] findMaster $regfile_master]
set regfile_height [expr {double([$regfile getHeight]) / $dbu}]
set column_height [expr {8 * $regfile_height + 7 * $pair_gap}]
set column_x [snap_up [expr {$block_east + $pair_gap}] $site_width]
set y [snap_down [expr {($south_band + $core_height + $column_height) / 2 - $regfile_height}] $macro_grid_y]
foreach index [lsort -integer [dict keys $regfiles]] {
    place_macro -macro_name [[dict get $regfiles $index] getName] -location [list $column_x $y] -orientation MY
    set y [snap_down [expr {$y - $pair_gap - $regfile_height}] $macro_grid_y]
}

# Check the macros against the core and each other
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    set halo [expr {round($macro_halo * $dbu)}]
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] + 2 * $halo && [$other_box xMin] < [$box xMax] + 2 * $halo &&
            [$box yMin] < [$other_box yMax] + 2 * $halo && [$other_box yMin] < [$box yMax] + 2 * $halo} {
            error "[$inst getName] is within the keep-out of [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
puts "[llength $placed] macros inside the core and clear of each other"

# Copy the pins of release 1.1's final layout
read_pin_shapes $::env(PIN_DEF)

# Reserve one M7 track in three for the top level
# An obstruction of the wire width on the track centre leaves exactly the
# minimum spacing to the free tracks beside it.
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set track_x [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set i $reserved_phase} {$i < [llength $track_x]} {incr i $reserved_every} {
    set x [lindex $track_x $i]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax]
    incr reserved
}

# Record the track grid for the integration notes
set pitch [expr {[lindex $track_x 1] - [lindex $track_x 0]}]
set notes [open $report_dir/m7_reservation.txt w]
puts $notes "layer $reserved_layer"
puts $notes "lef_pitch_um [expr {double([$layer getPitch]) / $dbu}]"
puts $notes "pitch_um [expr {double($pitch) / $dbu}]"
puts $notes "first_track_um [expr {double([lindex $track_x 0]) / $dbu}]"
puts $notes "tracks [llength $track_x]"
puts $notes "reserved_every $reserved_every"
puts $notes "reserved_phase $reserved_phase"
puts $notes "first_reserved_um [expr {double([lindex $track_x $reserved_phase]) / $dbu}]"
puts $notes "reserved $reserved"
close $notes
puts "Reserved $reserved of [llength $track_x] $reserved_layer tracks"

# Insert taps and cut rows at the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage 2_1_floorplan
