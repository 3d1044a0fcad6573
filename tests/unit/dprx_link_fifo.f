rtl/dprx_link_fifo.v
rtl/dprx_sync.v
rtl/dprx_clock_gate.v
tests/unit/dprx_link_fifo_tb.sv
