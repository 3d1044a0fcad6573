// Egress FIFO and AXI4-Stream output
module dprx_egress (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         mac_clk,
    input  wire         mac_rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire [5:0]   write_address,
    input  wire [511:0] write_data,
    input  wire [6:0]   write_keep,
    input  wire         write_last,
    input  wire         write_publish,
    input  wire         pacer_idle,
    input  wire         packetizer_idle,
    input  wire         read_busy,
    output wire         credit_hold,
    output wire         credit_reload,
    output wire [6:0]   credit_return_count,
    output wire         fifo_clear,
    output wire [511:0] m_axis_tdata,
    output wire [63:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready
);

    genvar r;

    wire         write_enable;
    wire [5:0]   count_gray;
    wire         write_request;
    wire         mac_request;
    wire         mac_ack;
    wire [6:0]   read_gray;
    wire         read_enable;
    wire [5:0]   read_address;
    wire [511:0] read_data;
    wire [7:0]   side_data;

    // Core side
    dprx_egress_write u_write (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .write_valid         (write_valid),
        .write_publish       (write_publish),
        .pacer_idle          (pacer_idle),
        .packetizer_idle     (packetizer_idle),
        .read_busy           (read_busy),
        .read_gray           (read_gray),
        .mac_request         (mac_request),
        .mac_ack             (mac_ack),
        .write_enable        (write_enable),
        .count_gray          (count_gray),
        .write_request       (write_request),
        .credit_hold         (credit_hold),
        .credit_reload       (credit_reload),
        .credit_return_count (credit_return_count),
        .fifo_clear          (fifo_clear)
    );

    // Beat storage, 64 bits per register file
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_slice
            dprx_regfile u_regfile (
                .write_clk     (core_clk),
                .write_enable  (write_enable),
                .write_address (write_address),
                .write_data    (write_data[64*r+63:64*r]),
                .read_clk      (mac_clk),
                .read_enable   (read_enable),
                .read_address  (read_address),
                .read_data     (read_data[64*r+63:64*r])
            );
        end
    endgenerate

    // Keep byte count and last flag
    dprx_egress_side u_side (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({write_last, write_keep}),
        .read_address  (read_address),
        .read_data     (side_data)
    );

    // MAC side
    dprx_egress_read u_read (
        .clk           (mac_clk),
        .rst_n         (mac_rst_n),
        .scan_en       (scan_en),
        .count_gray    (count_gray),
        .write_request (write_request),
        .mac_request   (mac_request),
        .mac_ack       (mac_ack),
        .read_gray     (read_gray),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .side_data     (side_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready)
    );

endmodule
