# Spare cells
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_2_scan_stitch
read_constraints $::env(SDC_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the row segments and the fixed cells on them
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $rows_at]]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
}

proc row_orient {y x} {
    global rows_at
    foreach segment [dict get $rows_at $y] {
        lassign $segment low high orient
        if {$x >= $low && $x < $high} {
            return $orient
        }
    }
    error "no row at $x $y"
}

proc span_free {y low high} {
    global rows_at blocked
    if {![dict exists $rows_at $y]} {
        return 0
    }
    set inside 0
    foreach segment [dict get $rows_at $y] {
        if {$low >= [lindex $segment 0] && $high <= [lindex $segment 1]} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return 0
    }
    if {[dict exists $blocked $y]} {
        foreach span [dict get $blocked $y] {
            if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
                return 0
            }
        }
    }
    return 1
}

# Lay out one group
# Each cell gets its offset from the group's origin and its row.
set layout {}
set group_width 0
set row_index 0
foreach group_row $spare_group_rows {
    set x 0
    foreach {kind master_name count} $group_row {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "cannot find the spare master $master_name"
        }
        for {set k 1} {$k <= $count} {incr k} {
            set suffix [expr {$count > 1 ? "${kind}_$k" : $kind}]
            lappend layout [list $suffix $kind $master $x $row_index]
            incr x [$master getWidth]
        }
    }
    set group_width [expr {max($group_width, $x)}]
    incr row_index
}
set group_rows $row_index
set group_cells [llength $layout]
set centre_low [expr {[[lindex $layout 0 2] getWidth] / 2}]
set centre_high 0
foreach cell $layout {
    lassign $cell suffix kind master x
    set centre_high [expr {max($centre_high, $x + [$master getWidth] / 2)}]
}
puts [format "Spare group: %d cells in %d rows, %.3f um wide" $group_cells $group_rows [expr {double($group_width) / $dbu}]]

# Find the places where a whole group fits
# A candidate origin stands on a grid and may slide by up to half a step
# to clear the taps.
proc group_fits {x y} {
    global group_rows group_width row_height
    for {set row 0} {$row < $group_rows} {incr row} {
        if {![span_free [expr {$y + $row * $row_height}] $x [expr {$x + $group_width}]]} {
            return 0
        }
    }
    return 1
}
set core [$block getCoreArea]
set step [expr {round($spare_candidate_step * $dbu / $site_width) * $site_width}]
set candidates {}
for {set index 0} {$index < [llength $row_ys]} {incr index $spare_candidate_rows} {
    set y [lindex $row_ys $index]
    for {set x [$core xMin]} {$x + $group_width <= [$core xMax]} {incr x $step} {
        for {set shift 0} {$shift < $step / 2} {incr shift $site_width} {
            if {[group_fits [expr {$x + $shift}] $y]} {
                lappend candidates [list [expr {$x + $shift}] $y]
                break
            }
        }
    }
}
puts "[llength $candidates] candidate group sites"

# Sample the rows
set sample_step [expr {round($spare_sample_step * $dbu)}]
set points {}
for {set index 0} {$index < [llength $row_ys]} {incr index $spare_sample_rows} {
    set y [lindex $row_ys $index]
    set centre_y [expr {$y + $row_height / 2}]
    foreach segment [dict get $rows_at $y] {
        lassign $segment low high
        if {$high - $low <= $sample_step} {
            lappend points [list [expr {($low + $high) / 2}] $centre_y]
            continue
        }
        for {set x [expr {$low + $sample_step / 2}]} {$x < $high} {incr x $sample_step} {
            lappend points [list $x $centre_y]
        }
    }
}
puts "[llength $points] sample points on the rows"

# Give each candidate the points that a group there reaches
# The distance to a group is the distance to the farthest centre of its
# cells, so the whole group lies within reach.
set bound [expr {round(($spare_reach - $spare_sample_slack) * $dbu)}]
set column_of {}
set id 0
foreach point $points {
    dict lappend column_of [expr {[lindex $point 0] / $sample_step}] $id
    incr id
}
set reach_of {}
set id 0
foreach candidate $candidates {
    lassign $candidate x y
    set left [expr {$x + $centre_low}]
    set right [expr {$x + $centre_high}]
    set bottom [expr {$y + $row_height / 2}]
    set top [expr {$y + ($group_rows - 1) * $row_height + $row_height / 2}]
    set reached {}
    for {set column [expr {($left - $bound) / $sample_step - 1}]} {$column <= ($right + $bound) / $sample_step + 1} {incr column} {
        if {![dict exists $column_of $column]} {
            continue
        }
        foreach point_id [dict get $column_of $column] {
            lassign [lindex $points $point_id] point_x point_y
            set distance [expr {max(abs($point_x - $left), abs($point_x - $right)) + max(abs($point_y - $bottom), abs($point_y - $top))}]
            if {$distance <= $bound} {
                lappend reached $point_id
            }
        }
    }
    lappend reach_of $reached
    incr id
}

