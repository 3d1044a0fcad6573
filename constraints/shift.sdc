# Scan shift constraints

# Define the test clock. Setup uncertainty is 3% of the period.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold test_mode and scan_en high. Test mode puts scan_clk on every tree and hands each reset
# to its pin, and the tester keeps scan_en high for the whole shift, so it is static here.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# Hold the functional inputs. Their clocks are blocked at the test muxes, and the tester keeps
# every other input still and every reset released while it shifts.
set_case_analysis 0 [get_ports {sys_hi sys_lo lclk_lc lclk_ro mac_clk}]
set_case_analysis 0 [get_ports {phy_data[*] phy_lock[*] m_axis_tready}]
set_case_analysis 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] time_gray[*]}]
set_case_analysis 1 [get_ports {core_rst_n link_rst_n mac_rst_n}]

# Set drivers, loads and derates
source [file join [file dirname [info script]] common.tcl]

# Scan chains, with the tester driving 3 ns after the edge and strobing 3 ns before the next
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Bound the functional outputs to one scan_clk period. They follow their flops during shift
# but the tester masks them, and the bound keeps them from being unconstrained.
set masked_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid reg_ack reg_rdata[*]}]
set_max_delay -ignore_clock_latency 10000 -to $masked_outputs
