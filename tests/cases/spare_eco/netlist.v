// Hand-written for the spare cell change test.
module dprx (clk,
    in_a,
    out_y,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input in_a;
 output out_y;
 input scan_en;
 input scan_in;
 output scan_out;

 wire n_1;
 wire n_2;
 wire n_3;
 wire n_4;
 wire n_5;
 wire eco_and;
 wire eco_nand;
 wire eco_q_n;
 wire spare_g01_hi;
 wire spare_g01_lo;
 wire spare_g02_hi;
 wire spare_g02_lo;

 INVx1_ASAP7_75t_R _000101_ (.A(in_a),
    .Y(n_2));
 AND2x2_ASAP7_75t_R _000102_ (.A(n_2),
    .B(eco_q_n),
    .Y(n_5));
 BUFx2_ASAP7_75t_R _000103_ (.A(clk),
    .Y(n_1));
 BUFx2_ASAP7_75t_R hold104 (.A(n_2),
    .Y(n_3));
 NAND2x1_ASAP7_75t_SL _000105_ (.A(n_3),
    .B(n_4),
    .Y(out_y));
 SDFHx1_ASAP7_75t_R \u_regs.value[3]$_DFF_P_  (.CLK(n_1),
    .D(n_3),
    .QN(n_4),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \u_regs.value[4]$_DFF_P_  (.CLK(n_1),
    .D(n_4),
    .QN(scan_out),
    .SE(scan_en),
    .SI(n_4));
 TIELOx1_ASAP7_75t_R spare_g01_tielo (.L(spare_g01_lo));
 TIEHIx1_ASAP7_75t_R spare_g01_tiehi (.H(spare_g01_hi));
 INVx2_ASAP7_75t_SL spare_g01_inv_1 (.A(spare_g01_lo));
 INVx2_ASAP7_75t_SL spare_g01_inv_2 (.A(spare_g01_lo));
 BUFx4f_ASAP7_75t_SL spare_g01_buf (.A(spare_g01_lo));
 BUFx2_ASAP7_75t_R spare_g01_dly_1 (.A(spare_g01_lo));
 BUFx2_ASAP7_75t_R spare_g01_dly_2 (.A(spare_g01_lo));
 NAND2x1_ASAP7_75t_SL spare_g01_nand2_1 (.A(spare_g01_lo), .B(spare_g01_lo));
 NAND2x1_ASAP7_75t_SL spare_g01_nand2_2 (.A(spare_g01_lo), .B(spare_g01_lo));
 NOR2x1_ASAP7_75t_SL spare_g01_nor2_1 (.A(spare_g01_lo), .B(spare_g01_lo));
 NOR2x1_ASAP7_75t_SL spare_g01_nor2_2 (.A(spare_g01_lo), .B(spare_g01_lo));
 AOI22x1_ASAP7_75t_L spare_g01_aoi22 (.A1(spare_g01_lo), .A2(spare_g01_lo), .B1(spare_g01_lo), .B2(spare_g01_lo));
 OAI22x1_ASAP7_75t_L spare_g01_oai22 (.A1(spare_g01_lo), .A2(spare_g01_lo), .B1(spare_g01_lo), .B2(spare_g01_lo));
 NAND3x1_ASAP7_75t_L spare_g01_nand3 (.A(spare_g01_lo), .B(spare_g01_lo), .C(spare_g01_lo));
 XOR2x2_ASAP7_75t_L spare_g01_xor2 (.A(spare_g01_lo), .B(spare_g01_lo));
 XNOR2x2_ASAP7_75t_L spare_g01_xnor2 (.A(spare_g01_lo), .B(spare_g01_lo));
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_1 (.CLK(spare_g01_lo), .D(spare_g01_lo), .SE(spare_g01_lo), .SI(spare_g01_lo));
 SDFHx1_ASAP7_75t_R spare_g01_sdfh_2 (.CLK(spare_g01_lo), .D(spare_g01_lo), .SE(spare_g01_lo), .SI(spare_g01_lo));
 DFFASRHQNx1_ASAP7_75t_R spare_g01_dffasr (.CLK(spare_g01_lo), .D(spare_g01_lo), .RESETN(spare_g01_lo), .SETN(spare_g01_hi));
 TIELOx1_ASAP7_75t_R spare_g02_tielo (.L(spare_g02_lo));
 TIEHIx1_ASAP7_75t_R spare_g02_tiehi (.H(spare_g02_hi));
 INVx2_ASAP7_75t_SL spare_g02_inv_1 (.A(eco_nand), .Y(eco_and));
 INVx2_ASAP7_75t_SL spare_g02_inv_2 (.A(spare_g02_lo), .Y());
 BUFx4f_ASAP7_75t_SL spare_g02_buf (.A(spare_g02_lo), .Y());
 BUFx2_ASAP7_75t_R spare_g02_dly_1 (.A(spare_g02_lo), .Y());
 BUFx2_ASAP7_75t_R spare_g02_dly_2 (.A(spare_g02_lo), .Y());
 NAND2x1_ASAP7_75t_SL spare_g02_nand2_1 (.A(n_2), .B(n_4), .Y(eco_nand));
 NAND2x1_ASAP7_75t_SL spare_g02_nand2_2 (.A(spare_g02_lo), .B(spare_g02_lo), .Y());
 NOR2x1_ASAP7_75t_SL spare_g02_nor2_1 (.A(spare_g02_lo), .B(spare_g02_lo), .Y());
 NOR2x1_ASAP7_75t_SL spare_g02_nor2_2 (.A(spare_g02_lo), .B(spare_g02_lo), .Y());
 AOI22x1_ASAP7_75t_L spare_g02_aoi22 (.A1(spare_g02_lo), .A2(spare_g02_lo), .B1(spare_g02_lo), .B2(spare_g02_lo), .Y());
 OAI22x1_ASAP7_75t_L spare_g02_oai22 (.A1(spare_g02_lo), .A2(spare_g02_lo), .B1(spare_g02_lo), .B2(spare_g02_lo), .Y());
 NAND3x1_ASAP7_75t_L spare_g02_nand3 (.A(spare_g02_lo), .B(spare_g02_lo), .C(spare_g02_lo), .Y());
 XOR2x2_ASAP7_75t_L spare_g02_xor2 (.A(spare_g02_lo), .B(spare_g02_lo), .Y());
 XNOR2x2_ASAP7_75t_L spare_g02_xnor2 (.A(spare_g02_lo), .B(spare_g02_lo), .Y());
 SDFHx1_ASAP7_75t_R spare_g02_sdfh_1 (.CLK(n_1), .D(eco_and), .QN(eco_q_n), .SE(spare_g02_lo), .SI(spare_g02_lo));
 SDFHx1_ASAP7_75t_R spare_g02_sdfh_2 (.CLK(spare_g02_lo), .D(spare_g02_lo), .QN(), .SE(spare_g02_lo), .SI(spare_g02_lo));
 DFFASRHQNx1_ASAP7_75t_R spare_g02_dffasr (.CLK(spare_g02_lo), .D(spare_g02_lo), .QN(), .RESETN(spare_g02_lo), .SETN(spare_g02_hi));
endmodule
