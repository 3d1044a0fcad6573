# Timing and design repair
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_3_spare_cells
keep_spares_out
read_constraints $::env(SDC_FILE)
set_layer_parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Buffer the ports
buffer_ports -inputs -outputs
run_hook buffer_case_ports

# Repair slew, load and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage 3_4_repair
