// Glitch-free clock mux
module dprx_clock_mux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire select,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire clk_out,
    output wire b_active
);

    wire rst_a_n;
    wire rst_b_n;
    wire a_clear;
    wire b_clear;
    wire a_state;
    wire b_state;
    wire a_request;
    wire b_request;
    wire a_enable;
    wire b_enable;
    wire gated_a;
    wire gated_b;

    reg  a_sync;
    reg  a_on;
    reg  b_sync;
    reg  b_on;

    // Synchronize each side reset on that side's clock
    dprx_reset_sync u_rst_a (
        .clk       (clk_a),
        .rst_pin_n (rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (rst_a_n)
    );

    dprx_reset_sync u_rst_b (
        .clk       (clk_b),
        .rst_pin_n (rst_pin_n),
        .test_mode (test_mode),
        .rst_n     (rst_b_n)
    );

    // While the reset is low only the side that is not selected is cleared,
    // so the selected clock keeps running and the domain is reset on its
    // edges. The clear also masks a side whose clock has stopped, so the
    // other side can start.
    assign a_clear = ~rst_a_n & select;
    assign b_clear = ~rst_b_n & ~select;

    // Interlock each side on both control flops of the other side
    assign a_state = (a_sync | a_on) & ~a_clear;
    assign b_state = (b_sync | b_on) & ~b_clear;
    assign a_request = ~select & ~b_state;
    assign b_request = select & ~a_state;

    // Synchronize the side a request
    always @(posedge clk_a) begin
        if (a_clear) begin
            a_sync <= 1'b0;
            a_on <= 1'b0;
        end else begin
            a_sync <= a_request;
            a_on <= a_sync;
        end
    end

    // Synchronize the side b request
    always @(posedge clk_b) begin
        if (b_clear) begin
            b_sync <= 1'b0;
            b_on <= 1'b0;
        end else begin
            b_sync <= b_request;
            b_on <= b_sync;
        end
    end

    // Force the gate enables in test mode so that no scan flop can stop the clock
    assign a_enable = (a_on & ~a_clear) | test_mode;
    assign b_enable = b_on & ~b_clear & ~test_mode;

    dprx_clock_gate u_gate_a (
        .clk         (clk_a),
        .enable      (a_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_a)
    );

    dprx_clock_gate u_gate_b (
        .clk         (clk_b),
        .enable      (b_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_b)
    );

    OR2x2_ASAP7_75t_R u_or (
        .A (gated_a),
        .B (gated_b),
        .Y (clk_out)
    );

    // Report side b as the running side
    assign b_active = b_on & ~b_clear;

endmodule
