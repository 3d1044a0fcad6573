# Clock tree synthesis
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_5_detail_place $timing_corners
keep_spares_out
read_constraints $::env(SDC_FILE)
set_layer_parasitics
estimate_parasitics -placement
set db [ord::get_db]
set block [ord::get_db_block]

# Size up the clock cells of the wrappers
set resized 0
foreach inst [$block getInsts] {
    foreach {pattern master_name} $clock_path_cells {
        if {[string match $pattern [$inst getName]]} {
            $inst swapMaster [$db findMaster $master_name]
            incr resized
        }
    }
}
puts "Sized up $resized clock cells"

# Put the loads ahead of each mux on a buffer of their own
# Only the clock gate stays on the test mux output, so the tree below the
# mux starts from a sharp edge. These nets get no tree, which keeps their
# flops ahead of the trees.
set side_nets {}
foreach cell $clock_side_cells {
    set net [[[$block findInst $cell] findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set name [string map {.u_ao .u_side} $cell]
    set buffer [insert_buffer -buffer_cell $clock_side_buffer -load_pins $loads \
        -buffer_name ${name}_buffer -net_name ${name}_clock]
    set buffer [$block findInst [get_full_name $buffer]]
    lappend side_nets [$net getName] [[[$buffer findITerm Y] getNet] getName]
    puts "$cell drives its clock gate and [$buffer getName], which drives [llength $loads] pins"
}
detailed_placement

# Buffer the scan clock at each tree's clock cells and at its pin
# The functional modes hold scan_clk low, so the tree builder sees no clock
# on it, and port repair passes over it. Each tree's test muxes get a
# buffer beside them, so that scan_clk reaches the three trees about when
# their own clocks do, and shift keeps the order of the functional trees.
set scan_clock [[$block findBTerm scan_clk] getNet]
dict for {domain patterns} $clock_cell_groups {
    set loads {}
    foreach iterm [$scan_clock getITerms] {
        set name [[$iterm getInst] getName]
        foreach pattern $patterns {
            if {[$iterm isInputSignal] && [string match $pattern $name]} {
                lappend loads [get_pins "$name/[[$iterm getMTerm] getName]"]
                break
            }
        }
    }
    if {[llength $loads] == 0} {
        error "scan_clk reaches no clock cell of the $domain tree"
    }
    insert_buffer -buffer_cell $scan_clock_branch_buffer -load_pins $loads \
        -buffer_name scan_clk_${domain}_buffer -net_name scan_clk_$domain
    puts "scan_clk drives [llength $loads] test mux pins of the $domain tree through scan_clk_${domain}_buffer"
}
if {[llength [$scan_clock getITerms]] != [dict size $clock_cell_groups]} {
    error "scan_clk has loads besides the test muxes"
}
insert_buffer -buffer_cell $clock_root_buffer -net [$scan_clock getName] \
    -buffer_name scan_clk_buffer -net_name scan_clk_buffered
detailed_placement

# Take the macro clock pins off the nets
# The tree builder would give the macros a tree of their own, balanced to
# their Liberty insertion delay and not to the registers beside them. They
# are hung on the register trees once these stand.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend macro_clocks [list $inst $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Took [llength $macro_clocks] macro clock pins off their nets"

# Build the trees from the clock ports
# Each mux output gets one tree, which serves both rates.
set root_net_domain {}
dict for {domain root} $tree_roots {
    dict set root_net_domain [[tree_root_net $root] getName] $domain
}
set_cts_config -skip_nets $side_nets
set options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
keep_spares_out 0
if {![run_hook clock_tree $options]} {
    clock_tree_synthesis {*}$options
}
keep_spares_out

# Find the leaf buffers of a tree
# Clock gates are not passed, so that no macro hangs on a gated branch.
proc tree_leaves {net} {
    set leaves {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        set drives_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF)} $master_name]} {
                set drives_flops 1
            }
        }
        if {$drives_flops} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend leaves [$iterm getInst]
                }
            }
        }
    }
    return $leaves
}

# Give each macro clock pin a tap of its own above the nearest leaf
# The tap buffer stands at the macro and takes its input from the net that
# feeds the leaf's driver, one level up the tree, so that the macro sees
# its clock about one stage ahead of the registers on that leaf, and the
# leaf's own net keeps its load.
set leaves_of {}
dict for {domain root} $tree_roots {
    dict set leaves_of $domain [tree_leaves [tree_root_net $root]]
    puts "Tree $domain: [llength [dict get $leaves_of $domain]] leaf buffers"
}

