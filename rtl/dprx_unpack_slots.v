// Time-slot selection and chunking
module dprx_unpack_slots (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lf_valid,
    input  wire [511:0] lf_data,
    input  wire [1:0]   lf_position,
    input  wire         lf_abort,
    output wire         lf_ready,
    input  wire [5:0]   slot_first,
    input  wire [5:0]   slot_last,
    output reg          chunk_valid,
    output reg  [1:0]   chunk_kind,
    output reg  [127:0] chunk_data,
    output reg  [4:0]   chunk_count,
    output reg  [15:0]  chunk_mask,
    output reg  [5:0]   chunk_record_slot,
    output reg  [15:0]  chunk_line,
    input  wire         chunk_ready
);

    localparam KIND_DATA  = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_ATTR  = 2'd2;
    localparam KIND_ABORT = 2'd3;

    integer i;

    // Entry register
    reg         entry_valid;
    reg         entry_abort;
    reg [511:0] entry_data;
    reg [1:0]   entry_group;
    reg [1:0]   entry_first_slot;
    reg [2:0]   entry_slots;
    reg         entry_final;
    reg [1:0]   entry_last_group;
    reg [1:0]   entry_last_slot;

    // MTP header and progress
    reg         header_valid;
    reg         header_ls;
    reg         header_attr;
    reg [15:0]  header_line;
    reg [7:0]   remaining;
    reg         mtp_first;
    reg [2:0]   record_slot;

    // Stream range, held one cycle after the registers change
    reg         stream_on;

    always @(posedge clk) begin
        if (!rst_n) begin
            stream_on <= 1'b0;
        end else begin
            stream_on <= (slot_first != 6'd0) && (slot_first <= slot_last);
        end
    end

    // Issue and accept
    wire chunk_take = !chunk_valid || chunk_ready;
    wire issue = entry_valid && chunk_take;

    // A line start goes down as a token of its own ahead of the first bytes
    wire start_due = !entry_abort && header_ls && !header_attr && mtp_first;
    wire advance = issue && !start_due;

    assign lf_ready = !entry_valid || (entry_final && chunk_take && !start_due);
    wire accept = lf_valid && lf_ready;
    wire accept_data = accept && !lf_abort;
    wire accept_header = accept_data && (lf_position == 2'd0);

    // Stream slots of the incoming block set
    wire header_ok = (lf_position == 2'd0) || header_valid;
    wire first_here = (slot_first[5:4] == lf_position);
    wire last_here = (slot_last[5:4] == lf_position);
    wire range_here = (slot_first[5:4] <= lf_position) && (slot_last[5:4] >= lf_position);
    wire has_slots = stream_on && header_ok && range_here;
    wire [3:0] low_slot = first_here ? slot_first[3:0] : 4'd0;
    wire [3:0] high_slot = last_here ? slot_last[3:0] : 4'd15;
    wire one_group = (low_slot[3:2] == high_slot[3:2]);
    wire [1:0] first_group_end = one_group ? high_slot[1:0] : 2'd3;
    wire [2:0] first_group_slots = {1'b0, first_group_end} - {1'b0, low_slot[1:0]} + 3'd1;

    // Next group of the held block set
    wire [1:0] next_group = entry_group + 2'd1;
    wire next_final = (next_group == entry_last_group);
    wire [2:0] next_slots = next_final ? ({1'b0, entry_last_slot} + 3'd1) : 3'd4;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_abort <= 1'b0;
            entry_final <= 1'b0;
        end else if (accept) begin
            entry_valid <= lf_abort || has_slots;
            entry_abort <= lf_abort;
            entry_final <= lf_abort || one_group;
        end else if (advance) begin
            entry_valid <= !entry_final;
            entry_final <= next_final;
        end
    end

    always @(posedge clk) begin
        if (accept_data) begin
            entry_data <= lf_data;
            entry_group <= low_slot[3:2];
            entry_first_slot <= low_slot[1:0];
            entry_slots <= first_group_slots;
            entry_last_group <= high_slot[3:2];
            entry_last_slot <= high_slot[1:0];
        end else if (advance) begin
            entry_group <= next_group;
            entry_first_slot <= 2'd0;
            entry_slots <= next_slots;
        end
    end

    // Header fields sit in slot 0 of the first block set
    always @(posedge clk) begin
        if (!rst_n) begin
            header_valid <= 1'b0;
        end else if (accept && lf_abort) begin
            header_valid <= 1'b0;
        end else if (accept_header) begin
            header_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept_header) begin
            header_ls <= lf_data[0];
            header_attr <= lf_data[1];
            header_line <= {lf_data[263:256], lf_data[391:384]};
        end
    end

    // Chunk byte counts
    wire [4:0] raw_bytes = {entry_slots, 2'b00};
    wire count_short = (remaining < {3'b000, raw_bytes});
    wire [4:0] valid_bytes = count_short ? remaining[4:0] : raw_bytes;
    wire [7:0] remaining_less = remaining - {3'b000, raw_bytes};
    wire [3:0] record_sum = {1'b0, record_slot} + {1'b0, entry_slots};

    always @(posedge clk) begin
        if (accept_header) begin
            remaining <= lf_data[135:128];
            mtp_first <= 1'b1;
            record_slot <= 3'd0;
        end else if (issue && !entry_abort) begin
            mtp_first <= 1'b0;
            if (!start_due) begin
                remaining <= count_short ? 8'd0 : remaining_less;
                record_slot <= (record_sum > 4'd5) ? 3'd5 : record_sum[2:0];
            end
        end
    end

    // Select the group and drop the slots in front of the range
    reg [127:0] group_bytes;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            group_bytes[8*i +: 8] = entry_data[128*(i%4) + 32*entry_group + 8*(i/4) +: 8];
        end
    end

    wire [127:0] packed_bytes = group_bytes >> {entry_first_slot, 5'd0};

    // Build the mask of valid bytes
    reg [15:0] valid_mask;

    always @* begin
        for (i = 0; i < 16; i = i + 1) begin
            valid_mask[i] = (i < valid_bytes);
        end
    end

    // Chunk register
    always @(posedge clk) begin
        if (!rst_n) begin
            chunk_valid <= 1'b0;
        end else if (chunk_take) begin
            chunk_valid <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            if (entry_abort) begin
                chunk_kind <= KIND_ABORT;
            end else if (header_attr) begin
                chunk_kind <= KIND_ATTR;
            end else if (start_due) begin
                chunk_kind <= KIND_START;
            end else begin
                chunk_kind <= KIND_DATA;
            end
            chunk_data <= packed_bytes;
            chunk_count <= valid_bytes;
            chunk_mask <= valid_mask;
            for (i = 0; i < 6; i = i + 1) begin
                chunk_record_slot[i] <= (record_slot == i[2:0]);
            end
            chunk_line <= header_line;
        end
    end

endmodule