# Choose sites until every point is reached
# Greedy cover: take the candidate that reaches most of the points still
# open. A candidate's count only falls, so a stale count is an upper bound
# and only the head of the queue is counted again.
set open_points {}
for {set id 0} {$id < [llength $points]} {incr id} {
    dict set open_points $id 1
}
foreach reached $reach_of {
    foreach point_id $reached {
        dict unset open_points $point_id
    }
}
if {[dict size $open_points] > 0} {
    error "[dict size $open_points] sample points are beyond every candidate site, such as [lindex $points [lindex [dict keys $open_points] 0]]"
}
for {set id 0} {$id < [llength $points]} {incr id} {
    dict set open_points $id 1
}
set queue {}
set id 0
foreach reached $reach_of {
    lappend queue [list $id [llength $reached]]
    incr id
}
set queue [lsort -integer -decreasing -stride 2 -index 1 [concat {*}$queue]]
set chosen {}
while {[dict size $open_points] > 0} {
    set id [lindex $queue 0]
    set count 0
    foreach point_id [lindex $reach_of $id] {
        if {[dict exists $open_points $point_id]} {
            incr count
        }
    }
    set next [expr {[llength $queue] > 2 ? [lindex $queue 3] : -1}]
    if {$count < $next} {
        set queue [lsort -integer -decreasing -stride 2 -index 1 [lreplace $queue 0 1 $id $count]]
        continue
    }
    set queue [lrange $queue 2 end]
    if {$count == 0} {
        error "no candidate reaches the [dict size $open_points] points left"
    }
    lappend chosen $id
    foreach point_id [lindex $reach_of $id] {
        dict unset open_points $point_id
    }
}
puts "[llength $chosen] group sites reach every sample point within [format %.1f [expr {double($bound) / $dbu}]] um"

# Name the floorplan region of a site
set block_west 1e18
set block_east -1e18
set south_band 1e18
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set box [$inst getBBox]
        set block_west [expr {min($block_west, [$box xMin])}]
        set block_east [expr {max($block_east, [$box xMax])}]
        set south_band [expr {min($south_band, [$box yMin])}]
    }
}
proc region_of {x y} {
    global block_west block_east south_band
    if {$x < $block_west} {
        return west
    } elseif {$x > $block_east} {
        return east
    } elseif {$y < $south_band} {
        return south
    }
    return channel
}

# Number the groups from the south-west and create them
# Every input goes on a tie net of the group, and every output stays
# open. The gates and the tie nets are kept from every later change. The
# flops are not, since the clock tree builder stops at a kept cell, and
# each editing stage holds them by name instead.
set sites [lsort -integer -index 1 [lsort -integer -index 0 [lmap id $chosen {lindex $candidates $id}]]]
set table [open $report_dir/spare_cells.tsv w]
puts $table [join {instance master group region role x y orient pins} "\t"]
set group 0
set regions {}
set created 0
foreach site $sites {
    lassign $site origin_x origin_y
    if {![group_fits $origin_x $origin_y]} {
        error "the group site at $origin_x $origin_y overlaps another group"
    }
    incr group
    set prefix [format spare_g%02d $group]
    set region [region_of [expr {$origin_x + $group_width / 2}] $origin_y]
    dict incr regions $region
    set tie_nets {}
    foreach level {lo hi} {
        dict set tie_nets $level [odb::dbNet_create $block ${prefix}_$level]
    }
    set rows {}
    foreach cell $layout {
        lassign $cell suffix kind master offset row
        set x [expr {$origin_x + $offset}]
        set y [expr {$origin_y + $row * $row_height}]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient [row_orient $y $x]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set is_flop [regexp {^(SDF|DFF)} [$master getName]]
        set role [expr {[string match TIE* [$master getName]] ? "tie" : ($is_flop ? "flop" : "gate")}]
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect [dict get $tie_nets [expr {$pin in $spare_high_pins ? "hi" : "lo"}]]
            } elseif {$role eq "tie"} {
                $iterm connect [dict get $tie_nets [expr {$kind eq "tiehi" ? "hi" : "lo"}]]
            }
            set net [$iterm getNet]
            lappend pins "$pin=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
        if {!$is_flop} {
            $inst setDoNotTouch 1
        }
        set orient [dict get {R0 N MX FS} [$inst getOrient]]
        puts $table [join [list [$inst getName] [$master getName] [format g%02d $group] $region $role $x $y $orient \
            [join [lsort $pins] ,]] "\t"]
        dict lappend blocked $y [list $x [expr {$x + [$master getWidth]}]]
        incr created
    }
    dict for {level net} $tie_nets {
        if {[llength [$net getITerms]] < 2} {
            error "[$net getName] ties nothing"
        }
        $net setDoNotTouch 1
    }
}
close $table
global_connect
keep_spares_out

# Count the spares against the placed cells
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr placed
    }
}
set share [expr {100.0 * $created / $placed}]
puts [format "Created %d spare cells in %d groups (%s), %.2f%% of %d placed cells" $created $group \
    [join [lmap {region count} $regions {format "%s %d" $region $count}] ", "] $share $placed]
if {$share > $spare_max_share} {
    error "the spares make more than $spare_max_share% of the placed cells"
}

# Check the constraints with the spares in
check_constraints $report_dir/spare_cells.tsv
check_supplies 0
save_stage 3_3_spare_cells
