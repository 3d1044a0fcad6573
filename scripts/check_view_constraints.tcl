# Hand-off constraints check

# Stop with an error code on any failure, since the viewer exits with 0
# after a script error.
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set view_dir $::env(CHECK_VIEW_DIR)
    set modes $::env(VIEW_MODES)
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

    # Link the netlist view on the kit's slow corner
    read_lef $tech_lef
    foreach vt $vt_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach lib [liberty_files] {
        read_liberty $lib
    }
    set netlist $view_dir/$design_top.v
    read_verilog $netlist
    link_design $design_top
    set instances [llength [get_cells *]]
    result [expr {$instances > 0}] netlist "$instances instances in $netlist"

    # Read each mode into a mode of its own
    # Nothing of the sign-off install is loaded here, so a view that still
    # needs its procedures fails on the first call.
    foreach mode $modes {
        set sdc_file $view_dir/${design_top}_$mode.sdc
        if {![file readable $sdc_file]} {
            result 0 sdc_${mode}_read "cannot read $sdc_file"
            continue
        }
        set stream [open $sdc_file]
        set text [read $stream]
        close $stream
        set sourced [regexp -all -line -inline {^\s*source\M.*$} $text]
        set clocks [regexp -all -line {^create_clock } $text]
        set budgets [regexp -all -line {^set_(input|output)_delay [0-9.]+ } $text]
        if {[llength $sourced] > 0} {
            result 0 sdc_${mode}_sources "[llength $sourced] source lines: [lindex $sourced 0]"
        } else {
            result 1 sdc_${mode}_sources "no source line"
        }

        if {[catch {tee -variable messages -quiet [list read_sdc -mode $mode $sdc_file]} message]} {
            result 0 sdc_${mode}_read $message
            continue
        }
        set problems [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR}]
        if {[llength $problems] > 0} {
            result 0 sdc_${mode}_read "[llength $problems] warnings: [join [lrange $problems 0 2] {; }]"
            continue
        }
        set_mode $mode
        set defined [llength [all_clocks]]
        result [expr {$clocks > 0 && $defined == $clocks && $budgets > 0}] sdc_${mode}_read \
            "$sdc_file read without a warning, $defined of $clocks clocks defined, $budgets port budgets"
    }

    puts "Finished with $failures failures"
    if {$failures > 0} {
        exit 1
    }
    exit 0
} message]} {
    puts "check_view_constraints: cannot run: $message"
    exit 1
}
