// Egress read side and output stage
module dprx_egress_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [5:0]   count_gray,
    input  wire         write_request,
    output reg          mac_request,
    output reg          mac_ack,
    output reg  [6:0]   read_gray,
    output wire         read_enable,
    output wire [5:0]   read_address,
    input  wire [511:0] read_data,
    input  wire [7:0]   side_data,
    output wire [511:0] m_axis_tdata,
    output reg  [63:0]  m_axis_tkeep,
    output reg          m_axis_tlast,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready
);

    localparam [2:0] READ_RESET  = 3'd0;
    localparam [2:0] READ_ACK    = 3'd1;
    localparam [2:0] READ_SETTLE = 3'd2;
    localparam [2:0] READ_RUN    = 3'd3;
    localparam [2:0] READ_FINISH = 3'd4;

    genvar k;

    reg  [2:0]   state;
    reg  [6:0]   read_pointer;
    reg  [5:0]   own_count;
    reg          in_packet;
    reg          in_flight;
    reg  [7:0]   side_held;
    reg          head_valid;
    reg          tail_valid;
    reg  [63:0]  tail_keep;
    reg          tail_last;
    reg  [511:0] head_data;
    reg  [511:0] tail_data;

    wire [5:0]   count_seen;
    wire         request_seen;
    wire [5:0]   own_gray;
    wire [6:0]   pointer_next;
    wire         available;
    wire         head_stays;
    wire         head_free;
    wire         room;
    wire         read_go;
    wire         clear_pointers;
    wire         head_load;
    wire         tail_load;
    wire [63:0]  incoming_keep;
    wire         head_clk;
    wire         tail_clk;

    // Core side packet count and handshake request
    dprx_sync #(
        .WIDTH (7)
    ) u_core_sync (
        .clk (clk),
        .d   ({count_gray, write_request}),
        .q   ({count_seen, request_seen})
    );

    // Start a packet when the core has completed more than this side has taken
    assign own_gray = own_count ^ {1'b0, own_count[5:1]};
    assign available = (state == READ_RUN) & ~request_seen & (own_gray != count_seen);

    // At most two beats held plus one read in flight
    assign head_stays = head_valid & ~m_axis_tready;
    assign head_free = ~head_valid | m_axis_tready;
    assign room = ~((head_stays & tail_valid) | (head_stays & in_flight) | (tail_valid & in_flight));

    // A packet is read through its stored last flag without testing for empty
    assign read_go = room & (in_packet | available);
    assign read_enable = read_go;
    assign read_address = read_pointer[5:0];

    assign clear_pointers = ((state == READ_RESET) & request_seen) | ((state == READ_FINISH) & ~in_packet);

    // Handshake with the write side
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= READ_RESET;
            mac_request <= 1'b1;
            mac_ack <= 1'b0;
        end else begin
            case (state)
                READ_RESET: begin
                    if (request_seen) begin
                        state <= READ_ACK;
                        mac_request <= 1'b0;
                        mac_ack <= 1'b1;
                    end
                end
                READ_ACK: begin
                    if (!request_seen) begin
                        state <= READ_SETTLE;
                        mac_ack <= 1'b0;
                    end
                end
                READ_SETTLE: begin
                    // Wait one more cycle so that every bit of the cleared count has arrived
                    state <= READ_RUN;
                end
                READ_RUN: begin
                    if (request_seen) begin
                        state <= READ_FINISH;
                    end
                end
                READ_FINISH: begin
                    if (!in_packet) begin
                        state <= READ_ACK;
                        mac_ack <= 1'b1;
                    end
                end
                default: begin
                    state <= READ_RESET;
                end
            endcase
        end
    end

    // The MAC reset leaves the read pointer alone, because the core side may
    // still be returning credits from it. Only the handshake clears it.
    assign pointer_next = read_pointer + 7'd1;

    always @(posedge clk) begin
        if (clear_pointers) begin
            read_pointer <= 7'd0;
            read_gray <= 7'd0;
            own_count <= 6'd0;
        end else if (read_go) begin
            read_pointer <= pointer_next;
            read_gray <= pointer_next ^ {1'b0, pointer_next[6:1]};
            if (!in_packet) begin
                own_count <= own_count + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            in_flight <= 1'b0;
        end else begin
            in_flight <= read_go;
            if (read_go) begin
                in_packet <= ~side_data[7];
            end
        end
    end

    // Side entry of the read, aligned with the register file data
    always @(posedge clk) begin
        side_held <= side_data;
    end

    generate
        for (k = 0; k < 64; k = k + 1) begin : g_keep
            assign incoming_keep[k] = (side_held[6:0] > k);
        end
    endgenerate

    // Two-entry output stage, head drives the port
    assign head_load = head_free & (tail_valid | in_flight);
    assign tail_load = in_flight & (~head_free | tail_valid);

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            tail_valid <= 1'b0;
            m_axis_tkeep <= 64'd0;
            m_axis_tlast <= 1'b0;
        end else begin
            head_valid <= ~head_free | tail_valid | in_flight;
            tail_valid <= head_free ? (tail_valid & in_flight) : (tail_valid | in_flight);
            if (head_load) begin
                m_axis_tkeep <= tail_valid ? tail_keep : incoming_keep;
                m_axis_tlast <= tail_valid ? tail_last : side_held[7];
            end
        end
    end

    always @(posedge clk) begin
        if (tail_load) begin
            tail_keep <= incoming_keep;
            tail_last <= side_held[7];
        end
    end

    dprx_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    dprx_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk) begin
        head_data <= tail_valid ? tail_data : read_data;
    end

    always @(posedge tail_clk) begin
        tail_data <= read_data;
    end

    assign m_axis_tdata = head_data;

    // Valid falls with the reset itself, not a cycle later
    assign m_axis_tvalid = head_valid & rst_n;

endmodule
