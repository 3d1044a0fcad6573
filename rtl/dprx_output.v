// Core output side
module dprx_output (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         mac_clk,
    input  wire         mac_rst_n,
    input  wire         scan_en,
    input  wire [4:0]   seg_beats,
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
    input  wire         head_valid,
    input  wire         head_slot,
    input  wire [10:0]  head_fill,
    input  wire [10:0]  head_words,
    input  wire         head_complete,
    input  wire         head_aborted,
    input  wire [15:0]  head_line,
    input  wire [31:0]  head_time,
    input  wire [23:0]  head_mvid,
    input  wire [23:0]  head_nvid,
    output wire         head_done,
    output wire         seg_valid,
    output wire         seg_slot,
    output wire [10:0]  seg_offset,
    output wire [6:0]   seg_words,
    input  wire         seg_ready,
    input  wire         rd_valid,
    input  wire [119:0] rd_data,
    input  wire         read_busy,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire         packet_sent_pulse
);

    wire         issue_valid;
    wire         issue_last;
    wire         packetizer_ready;
    wire         packetizer_idle;
    wire         credit_hold;
    wire         credit_reload;
    wire [6:0]   credit_return_count;
    wire         fifo_clear;
    wire         write_valid;
    wire [5:0]   write_address;
    wire [511:0] write_data;
    wire [6:0]   write_keep;
    wire         write_last;
    wire         write_publish;

    dprx_pacer u_pacer (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .seg_beats           (seg_beats),
        .head_valid          (head_valid),
        .head_slot           (head_slot),
        .head_fill           (head_fill),
        .head_words          (head_words),
        .head_complete       (head_complete),
        .head_aborted        (head_aborted),
        .head_done           (head_done),
        .seg_valid           (seg_valid),
        .seg_slot            (seg_slot),
        .seg_offset          (seg_offset),
        .seg_words           (seg_words),
        .seg_ready           (seg_ready),
        .issue_valid         (issue_valid),
        .issue_last          (issue_last),
        .packetizer_ready    (packetizer_ready),
        .credit_hold         (credit_hold),
        .credit_reload       (credit_reload),
        .credit_return_count (credit_return_count),
        .packet_sent_pulse   (packet_sent_pulse)
    );

    dprx_packetizer u_packetizer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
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
        .issue_valid   (issue_valid),
        .issue_offset  (seg_offset),
        .issue_words   (seg_words),
        .issue_last    (issue_last),
        .head_line     (head_line),
        .head_time     (head_time),
        .head_mvid     (head_mvid),
        .head_nvid     (head_nvid),
        .rd_valid      (rd_valid),
        .rd_data       (rd_data),
        .fifo_clear    (fifo_clear),
        .ready         (packetizer_ready),
        .idle          (packetizer_idle),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .write_keep    (write_keep),
        .write_last    (write_last),
        .write_publish (write_publish)
    );

    dprx_egress u_egress (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .mac_clk             (mac_clk),
        .mac_rst_n           (mac_rst_n),
        .scan_en             (scan_en),
        .write_valid         (write_valid),
        .write_address       (write_address),
        .write_data          (write_data),
        .write_keep          (write_keep),
        .write_last          (write_last),
        .write_publish       (write_publish),
        .pacer_idle          (~seg_valid),
        .packetizer_idle     (packetizer_idle),
        .read_busy           (read_busy),
        .credit_hold         (credit_hold),
        .credit_reload       (credit_reload),
        .credit_return_count (credit_return_count),
        .fifo_clear          (fifo_clear),
        .m_axis_tdata        (m_axis_tdata),
        .m_axis_tkeep        (m_axis_tkeep),
        .m_axis_tlast        (m_axis_tlast),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tready       (m_axis_tready)
    );

endmodule
