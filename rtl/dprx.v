// PITON-DPRX top
module dprx #(
    parameter DESKEW_DEPTH = 12
) (
    input  wire [127:0] phy_data,
    input  wire [3:0]   phy_lock,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         sys_hi,
    input  wire         sys_lo,
    input  wire         lclk_lc,
    input  wire         lclk_ro,
    input  wire         mac_clk,
    input  wire         scan_clk,
    input  wire         core_rst_n,
    input  wire         link_rst_n,
    input  wire         mac_rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,
    input  wire [31:0]  time_gray
);

    // Clocks and resets
    wire core_clk;
    wire link_clk;
    wire mac_clk_tree;
    wire core_reset_n;
    wire link_reset_n;
    wire mac_reset_n;
    wire core_select;
    wire link_select;
    wire core_on_lo;
    wire link_on_ro;

    // Link side
    reg  [127:0] phy_data_q;
    reg  [3:0]   phy_lock_q;
    wire         link_rate;
    reg          link_rate_seen;
    reg          link_rate_ready;
    reg          link_abort_request;
    wire         lf_valid;
    wire [511:0] lf_data;
    wire [1:0]   lf_position;
    wire         lf_abort;
    wire         lf_ready;
    wire [3:0]   block_lock;
    wire         aligned;
    wire         deskew_error_pulse;
    wire         overflow_pulse;

    // Unpacker
    wire         pw_valid;
    wire [119:0] pw_data;
    wire         pw_start;
    wire [15:0]  pw_line;
    wire [10:0]  pw_words;
    wire         pw_last;
    wire         pw_abort;
    wire         pw_drop;
    wire [23:0]  line_mvid;
    wire [23:0]  line_nvid;
    wire [15:0]  attr_hwidth;
    wire [15:0]  attr_vheight;
    wire [15:0]  attr_htotal;
    wire [15:0]  attr_vtotal;
    wire [15:0]  attr_hstart;
    wire [15:0]  attr_vstart;
    wire [15:0]  attr_misc;
    wire [23:0]  attr_mvid;
    wire [23:0]  attr_nvid;

    // Line buffer
    wire         head_valid;
    wire         head_slot;
    wire [10:0]  head_fill;
    wire [10:0]  head_words;
    wire         head_complete;
    wire         head_aborted;
    wire [15:0]  head_line;
    wire [31:0]  head_time;
    wire [23:0]  head_mvid;
    wire [23:0]  head_nvid;
    wire         head_done;
    wire         seg_valid;
    wire         seg_slot;
    wire [10:0]  seg_offset;
    wire [6:0]   seg_words;
    wire         seg_ready;
    wire         rd_valid;
    wire [119:0] rd_data;
    wire         read_busy;
    wire         inject_done_pulse;
    wire         line_received_pulse;
    wire         line_dropped_pulse;
    wire         line_aborted_pulse;
    wire         ecc_corrected_pulse;
    wire         ecc_uncorrectable_pulse;

    // Registers
    wire         enable;
    wire [5:0]   slot_first;
    wire [5:0]   slot_last;
    wire [4:0]   seg_beats;
    wire         inject_arm;
    wire [10:0]  inject_word;
    wire [6:0]   inject_bit;
    wire         inject_double;
    wire [47:0]  dst_mac;
    wire [47:0]  src_mac;
    wire [31:0]  src_ip;
    wire [31:0]  dst_ip;
    wire [15:0]  udp_src_port;
    wire [15:0]  udp_dst_port;
    wire [7:0]   ip_ttl;
    wire [7:0]   ip_tos;
    wire [6:0]   rtp_pt;
    wire [31:0]  rtp_ssrc;
    wire         packet_sent_pulse;
    wire [31:0]  time_now;

    dprx_clocking u_clocking (
        .sys_hi         (sys_hi),
        .sys_lo         (sys_lo),
        .lclk_lc        (lclk_lc),
        .lclk_ro        (lclk_ro),
        .mac_clk        (mac_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
        .core_rst_pin_n (core_rst_n),
        .link_rst_pin_n (link_rst_n),
        .mac_rst_pin_n  (mac_rst_n),
        .core_select    (core_select),
        .link_select    (link_select),
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .mac_clk_tree   (mac_clk_tree),
        .core_rst_n     (core_reset_n),
        .link_rst_n     (link_reset_n),
        .mac_rst_n      (mac_reset_n),
        .core_on_lo     (core_on_lo),
        .link_on_ro     (link_on_ro)
    );

    // Register the PHY inputs next to the west pins
    always @(posedge link_clk) begin
        phy_data_q <= phy_data;
    end

    always @(posedge link_clk) begin
        if (!link_reset_n) begin
            phy_lock_q <= 4'd0;
        end else begin
            phy_lock_q <= phy_lock;
        end
    end

    // Abort the link on each rate switch
    dprx_sync u_link_rate_sync (
        .clk (link_clk),
        .d   (link_on_ro),
        .q   (link_rate)
    );

    always @(posedge link_clk) begin
        link_rate_seen <= link_rate;
    end

    // Wait a cycle after reset so that the first comparison sees a known rate
    always @(posedge link_clk) begin
        if (!link_reset_n) begin
            link_rate_ready <= 1'b0;
            link_abort_request <= 1'b0;
        end else begin
            link_rate_ready <= 1'b1;
            link_abort_request <= link_rate_ready & (link_rate ^ link_rate_seen);
        end
    end

    dprx_link #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_link (
        .link_clk           (link_clk),
        .link_rst_n         (link_reset_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_reset_n),
        .scan_en            (scan_en),
        .phy_data           (phy_data_q),
        .phy_lock           (phy_lock_q),
        .link_abort_request (link_abort_request),
        .lf_valid           (lf_valid),
        .lf_data            (lf_data),
        .lf_position        (lf_position),
        .lf_abort           (lf_abort),
        .lf_ready           (lf_ready),
        .block_lock         (block_lock),
        .aligned            (aligned),
        .deskew_error_pulse (deskew_error_pulse),
        .overflow_pulse     (overflow_pulse)
    );

    dprx_unpack u_unpack (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .lf_valid     (lf_valid),
        .lf_data      (lf_data),
        .lf_position  (lf_position),
        .lf_abort     (lf_abort),
        .lf_ready     (lf_ready),
        .slot_first   (slot_first),
        .slot_last    (slot_last),
        .pw_valid     (pw_valid),
        .pw_data      (pw_data),
        .pw_start     (pw_start),
        .pw_line      (pw_line),
        .pw_words     (pw_words),
        .pw_last      (pw_last),
        .pw_abort     (pw_abort),
        .pw_drop      (pw_drop),
        .line_mvid    (line_mvid),
        .line_nvid    (line_nvid),
        .attr_hwidth  (attr_hwidth),
        .attr_vheight (attr_vheight),
        .attr_htotal  (attr_htotal),
        .attr_vtotal  (attr_vtotal),
        .attr_hstart  (attr_hstart),
        .attr_vstart  (attr_vstart),
        .attr_misc    (attr_misc),
        .attr_mvid    (attr_mvid),
        .attr_nvid    (attr_nvid)
    );

    dprx_linebuf u_linebuf (
        .clk                     (core_clk),
        .rst_n                   (core_reset_n),
        .scan_en                 (scan_en),
        .enable                  (enable),
        .time_now                (time_now),
        .pw_valid                (pw_valid),
        .pw_data                 (pw_data),
        .pw_start                (pw_start),
        .pw_line                 (pw_line),
        .pw_words                (pw_words),
        .pw_last                 (pw_last),
        .pw_abort                (pw_abort),
        .line_mvid               (line_mvid),
        .line_nvid               (line_nvid),
        .inject_arm              (inject_arm),
        .inject_word             (inject_word),
        .inject_bit              (inject_bit),
        .inject_double           (inject_double),
        .inject_done_pulse       (inject_done_pulse),
        .head_valid              (head_valid),
        .head_slot               (head_slot),
        .head_fill               (head_fill),
        .head_words              (head_words),
        .head_complete           (head_complete),
        .head_aborted            (head_aborted),
        .head_line               (head_line),
        .head_time               (head_time),
        .head_mvid               (head_mvid),
        .head_nvid               (head_nvid),
        .head_done               (head_done),
        .seg_valid               (seg_valid),
        .seg_slot                (seg_slot),
        .seg_offset              (seg_offset),
        .seg_words               (seg_words),
        .seg_ready               (seg_ready),
        .rd_valid                (rd_valid),
        .rd_data                 (rd_data),
        .read_busy               (read_busy),
        .line_received_pulse     (line_received_pulse),
        .line_dropped_pulse      (line_dropped_pulse),
        .line_aborted_pulse      (line_aborted_pulse),
        .ecc_corrected_pulse     (ecc_corrected_pulse),
        .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse)
    );

    dprx_output u_output (
        .core_clk          (core_clk),
        .core_rst_n        (core_reset_n),
        .mac_clk           (mac_clk_tree),
        .mac_rst_n         (mac_reset_n),
        .scan_en           (scan_en),
        .seg_beats         (seg_beats),
        .dst_mac           (dst_mac),
        .src_mac           (src_mac),
        .src_ip            (src_ip),
        .dst_ip            (dst_ip),
        .udp_src_port      (udp_src_port),
        .udp_dst_port      (udp_dst_port),
        .ip_ttl            (ip_ttl),
        .ip_tos            (ip_tos),
        .rtp_pt            (rtp_pt),
        .rtp_ssrc          (rtp_ssrc),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_fill         (head_fill),
        .head_words        (head_words),
        .head_complete     (head_complete),
        .head_aborted      (head_aborted),
        .head_line         (head_line),
        .head_time         (head_time),
        .head_mvid         (head_mvid),
        .head_nvid         (head_nvid),
        .head_done         (head_done),
        .seg_valid         (seg_valid),
        .seg_slot          (seg_slot),
        .seg_offset        (seg_offset),
        .seg_words         (seg_words),
        .seg_ready         (seg_ready),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .read_busy         (read_busy),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .packet_sent_pulse (packet_sent_pulse)
    );

    dprx_regs u_regs (
        .clk                     (core_clk),
        .rst_n                   (core_reset_n),
        .scan_en                 (scan_en),
        .link_clk                (link_clk),
        .link_rst_n              (link_reset_n),
        .reg_req                 (reg_req),
        .reg_we                  (reg_we),
        .reg_addr                (reg_addr),
        .reg_wdata               (reg_wdata),
        .reg_ack                 (reg_ack),
        .reg_rdata               (reg_rdata),
        .enable                  (enable),
        .core_select             (core_select),
        .link_select             (link_select),
        .slot_first              (slot_first),
        .slot_last               (slot_last),
        .seg_beats               (seg_beats),
        .inject_arm              (inject_arm),
        .inject_word             (inject_word),
        .inject_bit              (inject_bit),
        .inject_double           (inject_double),
        .inject_done_pulse       (inject_done_pulse),
        .dst_mac                 (dst_mac),
        .src_mac                 (src_mac),
        .src_ip                  (src_ip),
        .dst_ip                  (dst_ip),
        .udp_src_port            (udp_src_port),
        .udp_dst_port            (udp_dst_port),
        .ip_ttl                  (ip_ttl),
        .ip_tos                  (ip_tos),
        .rtp_pt                  (rtp_pt),
        .rtp_ssrc                (rtp_ssrc),
        .core_on_lo              (core_on_lo),
        .link_on_ro              (link_on_ro),
        .phy_lock                (phy_lock_q),
        .block_lock              (block_lock),
        .aligned                 (aligned),
        .attr_hwidth             (attr_hwidth),
        .attr_vheight            (attr_vheight),
        .attr_htotal             (attr_htotal),
        .attr_vtotal             (attr_vtotal),
        .attr_hstart             (attr_hstart),
        .attr_vstart             (attr_vstart),
        .attr_misc               (attr_misc),
        .attr_mvid               (attr_mvid),
        .attr_nvid               (attr_nvid),
        .line_received_pulse     (line_received_pulse),
        .line_dropped_pulse      (line_dropped_pulse),
        .line_bad_width_pulse    (pw_drop),
        .line_aborted_pulse      (line_aborted_pulse),
        .packet_sent_pulse       (packet_sent_pulse),
        .ecc_corrected_pulse     (ecc_corrected_pulse),
        .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse),
        .deskew_error_pulse      (deskew_error_pulse),
        .overflow_pulse          (overflow_pulse)
    );

    dprx_time_sync u_time (
        .clk       (core_clk),
        .time_gray (time_gray),
        .time_now  (time_now)
    );

    // Tie off scan_out, since the chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
