# Functional clocks and interfaces

# Define the functional clocks. Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
foreach {clock period setup} {
    sys_hi  888.9   26.7
    sys_lo  1333.34 40.0
    lclk_lc 1600    48.0
    lclk_ro 3200    96.0
    mac_clk 3103.04 93.1
} {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
    set clock_period($clock) $period
}

# Turn the test logic off. Every test mux then passes its functional clock and every reset
# synchronizer drives its domain.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Park the scan clock and scan inputs, which the tester leaves low outside test
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# Stop the idle source of each rate mux at its gate enable. The idle side's own control flops
# stay clocked and timed, and no generated clock is needed at the mux output.
set_case_analysis 0 [get_pins u_clocking.u_core_mux.$idle_gate.u_icg/ENA]
set_case_analysis 0 [get_pins u_clocking.u_link_mux.$idle_gate.u_icg/ENA]

# Cut the idle gate's clock arc as well. The clock network that check_setup traces ignores
# case analysis and would give every register behind a mux both sources.
set_disable_timing -from CLK -to GCLK [get_cells u_clocking.u_core_mux.$idle_gate.u_icg]
set_disable_timing -from CLK -to GCLK [get_cells u_clocking.u_link_mux.$idle_gate.u_icg]

# Set drivers, loads and derates
source [file join [file dirname [info script]] common.tcl]

# PHY lanes
set outside [at_mean_arrival $link_clock]
set phy_ports [get_ports {phy_data[*] phy_lock[*]}]
set_input_delay {*}$outside -max [expr {0.40 * $clock_period($link_clock)}] $phy_ports
set_input_delay {*}$outside -min 0 $phy_ports

# MAC stream
set outside [at_mean_arrival mac_clk]
set_input_delay {*}$outside -max [expr {0.50 * $clock_period(mac_clk)}] [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set egress_ports [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 1400 $egress_ports
set_output_delay {*}$outside -min 0 $egress_ports

# Bound the register port and time count inputs to one core period, with no hold check.
# They are asynchronous, and each bit enters a two-flop synchronizer or is held until a
# synchronized request has been seen.
set async_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] time_gray[*]}]
set_max_delay -ignore_clock_latency $clock_period($core_clock) -from $async_inputs
set_false_path -hold -from $async_inputs

# Bound the register port and scan outputs to one core period, with no hold check. No
# functional clock samples them: an asynchronous master reads the register port through its
# own synchronizer, and the scan outputs are idle outside test. reg_rdata is loaded a core
# cycle before reg_ack rises, and the bound makes it settle at the pins first.
set async_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_max_delay -ignore_clock_latency $clock_period($core_clock) -to $async_outputs
set_false_path -hold -to $async_outputs

# Bound the reset pins to the reset synchronizers' asynchronous pins, with no removal check.
# The resets assert asynchronously and their release is resolved by the synchronizers.
set reset_ports [get_ports {core_rst_n link_rst_n mac_rst_n}]
set reset_pins [get_pins {u_clocking.*u_stage1/RESETN u_clocking.*u_stage2/SETN}]
set_max_delay -ignore_clock_latency $clock_period($core_clock) -from $reset_ports -to $reset_pins
set_false_path -hold -from $reset_ports -to $reset_pins

# Bound mac_rst_n to m_axis_tvalid to one mac_clk period, with no hold check. tvalid is
# gated by the MAC reset, so it falls as soon as the reset asserts, and the MAC must see
# that by its next edge. Without this the core-to-MAC crossing bound would take the path,
# since sign-off clocks an asynchronous input on the core clock.
set_max_delay -ignore_clock_latency $clock_period(mac_clk) -from [get_ports mac_rst_n] -to [get_ports m_axis_tvalid]
set_false_path -hold -from [get_ports mac_rst_n] -to [get_ports m_axis_tvalid]

# Bound a crossing by the shorter period of its two clocks, with no hold check
proc bound_crossing {from to} {
    upvar 1 clock_period period
    set limit [expr {min($period($from), $period($to))}]
    set_max_delay -ignore_clock_latency $limit -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Bound the link-to-core FIFO both ways. Its pointers cross in Gray code with a reset
# handshake, and its entries are held until a pointer has been synchronized.
bound_crossing $link_clock $core_clock
bound_crossing $core_clock $link_clock

# Bound the egress FIFO both ways. Its packet count crosses in Gray code, and its credits
# and reset handshake through synchronizers.
bound_crossing $core_clock mac_clk
bound_crossing mac_clk $core_clock

# Bound the core mux sides. The select and the interlock enter the idle side through
# synchronizers, and its status returns to the registers the same way.
bound_crossing $core_clock $idle_core_clock
bound_crossing $idle_core_clock $core_clock

# Bound the link mux sides. The interlock crosses between them, the select comes from the
# registers, and the status returns to the core and link domains, each through synchronizers.
bound_crossing $link_clock $idle_link_clock
bound_crossing $idle_link_clock $link_clock
bound_crossing $core_clock $idle_link_clock
bound_crossing $idle_link_clock $core_clock
