rtl/dprx_link.v
rtl/dprx_lane.v
rtl/dprx_lane_fifo.v
rtl/dprx_deskew.v
rtl/dprx_link_fifo.v
rtl/dprx_sync.v
rtl/dprx_clock_gate.v
tests/unit/dprx_link_tb.sv
