// Attribute record capture
module dprx_unpack_attr (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         write,
    input  wire [127:0] chunk_data,
    input  wire [15:0]  chunk_mask,
    input  wire [5:0]   chunk_record_slot,
    output wire [23:0]  attr_mvid,
    output wire [23:0]  attr_nvid,
    output wire [15:0]  attr_htotal,
    output wire [15:0]  attr_vtotal,
    output wire [15:0]  attr_hstart,
    output wire [15:0]  attr_vstart,
    output wire [15:0]  attr_hwidth,
    output wire [15:0]  attr_vheight,
    output wire [15:0]  attr_misc,
    output reg          hwidth_ok
);

    integer i;
    integer c;

    // Record bytes, byte 0 first in the stream
    reg [7:0] record [0:19];
    reg [7:0] record_next [0:19];

    // Place each chunk byte at its record byte. The chunk starts at the
    // one-hot record slot, so record slot k takes chunk slot c from position k - c.
    reg       byte_take;
    reg [7:0] byte_value;

    always @* begin
        for (i = 0; i < 20; i = i + 1) begin
            byte_take = 1'b0;
            byte_value = 8'd0;
            for (c = 0; c < 4; c = c + 1) begin
                if (i / 4 >= c) begin
                    if (chunk_record_slot[i / 4 - c] && chunk_mask[4 * c + i % 4]) begin
                        byte_take = 1'b1;
                        byte_value = byte_value | chunk_data[8 * (4 * c + i % 4) +: 8];
                    end
                end
            end
            record_next[i] = (write && byte_take) ? byte_value : record[i];
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 20; i = i + 1) begin
            if (!rst_n) begin
                record[i] <= 8'd0;
            end else begin
                record[i] <= record_next[i];
            end
        end
    end

    // Check the width for each chunk slot that can hold it, beside the record mux
    reg [15:0] width_candidate;
    reg [3:0]  width_fits;

    always @* begin
        for (i = 0; i < 4; i = i + 1) begin
            width_candidate[15:8] = chunk_mask[4*i+2] ? chunk_data[32*i+16 +: 8] : record[14];
            width_candidate[7:0] = chunk_mask[4*i+3] ? chunk_data[32*i+24 +: 8] : record[15];
            width_fits[i] = (width_candidate != 16'd0) && (width_candidate <= 16'd7680) && (width_candidate[1:0] == 2'b00);
        end
    end

    // Record slot 3 holds the width
    wire width_written = write && (|chunk_record_slot[3:0]);
    reg  width_good;

    always @* begin
        width_good = 1'b0;
        for (c = 0; c < 4; c = c + 1) begin
            width_good = width_good || (width_fits[c] && chunk_record_slot[3 - c]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hwidth_ok <= 1'b0;
        end else if (width_written) begin
            hwidth_ok <= width_good;
        end
    end

    assign attr_mvid = {record[0], record[1], record[2]};
    assign attr_nvid = {record[3], record[4], record[5]};
    assign attr_htotal = {record[6], record[7]};
    assign attr_vtotal = {record[8], record[9]};
    assign attr_hstart = {record[10], record[11]};
    assign attr_vstart = {record[12], record[13]};
    assign attr_hwidth = {record[14], record[15]};
    assign attr_vheight = {record[16], record[17]};
    assign attr_misc = {record[18], record[19]};

endmodule
