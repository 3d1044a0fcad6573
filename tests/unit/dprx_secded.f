rtl/dprx_secded_encode.v
rtl/dprx_secded_decode.v
tests/unit/dprx_secded_tb.sv
