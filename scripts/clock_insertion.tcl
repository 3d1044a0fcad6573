# Clock insertion delay for integration

if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set def_file $::env(CHECK_DEF)
    set spef_file $::env(CHECK_SPEF)
    set tag $::env(CLOCK_CORNER)
    set all_tags $::env(CLOCK_CORNERS)
    set table_file $::env(CLOCK_TABLE)
    set doc_file $::env(CLOCK_DOC)
    set run_name [expr {[info exists ::env(LAYOUT_RUN)] ? $::env(LAYOUT_RUN) : ""}]
    set corner [string tolower $tag]
    if {[lsearch -exact $all_tags $tag] < 0} {
        error "corner $tag is not one of $all_tags"
    }

    # Source of each tree in each mode
    set tree_sources {
        r1    {core sys_hi   link lclk_lc  mac mac_clk}
        r2    {core sys_lo   link lclk_ro  mac mac_clk}
        shift {core scan_clk link scan_clk mac scan_clk}
    }
    # scan_en is measured at the slow corner only
    set scan_enable_tag SS

    # Name the layout by its DEF, so that corners of different layouts never meet
    set layout_id [string range [lindex [exec sha256sum $def_file] 0] 0 11]

    # Read the routed layout at this corner alone
    set timing_modes [dict keys $tree_sources]
    set timing_corners [list $corner $tag]
    read_libraries $timing_corners
    read_def $def_file
    define_modes
    set_layer_parasitics
    read_spef $spef_file
    read_mode_constraints
    puts "clock_insertion: $tag: read $def_file with $spef_file"

    # Take the derates off, so that the figures are nominal
    foreach mode $timing_modes {
        set_mode $mode
        unset_timing_derate
    }

    # Early and late arrival of each clock's rising edge at a pin
    proc rising_arrivals {pin scene} {
        tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
        set found {}
        foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
            dict set found $clock [list $early $late]
        }
        return $found
    }

    # Collect the register clock pins of each tree
    set tree_registers {}
    dict for {tree root} $tree_roots {
        set pins {}
        foreach iterm [clock_tree_pins [tree_root_net $root]] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $pins] == 0} {
            error "no register hangs on the $tree tree"
        }
        dict set tree_registers $tree $pins
    }

    # Measure each tree from its source port in each mode
    set rows {}
    dict for {mode sources} $tree_sources {
        set_mode $mode
        set scene [scene_name $mode $corner]
        set midpoints {}
        dict for {tree clock} $sources {
            set root_pin [get_pins "[dict get $tree_roots $tree]/Y"]
            set root [dict get [rising_arrivals $root_pin $scene] $clock]
            set earliest 1e9
            set latest -1e9
            set total 0.0
            set count 0
            foreach pin [dict get $tree_registers $tree] {
                set arrivals [rising_arrivals $pin $scene]
                if {[dict keys $arrivals] ne [list $clock]} {
                    error "[get_full_name $pin] sees [join [dict keys $arrivals] {, }] in $scene, only $clock expected"
                }
                lassign [dict get $arrivals $clock] early late
                set earliest [expr {min($earliest, $early)}]
                set latest [expr {max($latest, $late)}]
                set total [expr {$total + ($early + $late) / 2.0}]
                dict set midpoints [get_full_name $pin] [expr {($early + $late) / 2.0}]
                incr count
            }
            set row [list $clock $mode $tree $tag $count [lindex $root 1] $earliest [expr {$total / $count}] $latest]
            lappend rows $row
            puts [format "clock_insertion: %s: %s %s tree from %s, %d registers, %.1f to %.1f ps, mean %.1f ps" \
                $tag $mode $tree $clock $count $earliest $latest [expr {$total / $count}]]
        }

        # Take the mean over every rising-edge register of each source, as the port budgets do
        # The mux control flip-flops and side synchronizers count here, macros and clock gates do not.
        set clocks {}
        foreach clock [dict values $sources] {
            if {$clock ni $clocks} {
                lappend clocks $clock
            }
        }
        foreach clock $clocks {
            set values {}
            foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                if {$master in $macro_masters || [string match ICG* $master]} {
                    continue
                }
                set name [get_full_name $pin]
                if {![dict exists $midpoints $name]} {
                    set arrivals [rising_arrivals $pin $scene]
                    if {![dict exists $arrivals $clock]} {
                        error "$name has no arrival of $clock in $scene"
                    }
                    lassign [dict get $arrivals $clock] early late
                    dict set midpoints $name [expr {($early + $late) / 2.0}]
                }
                lappend values [dict get $midpoints $name]
            }
            if {[llength $values] == 0} {
                error "$clock clocks no register in $mode"
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend rows [list $clock $mode budget $tag [llength $values] - [tcl::mathfunc::min {*}$values] \
                $mean [tcl::mathfunc::max {*}$values]]
            puts [format "clock_insertion: %s: %s budget reference of %s, %d registers, mean %.1f ps" \
                $tag $mode $clock [llength $values] $mean]
        }
    }

    # Measure scan_en from its pin to every scan enable pin, in shift
    # Shift holds scan_en by case analysis, which keeps its nets untimed. The
    # case is lifted here and the pin timed from the scan_clk edge instead.
    if {$tag eq $scan_enable_tag} {
        set_mode shift
        set scene [scene_name shift $corner]
        unset_case_analysis [get_ports scan_en]
        set_input_delay 0 -clock scan_clk [get_ports scan_en]
        set block [ord::get_db_block]
        set pending [list [[$block findBTerm scan_en] getNet]]
        set sinks {}
        while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend pending [$output getNet]
                        }
                    }
                } else {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set earliest 1e9
        set latest -1e9
        set total 0.0
        foreach name $sinks {
            tee -variable text -quiet [list report_arrival -scene $scene -digits 3 [get_pins $name]]
            if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} $text -> \
                    rise_early rise_late fall_early fall_late]} {
                error "scan_en reaches $name with no arrival from scan_clk"
            }
            set earliest [expr {min($earliest, $rise_early, $fall_early)}]
            if {max($rise_late, $fall_late) > $latest} {
                set latest [expr {max($rise_late, $fall_late)}]
                set last_pin $name
            }
            set total [expr {$total + ($rise_early + $rise_late + $fall_early + $fall_late) / 4.0}]
        }
        if {[llength $sinks] == 0} {
            error "scan_en reaches no pin"
        }
        lappend rows [list scan_en shift enable $tag [llength $sinks] - $earliest \
            [expr {$total / [llength $sinks]}] $latest]
        puts [format "clock_insertion: %s: scan_en to %d pins, %.1f to %.1f ps, last %s" \
            $tag [llength $sinks] $earliest $latest $last_pin]
    }

    # Write this corner's rows
    set header [format "%-8s %-5s %-6s %-6s %9s %10s %9s %9s %9s" port mode tree corner pins mux_out earliest mean latest]
    proc format_row {row} {
        lassign $row port mode tree corner count root earliest mean latest
        set root_text [expr {$root eq "-" ? "-" : [format %.1f $root]}]
        return [format "%-8s %-5s %-6s %-6s %9d %10s %9.1f %9.1f %9.1f" $port $mode $tree $corner $count \
            $root_text $earliest $mean $latest]
    }
    set corner_file "[file rootname $table_file]_$tag.txt"
    set out [open $corner_file w]
    puts $out "# layout $layout_id"
    puts $out $header
    foreach row $rows {
        puts $out [format_row $row]
    }
    close $out
    puts "clock_insertion: wrote $corner_file"

    # After the last corner, join the corners into the table and the document
    if {$tag eq [lindex $all_tags end]} {
        set table {}
        foreach other $all_tags {
            set file "[file rootname $table_file]_$other.txt"
            if {![file exists $file]} {
                error "no rows for corner $other in $file"
            }
            set stream [open $file]
            set lines [split [string trim [read $stream]] "\n"]
            close $stream
            if {[lindex $lines 0] ne "# layout $layout_id"} {
                error "$file was measured on another layout"
            }
            foreach line [lrange $lines 2 end] {
                if {[llength $line] != 9} {
                    error "cannot read '$line' in $file"
                }
                dict set table [lrange $line 0 2] [lindex $line 3] [lrange $line 4 end]
            }
        }
        set out [open $table_file w]
        puts $out "# layout $layout_id"
        puts $out $header
        dict for {key corners} $table {
            dict for {other values} $corners {
                puts $out [format_row [concat $key [list $other] $values]]
            }
        }
        close $out
        puts "clock_insertion: wrote $table_file"

        # Write the document
        proc format_count {count} {
            return [regsub -all {\d(?=(\d{3})+$)} $count {&,}]
        }
        proc format_ps {value} {
            lassign [split [format %.1f $value] .] whole fraction
            return "[format_count $whole].$fraction"
        }
        proc list_table {title header rows} {
            set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
            foreach row [concat [list $header] $rows] {
                set mark *
                foreach cell $row {
                    lappend lines "   $mark - [expr {$cell eq {} ? { } : $cell}]"
                    set mark " "
                }
            }
            lappend lines ""
            return $lines
        }
        set source "the final DEF (sha256 ``$layout_id``)"
        if {$run_name ne ""} {
            set source "the final DEF of $run_name (sha256 ``$layout_id``)"
        }
        set lines [list "Clock insertion delay" "=====================" ""]
        lappend lines "This file is generated by ``make clock-insertion`` (``scripts/clock_insertion.tcl``) from" \
            "$source, with its extracted parasitics and no derates. Do not edit it by hand." ""
        lappend lines ".. clocks start" ""
        lappend lines "Latency of the rising clock edge from the clock port, through its test mux and rate mux," \
            "to the register clock pins of each tree, in ps, measured on $source without" \
            "derates. Each cell gives the earliest register, the mean over the registers and the latest" \
            "register. Macro clock pins and the mux control flip-flops ahead of the trees are not counted." ""
        set rows {}
        set references {}
        dict for {key corners} $table {
            lassign $key port mode tree
            if {$port eq "scan_en"} {
                continue
            }
            set count [lindex [dict get $corners [lindex $all_tags 0]] 0]
            set row [list "``$port``" $mode $tree [format_count $count]]
            set reference [list "``$port``" $mode [format_count $count]]
            foreach other $all_tags {
                if {![dict exists $corners $other]} {
                    error "no $other figures for $port in $mode"
                }
                lassign [dict get $corners $other] count root earliest mean latest
                lappend row "[format_ps $earliest], [format_ps $mean], [format_ps $latest]"
                lappend reference [format_ps $mean]
            }
            if {$tree eq "budget"} {
                lappend references $reference
            } else {
                lappend rows $row
            }
        }
        lappend lines {*}[list_table "Insertion delay (ps)" \
            [concat [list Port Mode Tree Registers] $all_tags] $rows]
        lappend lines "The port budgets count from the clock edge at the register nearest the mean latency over" \
            "every rising-edge register of the port's clock, the mux control flip-flops and side" \
            "synchronizers included and macros left out. That mean is:" ""
        lappend lines {*}[list_table "Reference of the port budgets (ps)" \
            [concat [list Port Mode Registers] $all_tags] $references]
        lappend lines ".. clocks end" ""
        lappend lines ".. scan enable start" ""
        set found 0
        dict for {key corners} $table {
            if {[lindex $key 0] ne "scan_en"} {
                continue
            }
            dict for {other values} $corners {
                lassign $values count root earliest mean latest
                lappend lines "Delay of ``scan_en`` from its pin to the [format_count $count] scan enable pins of the" \
                    "scan flip-flops and clock gates, at $other in ``shift`` without derates, measured on" \
                    "$source: [format_ps $earliest] ps to the first pin and [format_ps $latest] ps to the last." ""
                incr found
            }
        }
        if {$found != 1} {
            error "expected one scan_en row, found $found"
        }
        lappend lines ".. scan enable end"
        set out [open $doc_file w]
        puts $out [join $lines "\n"]
        close $out
        puts "clock_insertion: wrote $doc_file"
    }
    exit 0
} message]} {
    puts "clock_insertion: cannot run: $message"
    exit 1
}
