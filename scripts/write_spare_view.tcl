# Spare cell view of the final layout
source [file join [file dirname [info script]] .. flow settings.tcl]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set view_file $view_dir/${design_top}_spare_cells.tsv

load_stage $final_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layout_file $build_dir/$final_stage.odb
set digest [string range [lindex [exec sha256sum $layout_file] 0] 0 11]

# Index the row segments by height
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getName]]
}

proc row_of {x y} {
    global rows_at
    if {[dict exists $rows_at $y]} {
        foreach segment [dict get $rows_at $y] {
            lassign $segment low high name
            if {$x >= $low && $x < $high} {
                return $name
            }
        }
    }
    return none
}

# Find the macro block, whose edges bound the regions
set block_west ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {$block_west eq ""} {
        lassign [list [$box xMin] [$box xMax] [$box yMin]] block_west block_east south_band
    }
    set block_west [expr {min($block_west, [$box xMin])}]
    set block_east [expr {max($block_east, [$box xMax])}]
    set south_band [expr {min($south_band, [$box yMin])}]
}
if {$block_west eq ""} {
    error "the final layout has no $bank_master macro"
}

# Collect the spares by group
set spares {}
set groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {![regexp {^spare_(g\d\d)_[a-z0-9]+(_\d+)?$} $name -> group]} {
        error "spare $name does not follow the spare naming"
    }
    lappend spares $name
    set box [$inst getBBox]
    if {![dict exists $groups $group]} {
        dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $groups $group] low bottom high top
    dict set groups $group [list [expr {min($low, [$box xMin])}] [expr {min($bottom, [$box yMin])}] \
        [expr {max($high, [$box xMax])}] [expr {max($top, [$box yMax])}]]
}
if {[llength $spares] == 0} {
    error "the final layout has no spare cells"
}

# Name each group's region from the middle of its lower edge
# The spare stage names a group by its origin and width, which give the
# same point.
set regions {}
dict for {group box} $groups {
    lassign $box low bottom high
    set middle [expr {$low + ($high - $low) / 2}]
    if {$middle < $block_west} {
        set region west
    } elseif {$middle > $block_east} {
        set region east
    } elseif {$bottom < $south_band} {
        set region south
    } else {
        set region channel
    }
    dict set regions $group $region
}

# Write one line per spare
set orient_names {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
set lines {}
lappend lines "# Spare cells of $design_top for metal-only changes, read from $layout_file (sha256 $digest)"
lappend lines "# Sites are cell origins in um ($dbu database units per um), pins PIN=NET or PIN=open"
lappend lines [join {instance master group region x_um y_um orient row pins} "\t"]
set connected 0
set open 0
set off_row 0
foreach name [lsort $spares] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    regexp {^spare_(g\d\d)_} $name -> group
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set row [row_of $x $y]
    if {$row eq "none"} {
        incr off_row
    }
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [[$inst findITerm [$mterm getName]] getNet]
        if {$net eq "NULL"} {
            lappend pins [$mterm getName]=open
            incr open
        } else {
            lappend pins [$mterm getName]=[$net getName]
            incr connected
        }
    }
    lappend lines [join [list $name [$master getName] $group [dict get $regions $group] \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [dict get $orient_names [$inst getOrient]] $row [join [lsort $pins] ,]] "\t"]
}

set stream [open $view_file w]
puts $stream [join $lines "\n"]
close $stream
puts "Wrote $view_file: [llength $spares] spare cells in [dict size $groups] groups,\
    $connected pins on nets, $open open, $off_row off the rows"
