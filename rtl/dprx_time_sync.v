// Time count synchronizer
module dprx_time_sync (
    input  wire        clk,
    input  wire [31:0] time_gray,
    output wire [31:0] time_now
);

    wire [31:0] gray;
    reg  [31:0] partial;
    reg  [31:0] binary;
    wire [3:0]  parity_above;

    // Synchronize each bit on its own, since only one bit changes per count
    dprx_sync #(
        .WIDTH (32)
    ) u_sync (
        .clk (clk),
        .d   (time_gray),
        .q   (gray)
    );

    // Reduce within each byte, from its top bit down
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_partial
            always @(posedge clk) begin
                partial[i] <= ^gray[(i / 8) * 8 + 7 : i];
            end
        end
    endgenerate

    // Fold in the parity of every higher byte
    assign parity_above[3] = 1'b0;
    assign parity_above[2] = partial[24];
    assign parity_above[1] = partial[24] ^ partial[16];
    assign parity_above[0] = partial[24] ^ partial[16] ^ partial[8];

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_binary
            always @(posedge clk) begin
                binary[i] <= partial[i] ^ parity_above[i / 8];
            end
        end
    endgenerate

    assign time_now = binary;

endmodule
