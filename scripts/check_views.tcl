# Hand-off timing view check

# Stop with an error code on any failure, since the viewer exits with 0
# after a script error.
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set view_dir $::env(CHECK_VIEW_DIR)
    set work_dir $::env(VIEW_WORK_DIR)/check
    set mode $::env(VIEW_MODE)
    set tag $::env(VIEW_CORNER)
    set library ${design_top}_${mode}_$tag
    set lef_file $view_dir/$design_top.lef
    set liberty_file $view_dir/$library.lib
    set sdc_file $view_dir/${design_top}_$mode.sdc
    file mkdir $work_dir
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

    # One path per clock and side through the block's arcs
    # An input path ends at the block's setup or hold arc, an output path
    # starts at its clock pin. The register port inputs have no hold arc,
    # and in each rate the idle clock reaches only the reset synchronizers
    # of its mux side.
    set block_paths {
        r1 {
            sys_hi   reg_req          max
            sys_hi   reg_ack          {max min}
            sys_lo   core_rst_n       {max min}
            lclk_lc  phy_data[0]      {max min}
            lclk_ro  link_rst_n       {max min}
            mac_clk  m_axis_tready    {max min}
            mac_clk  m_axis_tdata[0]  {max min}
        }
        r2 {
            sys_lo   reg_req          max
            sys_lo   reg_ack          {max min}
            sys_hi   core_rst_n       {max min}
            lclk_ro  phy_data[0]      {max min}
            lclk_lc  link_rst_n       {max min}
            mac_clk  m_axis_tready    {max min}
            mac_clk  m_axis_tdata[0]  {max min}
        }
        shift {
            scan_clk scan_in[0]       {max min}
            scan_clk scan_out[0]      {max min}
        }
    }
    if {![dict exists $block_paths $mode]} {
        error "no paths are listed for mode $mode"
    }
    set paths [dict get $block_paths $mode]

    # Take the mode's clocks and periods from its constraints view
    set stream [open $sdc_file]
    set periods {}
    foreach {line clock period} [regexp -all -line -inline {^create_clock -name (\S+) -period ([0-9.]+)} [read $stream]] {
        dict set periods $clock $period
    }
    close $stream
    set listed [lsort -unique [lmap {clock port sides} $paths {set clock}]]
    result [expr {[lsort [dict keys $periods]] eq $listed}] clocks_$mode \
        "[dict keys $periods] in $sdc_file, paths listed for $listed"

    # Read the abstract and the timing view, and stop at any complaint
    proc read_view {check command} {
        if {[catch {tee -variable messages -quiet $command} message]} {
            result 0 $check $message
            return 0
        }
        set problems [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
        if {[llength $problems] > 0} {
            result 0 $check "[llength $problems] warnings on [lindex $command end]: [join [lrange $problems 0 2] {; }]"
            return 0
        }
        result 1 $check "[lindex $command end] read without a warning"
        return 1
    }
    read_lef $tech_lef
    set lef_read [read_view lef_$library [list read_lef $lef_file]]
    set liberty_read [read_view liberty_$library [list read_liberty $liberty_file]]
    if {!($lef_read && $liberty_read)} {
        error "cannot time a view that does not read"
    }
    set master [[ord::get_db] findMaster $design_top]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        error "$lef_file has no block $design_top"
    }
    set cell [get_lib_cells -quiet $library/$design_top]
    result [expr {[llength $cell] == 1}] library_$library "cell $design_top in library $library"

    # Match the pins of the abstract and the timing view
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set liberty_pins {}
    foreach pin [get_lib_pins -quiet $library/$design_top/*] {
        set name [get_name $pin]
        if {![string match {*\[*} $name] && [llength [get_lib_pins -quiet $library/$design_top/$name\[*\]]] > 0} {
            continue
        }
        lappend liberty_pins $name
    }
    set missing {}
    dict for {name direction} $lef_pins {
        if {$name ni $liberty_pins} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $liberty_pins {
        if {![dict exists $lef_pins $name]} {
            lappend extra $name
        }
    }
    set detail "[dict size $lef_pins] pins in the abstract, [llength $liberty_pins] in the view"
    if {[llength $missing] > 0} {
        append detail ", not in the view: [lrange $missing 0 4]"
    }
    if {[llength $extra] > 0} {
        append detail ", not in the abstract: [lrange $extra 0 4]"
    }
    result [expr {[llength $missing] == 0 && [llength $extra] == 0 && [dict size $lef_pins] > 0}] pins_$library $detail

    # Write a wrapper that connects every pin of the block to a port
    set buses {}
    dict for {name direction} $lef_pins {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            dict lappend buses $bus $index
        } else {
            dict set buses $name {}
        }
        dict set directions [regsub {\[\d+\]$} $name {}] $direction
    }
    set wrapper_file $work_dir/${design_top}_wrapper.v
    set stream [open $wrapper_file w]
    puts $stream "module ${design_top}_wrapper ([join [dict keys $buses] {, }]);"
    dict for {bus indices} $buses {
        set range ""
        if {[llength $indices] > 0} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $stream "    [dict get $directions $bus] $range$bus;"
    }
    puts $stream "    $design_top u_block ([join [lmap bus [dict keys $buses] {string cat . $bus ( $bus )}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper_file
    read_view link_$library [list link_design ${design_top}_wrapper]

    # Clock the wrapper and set a zero budget on each listed port
    dict for {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    foreach {clock port sides} $paths {
        if {![dict exists $periods $clock]} {
            continue
        }
        if {[dict get $lef_pins $port] eq "input"} {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock -add_delay [get_ports $port]
        }
    }

    # Time each path and require it to pass through the block's arc
    # The slack only reports the arc against the zero budget, so it may be
    # negative, for a hold arc above all.
    foreach {clock port sides} $paths {
        if {![dict exists $periods $clock]} {
            continue
        }
        set input [expr {[dict get $lef_pins $port] eq "input"}]
        foreach side $sides {
            set check path_${clock}_${port}_$side
            if {$input} {
                set command [list report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
            } else {
                set command [list report_checks -from [get_clocks $clock] -to [get_ports $port] -path_delay $side]
            }
            tee -variable text -quiet [concat $command -format full -digits 2]
            set start ""
            set end ""
            set slack ""
            regexp -line {^Startpoint: (\S+)} $text -> start
            regexp -line {^Endpoint: (\S+)} $text -> end
            regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
            set arc ""
            if {$input} {
                # The report gives a setup time with its sign turned.
                set kind [expr {$side eq "max" ? "setup" : "hold"}]
                if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> arc] && $kind eq "setup"} {
                    set arc [format %.2f [expr {-$arc}]]
                }
                set ends_ok [expr {$start eq $port && $end eq "u_block"}]
                set through $kind
            } else {
                foreach line [split $text "\n"] {
                    if {[string first " u_block/$port (" $line] >= 0} {
                        regexp {^\s*(-?[0-9.]+)\s} $line -> arc
                    }
                }
                set ends_ok [expr {$start eq "u_block" && $end eq $port}]
                set through "clock-to-output"
            }
            set passes [expr {$ends_ok && $slack ne "" && $arc ne "" && [string first "u_block/$port (" $text] >= 0}]
            if {$passes} {
                result 1 $check "$start to $end, $through $arc ps, slack $slack ps"
            } elseif {[string match "*No paths found*" $text]} {
                result 0 $check "no path from $clock through $port"
            } else {
                result 0 $check "unexpected report: start '$start', end '$end', $through '$arc', slack '$slack'"
            }
        }
    }

    puts "Finished with $failures failures"
    if {$failures > 0} {
        exit 1
    }
    exit 0
} message]} {
    puts "check_views: cannot run: $message"
    exit 1
}
