// Release 1.4 bench on REVISION_VALUE 0x0104

config rollin_bench;
    design work.dprx_tb;
    instance dprx_tb.dut.u_regs use #(.REVISION_VALUE(16'h0104));
endconfig
