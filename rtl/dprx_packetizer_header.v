// Packet header beat
module dprx_packetizer_header (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         capture,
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
    input  wire [15:0]  line_number,
    input  wire [31:0]  line_time,
    input  wire [23:0]  line_mvid,
    input  wire [23:0]  line_nvid,
    input  wire [10:0]  word_offset,
    input  wire [6:0]   word_count,
    input  wire         marker,
    input  wire [15:0]  packet_number,
    input  wire [5:0]   address,
    input  wire [1:0]   entry,
    input  wire         taken,
    output wire         busy,
    output wire         ready,
    output wire [511:0] beat,
    output wire [5:0]   beat_address,
    output wire [1:0]   beat_entry
);

    genvar k;

    wire capture_clk;

    reg [47:0] held_dst_mac;
    reg [47:0] held_src_mac;
    reg [31:0] held_src_ip;
    reg [31:0] held_dst_ip;
    reg [15:0] held_src_port;
    reg [15:0] held_dst_port;
    reg [7:0]  held_ttl;
    reg [7:0]  held_tos;
    reg [6:0]  held_pt;
    reg [31:0] held_ssrc;
    reg [15:0] held_line;
    reg [31:0] held_time;
    reg [23:0] held_mvid;
    reg [23:0] held_nvid;
    reg [10:0] held_offset;
    reg        held_marker;
    reg [15:0] held_number;
    reg [6:0]  held_ip_length;
    reg [6:0]  held_udp_length;
    reg [5:0]  held_address;
    reg [1:0]  held_entry;

    reg        held;
    reg        sums_valid;
    reg        checksum_valid;
    reg [10:0] high_sum;
    reg [10:0] low_sum;
    reg [15:0] checksum;

    wire [15:0]  ip_length;
    wire [15:0]  udp_length;
    wire [15:0]  pixel_offset;
    wire [11:0]  carry_sum;
    wire [16:0]  folded;
    wire [15:0]  wrapped;
    wire [511:0] header_bytes;

    // Capture every field in the cycle of issue
    dprx_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        held_dst_mac <= dst_mac;
        held_src_mac <= src_mac;
        held_src_ip <= src_ip;
        held_dst_ip <= dst_ip;
        held_src_port <= udp_src_port;
        held_dst_port <= udp_dst_port;
        held_ttl <= ip_ttl;
        held_tos <= ip_tos;
        held_pt <= rtp_pt;
        held_ssrc <= rtp_ssrc;
        held_line <= line_number;
        held_time <= line_time;
        held_mvid <= line_mvid;
        held_nvid <= line_nvid;
        held_offset <= word_offset;
        held_marker <= marker;
        held_number <= packet_number;
        held_ip_length <= word_count + 7'd3;
        held_udp_length <= word_count + 7'd1;
        held_address <= address;
        held_entry <= entry;
    end

    // Lengths are 16 bytes a word plus 50 (IP) or 30 (UDP)
    assign ip_length = {5'd0, held_ip_length, 4'h2};
    assign udp_length = {5'd0, held_udp_length, 4'hE};
    assign pixel_offset = {3'd0, held_offset, 2'b00};

    // Pipeline state
    always @(posedge clk) begin
        if (!rst_n) begin
            held <= 1'b0;
            sums_valid <= 1'b0;
            checksum_valid <= 1'b0;
        end else begin
            held <= capture | (held & ~taken);
            sums_valid <= held & ~taken;
            checksum_valid <= sums_valid & ~taken;
        end
    end

    assign busy = held;
    assign ready = checksum_valid;

    // Checksum stage 1 sums the high and low bytes of the ten half-words apart.
    // The constants are 0x45 plus 0x40 (0x85) and protocol 17 (0x11).
    always @(posedge clk) begin
        high_sum <= 11'h085 + {3'd0, held_ttl} + {3'd0, held_src_ip[31:24]} + {3'd0, held_src_ip[15:8]} + {3'd0, held_dst_ip[31:24]} + {3'd0, held_dst_ip[15:8]} + {3'd0, ip_length[15:8]} + {3'd0, held_number[15:8]};
        low_sum <= 11'h011 + {3'd0, held_tos} + {3'd0, held_src_ip[23:16]} + {3'd0, held_src_ip[7:0]} + {3'd0, held_dst_ip[23:16]} + {3'd0, held_dst_ip[7:0]} + {3'd0, ip_length[7:0]} + {3'd0, held_number[7:0]};
    end

    // Checksum stage 2 joins the byte sums and folds the carries back twice.
    // A carry out of the first fold leaves at most 6 below it, so the second
    // fold only reaches the three lowest bits.
    assign carry_sum = {1'b0, high_sum} + {9'd0, low_sum[10:8]};
    assign folded = {1'b0, carry_sum[7:0], low_sum[7:0]} + {13'd0, carry_sum[11:8]};
    assign wrapped = {folded[15:3], folded[2:0] + {2'd0, folded[16]}};

    always @(posedge clk) begin
        checksum <= ~wrapped;
    end

    // Header in wire order, byte 0 first
    assign header_bytes = {
        held_dst_mac,
        held_src_mac,
        16'h0800,
        8'h45,
        held_tos,
        ip_length,
        held_number,
        16'h4000,
        held_ttl,
        8'd17,
        checksum,
        held_src_ip,
        held_dst_ip,
        held_src_port,
        held_dst_port,
        udp_length,
        16'h0000,
        8'h80,
        held_marker,
        held_pt,
        held_number,
        held_time,
        held_ssrc,
        held_line,
        pixel_offset,
        held_mvid,
        held_nvid
    };

    // Byte k of the beat in bits 8k+7:8k
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_byte
            assign beat[8*k+7:8*k] = header_bytes[511-8*k:504-8*k];
        end
    endgenerate

    assign beat_address = held_address;
    assign beat_entry = held_entry;

endmodule
