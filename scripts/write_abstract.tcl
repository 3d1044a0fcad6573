# Abstract view of the final layout
source [file join [file dirname [info script]] .. flow settings.tcl]
set final_stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "6_final"}]

set view_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK_DIR)
file mkdir $view_dir $work_dir

load_stage $final_stage

# Open the reserved tracks
# The reservation obstructions only keep the block's own router off the
# tracks. Left in, they would close the whole layer to the top.
set block [ord::get_db_block]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set removed 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
puts "Took $removed $reserved_layer reservation obstructions off"

# Write a merged abstract and one with the exact shapes
# Merged shapes would run across the reserved tracks, so the reserved layer
# takes its obstructions from the exact abstract.
set merged_lef $work_dir/merged.lef
set exact_lef $work_dir/exact.lef
write_abstract_lef $merged_lef
write_abstract_lef -bloat_factor 0 $exact_lef
puts "Wrote $merged_lef and $exact_lef"

# Collect the exact obstructions on the reserved layer
set exact_rects {}
set in_obs 0
set layer ""
set stream [open $exact_lef]
while {[gets $stream line] >= 0} {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    } elseif {$in_obs && $layer eq $reserved_layer && [string match RECT* $text]} {
        lappend exact_rects $line
    }
}
close $stream
puts "Exact abstract: [llength $exact_rects] $reserved_layer obstruction shapes"

# Put them in place of the merged ones
set input [open $merged_lef]
set output [open $view_dir/$design_top.lef w]
set in_obs 0
set layer ""
set replaced 0
while {[gets $input line] >= 0} {
    set text [string trim $line]
    if {$text eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
        if {!$replaced} {
            puts $output "    LAYER $reserved_layer ;\n[join $exact_rects \n]"
            set replaced 1
        }
        set in_obs 0
        set layer ""
    } elseif {$in_obs && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
        if {$layer eq $reserved_layer} {
            puts $output "$line\n[join $exact_rects \n]"
            set replaced 1
            continue
        }
    } elseif {$in_obs && $layer eq $reserved_layer} {
        continue
    }
    puts $output $line
}
close $input
close $output
if {!$replaced} {
    error "$merged_lef has no obstruction section"
}
file delete $exact_lef
puts "Wrote $view_dir/$design_top.lef"
