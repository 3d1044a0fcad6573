// Reset synchronizer
module dprx_reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_n
);

    wire stage1_qn;
    wire stage2_qn;

    // Clear stage 1 (QN high) with the pin and load a 1 (QN low) on the first edge
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_pin_n),
        .SETN   (1'b1),
        .QN     (stage1_qn)
    );

    // Set stage 2 with the pin, so that its QN is the active-low reset.
    // It samples a 1 while the pin releases, so a late release cannot make it metastable.
    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_qn),
        .RESETN (1'b1),
        .SETN   (rst_pin_n),
        .QN     (stage2_qn)
    );

    // Hand the reset to the tester in test mode
    assign rst_n = test_mode ? rst_pin_n : stage2_qn;

endmodule
