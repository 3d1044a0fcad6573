# PITON-DPRX sign-off limits for the REVISION change made in metal on release 1.3, the same as the block's (SS 0.63 V 100 C; hold at FF too)
kind = "block"
kit = "asap7"

# planned size: about 50,000 cells; ceiling twice that, since synthesis settings alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 0.8 }

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["sys_hi"]
modes = ["r1", "r2"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.0267]

[[timing.clock]]
name = ["sys_lo"]
modes = ["r1", "r2"]
period_ns = 1.33334
uncertainty_ns = [0.008, 0.04]

[[timing.clock]]
name = ["lclk_lc"]
modes = ["r1", "r2"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.048]

[[timing.clock]]
name = ["lclk_ro"]
modes = ["r1", "r2"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["mac_clk"]
modes = ["r1", "r2"]
period_ns = 3.10304
uncertainty_ns = [0.008, 0.0931]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west edge: PHY lanes, 40% of the link clock
[[timing.port]]
name = ["phy_*"]
modes = ["r1", "r2"]
input_pct = [0.0, 40.0]

# east edge: tready 50% of mac_clk; outputs 45% of mac_clk, stated as 1,400 ps, the stricter
[[timing.port]]
name = ["m_axis_tready"]
modes = ["r1", "r2"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["r1", "r2"]
output_ns = [0.0, 1.4]

# every port: the neighbour's driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput, from the workload's FIGURE lines
[[goal]]
figure = "bench_video_delivered_pct"
min = 100.0

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 1.0

# outline, fixed at RTL freeze: 1.3 tall to 1 wide at 53% starting utilization
# (synthesized cells and macros over 0.53 give 61,430 um2; 1% either way for the site and row grid)
[[goal]]
figure = "die_area_um2"
min = 60800.0
max = 62050.0
