// Clock test mux
module dprx_test_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    wire functional_mode;

    INVx1_ASAP7_75t_R u_inv (
        .A (test_mode),
        .Y (functional_mode)
    );

    // Select with AND-OR because the kit has no clock mux cell
    AO22x1_ASAP7_75t_R u_ao (
        .A1 (test_mode),
        .A2 (scan_clk),
        .B1 (functional_mode),
        .B2 (clk),
        .Y  (clk_out)
    );

endmodule
