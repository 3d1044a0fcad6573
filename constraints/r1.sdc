# Rate R1 constraints

# Select the R1 sources
set core_clock sys_hi
set link_clock lclk_lc
set idle_core_clock sys_lo
set idle_link_clock lclk_ro
set idle_gate u_gate_b

# Read the constraints common to both rates
source [file join [file dirname [info script]] functional.tcl]
