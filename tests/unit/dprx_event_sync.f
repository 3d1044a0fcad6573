rtl/dprx_event_sync.v
rtl/dprx_sync.v
tests/unit/dprx_event_sync_tb.sv
