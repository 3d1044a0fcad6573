# Router hooks

# Buffer the ports under case analysis too, which repair_design leaves alone
# unless asked (RSZ-9702). scan_en then gets its buffer tree.
proc hook_buffer_case_ports {} {
    repair_design -case_ports
}

# Build the trees with a bound on skew and on the slew at the registers.
# Without -max_skew the tree builder spends skew on data paths, and without
# -no_gate_clones it copies the test muxes.
proc hook_clock_tree {options} {
    clock_tree_synthesis {*}$options -max_skew $::clock_max_skew -max_sink_slew $::clock_max_slew -no_gate_clones
}

# Even out the trees once the macro clock buffers hang on them
proc hook_balance_clock_tree {} {
    repair_clock_tree -max_skew $::clock_max_skew -no_timing
}

# Endpoints that a list of ports reaches, for the constraint check
proc hook_reached_endpoints {ports} {
    lmap pin [get_fanout -from $ports -endpoints_only -flat] { get_full_name $pin }
}

# Repair hold only at the ends that miss the margin. Without
# -hold_missed_only the repair also pads ends that meet it, which on global
# routes added over 2,000 buffers, some on setup-critical paths.
proc hook_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair timing on routed wires, routing and extracting each round anew
# With missed_only, hold buffers go only to the ends under the margin. The
# ECO needs that: at its 10 ps margin the plain repair put 2,659 buffers on
# run 19, where 6 at the ends under the margin served.
proc hook_routed_repair {{hold_margin 2} {missed_only 0}} {
    set hold_args [expr {$missed_only ? [list -hold_missed_only] : {}}]
    repair_routed_timing -rounds 2 -hold_margin $hold_margin -hold_args $hold_args \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args [list -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer]
}

# Edits of a routed design. The session of edits opens before the netlist
# changes; follow_edits places the changed cells, moving fill out of their
# way, routes the changed nets in detail and extracts them.
# global_route -end_incremental closes the session.
proc hook_open_edits {} {
    follow_edits
}

proc hook_follow_edits {route_args} {
    set result [follow_edits -detailed -route_args $route_args -extract_args [list -ext_model_file $::extraction_rules]]
    puts "follow_edits: $result"
    global_route -end_incremental
}
