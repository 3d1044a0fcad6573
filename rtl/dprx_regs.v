// Control and status registers
//
// REVISION_VALUE is the release of the block, bits 15 to 8 the major and 7
// to 0 the minor release; REVISION reads it at 0x0048.
module dprx_regs #(
    parameter [15:0] REVISION_VALUE = 16'h0106
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        link_clk,
    input  wire        link_rst_n,

    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        enable,
    output wire        core_select,
    output wire        link_select,
    output wire [5:0]  slot_first,
    output wire [5:0]  slot_last,
    output wire [4:0]  seg_beats,
    output wire        inject_arm,
    output wire [10:0] inject_word,
    output wire [6:0]  inject_bit,
    output wire        inject_double,
    input  wire        inject_done_pulse,
    output wire [47:0] dst_mac,
    output wire [47:0] src_mac,
    output wire [31:0] src_ip,
    output wire [31:0] dst_ip,
    output wire [15:0] udp_src_port,
    output wire [15:0] udp_dst_port,
    output wire [7:0]  ip_ttl,
    output wire [7:0]  ip_tos,
    output wire [6:0]  rtp_pt,
    output wire [31:0] rtp_ssrc,

    input  wire        core_on_lo,
    input  wire        link_on_ro,
    input  wire [3:0]  phy_lock,
    input  wire [3:0]  block_lock,
    input  wire        aligned,
    input  wire [15:0] attr_hwidth,
    input  wire [15:0] attr_vheight,
    input  wire [15:0] attr_htotal,
    input  wire [15:0] attr_vtotal,
    input  wire [15:0] attr_hstart,
    input  wire [15:0] attr_vstart,
    input  wire [15:0] attr_misc,
    input  wire [23:0] attr_mvid,
    input  wire [23:0] attr_nvid,

    input  wire        line_received_pulse,
    input  wire        line_dropped_pulse,
    input  wire        line_bad_width_pulse,
    input  wire        line_aborted_pulse,
    input  wire        packet_sent_pulse,
    input  wire        ecc_corrected_pulse,
    input  wire        ecc_uncorrectable_pulse,
    input  wire        deskew_error_pulse,
    input  wire        overflow_pulse
);

    localparam [31:0] ID_VALUE = 32'h44505258;

    localparam [5:0] WORD_ID                = 6'h00;
    localparam [5:0] WORD_CTRL              = 6'h01;
    localparam [5:0] WORD_CLK_CTRL          = 6'h02;
    localparam [5:0] WORD_SLOT_CFG          = 6'h03;
    localparam [5:0] WORD_SEG_CFG           = 6'h04;
    localparam [5:0] WORD_ECC_INJECT        = 6'h05;
    localparam [5:0] WORD_DST_MAC_HI        = 6'h08;
    localparam [5:0] WORD_DST_MAC_LO        = 6'h09;
    localparam [5:0] WORD_SRC_MAC_HI        = 6'h0A;
    localparam [5:0] WORD_SRC_MAC_LO        = 6'h0B;
    localparam [5:0] WORD_SRC_IP            = 6'h0C;
    localparam [5:0] WORD_DST_IP            = 6'h0D;
    localparam [5:0] WORD_UDP_PORTS         = 6'h0E;
    localparam [5:0] WORD_IP_CFG            = 6'h0F;
    localparam [5:0] WORD_RTP_CFG           = 6'h10;
    localparam [5:0] WORD_RTP_SSRC          = 6'h11;
    localparam [5:0] WORD_REVISION          = 6'h12;
    localparam [5:0] WORD_LINK_STATUS       = 6'h20;
    localparam [5:0] WORD_ATTR_SIZE         = 6'h21;
    localparam [5:0] WORD_ATTR_MVID         = 6'h22;
    localparam [5:0] WORD_ATTR_NVID         = 6'h23;
    localparam [5:0] WORD_ATTR_TOTAL        = 6'h24;
    localparam [5:0] WORD_ATTR_START        = 6'h25;
    localparam [5:0] WORD_ATTR_MISC         = 6'h26;
    localparam [5:0] WORD_LINES_RECEIVED    = 6'h28;
    localparam [5:0] WORD_LINES_DROPPED     = 6'h29;
    localparam [5:0] WORD_LINES_ABORTED     = 6'h2A;
    localparam [5:0] WORD_PACKETS_SENT      = 6'h2B;
    localparam [5:0] WORD_ECC_CORRECTED     = 6'h2C;
    localparam [5:0] WORD_ECC_UNCORRECTABLE = 6'h2D;
    localparam [5:0] WORD_DESKEW_ERRORS     = 6'h2E;
    localparam [5:0] WORD_LINK_OVERFLOWS    = 6'h2F;
    localparam [5:0] WORD_COUNT_CLEAR       = 6'h30;

    wire [15:0] address;
    wire        write;
    wire [31:0] write_data;
    wire        decode;
    wire        access;
    wire [31:0] read_data;
    wire        in_map;
    wire        write_access;

    reg  select_id;
    reg  select_ctrl;
    reg  select_clk_ctrl;
    reg  select_slot_cfg;
    reg  select_seg_cfg;
    reg  select_ecc_inject;
    reg  select_dst_mac_hi;
    reg  select_dst_mac_lo;
    reg  select_src_mac_hi;
    reg  select_src_mac_lo;
    reg  select_src_ip;
    reg  select_dst_ip;
    reg  select_udp_ports;
    reg  select_ip_cfg;
    reg  select_rtp_cfg;
    reg  select_rtp_ssrc;
    reg  select_revision;
    reg  select_link_status;
    reg  select_attr_size;
    reg  select_attr_mvid;
    reg  select_attr_nvid;
    reg  select_attr_total;
    reg  select_attr_start;
    reg  select_attr_misc;
    reg  select_lines_received;
    reg  select_lines_dropped;
    reg  select_lines_aborted;
    reg  select_packets_sent;
    reg  select_ecc_corrected;
    reg  select_ecc_uncorrectable;
    reg  select_deskew_errors;
    reg  select_link_overflows;

    reg  enable_bit;
    wire bad_width_event;
    reg  core_sel_bit;
    reg  link_sel_bit;
    reg  arm_bit;
    wire [4:0] beats_written;
    reg  count_clear;

    wire [11:0] slot_value;
    wire [18:0] inject_value;
    wire [15:0] ip_cfg_value;
    wire [31:0] udp_ports_value;

    wire [1:0] clock_status;
    wire [8:0] link_status;

    reg  drop_owed;
    wire drop_event;
    wire deskew_error_event;
    wire overflow_event;
    wire [31:0] lines_received;
    wire [31:0] lines_dropped;
    wire [31:0] lines_aborted;
    wire [31:0] packets_sent;
    wire [31:0] ecc_corrected;
    wire [31:0] ecc_uncorrectable;
    wire [31:0] deskew_errors;
    wire [31:0] link_overflows;

    dprx_reg_port u_port (
        .clk        (clk),
        .rst_n      (rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .address    (address),
        .write      (write),
        .write_data (write_data),
        .decode     (decode),
        .access     (access),
        .read_data  (read_data)
    );

    // Decode the captured address
    assign in_map = (address[15:8] == 8'h00) & (address[1:0] == 2'b00);

    always @(posedge clk) begin
        select_id <= in_map & (address[7:2] == WORD_ID);
        select_ctrl <= in_map & (address[7:2] == WORD_CTRL);
        select_clk_ctrl <= in_map & (address[7:2] == WORD_CLK_CTRL);
        select_slot_cfg <= in_map & (address[7:2] == WORD_SLOT_CFG);
        select_seg_cfg <= in_map & (address[7:2] == WORD_SEG_CFG);
        select_ecc_inject <= in_map & (address[7:2] == WORD_ECC_INJECT);
        select_dst_mac_hi <= in_map & (address[7:2] == WORD_DST_MAC_HI);
        select_dst_mac_lo <= in_map & (address[7:2] == WORD_DST_MAC_LO);
        select_src_mac_hi <= in_map & (address[7:2] == WORD_SRC_MAC_HI);
        select_src_mac_lo <= in_map & (address[7:2] == WORD_SRC_MAC_LO);
        select_src_ip <= in_map & (address[7:2] == WORD_SRC_IP);
        select_dst_ip <= in_map & (address[7:2] == WORD_DST_IP);
        select_udp_ports <= in_map & (address[7:2] == WORD_UDP_PORTS);
        select_ip_cfg <= in_map & (address[7:2] == WORD_IP_CFG);
        select_rtp_cfg <= in_map & (address[7:2] == WORD_RTP_CFG);
        select_rtp_ssrc <= in_map & (address[7:2] == WORD_RTP_SSRC);
        select_revision <= in_map & (address[7:2] == WORD_REVISION);
        select_link_status <= in_map & (address[7:2] == WORD_LINK_STATUS);
        select_attr_size <= in_map & (address[7:2] == WORD_ATTR_SIZE);
        select_attr_mvid <= in_map & (address[7:2] == WORD_ATTR_MVID);
        select_attr_nvid <= in_map & (address[7:2] == WORD_ATTR_NVID);
        select_attr_total <= in_map & (address[7:2] == WORD_ATTR_TOTAL);
        select_attr_start <= in_map & (address[7:2] == WORD_ATTR_START);
        select_attr_misc <= in_map & (address[7:2] == WORD_ATTR_MISC);
        select_lines_received <= in_map & (address[7:2] == WORD_LINES_RECEIVED);
        select_lines_dropped <= in_map & (address[7:2] == WORD_LINES_DROPPED);
        select_lines_aborted <= in_map & (address[7:2] == WORD_LINES_ABORTED);
        select_packets_sent <= in_map & (address[7:2] == WORD_PACKETS_SENT);
        select_ecc_corrected <= in_map & (address[7:2] == WORD_ECC_CORRECTED);
        select_ecc_uncorrectable <= in_map & (address[7:2] == WORD_ECC_UNCORRECTABLE);
        select_deskew_errors <= in_map & (address[7:2] == WORD_DESKEW_ERRORS);
        select_link_overflows <= in_map & (address[7:2] == WORD_LINK_OVERFLOWS);
    end

    assign write_access = access & write;

    // Write the single-bit controls
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_bit <= 1'b0;
        end else if (write_access & select_ctrl) begin
            enable_bit <= write_data[0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            core_sel_bit <= 1'b0;
            link_sel_bit <= 1'b0;
        end else if (write_access & select_clk_ctrl) begin
            core_sel_bit <= write_data[0];
            link_sel_bit <= write_data[1];
        end
    end

    // Disarm when the line buffer reports the injection, unless a write comes in the same cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            arm_bit <= 1'b0;
        end else if (write_access & select_ecc_inject) begin
            arm_bit <= write_data[31];
        end else if (inject_done_pulse) begin
            arm_bit <= 1'b0;
        end
    end

    assign enable = enable_bit;
    assign inject_arm = arm_bit;

    // Hold both muxes on the R1 clocks while the core is in reset.
    // The core clock is stopped then, so the select flops cannot be reset in time.
    assign core_select = core_sel_bit & rst_n;
    assign link_select = link_sel_bit & rst_n;

    // Write the wide configuration through gated registers
    dprx_config_reg #(
        .WIDTH       (12),
        .RESET_VALUE (12'hFC1)
    ) u_slot_cfg (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_slot_cfg),
        .write_data ({write_data[13:8], write_data[5:0]}),
        .value      (slot_value)
    );

    assign slot_last = slot_value[11:6];
    assign slot_first = slot_value[5:0];

    // Store 20 for a beat count of 0 or above 20
    assign beats_written = ((write_data[4:0] == 5'd0) || (write_data[4:0] > 5'd20)) ? 5'd20 : write_data[4:0];

    dprx_config_reg #(
        .WIDTH       (5),
        .RESET_VALUE (5'd20)
    ) u_seg_cfg (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_seg_cfg),
        .write_data (beats_written),
        .value      (seg_beats)
    );

    dprx_config_reg #(
        .WIDTH       (19),
        .RESET_VALUE (19'd0)
    ) u_ecc_inject (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_ecc_inject),
        .write_data ({write_data[24], write_data[22:16], write_data[10:0]}),
        .value      (inject_value)
    );

    assign inject_double = inject_value[18];
    assign inject_bit = inject_value[17:11];
    assign inject_word = inject_value[10:0];

    dprx_config_reg #(
        .WIDTH (16)
    ) u_dst_mac_hi (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_dst_mac_hi),
        .write_data (write_data[15:0]),
        .value      (dst_mac[47:32])
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_dst_mac_lo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_dst_mac_lo),
        .write_data (write_data),
        .value      (dst_mac[31:0])
    );

    dprx_config_reg #(
        .WIDTH (16)
    ) u_src_mac_hi (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_src_mac_hi),
        .write_data (write_data[15:0]),
        .value      (src_mac[47:32])
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_src_mac_lo (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_src_mac_lo),
        .write_data (write_data),
        .value      (src_mac[31:0])
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_src_ip (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_src_ip),
        .write_data (write_data),
        .value      (src_ip)
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_dst_ip (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_dst_ip),
        .write_data (write_data),
        .value      (dst_ip)
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_udp_ports (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_udp_ports),
        .write_data (write_data),
        .value      (udp_ports_value)
    );

    assign udp_src_port = udp_ports_value[31:16];
    assign udp_dst_port = udp_ports_value[15:0];

    dprx_config_reg #(
        .WIDTH       (16),
        .RESET_VALUE (16'h0040)
    ) u_ip_cfg (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_ip_cfg),
        .write_data (write_data[15:0]),
        .value      (ip_cfg_value)
    );

    assign ip_tos = ip_cfg_value[15:8];
    assign ip_ttl = ip_cfg_value[7:0];

    dprx_config_reg #(
        .WIDTH       (7),
        .RESET_VALUE (7'd96)
    ) u_rtp_cfg (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_rtp_cfg),
        .write_data (write_data[6:0]),
        .value      (rtp_pt)
    );

    dprx_config_reg #(
        .WIDTH (32)
    ) u_rtp_ssrc (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write_access & select_rtp_ssrc),
        .write_data (write_data),
        .value      (rtp_ssrc)
    );

    // Synchronize the status inputs
    dprx_sync #(
        .WIDTH (2)
    ) u_clock_status (
        .clk (clk),
        .d   ({link_on_ro, core_on_lo}),
        .q   (clock_status)
    );

    dprx_sync #(
        .WIDTH (9)
    ) u_link_status (
        .clk (clk),
        .d   ({aligned, block_lock, phy_lock}),
        .q   (link_status)
    );

    // Bring the link events into the core domain
    dprx_event_sync u_deskew_error (
        .source_clk   (link_clk),
        .source_rst_n (link_rst_n),
        .source_pulse (deskew_error_pulse),
        .clk          (clk),
        .rst_n        (rst_n),
        .pulse        (deskew_error_event)
    );

    dprx_event_sync u_overflow (
        .source_clk   (link_clk),
        .source_rst_n (link_rst_n),
        .source_pulse (overflow_pulse),
        .clk          (clk),
        .rst_n        (rst_n),
        .pulse        (overflow_event)
    );

    // Register the clear strobe, which fans out to every count
    always @(posedge clk) begin
        if (!rst_n) begin
            count_clear <= 1'b0;
        end else begin
            count_clear <= decode & write & in_map & (address[7:2] == WORD_COUNT_CLEAR);
        end
    end

    // Count events

    dprx_count u_lines_received (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (line_received_pulse),
        .count       (lines_received)
    );

    // Count both kinds of drop in LINES_DROPPED.
    // They come from different line starts, so when they meet in one cycle the
    // second is counted in the next cycle, which never holds another drop.
    // A line with a bad width is counted only while ENABLE is set, since an
    // ignored line is counted nowhere and the unpacker does not see ENABLE.
    assign bad_width_event = line_bad_width_pulse & enable_bit;

    always @(posedge clk) begin
        if (!rst_n) begin
            drop_owed <= 1'b0;
        end else begin
            drop_owed <= line_dropped_pulse & bad_width_event & ~count_clear;
        end
    end

    assign drop_event = line_dropped_pulse | bad_width_event | drop_owed;

    dprx_count u_lines_dropped (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (drop_event),
        .count       (lines_dropped)
    );

    dprx_count u_lines_aborted (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (line_aborted_pulse),
        .count       (lines_aborted)
    );

    dprx_count u_packets_sent (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (packet_sent_pulse),
        .count       (packets_sent)
    );

    dprx_count u_ecc_corrected (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (ecc_corrected_pulse),
        .count       (ecc_corrected)
    );

    dprx_count u_ecc_uncorrectable (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (ecc_uncorrectable_pulse),
        .count       (ecc_uncorrectable)
    );

    dprx_count u_deskew_errors (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (deskew_error_event),
        .count       (deskew_errors)
    );

    dprx_count u_link_overflows (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (count_clear),
        .event_pulse (overflow_event),
        .count       (link_overflows)
    );

    // Select the read data
    assign read_data =
          ({32{select_id}} & ID_VALUE)
        | ({32{select_ctrl}} & {31'd0, enable_bit})
        | ({32{select_clk_ctrl}} & {22'd0, clock_status, 6'd0, link_sel_bit, core_sel_bit})
        | ({32{select_slot_cfg}} & {18'd0, slot_last, 2'd0, slot_first})
        | ({32{select_seg_cfg}} & {27'd0, seg_beats})
        | ({32{select_ecc_inject}} & {arm_bit, 6'd0, inject_double, 1'b0, inject_bit, 5'd0, inject_word})
        | ({32{select_dst_mac_hi}} & {16'd0, dst_mac[47:32]})
        | ({32{select_dst_mac_lo}} & dst_mac[31:0])
        | ({32{select_src_mac_hi}} & {16'd0, src_mac[47:32]})
        | ({32{select_src_mac_lo}} & src_mac[31:0])
        | ({32{select_src_ip}} & src_ip)
        | ({32{select_dst_ip}} & dst_ip)
        | ({32{select_udp_ports}} & udp_ports_value)
        | ({32{select_ip_cfg}} & {16'd0, ip_cfg_value})
        | ({32{select_rtp_cfg}} & {25'd0, rtp_pt})
        | ({32{select_rtp_ssrc}} & rtp_ssrc)
        | ({32{select_revision}} & {16'd0, REVISION_VALUE})
        | ({32{select_link_status}} & {23'd0, link_status})
        | ({32{select_attr_size}} & {attr_vheight, attr_hwidth})
        | ({32{select_attr_mvid}} & {8'd0, attr_mvid})
        | ({32{select_attr_nvid}} & {8'd0, attr_nvid})
        | ({32{select_attr_total}} & {attr_vtotal, attr_htotal})
        | ({32{select_attr_start}} & {attr_vstart, attr_hstart})
        | ({32{select_attr_misc}} & {16'd0, attr_misc})
        | ({32{select_lines_received}} & lines_received)
        | ({32{select_lines_dropped}} & lines_dropped)
        | ({32{select_lines_aborted}} & lines_aborted)
        | ({32{select_packets_sent}} & packets_sent)
        | ({32{select_ecc_corrected}} & ecc_corrected)
        | ({32{select_ecc_uncorrectable}} & ecc_uncorrectable)
        | ({32{select_deskew_errors}} & deskew_errors)
        | ({32{select_link_overflows}} & link_overflows);

endmodule
