include = "signoff/dprx_revision.limits.toml"
design = "build/revision/design.json"

# A candidate layout in another build folder: -D layout=FOLDER
[vars]
layout = "build/dprx_revision"

# The synthesized netlist is the patched RTL's, so that equiv proves the
# changed netlist against it and rtl against the patched RTL
[files]
synth = "$layout/1_synth.v"
def = "$layout/7_revision.def"
gds = "$layout/7_revision.gds"

# Release 1.4 is release 1.3's routed layout changed in metal and vias
# alone: cells, fill, pins and outline stay, and no wire on M5 or above
# changes. The used spares and the two read data gates are the only cells
# whose connections change (eco/revision/changes.tsv).
[frozen]
start = "build/dprx/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "netlist"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
    # spares that decode word 0x12 of the register map
    "spare_g11_nand3", "spare_g11_nor2_1", "spare_g11_nand2_1", "spare_g11_inv_1", "spare_g11_nand2_2", "spare_g11_nor2_2",
    # spare scan flop that holds select_revision
    "spare_g16_sdfh_1",
    # spares that add select_revision to read data bits 2 and 8
    "spare_g16_inv_1", "spare_g16_nand2_1", "spare_g16_inv_2", "spare_g16_nand2_2",
    # read data gates of bits 2 and 8, whose E and D inputs take the REVISION term
    "_051968_", "_052090_",
]
reason = "metal-only change for the REVISION register: the listed spares leave their ties for the decode of word 0x12, the select_revision flop and the read data terms, and the two read data gates take the new terms on one input each"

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
from = ["phy_lock_q", "u_link.lanes[*].u_lane.block_lock", "u_link.u_deskew.aligned", "u_link.u_fifo.core_ack", "u_link.u_fifo.core_request", "u_link.u_fifo.link_ack", "u_link.u_fifo.link_request", "u_link.u_fifo.read_gray", "u_link.u_fifo.write_gray", "u_output.u_egress.u_read.mac_ack", "u_output.u_egress.u_read.mac_request", "u_output.u_egress.u_read.read_gray", "u_output.u_egress.u_write.count_gray", "u_output.u_egress.u_write.write_request", "u_regs.u_deskew_error.toggle", "u_regs.u_overflow.toggle"]
reason = "Gray pointers and packet count, reset handshake flags, event toggles and link status, each into its own two-flop synchronizer"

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
scheme = "reset"
from = ["u_clocking.u_link_rst.u_stage2"]
reason = "synchronized link reset, which the core side of the link-to-core FIFO sees only through its handshake synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "mac_rst_n"]
reason = "test-mode bypass of the reset synchronizers, and the reset gating of m_axis_tvalid and reg_ack, which fall as soon as their reset asserts"

[[crossing]]
scheme = "other"
from = ["u_clocking.u_link_mux.a_on", "u_clocking.u_link_mux.a_sync", "u_clocking.u_link_mux.u_rst_a.u_stage2", "u_clocking.u_link_mux.b_on", "u_clocking.u_link_mux.b_sync", "u_clocking.u_link_mux.u_rst_b.u_stage2", "u_regs.link_sel_bit", "u_clocking.u_core_mux.a_on", "u_clocking.u_core_mux.a_sync", "u_clocking.u_core_mux.u_rst_a.u_stage2", "u_clocking.u_core_mux.b_on", "u_clocking.u_core_mux.b_sync", "u_clocking.u_core_mux.u_rst_b.u_stage2", "u_regs.core_sel_bit", "u_clocking.u_core_rst.u_stage2"]
reason = "glitch-free clock mux interlock: each side synchronizes its request ANDed with the other side's state, and the select is held until the switch completes; while the reset is low the side that is not selected is cleared by its own reset, which asserts at once, and the selected side keeps running; the core reset holds the selects at R1; tested by the clocking unit test, the switch test and the power-up test"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Faults for the own checks, on the changed layout
[[fault]]
name = "reset_lost_in_packet"
patch = "tests/faults/egress_packet_no_reset.patch"
command = "make reset-check SIM_THREADS=1"
says = "m_axis_tvalid unknown"

[[fault]]
name = "scan_chain_broken"
build = "python3 tests/faults/break_scan_chain.py build/dprx_revision/7_revision.v build/dprx_revision/reports/scan_chains.txt"
command = "make revision-own-scan-shift SIM_THREADS=1"
says = "1 chains do not shift"
needs = ["build/dprx_revision/7_revision.v"]

