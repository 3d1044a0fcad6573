// Egress write side and reset handshake
module dprx_egress_write (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       write_valid,
    input  wire       write_publish,
    input  wire       pacer_idle,
    input  wire       packetizer_idle,
    input  wire       read_busy,
    input  wire [6:0] read_gray,
    input  wire       mac_request,
    input  wire       mac_ack,
    output wire       write_enable,
    output reg  [5:0] count_gray,
    output reg        write_request,
    output wire       credit_hold,
    output wire       credit_reload,
    output reg  [6:0] credit_return_count,
    output wire       fifo_clear
);

    localparam [1:0] WRITE_DRAIN   = 2'd0;
    localparam [1:0] WRITE_REQUEST = 2'd1;
    localparam [1:0] WRITE_RELEASE = 2'd2;
    localparam [1:0] WRITE_RUN     = 2'd3;

    integer i;

    reg  [1:0] state;
    reg  [5:0] count;
    reg  [6:0] read_binary;
    reg  [6:0] read_previous;
    reg  [6:0] read_decoded;

    wire [6:0] read_gray_seen;
    wire       mac_request_seen;
    wire       mac_ack_seen;
    wire       running;
    wire       drained;
    wire [5:0] count_next;

    // MAC side pointer and handshake flags
    dprx_sync #(
        .WIDTH (9)
    ) u_mac_sync (
        .clk (clk),
        .d   ({read_gray, mac_request, mac_ack}),
        .q   ({read_gray_seen, mac_request_seen, mac_ack_seen})
    );

    assign running = (state == WRITE_RUN);
    assign drained = pacer_idle & packetizer_idle & ~read_busy;
    assign write_enable = write_valid & running;
    assign credit_hold = ~running;
    assign credit_reload = (state == WRITE_RELEASE) & ~mac_ack_seen;
    assign fifo_clear = (state == WRITE_REQUEST) & mac_ack_seen;

    // Handshake: drain, request, both sides clear, release.
    // The request is raised for the whole core reset, so that the MAC side
    // stops starting packets within its synchronizer delay instead of reading
    // on until the reset ends.
    always @(posedge clk) begin
        if (!rst_n) begin
            state <= WRITE_DRAIN;
            write_request <= 1'b1;
        end else begin
            case (state)
                WRITE_DRAIN: begin
                    if (drained) begin
                        state <= WRITE_REQUEST;
                        write_request <= 1'b1;
                    end
                end
                WRITE_REQUEST: begin
                    if (mac_ack_seen) begin
                        state <= WRITE_RELEASE;
                        write_request <= 1'b0;
                    end
                end
                WRITE_RELEASE: begin
                    if (!mac_ack_seen) begin
                        state <= WRITE_RUN;
                    end
                end
                default: begin
                    if (mac_request_seen) begin
                        state <= WRITE_DRAIN;
                    end
                end
            endcase
        end
    end

    // The core reset leaves the packet count alone, because the MAC side may
    // still be comparing it. Only the handshake clears it, while the MAC side
    // ignores it.
    assign count_next = count + 6'd1;

    always @(posedge clk) begin
        if (fifo_clear) begin
            count <= 6'd0;
            count_gray <= 6'd0;
        end else if (write_publish && running) begin
            count <= count_next;
            count_gray <= count_next ^ {1'b0, count_next[5:1]};
        end
    end

    // Convert the read pointer from Gray code
    always @* begin
        read_decoded[6] = read_gray_seen[6];
        for (i = 5; i >= 0; i = i - 1) begin
            read_decoded[i] = read_decoded[i+1] ^ read_gray_seen[i];
        end
    end

    // Return the beats that the read pointer passed
    always @(posedge clk) begin
        read_binary <= read_decoded;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_previous <= 7'd0;
            credit_return_count <= 7'd0;
        end else begin
            if (running) begin
                read_previous <= read_binary;
                credit_return_count <= read_binary - read_previous;
            end else begin
                read_previous <= 7'd0;
                credit_return_count <= 7'd0;
            end
        end
    end

endmodule
