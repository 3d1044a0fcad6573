// Repack to pixel words
module dprx_unpack_repack (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         chunk_valid,
    input  wire [1:0]   chunk_kind,
    input  wire [127:0] chunk_data,
    input  wire [4:0]   chunk_count,
    input  wire [15:0]  chunk_mask,
    input  wire [15:0]  chunk_line,
    output wire         chunk_ready,
    input  wire [10:0]  attr_words,
    input  wire         hwidth_ok,
    input  wire [23:0]  attr_mvid,
    input  wire [23:0]  attr_nvid,
    output reg          pw_valid,
    output reg  [119:0] pw_data,
    output reg          pw_start,
    output reg  [15:0]  pw_line,
    output reg  [10:0]  pw_words,
    output reg          pw_last,
    output reg          pw_abort,
    output reg          pw_drop,
    output reg  [23:0]  line_mvid,
    output reg  [23:0]  line_nvid
);

    localparam KIND_DATA  = 2'd0;
    localparam KIND_START = 2'd1;
    localparam KIND_ATTR  = 2'd2;
    localparam KIND_ABORT = 2'd3;

    integer i;

    // Byte ring of two words
    reg [239:0] ring;
    reg [4:0]   fill;
    reg [4:0]   write_point;
    reg [4:0]   shift_point;
    reg         read_half;
    reg         ring_full;

    // Line state
    reg         receiving;
    reg         emit;
    reg [10:0]  words_left;

    // Decide what the ring can take
    wire last_word = (words_left == 11'd1);
    wire is_data = (chunk_kind == KIND_DATA);
    wire is_start = (chunk_kind == KIND_START);
    wire is_abort = (chunk_kind == KIND_ABORT);
    wire is_attr = (chunk_kind == KIND_ATTR);

    // A line start or abort waits until every whole word of the old line has left.
    assign chunk_ready = is_attr || (is_data ? !ring_full : !emit);

    wire take_start = chunk_valid && is_start && !emit;
    wire take_abort = chunk_valid && is_abort && !emit;
    wire line_done = emit && last_word;
    wire write_data = chunk_valid && is_data && !ring_full && receiving && !line_done;

    // Rotate the chunk onto the ring at the write point
    wire [367:0] spread_data = {240'd0, chunk_data} << {shift_point, 3'b000};
    wire [45:0]  spread_mask = {30'd0, chunk_mask} << shift_point;

    reg [239:0] ring_in;
    reg [29:0]  ring_enable;

    always @* begin
        for (i = 0; i < 30; i = i + 1) begin
            if (i < 16) begin
                ring_in[8*i +: 8] = spread_data[8*i +: 8] | spread_data[8*(i+30) +: 8];
                ring_enable[i] = write_data && (spread_mask[i] || spread_mask[i+30]);
            end else begin
                ring_in[8*i +: 8] = spread_data[8*i +: 8];
                ring_enable[i] = write_data && spread_mask[i];
            end
        end
    end

    always @(posedge clk) begin
        for (i = 0; i < 30; i = i + 1) begin
            if (ring_enable[i]) begin
                ring[8*i +: 8] <= ring_in[8*i +: 8];
            end
        end
    end

    // Advance the pointers
    wire [5:0] write_sum = {1'b0, write_point} + {1'b0, chunk_count};
    wire [5:0] write_wrap = write_sum - 6'd30;
    wire [4:0] fill_less = emit ? (fill - 5'd15) : fill;

    reg       receiving_next;
    reg [4:0] fill_next;

    always @* begin
        if (take_start) begin
            receiving_next = hwidth_ok;
            fill_next = 5'd0;
        end else if (take_abort || line_done) begin
            receiving_next = 1'b0;
            fill_next = 5'd0;
        end else begin
            receiving_next = receiving;
            fill_next = fill_less + (write_data ? chunk_count : 5'd0);
        end
    end

    // Keep the word and full flags in flops, off the ready path
    always @(posedge clk) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            fill <= 5'd0;
            emit <= 1'b0;
            ring_full <= 1'b0;
        end else begin
            receiving <= receiving_next;
            fill <= fill_next;
            emit <= receiving_next && (fill_next >= 5'd15);
            ring_full <= (fill_next == 5'd30);
        end
    end

    // The shifter takes its own copy of the write point, so that its fanout
    // stays off the pointer adder.
    always @(posedge clk) begin
        if (!rst_n || take_start) begin
            write_point <= 5'd0;
            shift_point <= 5'd0;
            read_half <= 1'b0;
        end else begin
            if (write_data) begin
                write_point <= write_wrap[5] ? write_sum[4:0] : write_wrap[4:0];
                shift_point <= write_wrap[5] ? write_sum[4:0] : write_wrap[4:0];
            end
            if (emit) begin
                read_half <= !read_half;
            end
        end
    end

    always @(posedge clk) begin
        if (take_start) begin
            words_left <= attr_words;
        end else if (emit) begin
            words_left <= words_left - 11'd1;
        end
    end

    // Line fields held for the line
    always @(posedge clk) begin
        if (take_start) begin
            pw_line <= chunk_line;
            pw_words <= attr_words;
            line_mvid <= attr_mvid;
            line_nvid <= attr_nvid;
        end
    end

    // Output word, first byte most significant
    always @(posedge clk) begin
        for (i = 0; i < 15; i = i + 1) begin
            pw_data[119-8*i -: 8] <= read_half ? ring[8*(i+15) +: 8] : ring[8*i +: 8];
        end
    end

    // Tell the line buffer of a line start at its LS, ahead of its first word,
    // so that a line cut before a whole word is still accepted and counted
    always @(posedge clk) begin
        if (!rst_n) begin
            pw_valid <= 1'b0;
            pw_start <= 1'b0;
            pw_last <= 1'b0;
            pw_abort <= 1'b0;
            pw_drop <= 1'b0;
        end else begin
            pw_valid <= emit;
            pw_start <= take_start && hwidth_ok;
            pw_last <= line_done;
            pw_abort <= (take_start || take_abort) && receiving;
            pw_drop <= take_start && !hwidth_ok;
        end
    end

endmodule
