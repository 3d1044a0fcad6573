# Hold estimate error of a routed layout

# Stop with an error code on any failure, also after a script error
if {[catch {
    source [file join [file dirname [info script]] .. flow settings.tcl]

    set db_file $::env(ERROR_DB)
    set spef_file $::env(ERROR_SPEF)
    set table_file $::env(ERROR_TABLE)
    set list_file $::env(ERROR_LIST)
    # Ends whose hold slack is under this bound in one of the readings are
    # compared, since only these can meet a repair margin.
    set near_ps 30.0

    read_libraries $timing_corners
    read_db $db_file
    define_modes
    set_layer_parasitics
    read_mode_constraints
    puts "Loaded $db_file"

    # Read the hold slack of every end under a bound in each scene
    proc end_slacks {label bound_ps} {
        set slacks {}
        foreach scene [timing_scenes] {
            tee -variable text -quiet [list report_checks -scenes $scene -path_delay min -format end \
                -group_path_count 1000000 -slack_max $bound_ps -digits 2]
            set count 0
            foreach line [split $text "\n"] {
                if {[regexp {^\s*(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line \
                         -> end required arrival slack]} {
                    dict set slacks $scene [string map {\\ {}} $end] $slack
                    incr count
                }
            }
            if {$count == 0} {
                puts [join [lrange [split $text "\n"] 0 12] "\n"]
                error "no hold end under $bound_ps ps in $scene with $label wires"
            }
            puts "$label: $count hold ends under $bound_ps ps in $scene"
        }
        return $slacks
    }

    # Time the same netlist three ways
    # The Liberty time unit is the picosecond.
    # Ends beyond the bound in one reading are read again with a wide bound,
    # so that every compared end has a slack in all three.
    set wide_ps 1000.0
    estimate_parasitics -placement
    set placement [end_slacks placement $wide_ps]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations $congestion_iterations
    estimate_parasitics -global_routing
    set global [end_slacks global_route $wide_ps]
    read_spef $spef_file
    set routed [end_slacks extracted $wide_ps]

    # Compare end by end
    set list_stream [open $list_file w]
    puts $list_stream "scene,endpoint,placement_ps,global_route_ps,extracted_ps"
    set errors {}
    dict for {scene ends} $routed {
        dict for {end slack} $ends {
            if {![dict exists $placement $scene $end] || ![dict exists $global $scene $end]} {
                continue
            }
            set placed [dict get $placement $scene $end]
            set guided [dict get $global $scene $end]
            if {min($placed, $guided, $slack) >= $near_ps} {
                continue
            }
            puts $list_stream [format "%s,%s,%.2f,%.2f,%.2f" $scene $end $placed $guided $slack]
            dict lappend errors $scene,placement [expr {$placed - $slack}]
            dict lappend errors $scene,global_route [expr {$guided - $slack}]
        }
    }
    close $list_stream

    # Tell how far each estimate stood above the extracted slack
    proc percentile {values fraction} {
        set sorted [lsort -real $values]
        return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
    }
    set table [open $table_file w]
    set heading [format "%-10s %-13s %6s %8s %8s %8s %8s %8s" scene estimate ends min median p90 p99 max]
    puts $table "Hold slack of the estimate less that of the extracted wires, ps, for ends under $near_ps ps"
    puts $table $heading
    foreach key [lsort [dict keys $errors]] {
        lassign [split $key ,] scene estimate
        set values [dict get $errors $key]
        puts $table [format "%-10s %-13s %6d %8.2f %8.2f %8.2f %8.2f %8.2f" $scene $estimate [llength $values] \
            [percentile $values 0] [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] \
            [percentile $values 1]]
    }
    close $table
    puts "Wrote $table_file and $list_file"
} message]} {
    puts "Error: $message"
    exit 1
}