# Give the leaves of the trees named in clock_leaf_cells a smaller buffer
# The tree builder sizes every leaf for the slowest tree, and the leaves
# of the core and MAC trees have insertion to spare.
foreach {domain cell} $clock_leaf_cells {
    set master [$db findMaster $cell]
    set resized 0
    foreach leaf [dict get $leaves_of $domain] {
        if {[[$leaf getMaster] getName] ne $cell} {
            $leaf swapMaster $master
            incr resized
        }
    }
    puts "Tree $domain: $resized leaf buffers resized to $cell"
}

proc up_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}
set taps {}
foreach entry $macro_clocks {
    lassign $entry inst pin net_name
    if {![dict exists $root_net_domain $net_name]} {
        error "[$inst getName]/$pin was on $net_name, which is no tree root"
    }
    set domain [dict get $root_net_domain $net_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e18
    foreach leaf [dict get $leaves_of $domain] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
        }
    }
    set name "clkbuf_macro_[expr {[llength $taps] + 1}]"
    set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [up_net [[$best findITerm A] getNet]]
    set output_net [odb::dbNet_create $block ${name}_out]
    $output_net setSigType CLOCK
    [$buffer findITerm Y] connect $output_net
    $iterm connect $output_net
    lappend taps [list $buffer $inst $pin $domain]
}
global_connect
detailed_placement

# Report how far each macro's clock leads the earliest register of its
# tree that launches into it. Moving taps further up was tried and loaded
# the upper nets of the core tree with the long wires to the macros, which
# made every register of that tree later.
set sinks_of {}
dict for {domain root} $tree_roots {
    foreach iterm [clock_tree_pins [tree_root_net $root]] {
        dict set sinks_of $domain [[$iterm getInst] getName] 1
    }
}
set ss_scene [scene_name [main_mode] ss]
proc arrival_ps {pin} {
    global ss_scene
    lassign [clock_arrival $pin $ss_scene] early late
    return [expr {($early + $late) / 2.0}]
}
estimate_parasitics -placement
set leads {}
foreach tap $taps {
    lassign $tap buffer inst pin domain
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
            lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    set earliest 1e9
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_ports -quiet [get_full_name $start]] ne ""} {
            continue
        }
        set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$register ne "NULL" && [dict exists $sinks_of $domain [$register getName]]
            && [$register findITerm CLK] ne "NULL"} {
            set earliest [expr {min($earliest, [arrival_ps [get_pins "[$register getName]/CLK"]])}]
        }
    }
    if {$earliest == 1e9} {
        error "no register of the $domain tree launches into [$inst getName]"
    }
    lappend leads [expr {$earliest - [arrival_ps [get_pins "[$inst getName]/$pin"]]}]
}
set leads [lsort -real $leads]
puts [format "Macro clock lead over the earliest launching register at SS: least %.1f ps, median %.1f ps, %d of %d late" \
    [lindex $leads 0] [lindex $leads [expr {[llength $leads] / 2}]] [llength [lsearch -all -inline -regexp $leads {^-}]] \
    [llength $leads]]
set hung [llength $taps]
puts "Hung $hung macro clock pins on the register trees"
run_hook balance_clock_tree

# Time every mode on the built trees
# The port budgets count from the mean clock arrival at the registers,
# which is known only now.
define_modes
set_layer_parasitics
estimate_parasitics -placement
read_mode_constraints
report_clock_trees $report_dir/4_1_cts_tree.txt

# Drive the scan enable tree with strong cells
# Case analysis holds scan_en in every mode, so the timer gives its nets no
# slew and repair passes over them, while sign-off holds them to the slew
# limit all the same. The cells are then kept from later resizing.
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_cells {}
set upsized 0
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} $master_name]} {
            continue
        }
        if {[regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(\w+)$} $master_name -> kind drive vt] && $drive < $scan_enable_drive} {
            $inst swapMaster [$db findMaster ${kind}x${scan_enable_drive}_ASAP7_75t_$vt]
            incr upsized
        }
        lappend tree_cells [$inst getName]
        lappend pending [[$inst findITerm Y] getNet]
    }
}
set_dont_touch [get_cells $tree_cells]
puts "Sized up $upsized of the [llength $tree_cells] cells of the scan enable tree"

# Repair limits and setup in every mode and corner
# Hold is repaired once the scan chains follow the trees.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
puts "check_placement is clean"
global_connect
check_supplies 1

estimate_parasitics -placement
report_clock_trees $report_dir/4_1_cts_clocks.txt
report_scenes $report_dir/4_1_cts_timing.txt
report_design_area
save_stage 4_1_cts
