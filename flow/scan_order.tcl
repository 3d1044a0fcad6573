# Scan order from the clock trees
source [file join [file dirname [info script]] settings.tcl]

load_stage 4_1_cts $timing_corners
keep_spares_out
define_modes
set_layer_parasitics
estimate_parasitics -placement
read_mode_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [scene_name [main_mode] ff]

# Name registers as reports do, without the escapes of the database
set inst_of {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DLL)} [[$inst getMaster] getName]]} {
        dict set inst_of [string map {\\ {}} [$inst getName]] $inst
    }
}

proc find_inst {name} {
    global inst_of
    if {![dict exists $inst_of $name]} {
        error "cannot find register $name"
    }
    return [dict get $inst_of $name]
}

# Trace the chains in the database
# Each scan output net feeds one scan input, SI of a flop or D of a
# lockup latch. The chain headers come from the stitched order.
# A scan input may sit behind the buffers or inverter pairs that repair
# put on a long net. Such a hop is traced but never rewired.
proc scan_load {net {direct 1}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master_name])} {
            lappend loads [list $inst $direct]
        } elseif {[regexp {^(BUF|INV)} $master_name] && [[$inst findITerm Y] getNet] ne "NULL"} {
            set loads [concat $loads [scan_load [[$inst findITerm Y] getNet] 0]]
        }
    }
    return $loads
}

proc scan_output_net {name} {
    set inst [find_inst $name]
    set pin [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
    return [[$inst findITerm $pin] getNet]
}

set headers {}
set stream [open $report_dir/scan_order.txt]
while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> port domain in_port out_port parity]} {
        dict set headers $port $line
    }
}
close $stream
set chains {}
set direct_in {}
dict for {port header} $headers {
    set bterm [$block findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "cannot find the scan input net of chain $port"
    }
    set net [$bterm getNet]
    set elements {}
    while {1} {
        set loads [scan_load $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "[$net getName] feeds [llength $loads] scan inputs"
        }
        lassign [lindex $loads 0] inst direct
        set name [string map {\\ {}} [$inst getName]]
        lappend elements $name
        dict set direct_in $name $direct
        set net [scan_output_net $name]
    }
    dict set chains $port $elements
}
if {[dict size $chains] != $scan_chains} {
    error "traced [dict size $chains] chains, $scan_chains expected"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [center $first] x1 y1
    lassign [center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Read the hold slack of every scan input at the fast corner
# No hold buffer stands yet, so this is the slack of the hop alone. Inputs
# beyond the bound meet it with room and keep their place.
set bound 200
set slack_of {}
foreach fast_scene [lmap mode $timing_modes {scene_name $mode ff}] {
    tee -variable text -quiet [list report_checks -scenes $fast_scene -path_delay min -format end \
        -group_path_count 1000000 -slack_max $bound -digits 2]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)/SI(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line \
                 -> name required arrival slack]} {
            set name [string map {\\ {}} $name]
            if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} {
                dict set slack_of $name $slack
            }
        }
    }
}
if {[dict size $slack_of] == 0} {
    error "no scan input has a hold slack under $bound ps"
}
puts "Read the hold slack of [dict size $slack_of] scan inputs under $bound ps"

# Find the clock arrival of every flop on a tree
# The mux control flops at the chain heads sit ahead of the trees and are
# left out, so that no window takes them.
proc arrival {name} {
    global scene
    lassign [clock_arrival [get_pins [[find_inst $name] getName]/CLK] $scene] early late
    return [expr {($early + $late) / 2.0}]
}

# Hop slack is the hop's own delay less the capture clock's lateness. The
# own part of a new hop is taken as the lower decile of the stitched hops
# of its domain, since a reordered hop is a short one between neighbours.
set own_parts {}
set arrival_of {}
dict for {port elements} $chains {
    set domain [lindex [dict get $headers $port] 2]
    foreach name $elements {
        if {![string match u_clocking.* $name] && [string match SDFH* [[[find_inst $name] getMaster] getName]]} {
            dict set arrival_of $name [arrival $name]
        }
    }
    for {set i 1} {$i < [llength $elements]} {incr i} {
        set from [lindex $elements $i-1]
        set to [lindex $elements $i]
        if {[dict exists $slack_of $to] && [dict exists $arrival_of $from] && [dict exists $arrival_of $to]} {
            dict lappend own_parts $domain \
                [expr {[dict get $slack_of $to] + [dict get $arrival_of $to] - [dict get $arrival_of $from]}]
        }
    }
}
set own_part {}
dict for {domain parts} $own_parts {
    set sorted [lsort -real $parts]
    dict set own_part $domain [lindex $sorted [expr {[llength $sorted] / 10}]]
    puts [format "Domain %-4s own hop part %.1f ps (lower decile of %d hops)" $domain [dict get $own_part $domain] \
        [llength $parts]]
}

proc hop_slack {domain from to} {
    global slack_of arrival_of own_part
    if {![dict exists $arrival_of $from] || ![dict exists $arrival_of $to]} {
        return -1e9
    }
    return [expr {[dict get $own_part $domain] + [dict get $arrival_of $from] - [dict get $arrival_of $to]}]
}

proc stitched_slack {from to} {
    global slack_of bound
    return [expr {[dict exists $slack_of $to] ? [dict get $slack_of $to] : $bound}]
}

