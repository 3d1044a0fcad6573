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
# The outline is fixed at RTL freeze, from 53% starting utilization of the
# frozen netlist at 1.3 tall to 1 wide: 4,028 sites wide and 1,046 rows tall.
set die_width 217.512
set die_height 282.420
set start_utilization 0.53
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

# Pins
# Every pin keeps the shape that release 1.1's final layout gives it, read
# from that layout's DEF (PIN_DEF), so the pin placer does not run. In that
# layout the west and east buses stand in groups in bit order, and the south
# edge holds groups, each centred at a share of the width of a floorplan
# region (west strip, macro block, east strip), west to east, with buses in
# bit order; the floorplan check holds the pins to these groups. A scan
# group holds the input and output pairs of one domain's chains. Clock and
# reset pins stand further apart than the rest.
# scan_clk enters beside the MAC tree, so that in shift the trees are clocked
# in the order of the data flow, MAC first and link last, and the crossings
# between domains meet hold by that order rather than by buffers.
set south_pin_groups {
    west  0.30 scan  link
    west  0.85 clock {lclk_lc link_rst_n lclk_ro}
    block 0.12 scan  core
    block 0.38 pins  {test_mode scan_en}
    block 0.50 clock {sys_hi core_rst_n sys_lo}
    block 0.70 pins  {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata}
    block 0.92 pins  {time_gray}
    east  0.15 clock {scan_clk}
    east  0.40 clock {mac_clk mac_rst_n}
    east  0.80 scan  mac
}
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

# Scan chains
# Chains per clock domain, from the domains' flop counts (10,442 link, 6,096
# core and 1,207 MAC flops), so that no chain is longer than 1,205 flops.
# Each domain's chains take consecutive ports, west to east.
set scan_chains 16
set scan_chain_shares {link 9 core 6 mac 1}
set scan_max_length 1300
set lockup_cell DLLx1_ASAP7_75t_R
set scan_port_buffer BUFx4_ASAP7_75t_R
# Least drive in the scan_en tree, whose nets reach up to ten loads
set scan_enable_drive 4

# Spare cells
# Groups for metal-only changes after tape-out, laid out in two rows, the
# lower row first: kind, master and count. Every input is tied low but
# SETN, so the reset flop is held cleared, and every output is open.
set spare_group_rows {
    {tielo TIELOx1_ASAP7_75t_R 1 tiehi TIEHIx1_ASAP7_75t_R 1 inv INVx2_ASAP7_75t_SL 2
     buf BUFx4f_ASAP7_75t_SL 1 dly BUFx2_ASAP7_75t_R 2 nand2 NAND2x1_ASAP7_75t_SL 2
     nor2 NOR2x1_ASAP7_75t_SL 2 aoi22 AOI22x1_ASAP7_75t_L 1 oai22 OAI22x1_ASAP7_75t_L 1
     nand3 NAND3x1_ASAP7_75t_L 1 xor2 XOR2x2_ASAP7_75t_L 1}
    {xnor2 XNOR2x2_ASAP7_75t_L 1 sdfh SDFHx1_ASAP7_75t_R 2 dffasr DFFASRHQNx1_ASAP7_75t_R 1}
}
set spare_high_pins {SETN}
# Every standard cell must have a whole group within 40 um. The sites are
# chosen over sample points of the rows, so the bound on a sample point
# leaves room for the 1.5 um and 3 rows that a cell can lie from one.
set spare_reach 40.0
set spare_sample_step 3.0
set spare_sample_rows 4
set spare_sample_slack 2.4
set spare_candidate_step 6.0
set spare_candidate_rows 10
set spare_max_share 2.0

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

# Timing from the clock tree on
# Every mode is timed at each corner, the mode of SDC_FILE first. A corner
# takes the Liberty files with its tag.
set timing_modes {r1 r2 shift}
set timing_corners {ss SS ff FF}

