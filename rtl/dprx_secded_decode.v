// SEC-DED decoder, two stages
module dprx_secded_decode (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         code_valid,
    input  wire [127:0] code,
    output reg          word_valid,
    output reg  [119:0] word,
    output reg          corrected_pulse,
    output reg          uncorrectable_pulse
);

    // Same matrix as dprx_secded_encode
    localparam [119:0] ROW0 = 120'h7f12cb72dde5bbdf04225844b12cb7;
    localparam [119:0] ROW1 = 120'hbf2555b56eeaddef0844a88952555b;
    localparam [119:0] ROW2 = 120'hdf49a6d9b7736ef710893112649a6d;
    localparam [119:0] ROW3 = 120'hef8e38ee3bbc777b2111c22388e38e;
    localparam [119:0] ROW4 = 120'hf7f03f0fc3df87bd421e043c0f03f0;
    localparam [119:0] ROW5 = 120'hfbffc00ffc1ff83e83e007c00ffc00;
    localparam [119:0] ROW6 = 120'hfdfffff0001fffc0fc0007fff00000;
    localparam [119:0] ROW7 = 120'hfeffffffffe00000fffff800000000;

    integer i;

    // Syndrome stage
    wire [7:0] parity;

    dprx_secded_encode u_parity (
        .data  (code[119:0]),
        .check (parity)
    );

    reg         syndrome_valid;
    reg [7:0]   syndrome;
    reg [119:0] stored;

    always @(posedge clk) begin
        if (!rst_n) begin
            syndrome_valid <= 1'b0;
        end else begin
            syndrome_valid <= code_valid;
        end
    end

    always @(posedge clk) begin
        syndrome <= parity ^ code[127:120];
        stored <= code[119:0];
    end

    // Correction stage
    reg [119:0] flip;

    always @* begin
        for (i = 0; i < 120; i = i + 1) begin
            flip[i] = (syndrome == {ROW7[i], ROW6[i], ROW5[i], ROW4[i], ROW3[i], ROW2[i], ROW1[i], ROW0[i]});
        end
    end

    // Every odd syndrome names one bit, so an even nonzero one is a double error.
    wire odd = ^syndrome;
    wire nonzero = |syndrome;

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            corrected_pulse <= 1'b0;
            uncorrectable_pulse <= 1'b0;
        end else begin
            word_valid <= syndrome_valid;
            corrected_pulse <= syndrome_valid && odd;
            uncorrectable_pulse <= syndrome_valid && nonzero && !odd;
        end
    end

    always @(posedge clk) begin
        word <= stored ^ flip;
    end

endmodule
