// Egress keep and last array
module dprx_egress_side (
    input  wire       clk,
    input  wire       scan_en,
    input  wire       write_enable,
    input  wire [5:0] write_address,
    input  wire [7:0] write_data,
    input  wire [5:0] read_address,
    output wire [7:0] read_data
);

    genvar e;

    wire [511:0] entries;

    // One clock gate per entry
    generate
        for (e = 0; e < 64; e = e + 1) begin : g_entry
            wire      entry_clk;
            reg [7:0] value;

            dprx_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable & (write_address == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_data;
            end

            assign entries[8*e+7:8*e] = value;
        end
    endgenerate

    // Read from the MAC side, which only reads entries of published packets
    assign read_data = entries[8*read_address +: 8];

endmodule
