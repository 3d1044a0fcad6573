# Hold slack of every end of a routed layout

# Stop with an error code on any failure, also after a script error
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    read_libraries $timing_corners
    read_def $::env(SLACK_DEF)
    define_modes
    set_layer_parasitics
    read_spef $::env(SLACK_SPEF)
    read_mode_constraints
    puts "Timing $::env(SLACK_DEF) with $::env(SLACK_SPEF)"

    # Write each end's hold slack in each scene, in ps
    set out [open $::env(SLACK_LIST) w]
    puts $out "scene,endpoint,slack_ps"
    foreach scene [timing_scenes] {
        tee -variable text -quiet [list report_checks -scenes $scene -path_delay min -format end \
            -group_path_count 1000000 -slack_max 1e9 -digits 3]
        set count 0
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line \
                     -> end required arrival slack]} {
                puts $out "$scene,[plain_name $end],$slack"
                incr count
            }
        }
        if {$count == 0} {
            error "no hold end in $scene"
        }
        puts "Scene $scene: $count hold ends"
    }
    close $out
    puts "Wrote $::env(SLACK_LIST)"
} message]} {
    puts "Error: $message"
    exit 1
}