# Reorder where a hop misses the margin
# A window of flops round the hop is sorted by falling clock arrival, so
# that inside it every flop feeds one clocked no later than itself. The
# window grows until its hops and both ends meet the margin, and the order
# changes only then. The chain's ends, its head flops and its lockup latch
# keep their places, and so does any flop next to a hop through repair's
# buffers.
set max_half_window 4
set added_wire_limit [expr {round(12.0 * $dbu)}]
set summary {}
set new_orders {}
dict for {port elements} $chains {
    set domain [lindex [dict get $headers $port] 2]
    set before [llength $elements]
    set bad 0
    set moved 0
    set i 1
    while {$i < [llength $elements] - 1} {
        set from [lindex $elements $i-1]
        set to [lindex $elements $i]
        if {![dict exists $arrival_of $from] || ![dict exists $arrival_of $to] || ![dict exists $own_part $domain]
            || [stitched_slack $from $to] >= $hold_margin} {
            incr i
            continue
        }
        incr bad
        set done 0
        for {set half 1} {$half <= $max_half_window && !$done} {incr half} {
            set first [expr {$i - $half}]
            set last [expr {$i + $half - 1}]
            if {$first < 1 || $last >= [llength $elements] - 1} {
                break
            }
            set window [lrange $elements $first $last]
            set on_trees 1
            foreach name [concat $window [list [lindex $elements $last+1]]] {
                if {![dict get $direct_in $name]} {
                    set on_trees 0
                }
            }
            foreach name $window {
                if {![dict exists $arrival_of $name]} {
                    set on_trees 0
                }
            }
            if {!$on_trees} {
                break
            }
            set sorted [lsort -decreasing -command {apply {{a b} {
                global arrival_of
                set difference [expr {[dict get $arrival_of $a] - [dict get $arrival_of $b]}]
                return [expr {$difference > 0 ? 1 : ($difference < 0 ? -1 : [string compare $a $b])}]
            }}} $window]
            set path [concat [list [lindex $elements $first-1]] $sorted [list [lindex $elements $last+1]]]
            set old_path [lrange $elements $first-1 $last+1]
            set fits 1
            set old_wire 0
            set new_wire 0
            for {set k 1} {$k < [llength $path]} {incr k} {
                if {[hop_slack $domain [lindex $path $k-1] [lindex $path $k]] < $hold_margin} {
                    set fits 0
                }
                incr new_wire [distance [find_inst [lindex $path $k-1]] [find_inst [lindex $path $k]]]
                incr old_wire [distance [find_inst [lindex $old_path $k-1]] [find_inst [lindex $old_path $k]]]
            }
            if {$fits && $new_wire - $old_wire <= $added_wire_limit * $half} {
                set elements [lreplace $elements $first $last {*}$sorted]
                incr moved [llength $window]
                set i [expr {$last + 1}]
                set done 1
            }
        }
        if {!$done} {
            incr i
        }
    }
    if {[llength $elements] != $before} {
        error "chain $port changed its length"
    }
    dict set new_orders $port $elements
    dict set summary $port [list $domain $bad $moved]
}

# Connect the scan inputs in the new order

set rewired 0
dict for {port elements} $new_orders {
    set old [dict get $chains $port]
    for {set i 1} {$i < [llength $elements]} {incr i} {
        if {[lindex $elements $i-1] eq [lindex $old $i-1] && [lindex $elements $i] eq [lindex $old $i]} {
            continue
        }
        set iterm [[find_inst [lindex $elements $i]] findITerm SI]
        $iterm disconnect
        $iterm connect [scan_output_net [lindex $elements $i-1]]
        incr rewired
    }
}
puts "Connected $rewired scan inputs anew"

# Report each chain and write the chain files again
proc chain_wire {elements} {
    set length 0
    for {set i 1} {$i < [llength $elements]} {incr i} {
        incr length [distance [find_inst [lindex $elements $i-1]] [find_inst [lindex $elements $i]]]
    }
    return $length
}

set total_before 0
set total_after 0
set order_file [open $report_dir/scan_order.txt.new w]
set rows {}
dict for {port elements} $new_orders {
    lassign [dict get $summary $port] domain bad moved
    set before [chain_wire [dict get $chains $port]]
    set after [chain_wire $elements]
    incr total_before $before
    incr total_after $after
    puts [format "Chain %2d %-4s %4d hops under %.1f ps, %4d flops moved, %6.0f um to %6.0f um" $port $domain $bad \
        $hold_margin $moved [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
    puts $order_file [join [concat [list [dict get $headers $port]] $elements] "\n  "]
    dict set rows $port [format %.0f [expr {double($after) / $dbu}]]
}
close $order_file
file rename -force $report_dir/scan_order.txt.new $report_dir/scan_order.txt
puts [format "Scan wire from flop to flop: %.0f um before, %.0f um after" \
    [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}]]

# Rewrite the wire column of the chain report
set stream [open $report_dir/scan_chains.txt]
set lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set report [open $report_dir/scan_chains.txt.new w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
    set fields [regexp -inline -all {\S+} $line]
    lassign $fields port domain length parity wire lockup head tail
    set flops [llength [lsearch -all -inline -not -glob [dict get $new_orders $port] *scan_lockup*]]
    if {![dict exists $rows $port] || $flops != $length} {
        error "chain $port of the chain report has $length flops, not as traced"
    }
    puts $report [format "%-5d %-6s %6d %-7s %8s %-27s %-55s %s" $port $domain $length $parity [dict get $rows $port] \
        $lockup $head $tail]
}
close $report
file rename -force $report_dir/scan_chains.txt.new $report_dir/scan_chains.txt

# Repair hold to the margin of this stage
estimate_parasitics -placement
if {![run_hook repair_hold $hold_margin]} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement -verbose
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_trees $report_dir/4_2_scan_order_clocks.txt
report_scenes $report_dir/4_2_scan_order_timing.txt
report_design_area
save_stage 4_2_scan_order
