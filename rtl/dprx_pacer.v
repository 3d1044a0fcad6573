// Segment pacer
module dprx_pacer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [4:0]  seg_beats,
    input  wire        head_valid,
    input  wire        head_slot,
    input  wire [10:0] head_fill,
    input  wire [10:0] head_words,
    input  wire        head_complete,
    input  wire        head_aborted,
    output reg         head_done,
    output reg         seg_valid,
    output reg         seg_slot,
    output reg  [10:0] seg_offset,
    output reg  [6:0]  seg_words,
    input  wire        seg_ready,
    output wire        issue_valid,
    output reg         issue_last,
    input  wire        packetizer_ready,
    input  wire        credit_hold,
    input  wire        credit_reload,
    input  wire [6:0]  credit_return_count,
    output reg         packet_sent_pulse
);

    localparam [1:0] LINE_WAIT   = 2'd0;
    localparam [1:0] LINE_ACTIVE = 2'd1;
    localparam [1:0] LINE_FINISH = 2'd2;

    reg  [1:0]  line_state;
    reg  [1:0]  hold_count;
    reg         line_slot;
    reg  [6:0]  segment_size;
    reg  [4:0]  full_need;
    reg  [10:0] next_offset;
    reg  [11:0] fill_target;
    reg  [10:0] words_left;
    reg         fill_ok;
    reg         last_segment;
    reg  [4:0]  credit_need;
    reg         credit_ok;
    reg         aborted;
    reg  [6:0]  credit_count;

    wire        line_load;
    wire        commit;
    wire        last_now;
    wire [4:0]  last_need;
    wire [6:0]  credit_sum;
    wire [6:0]  credit_after;

    // Decide from flags registered in the previous cycle
    assign commit = (line_state == LINE_ACTIVE) & (hold_count == 2'd0) & ~seg_valid & ~aborted & fill_ok & credit_ok & packetizer_ready & ~credit_hold;

    assign line_load = (line_state == LINE_WAIT) & (hold_count == 2'd0) & head_valid;
    assign issue_valid = seg_valid & seg_ready;

    // Size class and credit need of the next segment
    assign last_now = (words_left <= {4'd0, segment_size});
    assign last_need = words_left[6:2] + {4'd0, |words_left[1:0]} + 5'd1;

    // Credit arithmetic runs beside the select, not after it
    assign credit_sum = credit_count + credit_return_count;
    assign credit_after = credit_sum - {2'd0, credit_need};

    // Line sequence
    always @(posedge clk) begin
        if (!rst_n) begin
            line_state <= LINE_WAIT;
            hold_count <= 2'd0;
            head_done <= 1'b0;
        end else begin
            head_done <= 1'b0;
            if (hold_count != 2'd0) begin
                hold_count <= hold_count - 2'd1;
            end
            case (line_state)
                LINE_WAIT: begin
                    if (line_load) begin
                        line_state <= LINE_ACTIVE;
                        hold_count <= 2'd2;
                    end
                end
                LINE_ACTIVE: begin
                    if (aborted) begin
                        line_state <= LINE_FINISH;
                    end else if (commit) begin
                        hold_count <= 2'd2;
                        if (last_segment) begin
                            line_state <= LINE_FINISH;
                        end
                    end
                end
                default: begin
                    // Wait three cycles, since the line buffer moves its head a cycle after head_done
                    if (!seg_valid) begin
                        head_done <= 1'b1;
                        line_state <= LINE_WAIT;
                        hold_count <= 2'd3;
                    end
                end
            endcase
        end
    end

    // Position within the head line
    always @(posedge clk) begin
        if (line_load) begin
            line_slot <= head_slot;
            segment_size <= {seg_beats, 2'b00};
            full_need <= seg_beats + 5'd1;
            next_offset <= 11'd0;
            fill_target <= {5'd0, seg_beats, 2'b00};
            words_left <= head_words;
        end else if (commit) begin
            next_offset <= fill_target[10:0];
            fill_target <= fill_target + {5'd0, segment_size};
            words_left <= words_left - {4'd0, segment_size};
        end
    end

    // Issue flags
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_ok <= 1'b0;
            last_segment <= 1'b0;
            credit_need <= 5'd0;
            credit_ok <= 1'b0;
            aborted <= 1'b0;
        end else begin
            fill_ok <= head_complete | ({1'b0, head_fill} >= fill_target);
            last_segment <= last_now;
            credit_need <= last_now ? last_need : full_need;
            credit_ok <= ~commit & ~credit_hold & (credit_sum >= {2'd0, credit_need});
            aborted <= head_aborted;
        end
    end

    // Egress credits
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 7'd0;
        end else if (credit_reload) begin
            credit_count <= 7'd64;
        end else if (credit_hold) begin
            credit_count <= 7'd0;
        end else if (commit) begin
            credit_count <= credit_after;
        end else begin
            credit_count <= credit_sum;
        end
    end

    // Segment request
    always @(posedge clk) begin
        if (!rst_n) begin
            seg_valid <= 1'b0;
            packet_sent_pulse <= 1'b0;
        end else begin
            packet_sent_pulse <= issue_valid;
            if (commit) begin
                seg_valid <= 1'b1;
            end else if (seg_ready) begin
                seg_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (commit) begin
            seg_slot <= line_slot;
            seg_offset <= next_offset;
            seg_words <= last_segment ? words_left[6:0] : segment_size;
            issue_last <= last_segment;
        end
    end

endmodule