# Clock trees
# One tree hangs on each mux output. The mux control flops and the reset
# synchronizers of the mux sides stay on the short nets ahead of them.
set tree_roots {
    core u_clocking.u_core_mux.u_or
    link u_clocking.u_link_mux.u_or
    mac  u_clocking.u_mac_test.u_ao
}
set macro_clock_pins {clk wclk rclk}
# Clock cells of each tree, placed together after global placement at the
# centre of the box round the tree's registers and macros: the test muxes,
# the rate mux with its control flops and reset synchronizers. The port's
# buffer then drives the long wire from the pin, and the test mux a short one.
set clock_cell_groups {
    core {u_clocking.u_core_test_* u_clocking.u_core_mux.*}
    link {u_clocking.u_link_test_* u_clocking.u_link_mux.*}
    mac  {u_clocking.u_mac_test.*}
}
# Test muxes ahead of the glitch-free muxes. Each drives its clock gate,
# and its other loads (the mux control flops, the side's reset synchronizer
# and the scan lockup latch) hang on one buffer, so they stay clocked ahead
# of the trees.
set clock_side_cells {
    u_clocking.u_core_test_a.u_ao
    u_clocking.u_core_test_b.u_ao
    u_clocking.u_link_test_a.u_ao
    u_clocking.u_link_test_b.u_ao
}
set clock_side_buffer BUFx4f_ASAP7_75t_SL
set scan_clock_branch_buffer BUFx12f_ASAP7_75t_SL
# Clock cells that the wrappers place, by instance pattern, and the sizes
# they get. The wrappers use the smallest RVT test mux, clock gate and OR,
# whose slow edges put the link tree 25 ps over its insertion target. The
# tree builder balances every branch to the slowest clock gate.
set clock_path_cells {
    u_clocking.*.u_ao AO22x2_ASAP7_75t_SL
    *.u_icg ICGx4_ASAP7_75t_SL
    u_clocking.*_mux.u_or OR2x6_ASAP7_75t_SL
}
# Clock wires are estimated on M5, where the trunks run. The platform's
# default clock value (51 ohm/um) is nearly three times that layer's.
set clock_wire_layer M5
# SLVT buffers keep the insertion delay low at the slow corner. BUFx24 and
# BUFx16f drive the trunks across the die, BUFx12f and BUFx8 the branches,
# and BUFx6f the register clusters, which keeps clock pins under 60 ps at
# the typical corner. Clusters of up to 32 sinks within 30 um (24 within
# 20 um before) give the core tree a quarter fewer leaf buffers, each of
# which draws its internal power at 1.125 GHz, and the core and MAC
# leaves then take BUFx4f, since those trees have insertion to spare and
# the link tree has 15 ps.
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_cluster_diameter 30
set clock_leaf_cells {core BUFx4f_ASAP7_75t_SL mac BUFx4f_ASAP7_75t_SL}
# The macro taps drive one clock pin each, so an LVT cell serves.
set macro_clock_buffer BUFx6f_ASAP7_75t_L
set clock_max_skew 50
set clock_max_slew 45
# Hold before routing is repaired only to the error of the stage's wire
# estimate: on release 1.1's routed layout, 9 in 10 ends under 30 ps at FF
# had an estimate at most 2.1 ps (placement) and 2.0 ps (global routes)
# above their extracted slack. The ends that end up under the sign-off
# margin are repaired on the routed layout.
set hold_margin 2.1
set route_hold_margin 2.0

# Global routing
# Share of each layer's tracks that the global router keeps back for the
# detailed router. M2 loses most to the rails and to pin access, M3 to the
# vias down to the pins. M4 to M6 keep a tenth, since their straps are
# already taken off as blockages and the detailed router clears what the
# global router leaves on them within a few iterations. M7 is held to two
# thirds of what its free tracks give, because the reserved tracks and the
# pads of the strap via stacks leave its free tracks in short pieces.
set layer_adjustments {
    M2 0.40
    M3 0.25
    M4 0.10
    M5 0.10
    M6 0.10
    M7 0.33
}
set congestion_iterations 100

# Routed ECO
# The one hold margin is taken here, on extracted wires: on two candidate
# layouts of release 1.2, end by end, sign-off read hold up to 6.7 and
# 7.8 ps lower than the router's timer, most at macro data pins and scan
# inputs (its fast corner takes minimum RC, the router one extraction),
# and 1.2 ps more is kept for another layout.
set eco_hold_margin 9.0

# Threshold recovery
# Cells whose worst path has this much setup slack in every scene go to
# RVT, and any whose path then falls under the floor goes back.
set threshold_spare 60
set threshold_floor 30

