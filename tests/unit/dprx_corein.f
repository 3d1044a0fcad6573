rtl/dprx_unpack.v
rtl/dprx_unpack_slots.v
rtl/dprx_unpack_attr.v
rtl/dprx_unpack_repack.v
rtl/dprx_linebuf.v
rtl/dprx_linebuf_slots.v
rtl/dprx_linebuf_read.v
rtl/dprx_linebuf_group.v
rtl/dprx_secded_encode.v
rtl/dprx_secded_decode.v
rtl/dprx_bank.v
rtl/dprx_clock_gate.v
tb/models/fakeram_256x128.v
tests/unit/dprx_corein_tb.sv
