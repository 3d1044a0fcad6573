// Watched scan flops
`define SCAN_WATCH_COUNT 2
`define SCAN_WATCH_PINS {dut.\u_link.window[0]$_DFF_P_ .QN, dut.\u_regs.select_revision$_DFF_P_ .QN}
