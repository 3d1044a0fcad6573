# Global placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 2_3_scan
read_constraints $::env(SDC_FILE)
check_constraints
set_layer_parasitics

# Place once to find where the pins belong
global_placement -skip_io -density $place_density
constrain_pins 0
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

global_placement -timing_driven -routability_driven -density $place_density
place_clock_cells

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_supplies 0
save_stage 3_1_global_place