[[fault]]
name = "floorplan_macro_moved"
build = "python3 tests/faults/edit_def.py moved_macro build/dprx_revision/2_1_floorplan.def"
command = "make -o build/dprx_revision/2_1_floorplan.def check-floorplan CHECK_DEF=build/dprx_revision/2_1_floorplan.def THREADS=1"
says = "FAIL keep_outs"
needs = ["build/dprx_revision/2_1_floorplan.def"]

[[fault]]
name = "floorplan_pin_side"
build = "python3 tests/faults/edit_def.py pin_side build/dprx_revision/2_1_floorplan.def"
command = "make -o build/dprx_revision/2_1_floorplan.def check-floorplan CHECK_DEF=build/dprx_revision/2_1_floorplan.def THREADS=1"
says = "FAIL pin_sides"
needs = ["build/dprx_revision/2_1_floorplan.def"]

[[fault]]
name = "layout_reserved_track"
build = "python3 tests/faults/edit_def.py reserved_track build/dprx_revision/7_revision.def"
command = "make revision-own-check-layout THREADS=1"
says = "FAIL reservation_routed"
needs = ["build/dprx_revision/2_1_floorplan.def", "build/dprx_revision/7_revision.def", "build/dprx_revision/7_revision.spef", "build/dprx_revision/7_revision.odb", "build/dprx_revision/views/dprx.lef"]

[[fault]]
name = "layout_macro_clock_late"
build = "python3 tests/faults/edit_def.py slow_macro_tap build/dprx_revision/7_revision.def"
command = "make revision-own-check-layout THREADS=1"
says = "FAIL clock_tree_core_r1_ss"
needs = ["build/dprx_revision/2_1_floorplan.def", "build/dprx_revision/7_revision.def", "build/dprx_revision/7_revision.spef", "build/dprx_revision/7_revision.odb", "build/dprx_revision/views/dprx.lef"]

[[fault]]
name = "routing_layer_m8"
build = "python3 tests/faults/edit_def.py wire_on_m8 build/dprx_revision/7_revision.def"
command = "make -o build/dprx_revision/7_revision.def check-floorplan CHECK_DEF=build/dprx_revision/7_revision.def THREADS=1"
says = "FAIL routing_layers"
needs = ["build/dprx_revision/7_revision.def"]

[[fault]]
name = "view_arc_dropped"
build = "python3 tests/faults/drop_view_arc.py build/dprx_revision/views/dprx_r1_SS.lib 'phy_data[0]' lclk_lc"
command = "make revision-own-check-views VIEW_MODES=r1 VIEW_TIMING=r1:SS VIEW_FILES='dprx.lef dprx_r1.sdc dprx_r1_SS.lib dprx.v' THREADS=1"
says = "FAIL path_lclk_lc_phy_data[0]_max"
needs = ["build/dprx_revision/views/dprx.lef", "build/dprx_revision/views/dprx_r1.sdc", "build/dprx_revision/views/dprx_r1_SS.lib", "build/dprx_revision/views/dprx.v"]

[[fault]]
name = "switch_mux_overlap"
patch = "tests/faults/switch_no_interlock.patch"
command = "make switch-test SIM_THREADS=1"
says = "under the bound of 0.444 ns"

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/edit_def.py spare_moved build/dprx_revision/7_revision.def"
command = "make revision-own-check-spares-eco"
says = "FAIL def_placement"
needs = ["build/dprx_revision/7_revision.def", "build/dprx_revision/7_revision.v", "build/dprx_revision/reports/spare_cells.tsv", "build/dprx_revision/reports/scan_chains.txt"]

[[fault]]
name = "spare_used_unlisted"
build = "python3 tests/faults/edit_def.py eco_free_spare build/dprx_revision/7_revision.def eco/revision/changes.tsv"
command = "make revision-own-check-spares-eco"
says = "FAIL def_unlisted"
needs = ["build/dprx_revision/7_revision.def", "build/dprx_revision/7_revision.v", "build/dprx_revision/reports/spare_cells.tsv", "build/dprx_revision/reports/scan_chains.txt"]

[[fault]]
name = "spare_scan_enable"
build = "python3 tests/faults/edit_def.py spare_scan_enable build/dprx_revision/7_revision.def"
command = "make -o build/dprx_revision/7_revision.def check-scan BUILD=build/dprx_revision FINAL_STAGE=7_revision ECO_CHANGES=eco/revision/changes.tsv THREADS=1"
says = "FAIL spare_flops"
needs = ["build/dprx_revision/7_revision.def", "build/dprx_revision/reports/scan_chains.txt", "build/dprx_revision/reports/spare_cells.tsv"]
