# Drivers, loads and derates

# Drive every input with the neighbour's buffer
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output
set_load 5 [all_outputs]

# Derate cells and nets by 5% each way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% each way, because they have a typical view only
foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Load the port budget procedures
source /opt/signoff/sdc.tcl
