# Router hooks

# Buffer the ports under case analysis too, which repair_design leaves alone
# unless asked (RSZ-9702). scan_en then gets its buffer tree.
proc hook_buffer_case_ports {} {
    repair_design -case_ports
}

# Endpoints that a list of ports reaches, for the constraint check
proc hook_reached_endpoints {ports} {
    lmap pin [get_fanout -from $ports -endpoints_only -flat] { get_full_name $pin }
}
