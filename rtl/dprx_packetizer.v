// Packetizer
module dprx_packetizer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [47:0]  dst_mac,
    input  wire [47:0]  src_mac,
    input  wire [31:0]  src_ip,
    input  wire [31:0]  dst_ip,
    input  wire [15:0]  udp_src_port,
    input  wire [15:0]  udp_dst_port,
    input  wire [7:0]   ip_ttl,
    input  wire [7:0]   ip_tos,
    input  wire [6:0]   rtp_pt,
    input  wire [31:0]  rtp_ssrc,
    input  wire         issue_valid,
    input  wire [10:0]  issue_offset,
    input  wire [6:0]   issue_words,
    input  wire         issue_last,
    input  wire [15:0]  head_line,
    input  wire [31:0]  head_time,
    input  wire [23:0]  head_mvid,
    input  wire [23:0]  head_nvid,
    input  wire         rd_valid,
    input  wire [119:0] rd_data,
    input  wire         fifo_clear,
    output wire         ready,
    output wire         idle,
    output reg          write_valid,
    output reg  [5:0]   write_address,
    output reg  [511:0] write_data,
    output reg  [6:0]   write_keep,
    output reg          write_last,
    output reg          write_publish
);

    genvar e;
    genvar k;
    integer i;

    // Packets issued and not yet published, oldest at publish_pointer
    reg  [3:0]  entry_valid;
    reg  [3:0]  entry_header_done;
    reg  [3:0]  entry_payload_done;
    reg  [1:0]  issue_pointer;
    reg  [1:0]  payload_pointer;
    reg  [1:0]  publish_pointer;
    reg  [5:0]  allocate_address;
    reg  [15:0] packet_number;
    reg  [6:0]  word_index;
    wire [51:0] entry_fields;

    wire [4:0]   issue_beats;
    wire [5:0]   payload_base;
    wire [6:0]   last_index;
    wire [1:0]   lane;
    wire         last_word;
    wire         payload_end;
    wire         beat_done;
    wire [5:0]   beat_address;
    wire [119:0] slot [0:2];
    wire [119:0] word0;
    wire [119:0] word1;
    wire [119:0] word2;
    wire [119:0] word3;
    wire [511:0] payload_bytes;
    wire [511:0] payload_beat;

    wire         header_busy;
    wire         header_ready;
    wire         header_taken;
    wire [511:0] header_beat;
    wire [5:0]   header_address;
    wire [1:0]   header_entry;
    wire         publish_now;

    // Header
    dprx_packetizer_header u_header (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .capture       (issue_valid),
        .dst_mac       (dst_mac),
        .src_mac       (src_mac),
        .src_ip        (src_ip),
        .dst_ip        (dst_ip),
        .udp_src_port  (udp_src_port),
        .udp_dst_port  (udp_dst_port),
        .ip_ttl        (ip_ttl),
        .ip_tos        (ip_tos),
        .rtp_pt        (rtp_pt),
        .rtp_ssrc      (rtp_ssrc),
        .line_number   (head_line),
        .line_time     (head_time),
        .line_mvid     (head_mvid),
        .line_nvid     (head_nvid),
        .word_offset   (issue_offset),
        .word_count    (issue_words),
        .marker        (issue_last),
        .packet_number (packet_number),
        .address       (allocate_address),
        .entry         (issue_pointer),
        .taken         (header_taken),
        .busy          (header_busy),
        .ready         (header_ready),
        .beat          (header_beat),
        .beat_address  (header_address),
        .beat_entry    (header_entry)
    );

    assign ready = ~entry_valid[issue_pointer] & ~header_busy;
    assign idle = (entry_valid == 4'd0) & ~write_valid;

    // Allocate header and payload entries at issue
    assign issue_beats = issue_words[6:2] + {4'd0, |issue_words[1:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            allocate_address <= 6'd0;
            packet_number <= 16'd0;
            issue_pointer <= 2'd0;
        end else begin
            if (fifo_clear) begin
                allocate_address <= 6'd0;
            end else if (issue_valid) begin
                allocate_address <= allocate_address + 6'd1 + {1'b0, issue_beats};
            end
            if (issue_valid) begin
                packet_number <= packet_number + 16'd1;
                issue_pointer <= issue_pointer + 2'd1;
            end
        end
    end

    // Payload base and last word index of each entry
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg  [5:0] base;
            reg  [6:0] last;

            dprx_clock_gate u_gate (
                .clk         (clk),
                .enable      (issue_valid & (issue_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                base <= allocate_address + 6'd1;
                last <= issue_words - 7'd1;
            end

            assign entry_fields[13*e+12:13*e] = {base, last};
        end
    endgenerate

    assign payload_base = entry_fields[13*payload_pointer+7 +: 6];
    assign last_index = entry_fields[13*payload_pointer +: 7];

    // Words of the current payload beat
    assign lane = word_index[1:0];
    assign last_word = (word_index == last_index);
    assign payload_end = rd_valid & last_word;
    assign beat_done = rd_valid & (last_word | (lane == 2'd3));
    assign beat_address = payload_base + {1'b0, word_index[6:2]};

    always @(posedge clk) begin
        if (!rst_n) begin
            word_index <= 7'd0;
            payload_pointer <= 2'd0;
        end else if (rd_valid) begin
            if (last_word) begin
                word_index <= 7'd0;
                payload_pointer <= payload_pointer + 2'd1;
            end else begin
                word_index <= word_index + 7'd1;
            end
        end
    end

    // Hold lanes 0 to 2, and send lane 3 or the last word straight from rd_data
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_slot
            wire        slot_clk;
            reg [119:0] value;

            dprx_clock_gate u_gate (
                .clk         (clk),
                .enable      (rd_valid & (lane == k)),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                value <= rd_data;
            end

            assign slot[k] = value;
        end
    endgenerate

    assign word0 = (lane == 2'd0) ? rd_data : slot[0];
    assign word1 = (lane == 2'd1) ? rd_data : ((lane == 2'd0) ? 120'd0 : slot[1]);
    assign word2 = (lane == 2'd2) ? rd_data : ((lane == 2'd3) ? slot[2] : 120'd0);
    assign word3 = (lane == 2'd3) ? rd_data : 120'd0;

    // Each word is 15 bytes, most significant first, and a zero byte
    assign payload_bytes = {word0, 8'h00, word1, 8'h00, word2, 8'h00, word3, 8'h00};

    generate
        for (k = 0; k < 64; k = k + 1) begin : g_byte
            assign payload_beat[8*k+7:8*k] = payload_bytes[511-8*k:504-8*k];
        end
    endgenerate

    // Give payload beats the write port first, because rd_data cannot wait
    assign header_taken = header_ready & ~beat_done;
    assign publish_now = beat_done ? (last_word & entry_header_done[payload_pointer]) : (header_taken & entry_payload_done[header_entry]);

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_publish <= 1'b0;
        end else begin
            write_valid <= beat_done | header_ready;
            write_publish <= publish_now;
        end
    end

    always @(posedge clk) begin
        write_data <= beat_done ? payload_beat : header_beat;
        write_address <= beat_done ? beat_address : header_address;
        write_keep <= beat_done ? {lane + 3'd1, 4'd0} : 7'd64;
        write_last <= beat_done & last_word;
    end

    // Entry state. Packets complete in issue order, so the oldest entry is the one published.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
            entry_header_done <= 4'd0;
            entry_payload_done <= 4'd0;
            publish_pointer <= 2'd0;
        end else begin
            if (publish_now) begin
                publish_pointer <= publish_pointer + 2'd1;
            end
            for (i = 0; i < 4; i = i + 1) begin
                if (issue_valid && (issue_pointer == i[1:0])) begin
                    entry_valid[i] <= 1'b1;
                    entry_header_done[i] <= 1'b0;
                    entry_payload_done[i] <= 1'b0;
                end else begin
                    if (publish_now && (publish_pointer == i[1:0])) begin
                        entry_valid[i] <= 1'b0;
                    end
                    if (header_taken && (header_entry == i[1:0])) begin
                        entry_header_done[i] <= 1'b1;
                    end
                    if (payload_end && (payload_pointer == i[1:0])) begin
                        entry_payload_done[i] <= 1'b1;
                    end
                end
            end
        end
    end

endmodule
