// Line buffer segment reads
module dprx_linebuf_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         seg_valid,
    input  wire         seg_slot,
    input  wire [10:0]  seg_offset,
    input  wire [6:0]   seg_words,
    output wire         seg_ready,
    input  wire         write_next,
    input  wire [15:0]  write_bank_next,
    output wire         read_valid,
    output wire [15:0]  read_bank,
    output wire [7:0]   read_row,
    output wire [2:0]   group_select,
    output wire         code_valid,
    output wire [1:0]   reading,
    output wire         read_busy
);

    localparam DEPTH = 6;

    integer i;

    // Request register
    reg        request_valid;
    reg        request_slot;
    reg [7:0]  request_row;
    reg [15:0] request_bank;
    reg [6:0]  request_words;
    reg        request_single;

    assign seg_ready = !request_valid;
    wire seg_take = seg_valid && !request_valid;

    // Engine, one word a cycle, bank held one-hot
    reg        active;
    reg        engine_slot;
    reg [7:0]  engine_row;
    reg [15:0] engine_bank;
    reg [6:0]  engine_left;
    reg        engine_last;

    // The write goes first when both want one bank, and the read tries again next cycle.
    reg  conflict;
    wire issue = active && !conflict;
    wire issue_last = issue && engine_last;
    wire load = request_valid && (!active || (engine_last && !conflict));

    // Check a cycle ahead the word entering the input stage against the bank
    // that the engine holds next, to keep the compare out of the engine loop.
    wire match_hold = |(write_bank_next & engine_bank);
    wire match_step = |(write_bank_next & {engine_bank[14:0], engine_bank[15]});
    wire match_load = |(write_bank_next & request_bank);

    always @(posedge clk) begin
        if (!rst_n) begin
            conflict <= 1'b0;
        end else if (load) begin
            conflict <= write_next && match_load;
        end else if (issue) begin
            conflict <= write_next && match_step;
        end else begin
            conflict <= write_next && match_hold;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (seg_take) begin
            request_valid <= 1'b1;
        end else if (load) begin
            request_valid <= 1'b0;
        end
    end

    // Slot 1 starts at row 120, and at bank 0 like slot 0
    always @(posedge clk) begin
        if (seg_take) begin
            request_slot <= seg_slot;
            request_row <= {1'b0, seg_offset[10:4]} + (seg_slot ? 8'd120 : 8'd0);
            request_words <= seg_words;
            request_single <= (seg_words == 7'd1);
            for (i = 0; i < 16; i = i + 1) begin
                request_bank[i] <= (seg_offset[3:0] == i[3:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (load) begin
            active <= 1'b1;
        end else if (issue_last) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            engine_slot <= request_slot;
            engine_row <= request_row;
            engine_bank <= request_bank;
            engine_left <= request_words;
            engine_last <= request_single;
        end else if (issue) begin
            engine_row <= engine_row + {7'd0, engine_bank[15]};
            engine_bank <= {engine_bank[14:0], engine_bank[15]};
            engine_left <= engine_left - 7'd1;
            engine_last <= (engine_left == 7'd2);
        end
    end

    // Bank request, registered again in each group's channel
    assign read_valid = issue;
    assign read_bank = engine_bank;
    assign read_row = engine_row;

    // Follow each read to the decoder output
    reg [DEPTH:1] stage_valid;
    reg [DEPTH:1] stage_slot;
    reg [2:0]     stage_group [1:3];

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= {DEPTH{1'b0}};
        end else begin
            stage_valid <= {stage_valid[DEPTH-1:1], issue};
        end
    end

    always @(posedge clk) begin
        stage_slot <= {stage_slot[DEPTH-1:1], engine_slot};
        stage_group[1] <= {|engine_bank[15:12], |engine_bank[11:6], |engine_bank[5:0]};
        stage_group[2] <= stage_group[1];
        stage_group[3] <= stage_group[2];
    end

    assign group_select = stage_group[3];
    assign code_valid = stage_valid[4];

    // Slots with reads still in flight
    reg [1:0] in_flight;

    always @* begin
        in_flight[0] = (request_valid && !request_slot) || (active && !engine_slot);
        in_flight[1] = (request_valid && request_slot) || (active && engine_slot);
        for (i = 1; i <= DEPTH; i = i + 1) begin
            in_flight[0] = in_flight[0] || (stage_valid[i] && !stage_slot[i]);
            in_flight[1] = in_flight[1] || (stage_valid[i] && stage_slot[i]);
        end
    end

    assign reading = in_flight;
    assign read_busy = request_valid || active || (|stage_valid);

endmodule
