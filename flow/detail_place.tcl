# Detailed placement
source [file join [file dirname [info script]] settings.tcl]

load_stage 3_4_repair
keep_spares_out
read_constraints $::env(SDC_FILE)
set_layer_parasitics

detailed_placement
optimize_mirroring

# Check legality and supplies
check_placement -verbose
puts "check_placement is clean"
check_supplies 1

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
save_stage 3_5_detail_place