# Detailed routing and fill
set route_bottom_layer M2
set route_top_layer M7
# Each flavour fills its own gaps, since the flavours differ in implant.
set fill_cells {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules

# Library and database access
# Slow-corner Liberty of the chosen flavours, macros last. Another corner
# takes the file of the same release with its own tag.
proc liberty_files {{tag SS}} {
    global lib_dir vt_flavours macro_masters
    set files {}
    foreach vt $vt_flavours {
        foreach family {INVBUF SIMPLE AO OA SEQ} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*] {
                lappend files [string map [list _SS_ _${tag}_] $lib]
            }
        }
    }
    # The macros have a typical view only, which serves every corner.
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

proc read_libraries {{corners {}}} {
    global tech_lef platform_dir vt_flavours macro_masters dont_use_cells
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    if {[llength $corners] == 0} {
        foreach lib [liberty_files] {
            read_liberty $lib
        }
    } else {
        define_corners {*}[lmap corner [dict keys $corners] {scene_name [main_mode] $corner}]
        dict for {corner tag} $corners {
            foreach lib [liberty_files $tag] {
                read_liberty -corner [scene_name [main_mode] $corner] $lib
            }
        }
    }
    set_dont_use $dont_use_cells
}

proc main_mode {} {
    return [file rootname [file tail $::env(SDC_FILE)]]
}

proc scene_name {mode corner} {
    return ${mode}_$corner
}

proc timing_scenes {} {
    global timing_modes timing_corners
    set scenes {}
    foreach mode [concat [list [main_mode]] [lsearch -all -inline -not -exact $timing_modes [main_mode]]] {
        foreach corner [dict keys $timing_corners] {
            lappend scenes [scene_name $mode $corner]
        }
    }
    return $scenes
}

# Give every other mode a scene at each corner
# The main mode takes over the corners of the session and loses the
# constraints that it had, so all modes are read again afterwards.
proc define_modes {} {
    global timing_modes timing_corners
    set_mode [main_mode]
    foreach mode $timing_modes {
        if {$mode eq [main_mode]} {
            continue
        }
        set_mode $mode
        dict for {corner tag} $timing_corners {
            define_scene [scene_name $mode $corner] -mode $mode -liberty [liberty_files $tag]
        }
    }
    set_mode [main_mode]
}

# Read the constraints of every mode on a built clock tree
proc read_mode_constraints {} {
    global timing_modes
    set ::clock_tree_built 1
    set sdc_dir [file dirname $::env(SDC_FILE)]
    foreach mode [concat [list [main_mode]] [lsearch -all -inline -not -exact $timing_modes [main_mode]]] {
        set_mode $mode
        read_constraints [file join $sdc_dir $mode.sdc] $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [main_mode]
}

proc read_constraints {sdc {mode ""}} {
    # Stop on any warning while the SDC is read, since a name that matches
    # nothing is only a warning to the timer.
    set command [expr {$mode eq "" ? [list read_sdc $sdc] : [list read_sdc -mode $mode $sdc]}]
    tee -variable messages -quiet $command
    # Two warnings may come from the first timing that the port budgets
    # start: STA-1556 says that a mode has scenes at several corners, and
    # STA-1122 that the fast Liberty of XOR2x2 and XNOR2x2 has an arc more
    # than the slow one, which is passed by.
    set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
    set warnings [lsearch -all -inline -not -regexp $warnings {STA-1556|STA-1122}]
    if {[llength $warnings] > 0} {
        puts [join $warnings "\n"]
        error "[llength $warnings] problems while reading $sdc"
    }
    puts "Read $sdc"
}

proc check_constraints {{spare_table ""}} {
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

    # Take the spare flops from the spare table
    # Their clock pins are tied, so the timer lists them as unclocked. No
    # constraint can name them, since an exception that matches no path
    # fails sign-off, so they are accepted here by the table alone.
    set spare_pins {}
    if {$spare_table ne ""} {
        set stream [open $spare_table]
        gets $stream
        while {[gets $stream line] >= 0} {
            set fields [split $line "\t"]
            if {[llength $fields] != 9} {
                error "cannot read the spare table line '$line'"
            }
            lassign $fields inst master group region role
            if {$role eq "flop"} {
                foreach pin [split [lindex $fields 8] ,] {
                    dict set spare_pins $inst/[lindex [split $pin =] 0] 1
                }
            }
        }
        close $stream
    }

    # Keep every other line as a finding
    set findings {}
    set accepted 0
    set spares 0
    set headings {input ports missing set_input_delay|output ports missing set_output_delay|unconstrained endpoints}
    if {[dict size $spare_pins] > 0} {
        append headings {|unclocked register/latch pins}
    }
    foreach line [split $messages "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $bounded $name]} {
            incr accepted
            continue
        }
        if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $spare_pins $name]} {
            incr spares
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
    if {$spare_table ne ""} {
        puts "check_setup lists $spares pins of spare flops as unclocked, which the spare table accepts"
    }
}

