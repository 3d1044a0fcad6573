// Clocks and resets
module dprx_clocking (
    input  wire sys_hi,
    input  wire sys_lo,
    input  wire lclk_lc,
    input  wire lclk_ro,
    input  wire mac_clk,
    input  wire scan_clk,
    input  wire test_mode,
    input  wire core_rst_pin_n,
    input  wire link_rst_pin_n,
    input  wire mac_rst_pin_n,
    input  wire core_select,
    input  wire link_select,
    output wire core_clk,
    output wire link_clk,
    output wire mac_clk_tree,
    output wire core_rst_n,
    output wire link_rst_n,
    output wire mac_rst_n,
    output wire core_on_lo,
    output wire link_on_ro
);

    wire core_clk_a;
    wire core_clk_b;
    wire link_clk_a;
    wire link_clk_b;

    // Put scan_clk on every source in test mode
    dprx_test_mux u_core_test_a (
        .clk       (sys_hi),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_a)
    );

    dprx_test_mux u_core_test_b (
        .clk       (sys_lo),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk_b)
    );

    dprx_test_mux u_link_test_a (
        .clk       (lclk_lc),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (link_clk_a)
    );

    dprx_test_mux u_link_test_b (
        .clk       (lclk_ro),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (link_clk_b)
    );

    dprx_test_mux u_mac_test (
        .clk       (mac_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (mac_clk_tree)
    );

    // Select the rate clocks
    dprx_clock_mux u_core_mux (
        .clk_a     (core_clk_a),
        .clk_b     (core_clk_b),
        .select    (core_select),
        .rst_pin_n (core_rst_pin_n),
        .test_mode (test_mode),
        .clk_out   (core_clk),
        .b_active  (core_on_lo)
    );

    dprx_clock_mux u_link_mux (
        .clk_a     (link_clk_a),
        .clk_b     (link_clk_b),
        .select    (link_select),
        .rst_pin_n (link_rst_pin_n),
        .test_mode (test_mode),
        .clk_out   (link_clk),
        .b_active  (link_on_ro)
    );

    // Synchronize the domain resets
    dprx_reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_pin_n (core_rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    dprx_reset_sync u_link_rst (
        .clk       (link_clk),
        .rst_pin_n (link_rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (link_rst_n)
    );

    dprx_reset_sync u_mac_rst (
        .clk       (mac_clk_tree),
        .rst_pin_n (mac_rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (mac_rst_n)
    );

endmodule
