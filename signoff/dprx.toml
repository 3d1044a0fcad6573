include = "signoff/dprx.limits.toml"
design = "design.json"

# A candidate layout in another build folder: -D layout=FOLDER
[vars]
layout = "build/dprx"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Release 1.6 lays the block out again and keeps release 1.5's pins, pin
# order and outline; make rebuilds release 1.5 from its own commit (make
# release-1.5). Every cell is placed anew, so the base layers, the placement
# and the trees are not kept.
[frozen]
start = "build/release-1.5/build/dprx/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "base-layer respin with mended reset and line-start logic: the egress, line buffer, unpacker and crossing registers change, so every standard cell is placed anew around the same pins, pin order and outline"

[[mode]]
name = "r1"
sdc = ["constraints/r1.sdc"]

[[mode]]
name = "r2"
sdc = ["constraints/r2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift: scan port budgets on scan_clk, which the specification leaves to the block
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# Scan is stitched in the layout: compare in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL has the scan ports with scan_out tied low"

[[allow]]
what = "latch"
names = ["u_clocking.scan_lockup_core", "u_clocking.scan_lockup_link"]
reason = "lockup latches after the clock mux control flops at the head of a chain, which are clocked ahead of the trees"

# Crossings, by kind
[[crossing]]
scheme = "synchroniser"
from = ["time_gray"]
to = ["u_time.u_sync.stage1"]
reason = "Gray-coded time count from the top, one bit changes per step, one synchronizer per bit"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_regs.u_port.u_req_sync.stage1"]
reason = "four-phase register request"

[[crossing]]
scheme = "synchroniser"
from = ["phy_lock_q", "u_link.lanes[*].u_lane.block_lock", "u_link.u_deskew.aligned", "u_link.u_fifo.core_ack", "u_link.u_fifo.core_request", "u_link.u_fifo.link_ack", "u_link.u_fifo.link_request", "u_link.u_fifo.read_gray", "u_link.u_fifo.write_gray", "u_output.u_egress.u_read.mac_ack", "u_output.u_egress.u_read.mac_request", "u_output.u_egress.u_read.read_gray", "u_output.u_egress.u_write.count_gray", "u_output.u_egress.u_write.write_request", "u_regs.u_deskew_error.source_live", "u_regs.u_deskew_error.toggle", "u_regs.u_overflow.source_live", "u_regs.u_overflow.toggle"]
reason = "Gray pointers and packet count, reset handshake flags, event toggles with their registered source reset flags, and link status, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["reg_wdata", "reg_we", "reg_addr"]
to = ["u_regs.u_port.write_data", "u_regs.u_port.write", "u_regs.u_port.address"]
reason = "held by the master from before reg_req rises until reg_ack rises; captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_fifo.entry[*].storage"]
reason = "link-to-core FIFO entries, read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_output.u_egress.u_side.g_entry[*].value"]
to = ["u_output.u_egress.u_read.in_packet", "u_output.u_egress.u_read.side_held"]
reason = "egress side array entries, read only for packets that the synchronized packet count shows complete"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocking.u_core_mux.u_rst_a.u_stage1", "u_clocking.u_core_mux.u_rst_a.u_stage2", "u_clocking.u_core_mux.u_rst_b.u_stage1", "u_clocking.u_core_mux.u_rst_b.u_stage2", "u_clocking.u_core_rst.u_stage1", "u_clocking.u_core_rst.u_stage2"]
reason = "core reset into its synchronizers, one per mux side and one on core_clk"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_clocking.u_link_mux.u_rst_a.u_stage1", "u_clocking.u_link_mux.u_rst_a.u_stage2", "u_clocking.u_link_mux.u_rst_b.u_stage1", "u_clocking.u_link_mux.u_rst_b.u_stage2", "u_clocking.u_link_rst.u_stage1", "u_clocking.u_link_rst.u_stage2"]
reason = "link reset into its synchronizers, one per mux side and one on link_clk"

[[crossing]]
scheme = "reset"
from = ["mac_rst_n"]
to = ["u_clocking.u_mac_rst.u_stage1", "u_clocking.u_mac_rst.u_stage2"]
reason = "MAC reset into its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "mac_rst_n"]
reason = "test-mode bypass of the reset synchronizers, and the reset gating of m_axis_tvalid and reg_ack, which fall as soon as their reset asserts"

[[crossing]]
scheme = "other"
from = ["u_clocking.u_link_mux.a_on", "u_clocking.u_link_mux.a_sync", "u_clocking.u_link_mux.u_rst_a.u_stage2", "u_clocking.u_link_mux.b_on", "u_clocking.u_link_mux.b_sync", "u_clocking.u_link_mux.u_rst_b.u_stage2", "u_regs.link_sel_bit", "u_clocking.u_core_mux.a_on", "u_clocking.u_core_mux.a_sync", "u_clocking.u_core_mux.u_rst_a.u_stage2", "u_clocking.u_core_mux.b_on", "u_clocking.u_core_mux.b_sync", "u_clocking.u_core_mux.u_rst_b.u_stage2", "u_regs.core_sel_bit", "u_clocking.u_core_rst.u_stage2"]
reason = "glitch-free clock mux interlock: the select can change at any time, also during a switch; each side synchronizes its request, the select ANDed with the other side's state, so a side opens its clock gate only once both control flops of the other side are clear, each gate opens and closes only between whole pulses of its own clock, and the mux follows the last select value; while the reset is low the side that is not selected is cleared by its own reset, which asserts at once, and the selected side keeps running; the core reset holds the selects at R1; tested by the clocking unit test, the switch test and the power-up test"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Faults for the own checks
[[fault]]
name = "reset_lost_in_packet"
patch = "tests/faults/egress_packet_no_reset.patch"
command = "make reset-check SIM_THREADS=1"
says = "m_axis_tvalid unknown"

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/break_scan_chain.py"
command = "make scan-shift SIM_THREADS=1"
says = "1 chains or watched flops do not shift"
needs = ["build/dprx/6_final.v"]