# Spare cells
# The gates carry dont_touch from the spare stage. The flops are held by
# name in every stage that edits the netlist, and let go only while the
# clock trees are built, since the tree builder stops at a kept cell.
proc keep_spares_out {{keep 1}} {
    set flops 0
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch $keep
            incr flops
        } elseif {[$inst isDoNotTouch]} {
            incr gates
        } else {
            error "spare [$inst getName] has lost its dont_touch"
        }
    }
    puts "Spares: $gates gates kept, $flops flops [expr {$keep ? "held" : "let go"}]"
}

proc set_layer_parasitics {} {
    global platform_dir signal_layers clock_layers clock_wire_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc load_stage {name {corners {}}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$name.odb
    puts "Loaded $name"
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
    puts "Saved $name"
}

# Copy every signal pin shape of a layout from its DEF
# Each pin gets the same layer and box, and is fixed, so that no later step
# moves it. The DEF must hold a shape for every signal port of the netlist,
# each on a layer of the technology, and name no port that the netlist lacks.
proc read_pin_shapes {def_file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set stream [open $def_file]
    set units ""
    set in_pins 0
    set pins {}
    set name ""
    set shapes {}
    set special 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units]} {
            continue
        }
        if {[regexp {^PINS \d+ ;} $line]} {
            set in_pins 1
            continue
        }
        if {!$in_pins} {
            continue
        }
        if {[string match "END PINS*" $line]} {
            break
        }
        if {[regexp {^\s+- (\S+) \+ NET} $line -> pin_name]} {
            set name $pin_name
            set shapes {}
            set special [string match "*+ SPECIAL*" $line]
        } elseif {[regexp {^\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            lappend shapes [list $layer $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
            if {!$special} {
                if {[llength $shapes] != 1} {
                    error "pin $name in $def_file has [llength $shapes] shapes, one expected"
                }
                dict set pins $name [list {*}[lindex $shapes 0] $x $y]
            }
        } elseif {[regexp {^\s+\+ (PLACED|FIXED)} $line] && !$special} {
            error "cannot read the placement of pin $name in $def_file: $line"
        }
    }
    close $stream
    if {$units eq "" || $units != [$block getDbUnitsPerMicron]} {
        error "$def_file has DEF units '$units', the database [$block getDbUnitsPerMicron]"
    }
    set copied 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        if {![dict exists $pins $port]} {
            error "$def_file has no pin $port"
        }
        lassign [dict get $pins $port] layer_name x1 y1 x2 y2 x y
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "pin $port in $def_file is on $layer_name, which the technology lacks"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus FIRM
        dict unset pins $port
        incr copied
    }
    if {[dict size $pins] > 0} {
        error "$def_file has pins that the netlist lacks: [lrange [dict keys $pins] 0 9]"
    }
    puts "Copied $copied pin shapes from $def_file"
}

# Hold buffers
# Hold repair names each cell that it adds hold<N>, with one counter over
# the whole flow.
proc hold_buffer_insts {} {
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Classify an endpoint pin
# A reset synchronizer counts as reset at every pin, since its D input is
# tied and its set or reset pin carries the reset.
proc endpoint_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return functional
    }
    if {[regexp {\.u_(\w+_)?rst(_[ab])?\.u_stage\d$} [$inst getName]] || $pin in {SETN RESETN}} {
        return reset
    }
    if {$pin eq "SI" || [string match DLL* [$master getName]]} {
        return scan_input
    }
    if {$pin eq "D"} {
        return functional
    }
    return other
}

