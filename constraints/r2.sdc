# Rate R2 constraints

# Select the R2 sources
set core_clock sys_lo
set link_clock lclk_ro
set idle_core_clock sys_hi
set idle_link_clock lclk_lc
set idle_gate u_gate_a

# Read the constraints common to both rates
source [file join [file dirname [info script]] functional.tcl]
