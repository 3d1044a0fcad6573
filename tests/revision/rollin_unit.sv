// Release 1.4 register unit test on REVISION_VALUE 0x0104

config rollin_unit;
    design work.dprx_regs_tb;
    instance dprx_regs_tb.dut use #(.REVISION_VALUE(16'h0104));
endconfig