proc is_endpoint {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Follow a buffer through logic to the register, macro and port pins it
# feeds, and give each its class
proc buffer_endpoints {buffer} {
    set pending [list [[$buffer findITerm Y] getNet]]
    set seen {}
    set ends {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                set port [$bterm getName]
                dict set ends $port [expr {[string match scan_out* $port] ? "scan_output" : "functional"}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_endpoint $iterm]} {
                dict set ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [endpoint_class $iterm]
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $ends
}

# Worst hold path to each end in each scene
# Returns, by end (without the escapes of the database) and scene, the slack, the
# startpoint, the capture less the launch clock latency, and the delay of
# each hold buffer on the path.
proc hold_paths {ends} {
    set pins {}
    set name_of {}
    foreach name $ends {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        if {[llength $pin] == 0} {
            error "the timer finds no pin $name"
        }
        lappend pins $pin
        dict set name_of [plain_name $name] $name
    }
    set paths {}
    foreach scene [timing_scenes] {
        tee -variable text -quiet [list report_checks -path_delay min -to $pins -scenes $scene \
            -group_path_count 1000000 -endpoint_path_count 1 -format full -digits 3]
        set in_data 0
        set count 0
        foreach line [split $text "\n"] {
            if {[regexp {^Startpoint:\s+(\S+)} $line -> start]} {
                set start [plain_name $start]
                set last_pin ""
                set delays {}
                set latencies {}
                set in_data 1
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
                lappend latencies $delay
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time pin]} {
                if {$in_data} {
                    set last_pin [plain_name $pin]
                    if {[regexp {^(hold\d+)/Y$} $last_pin -> buffer]} {
                        dict incr delays $buffer 0
                        dict set delays $buffer [expr {[dict get $delays $buffer] + $delay}]
                    }
                }
            } elseif {[regexp {data arrival time} $line]} {
                set in_data 0
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
                if {$last_pin eq "" || [llength $latencies] != 2} {
                    error "cannot read a hold path in $scene, which ends after $last_pin"
                }
                if {![dict exists $name_of $last_pin]} {
                    error "a hold path in $scene ends at $last_pin, which was not asked for"
                }
                set skew [expr {[lindex $latencies 1] - [lindex $latencies 0]}]
                dict set paths $last_pin $scene [list $slack $start $skew $delays]
                incr count
            }
        }
        puts "Scene $scene: $count hold paths"
    }
    return $paths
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

# Collect the clock pins of the registers and macros behind a clock net
# Buffers, inverters and clock gates are followed from their clock input.
# Any other cell on a clock network needs a decision of its own, so it
# stops the stage.
proc clock_tree_pins {net} {
    set pins {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL)} $master_name]} {
                lappend pins $iterm
            } elseif {([regexp {^(BUF|INV|CKINV|HB)} $master_name] && $pin eq "A") ||
                      ([string match ICG* $master_name] && $pin eq "CLK")} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {![string match ICG* $master_name]} {
                error "clock net [$net getName] reaches [$inst getName]/$pin ($master_name)"
            }
        }
    }
    return $pins
}

proc tree_root_net {root} {
    set inst [[ord::get_db_block] findInst $root]
    if {$inst eq "NULL"} {
        error "cannot find the tree root $root"
    }
    return [[$inst findITerm Y] getNet]
}

# Move each tree's clock cells to the centre of its sinks
proc place_clock_cells {} {
    global tree_roots clock_cell_groups
    set block [ord::get_db_block]
    dict for {domain patterns} $clock_cell_groups {
        set x_min 1e18
        set y_min 1e18
        set x_max -1e18
        set y_max -1e18
        foreach iterm [clock_tree_pins [tree_root_net [dict get $tree_roots $domain]]] {
            set box [[$iterm getInst] getBBox]
            set x_min [expr {min($x_min, [$box xMin])}]
            set y_min [expr {min($y_min, [$box yMin])}]
            set x_max [expr {max($x_max, [$box xMax])}]
            set y_max [expr {max($y_max, [$box yMax])}]
        }
        set x [expr {($x_min + $x_max) / 2}]
        set y [expr {($y_min + $y_max) / 2}]
        set moved 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    $inst setLocation $x $y
                    incr moved
                    break
                }
            }
        }
        if {$moved == 0} {
            error "no clock cell matches $patterns"
        }
        set dbu [$block getDbUnitsPerMicron]
        puts [format "Clock cells %-4s %2d cells at %.1f %.1f um, the centre of the sinks" $domain $moved \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin corner} {
    tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin]"
    }
    return [list $early $late]
}

