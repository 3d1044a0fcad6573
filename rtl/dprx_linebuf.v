// Line buffer
module dprx_linebuf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         enable,
    input  wire [31:0]  time_now,
    input  wire         pw_valid,
    input  wire [119:0] pw_data,
    input  wire         pw_start,
    input  wire [15:0]  pw_line,
    input  wire [10:0]  pw_words,
    input  wire         pw_last,
    input  wire         pw_abort,
    input  wire [23:0]  line_mvid,
    input  wire [23:0]  line_nvid,
    input  wire         inject_arm,
    input  wire [10:0]  inject_word,
    input  wire [6:0]   inject_bit,
    input  wire         inject_double,
    output wire         inject_done_pulse,
    output wire         head_valid,
    output wire         head_slot,
    output wire [10:0]  head_fill,
    output wire [10:0]  head_words,
    output wire         head_complete,
    output wire         head_aborted,
    output wire [15:0]  head_line,
    output wire [31:0]  head_time,
    output wire [23:0]  head_mvid,
    output wire [23:0]  head_nvid,
    input  wire         head_done,
    input  wire         seg_valid,
    input  wire         seg_slot,
    input  wire [10:0]  seg_offset,
    input  wire [6:0]   seg_words,
    output wire         seg_ready,
    output wire         rd_valid,
    output wire [119:0] rd_data,
    output wire         read_busy,
    output reg          line_received_pulse,
    output reg          line_dropped_pulse,
    output wire         line_aborted_pulse,
    output wire         ecc_corrected_pulse,
    output wire         ecc_uncorrectable_pulse
);

    integer i;

    // Line slots
    wire       accept;
    wire       drop;
    wire       free_slot;
    wire [1:0] reading;

    reg         write_active;
    reg         write_slot;
    reg  [15:0] next_bank;
    reg  [10:0] write_word;
    reg         inject_line;

    // A line is accepted at its start, which comes a few cycles ahead of its
    // first word, so every word of an accepted line finds its slot in these
    // registers. Bank 0 takes the first word in either slot, and the word
    // count rests at 0 between lines. The abort of one line can meet the
    // start of the next.
    wire        word_write = pw_valid && write_active;
    wire        first_write = word_write && (write_word == 11'd0);
    wire        line_abort = pw_abort && write_active;
    wire        line_end = line_abort || (word_write && pw_last);

    // Input stage, ahead of the encoder and the channel registers
    reg          input_write;
    reg  [119:0] input_data;
    reg  [15:0]  input_bank;
    reg          input_first;
    reg  [7:0]   input_row;
    reg          input_slot;
    reg          input_last;
    reg          input_abort;
    reg          input_inject;
    reg  [6:0]   input_bit;
    reg          input_double;

    dprx_linebuf_slots u_slots (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .enable        (enable),
        .time_now      (time_now),
        .start         (pw_start),
        .start_line    (pw_line),
        .start_words   (pw_words),
        .start_mvid    (line_mvid),
        .start_nvid    (line_nvid),
        .accept        (accept),
        .drop          (drop),
        .free_slot     (free_slot),
        .first_write   (first_write),
        .first_slot    (write_slot),
        .word_write    (input_write),
        .word_slot     (input_slot),
        .word_last     (input_last),
        .abort_line    (input_abort),
        .abort_slot    (input_slot),
        .reading       (reading),
        .head_valid    (head_valid),
        .head_slot     (head_slot),
        .head_fill     (head_fill),
        .head_words    (head_words),
        .head_complete (head_complete),
        .head_aborted  (head_aborted),
        .head_line     (head_line),
        .head_time     (head_time),
        .head_mvid     (head_mvid),
        .head_nvid     (head_nvid),
        .head_done     (head_done)
    );

    // Write position of the line being received
    reg write_active_next;

    always @* begin
        if (accept) begin
            write_active_next = 1'b1;
        end else if (line_end) begin
            write_active_next = 1'b0;
        end else begin
            write_active_next = write_active;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_active <= 1'b0;
        end else begin
            write_active <= write_active_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || line_end) begin
            next_bank <= 16'h0001;
            write_word <= 11'd0;
        end else if (word_write) begin
            next_bank <= {next_bank[14:0], next_bank[15]};
            write_word <= write_word + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            write_slot <= free_slot;
        end
    end

    // Error injection, bound to a line that starts while armed
    wire inject_now = word_write && inject_arm && inject_line && (write_word == inject_word);

    always @(posedge clk) begin
        if (!rst_n) begin
            inject_line <= 1'b0;
        end else if (accept) begin
            inject_line <= inject_arm;
        end else if (inject_now) begin
            inject_line <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            input_write <= 1'b0;
            input_bank <= 16'd0;
            input_abort <= 1'b0;
            input_inject <= 1'b0;
        end else begin
            input_write <= word_write;
            input_bank <= next_bank & {16{word_write}};
            input_abort <= line_abort;
            input_inject <= inject_now;
        end
    end

    always @(posedge clk) begin
        input_data <= pw_data;
        input_first <= first_write;
        input_slot <= write_slot;
        input_last <= pw_last;
        input_bit <= inject_bit;
        input_double <= inject_double;
    end

    // Row of the word in the input stage. Slot 1 starts at row 120.
    wire [7:0] word_row = input_first ? {1'b0, {4{input_slot}}, 3'b000} : input_row;

    always @(posedge clk) begin
        if (input_write) begin
            input_row <= word_row + {7'd0, input_bank[15]};
        end
    end

    // Encode and inject
    wire [7:0]   check;
    wire [127:0] code;
    reg  [127:0] inject_mask;

    dprx_secded_encode u_encode (
        .data  (input_data),
        .check (check)
    );

    always @* begin
        for (i = 0; i < 128; i = i + 1) begin
            inject_mask[i] = input_inject && ((input_bit == i[6:0]) || (input_double && (input_bit == i[6:0] - 7'd1)));
        end
    end

    assign code = {check, input_data} ^ inject_mask;

    // Segment reads
    wire        read_valid;
    wire [15:0] read_bank;
    wire [7:0]  read_row;
    wire [2:0]  group_select;
    wire        code_valid;

    dprx_linebuf_read u_read (
        .clk             (clk),
        .rst_n           (rst_n),
        .seg_valid       (seg_valid),
        .seg_slot        (seg_slot),
        .seg_offset      (seg_offset),
        .seg_words       (seg_words),
        .seg_ready       (seg_ready),
        .write_next      (word_write),
        .write_bank_next (next_bank),
        .read_valid      (read_valid),
        .read_bank       (read_bank),
        .read_row        (read_row),
        .group_select    (group_select),
        .code_valid      (code_valid),
        .reading         (reading),
        .read_busy       (read_busy)
    );

    // Bank groups by floorplan channel
    wire [127:0] group_code [0:2];

    dprx_linebuf_group #(
        .BANKS (6)
    ) u_group0 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_bank (input_bank[5:0]),
        .write_row  (word_row),
        .write_code (code),
        .read_valid (read_valid),
        .read_bank  (read_bank[5:0]),
        .read_row   (read_row),
        .read_code  (group_code[0])
    );

    dprx_linebuf_group #(
        .BANKS (6)
    ) u_group1 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_bank (input_bank[11:6]),
        .write_row  (word_row),
        .write_code (code),
        .read_valid (read_valid),
        .read_bank  (read_bank[11:6]),
        .read_row   (read_row),
        .read_code  (group_code[1])
    );

    dprx_linebuf_group #(
        .BANKS (4)
    ) u_group2 (
        .clk        (clk),
        .rst_n      (rst_n),
        .write_bank (input_bank[15:12]),
        .write_row  (word_row),
        .write_code (code),
        .read_valid (read_valid),
        .read_bank  (read_bank[15:12]),
        .read_row   (read_row),
        .read_code  (group_code[2])
    );

    // Group select
    reg [127:0] mux_code;

    always @(posedge clk) begin
        mux_code <= (group_code[0] & {128{group_select[0]}}) | (group_code[1] & {128{group_select[1]}}) | (group_code[2] & {128{group_select[2]}});
    end

    dprx_secded_decode u_decode (
        .clk                 (clk),
        .rst_n               (rst_n),
        .code_valid          (code_valid),
        .code                (mux_code),
        .word_valid          (rd_valid),
        .word                (rd_data),
        .corrected_pulse     (ecc_corrected_pulse),
        .uncorrectable_pulse (ecc_uncorrectable_pulse)
    );

    // Count events
    assign line_aborted_pulse = input_abort;
    assign inject_done_pulse = input_inject;

    always @(posedge clk) begin
        if (!rst_n) begin
            line_received_pulse <= 1'b0;
            line_dropped_pulse <= 1'b0;
        end else begin
            line_received_pulse <= accept;
            line_dropped_pulse <= drop;
        end
    end

endmodule
