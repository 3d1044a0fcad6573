# Power grid
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_1_floorplan
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the rails and the M5 and M6 mesh
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Join the macro pins to the M5 straps
define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# Lay M8 over every second M6 strap and join them on free M7 tracks
# The grid generator keeps M7 straps away from the reservation
# obstructions altogether, so the via stacks are written here instead.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set track_x [[$block findTrackGrid $m7] getGridX]
set stack_x {}
for {set i 0} {$i < [llength $track_x]} {incr i} {
    if {$i % $reserved_every != $reserved_phase && $i % $stack_every_tracks == $stack_phase} {
        lappend stack_x [lindex $track_x $i]
    }
}
set cut_pitch [expr {round($stack_cut_pitch * $dbu)}]
set half_width [expr {[$m7 getWidth] / 2}]
set pad_half_height [expr {$cut_pitch * ($stack_cuts - 1) / 2 + round($stack_m7_end * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m6} {
            lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    set stacks 0
    foreach strap [lsort -integer -index 0 $straps] {
        if {$count % 2 == 0} {
            lassign $strap y_min y_max x_min x_max
            odb::dbSBox_create $swire $m8 $x_min $y_min $x_max $y_max STRIPE
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $m8 $x_min $y_min $x_max $y_max
            $pin setPlacementStatus FIRM
            set y_center [expr {($y_min + $y_max) / 2}]
            foreach x $stack_x {
                odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [expr {$y_center - $pad_half_height}] \
                    [expr {$x + $half_width}] [expr {$y_center + $pad_half_height}] STRIPE
                for {set cut 0} {$cut < $stack_cuts} {incr cut} {
                    set y [expr {$y_center + ($cut - ($stack_cuts - 1) / 2.0) * $cut_pitch}]
                    odb::dbSBox_create $swire $via67 $x [expr {round($y)}] STRIPE
                    odb::dbSBox_create $swire $via78 $x [expr {round($y)}] STRIPE
                }
                incr stacks
            }
        }
        incr count
    }
    puts "$net_name: [expr {($count + 1) / 2}] M8 straps, $stacks via stacks"
}

# Check that every supply pin reaches the grid
check_supplies 0

save_stage 2_2_power
