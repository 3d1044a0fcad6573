# Flow settings

# Design and platform
set design_top $::env(DESIGN_TOP)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir $platform_dir/lib/NLDM
set vt_flavours $::env(VT_FLAVOURS)
set dont_use_cells $::env(DONT_USE_CELLS)
set macro_masters {fakeram_256x128 fakeregfile_64x64}
set site_name asap7sc7p5t
set_thread_count $::env(THREADS)
file mkdir $report_dir
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

# Floorplan
set start_utilization 0.53
set aspect_ratio 1.3
set bank_master fakeram_256x128
set regfile_master fakeregfile_64x64
# Database names escape the brackets of generate blocks.
set bank_pattern {^u_linebuf\.u_group(\d+)\.g_bank\\?\[(\d+)\\?\]\.u_bank\.u_ram$}
set regfile_pattern {^u_output\..*g_slice\\?\[(\d+)\\?\]\.u_regfile\.u_ram$}
set bank_groups {6 6 4}
set bank_rows 3
set channel_width 14.0
# Keep 1 um free round every macro, which leaves 12 um of rows in a channel.
set macro_halo 1.0
# Macro origins sit on a 2.16 um step in y, the common multiple of the
# 0.27 um row and the 0.048 um M4 pitch, so that every macro pin is on track.
set macro_grid_y 2.16
set west_ports {phy_data[*] phy_lock[*]}
set east_ports {m_axis_*}
# Put the 579 egress pins on both horizontal layers below the reserved M7.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set tap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0]
# Taps 25 um apart keep every cell within 12.5 um of one (30 um allowed).
set tap_distance 25

# M7 reservation for the top level
set reserved_layer M7
set reserved_every 3
set reserved_phase 0

# Power grid
# Rails and M5 and M6 straps keep the sizes of the kit's own grid.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# M6 to M8 via stacks, one every 30 M7 tracks (1.92 um) on a free track.
# A cut pitch of 0.078 um keeps the V6 and V7 cuts 0.046 um apart.
set stack_every_tracks 30
set stack_phase 1
set stack_cuts 3
set stack_cut_pitch 0.078
set stack_m7_end 0.027

# Placement
# M1 holds the cell pins and rails, and M7 is the top layer of the block.
set signal_layers M2-M7
set clock_layers M4-M7
# The logic needs about a quarter of the free rows, so a lower target
# would only spread it and lengthen the paths.
set place_density 0.62

# Repair
# Keep 10% of the slew and load limits for the wires that routing adds.
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# Library and database access
proc read_libraries {} {
    global tech_lef platform_dir lib_dir vt_flavours macro_masters dont_use_cells
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach vt $vt_flavours {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] {
                read_liberty $lib
            }
        }
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    set_dont_use $dont_use_cells
}

proc read_constraints {sdc} {
    # Stop on any warning while the SDC is read, since a name that matches
    # nothing is only a warning to the timer.
    tee -variable messages -quiet "read_sdc $sdc"
    set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
    if {[llength $warnings] > 0} {
        puts [join $warnings "\n"]
        error "[llength $warnings] problems while reading $sdc"
    }
    puts "Read $sdc"
}

proc check_constraints {} {
    tee -variable messages -quiet "check_setup -verbose"

    # Collect the ports that a set_max_delay bounds, and the endpoints that the
    # asynchronous inputs reach. This timer lists them as unconstrained, while
    # sign-off counts such a bound, so they alone are accepted.
    set bounded {}
    foreach name {async_inputs async_outputs reset_ports} {
        if {[info exists ::$name]} {
            foreach port [set ::$name] {
                dict set bounded [get_full_name $port] 1
            }
        }
    }
    if {[info exists ::async_inputs]} {
        foreach pin [hook_reached_endpoints $::async_inputs] {
            dict set bounded $pin 1
        }
    }

    # Keep every other line as a finding
    set findings {}
    set accepted 0
    set headings {input ports missing set_input_delay|output ports missing set_output_delay|unconstrained endpoints}
    foreach line [split $messages "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $bounded $name]} {
            incr accepted
            continue
        }
        if {[regexp "^Warning: There are \\d+ ($headings)\\.\$" $line]} {
            continue
        }
        lappend findings $line
    }
    if {[llength $findings] > 0} {
        puts [join $findings "\n"]
        error "check_setup reports [llength $findings] lines"
    }
    puts "check_setup is clean ($accepted ports and endpoints bounded only by set_max_delay)"
}

proc set_layer_parasitics {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    puts "Loaded $name"
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "Saved $name"
}

proc constrain_pins {} {
    global west_ports east_ports
    set west [get_ports $west_ports]
    set east [get_ports $east_ports]
    set edge_ports {}
    foreach port [concat $west $east] {
        dict set edge_ports [get_full_name $port] 1
    }
    set south {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set bterm [[ord::get_db_block] findBTerm $name]
        if {![dict exists $edge_ports $name] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend south $port
        }
    }
    puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south"
    set_io_pin_constraint -pin_names $west -region left:*
    set_io_pin_constraint -pin_names $east -region right:*
    set_io_pin_constraint -pin_names $south -region bottom:*
}

proc check_supplies {cells_on_rows} {
    set block [ord::get_db_block]
    set open_pins {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open_pins] > 0} {
        puts [join [lrange $open_pins 0 19] "\n"]
        error "[llength $open_pins] supply pins are not on a supply net"
    }
    # Cells off the rows touch no rail, so before legal placement only the
    # grid itself and the macro pins are traced.
    foreach net_name {VDD VSS} {
        if {$cells_on_rows} {
            check_power_grid -net $net_name
        } else {
            check_power_grid -net $net_name -floorplanning
        }
    }
    puts "Every supply pin is on its net"
}

proc run_hook {name} {
    if {[info procs hook_$name] ne ""} {
        puts "Running hook $name"
        hook_$name
    }
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
