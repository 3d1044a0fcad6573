// Hand-written for the scan watch test.
module dprx (scan_clk, core_rst_n, scan_en, scan_in, scan_out);
  input scan_clk;
  input core_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire _000_, _001_, _002_, _003_, _004_, _005_, _006_, _007_;
  wire scan_lockup_link_q, core_rst_sync;

 SDFHx1_ASAP7_75t_SL \u_clocking.u_link_mux.a_sync$_DFF_P_  (.CLK(scan_clk),
    .QN(_000_),
    .D(_000_),
    .SE(scan_en),
    .SI(scan_in[0]));
 DLLx1_ASAP7_75t_R \u_clocking.scan_lockup_link  (.CLK(scan_clk),
    .D(_000_),
    .Q(scan_lockup_link_q));
 SDFHx1_ASAP7_75t_R \u_link.window[0]$_DFF_P_  (.CLK(scan_clk),
    .QN(_001_),
    .D(_001_),
    .SE(scan_en),
    .SI(scan_lockup_link_q));
 SDFHx1_ASAP7_75t_R \u_link.window[1]$_DFF_P_  (.CLK(scan_clk),
    .QN(_002_),
    .D(_002_),
    .SE(scan_en),
    .SI(_001_));
 INVx1_ASAP7_75t_R _008_ (.A(_002_),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_regs.value[0]$_DFF_P_  (.CLK(scan_clk),
    .QN(_003_),
    .D(_003_),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_regs.value[1]$_DFF_P_  (.CLK(scan_clk),
    .QN(_004_),
    .D(_004_),
    .SE(scan_en),
    .SI(_003_));
 SDFHx2_ASAP7_75t_R \u_regs.select_revision$_DFF_P_  (.CLK(scan_clk),
    .QN(_005_),
    .D(_005_),
    .SE(scan_en),
    .SI(_004_));
 SDFHx1_ASAP7_75t_R \u_regs.select_id$_DFF_P_  (.CLK(scan_clk),
    .QN(_006_),
    .D(_006_),
    .SE(scan_en),
    .SI(_005_));
 BUFx2_ASAP7_75t_R _009_ (.A(_006_),
    .Y(scan_out[1]));
 DFFASRHQNx1_ASAP7_75t_R \u_clocking.u_core_reset.stage[0]$_DFF_PN0_  (.CLK(scan_clk),
    .D(core_rst_n),
    .QN(_007_),
    .RESETN(core_rst_n),
    .SETN(1'b1));
 INVx1_ASAP7_75t_R _010_ (.A(_007_),
    .Y(core_rst_sync));
endmodule