# Report the arrival at the clock pins of each tree, per scene
# The latency of a pin is the mean of its early and late arrival, which
# takes the derates out. Skew is the spread of these latencies, and
# insertion the largest of them. Macros are listed apart.
proc report_clock_trees {file} {
    global tree_roots
    set out [open $file w]
    puts $out [format "%-5s %-9s %-9s %7s %10s %10s %10s %8s %10s" tree scene kind pins early_min mean late_max skew insertion]
    dict for {domain root} $tree_roots {
        set registers {}
        set macros {}
        foreach iterm [clock_tree_pins [tree_root_net $root]] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend macros [get_pins $name]
            } else {
                lappend registers [get_pins $name]
            }
        }
        foreach corner [timing_scenes] {
            foreach {kind pins} [list registers $registers macros $macros] {
                if {[llength $pins] == 0} {
                    continue
                }
                set early_min 1e9
                set late_max -1e9
                set middles {}
                foreach pin $pins {
                    lassign [clock_arrival $pin $corner] early late
                    set early_min [expr {min($early_min, $early)}]
                    set late_max [expr {max($late_max, $late)}]
                    lappend middles [expr {($early + $late) / 2.0}]
                }
                set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
                set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
                set insertion [tcl::mathfunc::max {*}$middles]
                set line [format "%-5s %-9s %-9s %7d %10.1f %10.1f %10.1f %8.1f %10.1f" $domain $corner $kind \
                    [llength $pins] $early_min $mean $late_max $skew $insertion]
                puts $out $line
                puts "Clock tree $line"
            }
        }
    }
    close $out
}

# Report setup and hold in every scene, and return the worst hold slack
proc report_scenes {file} {
    set out [open $file w]
    puts $out [format "%-9s %10s %12s %8s %10s %12s %8s" scene setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach scene [timing_scenes] {
        set row [list $scene]
        foreach side {max min} {
            tee -variable text -quiet [list report_checks -scenes $scene -path_delay $side -format end \
                -group_path_count 1000000 -slack_max 1e9]
            set worst 1e9
            set total 0.0
            set failing 0
            foreach line [split $text "\n"] {
                if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
                    set worst [expr {min($worst, $slack)}]
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
            }
            lappend row $worst $total $failing
        }
        set line [format "%-9s %10.1f %12.1f %8d %10.1f %12.1f %8d" {*}$row]
        puts $out $line
        puts "Timing $line"
        lappend worst_hold [lindex $row 4]
    }
    close $out
    return [tcl::mathfunc::min {*}$worst_hold]
}

# Count the violations in a router report
# Count what fails over every scene: failing setup and hold ends from the
# scene table, and slew, capacitance and fanout limits in each mode. With a
# hold margin, a hold end counts below that slack instead of below zero.
proc timing_failures {file {hold_margin 0}} {
    global timing_modes
    report_scenes $file
    set failures [dict create setup 0 hold 0 slew 0 capacitance 0 fanout 0]
    set stream [open $file]
    gets $stream
    set rows 0
    while {[gets $stream line] >= 0} {
        if {![regexp {^\S+\s+\S+\s+\S+\s+(\d+)\s+\S+\s+\S+\s+(\d+)$} $line -> setup hold]} {
            error "cannot read the scene line '$line' of $file"
        }
        dict incr failures setup $setup
        dict incr failures hold $hold
        incr rows
    }
    close $stream
    if {$rows != [llength [timing_scenes]]} {
        error "$file has $rows scenes, [llength [timing_scenes]] expected"
    }
    if {$hold_margin > 0} {
        dict set failures hold 0
        foreach scene [timing_scenes] {
            tee -variable text -quiet [list report_checks -scenes $scene -path_delay min -format end \
                -group_path_count 1000000 -slack_max $hold_margin]
            dict incr failures hold [regexp -all -line {\((MET|VIOLATED)\)\s*$} $text]
        }
    }
    foreach mode $timing_modes {
        set_mode $mode
        dict incr failures slew [sta::max_slew_violation_count]
        dict incr failures capacitance [sta::max_capacitance_violation_count]
        dict incr failures fanout [sta::max_fanout_violation_count]
    }
    set_mode [main_mode]
    return $failures
}

proc format_failures {failures} {
    return [join [lmap {kind count} $failures {format "%d %s" $count $kind}] ", "]
}

proc route_violations {file} {
    if {![file exists $file]} {
        error "the router wrote no report $file"
    }
    set stream [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Run a tool hook if there is one, and tell whether it ran
proc run_hook {name args} {
    if {[info procs hook_$name] eq ""} {
        return 0
    }
    puts "Running hook $name"
    hook_$name {*}$args
    return 1
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
