# Synthesis of dprx

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
set libs {}
foreach vt $::env(VT_FLAVOURS) {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty {*}$libs
puts "Read [llength $libs] Liberty files"

# Read the layout views for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_FLAVOURS) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
set_dont_use $::env(SYNTH_DONT_USE_CELLS)

# Keep registers as written
# The sign-off register check pairs flops with the RTL by name and cannot
# follow registers that are joined, dropped or stored inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Keep the units apart when only their sizes are asked for
set unit_report [expr {[info exists ::env(UNIT_MODULES)] && $::env(UNIT_MODULES) ne ""}]
if {$unit_report} {
    set_keep_hierarchy {*}$::env(UNIT_MODULES)
}

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)
puts "Linked $::env(DESIGN_TOP)"

# Read the main mode
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Keep every clock gate, also one that is always enabled
set_dont_touch [get_cells -quiet *u_icg]

# Keep the inner stages for the equivalence check
# They guide the checker only and leave the netlist as it is.
set synth_options {}
if {[info exists ::env(SYNTH_STAGES_DIR)] && $::env(SYNTH_STAGES_DIR) ne ""} {
    lappend synth_options -stages $::env(SYNTH_STAGES_DIR)
}
synthesize {*}$synth_options
puts "Synthesized"

if {$unit_report} {
    report_cell_usage > $report_dir/units.rpt
    report_design_area
    puts "Wrote $report_dir/units.rpt"
    exit
}

write_netlist -flat $build_dir/1_synth.v
report_cell_usage -flat > $report_dir/1_synth_cells.rpt
report_design_area > $report_dir/1_synth_area.rpt
report_checks -path_count 20 > $report_dir/1_synth_paths.rpt
report_wns
report_tns
