// Link side
module dprx_link #(
    parameter DESKEW_DEPTH = 8
) (
    input  wire         link_clk,
    input  wire         link_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire [127:0] phy_data,
    input  wire [3:0]   phy_lock,
    input  wire         link_abort_request,
    output wire         lf_valid,
    output wire [511:0] lf_data,
    output wire [1:0]   lf_position,
    output wire         lf_abort,
    input  wire         lf_ready,
    output wire [3:0]   block_lock,
    output wire         aligned,
    output wire         deskew_error_pulse,
    output wire         overflow_pulse
);

    // Scrambler seeds, lane 0 in the low bits
    localparam [4*23-1:0] LANE_SEEDS = {23'h18C0DB, 23'h1EC760, 23'h0607BB, 23'h1DBFBC};

    wire [3:0]   block_valid;
    wire [3:0]   block_align;
    wire [511:0] block_data;
    wire [3:0]   lane_fault_pulse;
    wire         write_valid;
    wire         write_abort;
    wire [1:0]   write_position;
    wire [511:0] write_data;
    wire         write_full;

    // Lane receivers
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lanes
            dprx_lane #(
                .SEED (LANE_SEEDS[23*lane +: 23])
            ) u_lane (
                .clk         (link_clk),
                .rst_n       (link_rst_n),
                .phy_word    (phy_data[32*lane +: 32]),
                .phy_lock    (phy_lock[lane]),
                .block_valid (block_valid[lane]),
                .block_align (block_align[lane]),
                .block_data  (block_data[128*lane +: 128]),
                .block_lock  (block_lock[lane]),
                .fault_pulse (lane_fault_pulse[lane])
            );
        end
    endgenerate

    dprx_deskew #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_deskew (
        .clk              (link_clk),
        .rst_n            (link_rst_n),
        .scan_en          (scan_en),
        .block_valid      (block_valid),
        .block_align      (block_align),
        .block_data       (block_data),
        .block_lock       (block_lock),
        .lane_fault_pulse (lane_fault_pulse),
        .abort_request    (link_abort_request),
        .write_full       (write_full),
        .overflow_pulse   (overflow_pulse),
        .write_valid      (write_valid),
        .write_abort      (write_abort),
        .write_position   (write_position),
        .write_data       (write_data),
        .aligned          (aligned),
        .error_pulse      (deskew_error_pulse)
    );

    dprx_link_fifo u_fifo (
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .write_valid    (write_valid),
        .write_abort    (write_abort),
        .write_position (write_position),
        .write_data     (write_data),
        .write_full     (write_full),
        .overflow_pulse (overflow_pulse),
        .lf_valid       (lf_valid),
        .lf_data        (lf_data),
        .lf_position    (lf_position),
        .lf_abort       (lf_abort),
        .lf_ready       (lf_ready)
    );

endmodule
