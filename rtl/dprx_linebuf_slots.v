// Line slot bookkeeping
module dprx_linebuf_slots (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire [31:0] time_now,
    input  wire        start,
    input  wire [15:0] start_line,
    input  wire [10:0] start_words,
    input  wire [23:0] start_mvid,
    input  wire [23:0] start_nvid,
    output wire        accept,
    output wire        drop,
    output wire        free_slot,
    input  wire        first_write,
    input  wire        first_slot,
    input  wire        word_write,
    input  wire        word_slot,
    input  wire        word_last,
    input  wire        abort_line,
    input  wire        abort_slot,
    input  wire [1:0]  reading,
    output wire        head_valid,
    output wire        head_slot,
    output wire [10:0] head_fill,
    output wire [10:0] head_words,
    output wire        head_complete,
    output wire        head_aborted,
    output wire [15:0] head_line,
    output wire [31:0] head_time,
    output wire [23:0] head_mvid,
    output wire [23:0] head_nvid,
    input  wire        head_done
);

    genvar s;

    reg [1:0]  used;
    reg [1:0]  pending;
    reg [1:0]  releasing;
    reg        head;
    reg [10:0] fill [0:1];
    reg [1:0]  complete;
    reg [1:0]  aborted;

    // Take the lower free slot, or drop the line whole when none is free
    wire free_any = !used[0] || !used[1];
    assign free_slot = used[0];
    assign accept = start && enable && free_any;
    assign drop = start && enable && !free_any;

    wire done = head_done && pending[head];
    wire [1:0] take = {accept && free_slot, accept && !free_slot};
    wire [1:0] finish = {done && head, done && !head};
    wire [1:0] release_now = releasing & ~reading;

    always @(posedge clk) begin
        if (!rst_n) begin
            used <= 2'b00;
            pending <= 2'b00;
            releasing <= 2'b00;
            head <= 1'b0;
        end else begin
            used <= (used | take) & ~release_now;
            pending <= (pending | take) & ~finish;
            releasing <= (releasing | finish) & ~release_now;
            if (done) begin
                head <= !head;
            end else if (accept && !pending[head]) begin
                head <= free_slot;
            end
        end
    end

    // Words written and line end of each slot. Words reach this count some
    // cycles after the line start that clears it.
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_fill
            localparam [0:0] SLOT = s;

            always @(posedge clk) begin
                if (!rst_n || take[s]) begin
                    fill[s] <= 11'd0;
                    complete[s] <= 1'b0;
                    aborted[s] <= 1'b0;
                end else begin
                    if (word_write && (word_slot == SLOT)) begin
                        fill[s] <= fill[s] + 11'd1;
                        complete[s] <= word_last;
                    end
                    if (abort_line && (abort_slot == SLOT)) begin
                        aborted[s] <= 1'b1;
                    end
                end
            end
        end
    endgenerate

    // Line fields, written once per line through a clock gate. The time
    // stamp waits for the first word, which can come well after the start.
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_meta
            localparam [0:0] SLOT = s;

            wire        meta_clk;
            wire        stamp_clk;
            reg  [15:0] line;
            reg  [10:0] words;
            reg  [31:0] stamp;
            reg  [23:0] mvid;
            reg  [23:0] nvid;

            dprx_clock_gate u_gate (
                .clk         (clk),
                .enable      (take[s]),
                .test_enable (scan_en),
                .gated_clk   (meta_clk)
            );

            always @(posedge meta_clk) begin
                line <= start_line;
                words <= start_words;
                mvid <= start_mvid;
                nvid <= start_nvid;
            end

            dprx_clock_gate u_stamp_gate (
                .clk         (clk),
                .enable      (first_write && (first_slot == SLOT)),
                .test_enable (scan_en),
                .gated_clk   (stamp_clk)
            );

            always @(posedge stamp_clk) begin
                stamp <= time_now;
            end
        end
    endgenerate

    // Head line
    assign head_valid = pending[head];
    assign head_slot = head;
    assign head_fill = fill[head];
    assign head_words = head ? g_meta[1].words : g_meta[0].words;
    assign head_complete = complete[head];
    assign head_aborted = aborted[head];
    assign head_line = head ? g_meta[1].line : g_meta[0].line;
    assign head_time = head ? g_meta[1].stamp : g_meta[0].stamp;
    assign head_mvid = head ? g_meta[1].mvid : g_meta[0].mvid;
    assign head_nvid = head ? g_meta[1].nvid : g_meta[0].nvid;

endmodule
