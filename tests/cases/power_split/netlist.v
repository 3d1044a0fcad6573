// Hand-written for the power split test.
module dprx (din,
    dout,
    lclk_lc,
    lclk_ro,
    mac_clk,
    scan_clk,
    sys_hi,
    sys_lo,
    test_mode);
 input din;
 output dout;
 input lclk_lc;
 input lclk_ro;
 input mac_clk;
 input scan_clk;
 input sys_hi;
 input sys_lo;
 input test_mode;

 wire clk_root;
 wire clk_leaf;
 wire enable;
 wire q0;
 wire q0_hold;
 wire \u_link.u_fifo.gclk ;
 wire [127:0] ram_out;
 wire spare_g01_lo;

 OR2x6_ASAP7_75t_SL \u_clocking.u_core_mux.u_or  (.A(sys_hi),
    .B(scan_clk),
    .Y(clk_root));
 BUFx6f_ASAP7_75t_SL clkbuf_leaf_0_clk_root (.A(clk_root),
    .Y(clk_leaf));
 INVx1_ASAP7_75t_L enable_inv (.A(test_mode),
    .Y(enable));
 ICGx4_ASAP7_75t_SL \u_link.u_fifo.u_gate.u_icg  (.CLK(clk_leaf),
    .ENA(enable),
    .SE(test_mode),
    .GCLK(\u_link.u_fifo.gclk ));
 SDFHx1_ASAP7_75t_R \u_link.u_fifo.q_reg[0]$_DFF_P_  (.CLK(\u_link.u_fifo.gclk ),
    .D(din),
    .QN(q0),
    .SE(test_mode),
    .SI(din));
 BUFx2_ASAP7_75t_R hold1 (.A(q0),
    .Y(q0_hold));
 SDFHx1_ASAP7_75t_R \u_link.u_fifo.q_reg[1]$_DFF_P_  (.CLK(\u_link.u_fifo.gclk ),
    .D(q0_hold),
    .QN(dout),
    .SE(test_mode),
    .SI(q0));
 NAND2x1_ASAP7_75t_SL spare_g01_nand2_1 (.A(spare_g01_lo),
    .B(spare_g01_lo));
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(spare_g01_lo),
    .D(spare_g01_lo),
    .SE(spare_g01_lo),
    .SI(spare_g01_lo));
 TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(spare_g01_lo));
 fakeram_256x128 \u_output.u_ram  (.clk(clk_leaf),
    .ce_in(enable),
    .we_in(din),
    .addr_in({din,
    q0}),
    .wd_in({q0_hold,
    din}),
    .rd_out(ram_out));
endmodule
