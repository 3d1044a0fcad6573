# Threshold recovery and final layout
source [file join [file dirname [info script]] settings.tcl]

load_stage 6_3_hold_trim $timing_corners
keep_spares_out
define_modes
set_layer_parasitics
read_spef $build_dir/6_3_hold_trim.spef
read_mode_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# Find the cells that may change flavour
# Every cell on a clock path keeps its flavour, since the trees were
# balanced with it: the trace runs from the clock ports of every mode
# (scan_clk is a clock in shift alone) through any cell
# but a register or macro, and through clock gates from CLK alone.
# Registers, physical cells, the cells kept from resizing and the spares
# keep theirs too. A spare's open output has no slack limit, so it would
# always pass for a cell with slack to spare.
set clock_cells {}
set pending {}
foreach mode $timing_modes {
    set_mode $mode
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                lappend pending [$bterm getNet]
            }
        }
    }
}
set_mode [main_mode]
set seen {}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} $master_name]} {
            continue
        }
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "[dict size $clock_cells] cells on clock paths"
set candidates {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(L|SL)$} $master_name -> cell flavour]
        || [regexp {^(SDF|DFF|DLL|DHL|ICG|FILLER|TAPCELL|DECAP|TIE)} $master_name] || [$inst isDoNotTouch]
        || [string match spare_* [$inst getName]]
        || [dict exists $clock_cells [$inst getName]]} {
        continue
    }
    set twin [$db findMaster ${cell}_ASAP7_75t_R]
    if {$twin ne "NULL"} {
        lappend candidates [list $inst $twin $master_name]
    }
}
puts "[llength $candidates] cells of the faster flavours may go to RVT"

# Setup or hold slack of the worst path through a cell, over every scene
proc cell_slack {inst {side max}} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_$side]
            if {$slack ne "INF" && $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

# Swap the cells with slack to spare, then take back any that ends under the floor
# A cell's slack is read before any swap, so the spare must cover the
# delay that every swapped cell on one path adds. The slower edges of RVT
# also raise the hold time of the registers that they feed, so a cell on
# a path that falls under the hold margin goes back too.
set swapped {}
foreach entry $candidates {
    lassign $entry inst twin old
    if {[cell_slack $inst] >= $threshold_spare} {
        $inst swapMaster $twin
        lappend swapped $entry
    }
}
puts "Swapped [llength $swapped] cells to RVT"
for {set round 1} {$round <= 3} {incr round} {
    set back {}
    set kept {}
    foreach entry $swapped {
        lassign $entry inst twin old
        if {[cell_slack $inst] < $threshold_floor || [cell_slack $inst min] < $eco_hold_margin} {
            $inst swapMaster [$db findMaster $old]
            lappend back $entry
        } else {
            lappend kept $entry
        }
    }
    set swapped $kept
    puts "Round $round: [llength $back] cells back to their flavour, [llength $swapped] stay RVT"
    if {[llength $back] == 0} {
        break
    }
}

# Take back the swaps round any hold end under the margin
# A cell's input capacitance differs between flavours, so a swap can also
# speed up the other loads of a net that it shares with a hold path.
set swapped_of {}
foreach entry $swapped {
    dict set swapped_of [[lindex $entry 0] getName] $entry
}
for {set round 1} {$round <= 3} {incr round} {
    set ends {}
    foreach scene [timing_scenes] {
        tee -variable text -quiet [list report_checks -scenes $scene -path_delay min -format end \
            -group_path_count 1000000 -slack_max $eco_hold_margin]
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} \
                     $line -> end]} {
                dict set ends $end 1
            }
        }
    }
    if {[dict size $ends] == 0} {
        break
    }
    set back 0
    foreach end [dict keys $ends] {
        set pin [get_pins -quiet $end]
        if {[llength $pin] == 0} {
            set pin [get_ports $end]
        }
        foreach cell [get_fanin -to $pin -only_cells -flat -levels 12] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                continue
            }
            set near [list $inst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    foreach load [[$iterm getNet] getITerms] {
                        lappend near [$load getInst]
                    }
                }
            }
            foreach other $near {
                set name [$other getName]
                if {[dict exists $swapped_of $name]} {
                    $other swapMaster [$db findMaster [lindex [dict get $swapped_of $name] 2]]
                    dict unset swapped_of $name
                    incr back
                }
            }
        }
    }
    puts "Hold round $round: [dict size $ends] ends under $eco_hold_margin ps, $back cells back to their flavour"
}

# Take back the swaps that drive a net past its slew or load limit
for {set round 1} {$round <= 3} {incr round} {
    set back 0
    set pins {}
    foreach mode $timing_modes {
        set_mode $mode
        tee -variable text -quiet [list report_check_types -max_slew -max_capacitance -violators]
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+/\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> pin]} {
                dict set pins $pin 1
            }
        }
    }
    set_mode [main_mode]
    foreach pin [dict keys $pins] {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [plain_name $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "cannot find the cell of $pin"
        }
        set near [list $inst]
        set iterm [$inst findITerm [file tail $pin]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    lappend near [$other getInst]
                }
            }
        }
        foreach other $near {
            set name [$other getName]
            if {[dict exists $swapped_of $name]} {
                $other swapMaster [$db findMaster [lindex [dict get $swapped_of $name] 2]]
                dict unset swapped_of $name
                incr back
            }
        }
    }
    puts "Limit round $round: [dict size $pins] pins over a limit, $back cells back to their flavour"
    if {$back == 0} {
        break
    }
}
puts "[dict size $swapped_of] cells stay RVT"

# Time the final layout on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
set failures [timing_failures $report_dir/6_final_eco_timing.txt $eco_hold_margin]
puts "Final layout: [format_failures $failures]"

# Write the final layout, netlist and parasitics
save_stage 6_final
write_verilog -remove_cells [concat $fill_cells $tap_master] $build_dir/6_final.v
report_clock_trees $report_dir/6_final_clocks.txt
report_scenes $report_dir/6_final_timing.txt
report_design_area
if {[tcl::mathop::+ {*}[dict values $failures]] > 0} {
    error "the final layout still fails: [format_failures $failures]"
}
