// Configuration register
module dprx_config_reg #(
    parameter             WIDTH       = 32,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             write,
    input  wire [WIDTH-1:0] write_data,
    output reg  [WIDTH-1:0] value
);

    wire gated_clk;

    // Open the gate in reset too, since the reset is synchronous
    dprx_clock_gate u_gate (
        .clk         (clk),
        .enable      (write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= write_data;
        end
    end

endmodule
