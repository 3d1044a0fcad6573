# Global placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_scan
read_constraints $::env(SDC_FILE)
check_constraints
set_layer_parasitics

# The pins stand where the floorplan put them, so one placement serves
global_placement -timing_driven -routability_driven -density $place_density
place_clock_cells

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_supplies 0
save_stage 3_1_global_place
