# Scan chain stitching
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_1_global_place
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cannot find instance $name"
    }
    return $inst
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Sort the flops into domains by the tree that clocks them
set domain_of {}
set members {}
dict for {domain root} $tree_roots {
    set flops {}
    foreach iterm [clock_tree_pins [tree_root_net $root]] {
        if {[is_scan_flop [$iterm getInst]]} {
            lappend flops [$iterm getInst]
        }
    }
    dict set members $domain $flops
    foreach inst $flops {
        dict set domain_of [$inst getName] $domain
    }
    puts [format "Domain %-4s %6d scan flops behind %s" $domain [llength $flops] $root]
}

# Take the mux control flops, which sit on the clocks ahead of the trees
set head_flops {}
foreach {domain mux} {core u_clocking.u_core_mux link u_clocking.u_link_mux} {
    set heads {}
    foreach name {a_sync a_on b_sync b_on} {
        set inst [find_inst $mux.$name\$_DFF_P_]
        if {[dict exists $domain_of [$inst getName]]} {
            error "[$inst getName] is on a tree, not ahead of it"
        }
        dict set domain_of [$inst getName] $domain
        lappend heads $inst
    }
    dict set head_flops $domain $heads
}

# Check that every scan flop has a domain
set stray {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_count
        if {![dict exists $domain_of [$inst getName]]} {
            lappend stray [$inst getName]
        }
    }
}
if {[llength $stray] > 0} {
    error "[llength $stray] scan flops have no domain, such as [lrange $stray 0 4]"
}
puts "All $flop_count scan flops have a domain"