[[fault]]
name = "floorplan_macro_moved"
build = "python3 tests/faults/edit_def.py moved_macro build/dprx/2_1_floorplan.def"
command = "make -o build/dprx/2_1_floorplan.def check-floorplan CHECK_DEF=build/dprx/2_1_floorplan.def THREADS=1"
says = "FAIL keep_outs"
needs = ["build/dprx/2_1_floorplan.def"]

[[fault]]
name = "floorplan_pin_side"
build = "python3 tests/faults/edit_def.py pin_side build/dprx/2_1_floorplan.def"
command = "make -o build/dprx/2_1_floorplan.def check-floorplan CHECK_DEF=build/dprx/2_1_floorplan.def THREADS=1"
says = "FAIL pin_sides"
needs = ["build/dprx/2_1_floorplan.def"]

[[fault]]
name = "layout_reserved_track"
build = "python3 tests/faults/edit_def.py reserved_track build/dprx/6_final.def"
command = "make -o abstract check-layout THREADS=1"
says = "FAIL reservation_routed"
needs = ["build/dprx/2_1_floorplan.def", "build/dprx/6_final.def", "build/dprx/6_final.spef", "build/dprx/views/dprx.lef"]

[[fault]]
name = "layout_macro_clock_late"
build = "python3 tests/faults/edit_def.py slow_macro_tap build/dprx/6_final.def"
command = "make -o abstract check-layout THREADS=1"
says = "FAIL clock_tree_core_r1_ss"
needs = ["build/dprx/2_1_floorplan.def", "build/dprx/6_final.def", "build/dprx/6_final.spef", "build/dprx/views/dprx.lef"]

[[fault]]
name = "routing_layer_m8"
build = "python3 tests/faults/edit_def.py wire_on_m8 build/dprx/6_final.def"
command = "make -o build/dprx/6_final.def check-floorplan CHECK_DEF=build/dprx/6_final.def THREADS=1"
says = "FAIL routing_layers"
needs = ["build/dprx/6_final.def"]

[[fault]]
name = "view_arc_dropped"
build = "python3 tests/faults/drop_view_arc.py build/dprx/views/dprx_r1_SS.lib 'phy_data[0]' lclk_lc"
command = "make check-views VIEW_MODES=r1 VIEW_TIMING=r1:SS VIEW_FILES='dprx.lef dprx_r1.sdc dprx_r1_SS.lib dprx.v' THREADS=1"
says = "FAIL path_lclk_lc_phy_data[0]_max"
needs = ["build/dprx/views/dprx.lef", "build/dprx/views/dprx_r1.sdc", "build/dprx/views/dprx_r1_SS.lib", "build/dprx/views/dprx.v"]

[[fault]]
name = "switch_mux_overlap"
patch = "tests/faults/switch_no_interlock.patch"
command = "make switch-test SIM_THREADS=1"
says = "under the bound of 0.444 ns"

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/edit_def.py spare_moved build/dprx/6_final.def"
command = "make check-spares"
says = "FAIL def_placement"
needs = ["build/dprx/6_final.def", "build/dprx/6_final.v", "build/dprx/reports/spare_cells.tsv", "build/dprx/reports/scan_chains.txt"]

[[fault]]
name = "spare_output_used"
build = "python3 tests/faults/edit_def.py spare_output_used build/dprx/6_final.def"
command = "make check-spares"
says = "FAIL def_outputs"
needs = ["build/dprx/6_final.def", "build/dprx/6_final.v", "build/dprx/reports/spare_cells.tsv", "build/dprx/reports/scan_chains.txt"]

[[fault]]
name = "spare_scan_enable"
build = "python3 tests/faults/edit_def.py spare_scan_enable build/dprx/6_final.def"
command = "make -o build/dprx/6_final.def check-scan THREADS=1"
says = "FAIL spare_flops"
needs = ["build/dprx/6_final.def", "build/dprx/reports/scan_chains.txt", "build/dprx/reports/spare_cells.tsv"]

[[fault]]
name = "revision_constant_bit"
patch = "tests/faults/revision_constant_bit.patch"
command = "make bench BENCH_TESTS=regs SIM_THREADS=1 || { grep -h -m 1 'register 0x0048 reads' build/dprx/logs/sim/bench_regs.log; exit 1; }"
says = "register 0x0048 reads 0x00000104, expected 0x00000106"
