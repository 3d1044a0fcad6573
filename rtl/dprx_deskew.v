// Lane deskew and block set framing
module dprx_deskew #(
    parameter DESKEW_DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [3:0]   block_valid,
    input  wire [3:0]   block_align,
    input  wire [511:0] block_data,
    input  wire [3:0]   block_lock,
    input  wire [3:0]   lane_fault_pulse,
    input  wire         abort_request,
    input  wire         write_full,
    input  wire         overflow_pulse,
    output wire         write_valid,
    output wire         write_abort,
    output wire [1:0]   write_position,
    output wire [511:0] write_data,
    output reg          aligned,
    output reg          error_pulse
);

    localparam [3:0] SETTLE_BLOCKS = DESKEW_DEPTH[3:0];

    reg        abort_request_q;
    reg  [3:0] started;
    reg  [3:0] settle_count;
    reg        attempt_settled;
    reg        marker_pending;
    reg  [1:0] position;
    wire [3:0] head_valid;
    wire [3:0] head_full;
    wire [3:0] head_align;

    // Register the abort request
    always @(posedge clk) begin
        if (!rst_n) begin
            abort_request_q <= 1'b0;
        end else begin
            abort_request_q <= abort_request;
        end
    end

    // Collect abort causes from the lanes, the link-to-core FIFO and the clocking
    wire abort_cause = (|lane_fault_pulse) | abort_request_q | overflow_pulse;

    // Pop one block from every lane together
    wire pop       = aligned & (&head_valid) & ~abort_cause;
    wire set_align = &head_align;
    wire set_data  = ~|head_align;
    wire set_mixed = ~set_align & ~set_data;

    // A lane starts to fill at its ALIGN block once every lane is locked and
    // the last abort marker has been written
    wire       hunt_enable   = (&block_lock) & ~marker_pending;
    wire [3:0] lane_start    = block_valid & block_align & ~started & {4{hunt_enable}};
    wire [3:0] lane_write    = block_valid & (started | lane_start);
    wire [3:0] lane_overflow = lane_write & head_full & {4{~pop}};

    // An attempt that starts within DESKEW_DEPTH blocks of the start of the
    // hunt may have missed the ALIGN blocks of early lanes, so its failure
    // restarts the hunt without being counted.
    wire hunt_overflow   = ~aligned & (|lane_overflow);
    wire lost            = aligned & ((|lane_overflow) | (pop & set_mixed));
    wire counted_failure = lost | (hunt_overflow & attempt_settled);
    wire flush           = abort_cause | counted_failure | hunt_overflow;
    wire abort_event     = abort_cause | counted_failure;

    // Count lane 0 blocks since the hunt began
    always @(posedge clk) begin
        if (!rst_n || flush || !hunt_enable) begin
            settle_count <= 4'd0;
        end else if (block_valid[0] && settle_count != SETTLE_BLOCKS) begin
            settle_count <= settle_count + 4'd1;
        end
    end

    // Note whether the attempt began after the hunt settled
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            attempt_settled <= 1'b0;
        end else if (started == 4'd0 && lane_start != 4'd0) begin
            attempt_settled <= (settle_count == SETTLE_BLOCKS);
        end
    end

    // Record the lanes that have started
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            started <= 4'd0;
            aligned <= 1'b0;
        end else begin
            started <= started | lane_start;
            aligned <= &(started | lane_start);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            error_pulse <= 1'b0;
        end else begin
            error_pulse <= counted_failure;
        end
    end

    // Count block sets within the MTP
    always @(posedge clk) begin
        if (!rst_n) begin
            position <= 2'd0;
        end else if (pop && set_align) begin
            position <= 2'd0;
        end else if (pop && set_data) begin
            position <= position + 2'd1;
        end
    end

    // Hold the abort marker until the link-to-core FIFO has room
    always @(posedge clk) begin
        if (!rst_n) begin
            marker_pending <= 1'b0;
        end else if (abort_event) begin
            marker_pending <= 1'b1;
        end else if (!write_full) begin
            marker_pending <= 1'b0;
        end
    end

    assign write_valid    = (pop & set_data) | (marker_pending & ~write_full);
    assign write_abort    = marker_pending;
    assign write_position = position;

    // Queue the blocks of each lane
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : queue
            dprx_lane_fifo #(
                .DEPTH (DESKEW_DEPTH)
            ) u_fifo (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .flush       (flush),
                .write       (lane_write[lane]),
                .write_align (block_align[lane]),
                .write_data  (block_data[128*lane +: 128]),
                .read        (pop),
                .head_valid  (head_valid[lane]),
                .full        (head_full[lane]),
                .head_align  (head_align[lane]),
                .head_data   (write_data[128*lane +: 128])
            );
        end
    endgenerate

endmodule