# Give each domain its share of the chains
set counts {}
set chains_of {}
dict for {domain flops} $members {
    set heads [expr {[dict exists $head_flops $domain] ? [dict get $head_flops $domain] : {}}]
    dict set counts $domain [expr {[llength $flops] + [llength $heads]}]
    if {![dict exists $scan_chain_shares $domain]} {
        error "no chain share is set for domain $domain"
    }
    dict set chains_of $domain [dict get $scan_chain_shares $domain]
}
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $scan_chains} {
    error "the chain shares $scan_chain_shares do not add up to $scan_chains chains"
}
dict for {domain count} $counts {
    set chains [dict get $chains_of $domain]
    set longest [expr {($count + $chains - 1) / $chains}]
    puts [format "Domain %-4s %6d flops on %2d chains of up to %d" $domain $count $chains $longest]
    if {$longest > $scan_max_length} {
        error "domain $domain needs chains longer than $scan_max_length"
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into groups of equal size by cutting the longer side
# Each entry is {x y inst}, and the group counts need not be powers of two.
proc split_groups {points groups} {
    if {$groups == 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set low_groups [expr {$groups / 2}]
    set cut [expr {round(double([llength $points]) * $low_groups / $groups)}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $low_groups] \
        [split_groups [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Order a group in upright columns, up one and down the next
# An even column count brings the chain back to the bottom of its group,
# near the scan pins on the south edge.
proc order_group {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pitch [expr {sqrt(2.0 * $width * $height / [llength $points])}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
    set column_width [expr {double($width + 1) / $columns}]
    set by_column {}
    foreach point $points {
        set column [expr {min($columns - 1, int(([lindex $point 0] - $x_min) / $column_width))}]
        dict lappend by_column $column $point
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $by_column $column]} {
            continue
        }
        set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach point [lsort -integer $direction -index 1 [dict get $by_column $column]] {
            lappend order [lindex $point 2]
        }
    }
    return $order
}

proc is_sync_first_stage {inst} {
    return [regexp {(^|\.)stage1(\\?\[\d+\\?\])?(\$_DFF_P_)?$} [$inst getName]]
}

proc wire_length {insts} {
    set length 0
    set previous {}
    foreach inst $insts {
        set here [center $inst]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return $length
}

# Build the chains of each domain
set chains {}
dict for {domain flops} $members {
    set points [lmap inst $flops {concat [center $inst] $inst}]
    set groups [split_groups $points [dict get $chains_of $domain]]
    set heads [expr {[dict exists $head_flops $domain] ? [dict get $head_flops $domain] : {}}]
    set head_group -1
    if {[llength $heads] > 0} {
        # Put the heads on the group nearest them
        lassign [center [lindex $heads end]] head_x head_y
        set best 1e18
        set index 0
        foreach group $groups {
            foreach point $group {
                set distance [expr {abs([lindex $point 0] - $head_x) + abs([lindex $point 1] - $head_y)}]
                if {$distance < $best} {
                    set best $distance
                    set head_group $index
                }
            }
            incr index
        }
    }
    set index 0
    foreach group $groups {
        set order [order_group $group]
        # Keep the tail off a synchronizer's first stage
        if {[is_sync_first_stage [lindex $order end]]} {
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                if {![is_sync_first_stage [lindex $order $i]]} {
                    break
                }
            }
            if {$i < 0} {
                error "every flop of a $domain group is a synchronizer's first stage"
            }
            set last [lindex $order $i]
            set order [concat [lreplace $order $i $i] [list $last]]
        }
        set x_center [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set chain_heads [expr {$index == $head_group ? $heads : {}}]
        lappend chains [dict create domain $domain heads $chain_heads flops $order x $x_center]
        incr index
    }
}

# Give each domain's chains its own ports, west to east
# The ports of a domain follow one another, in the order of the shares.
set first_port 0
set port_of {}
dict for {domain share} $scan_chain_shares {
    set domain_chains {}
    foreach chain $chains {
        if {[dict get $chain domain] eq $domain} {
            lappend domain_chains [list $chain [dict get $chain x]]
        }
    }
    set port $first_port
    foreach entry [lsort -real -index 1 $domain_chains] {
        dict set port_of $port [lindex $entry 0]
        incr port
    }
    incr first_port $share
}
set chains [lmap port [lsort -integer [dict keys $port_of]] {dict get $port_of $port}]
set port_order [lmap port [lsort -integer [dict keys $port_of]] {list $port}]

set lockup_master [$db findMaster $lockup_cell]
set port_buffer_master [$db findMaster $scan_port_buffer]
if {$lockup_master eq "NULL" || $port_buffer_master eq "NULL"} {
    error "cannot find $lockup_cell or $scan_port_buffer"
}

# Connect one scan input, moving it off the net that it had
proc connect_scan_input {inst net} {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
}

# Name instances as the netlist does, without the escapes of the database
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Stitch each chain from its scan_in port to its scan_out port
set rows {}
set orders {}
set number 0
foreach chain $chains {
    set port [lindex [lindex $port_order $number] 0]
    set domain [dict get $chain domain]
    set heads [dict get $chain heads]
    set flops [dict get $chain flops]
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_bterm connect $in_net
    }

    # Buffer the scan input at its pin
    # Port repair passes over inputs under case analysis, and scan_in is
    # held low in the functional modes.
    set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$port"]
    set pin_box [$in_bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    $in_buffer setLocation $x [$core yMin]
    $in_buffer setPlacementStatus PLACED
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$in_buffer findITerm Y] connect $previous
    set elements {}
    foreach inst $heads {
        connect_scan_input $inst $previous
        set previous [[$inst findITerm QN] getNet]
        lappend elements [$inst getName]
    }

    # Hold the heads' last bit for half a cycle before the tree's first flop
    set lockup_name none
    if {[llength $heads] > 0} {
        set last_head [lindex $heads end]
        set lockup_name "u_clocking.scan_lockup_$domain"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        lassign [$last_head getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$last_head findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${domain}_q"]
        [$lockup findITerm Q] connect $previous
        lappend elements $lockup_name
    }

    foreach inst $flops {
        connect_scan_input $inst $previous
        set previous [[$inst findITerm QN] getNet]
        lappend elements [$inst getName]
    }

    # Drive the scan output through the buffer that holds it low
    set out_bterm [$block findBTerm "scan_out\[$port\]"]
    set out_net [$out_bterm getNet]
    set driver {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
        error "scan_out\[$port\] is not driven by a buffer of its own"
    }
    set tie_net [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set length [expr {[llength $heads] + [llength $flops]}]
    set parity [expr {$length % 2 ? "invert" : "true"}]
    set tail [lindex $flops end]
    set microns [expr {double([wire_length [concat $heads $flops]]) / $dbu}]
    lappend rows [list $port $domain $length $parity [format %.0f $microns] $lockup_name \
        [plain_name [lindex $elements 0]] [plain_name [$tail getName]]]
    puts [format "Chain %2d: %-4s %5d flops, %s, %.0f um from flop to flop" $port $domain $length $parity $microns]
    dict set orders $port [concat [list "chain $port $domain scan_in\[$port\] scan_out\[$port\] $parity"] \
        [lmap element $elements {plain_name $element}]]
    incr number
}

# Write the chains for the checks, in port order
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-6s %6s %-7s %8s %-27s %-55s %s" chain domain length parity wire_um lockup head tail]
foreach row [lsort -integer -index 0 $rows] {
    puts $report [format "%-5d %-6s %6d %-7s %8s %-27s %-55s %s" {*}$row]
}
close $report
set order_file [open $report_dir/scan_order.txt w]
foreach port [lsort -integer [dict keys $orders]] {
    puts $order_file [join [dict get $orders $port] "\n  "]
}
close $order_file
puts "Wrote $report_dir/scan_chains.txt and $report_dir/scan_order.txt"

# Check that no scan input is left on its own output
set open_inputs 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]} {
            incr open_inputs
        }
    }
}
if {$open_inputs > 0} {
    error "$open_inputs scan flops are on no chain"
}
puts "Every scan flop is on a chain"

global_connect
save_stage 3_2_scan_stitch
