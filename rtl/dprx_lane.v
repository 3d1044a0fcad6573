// Lane receiver
module dprx_lane #(
    parameter [22:0] SEED = 23'h1DBFBC
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [31:0]  phy_word,
    input  wire         phy_lock,
    output reg          block_valid,
    output reg          block_align,
    output reg  [127:0] block_data,
    output reg          block_lock,
    output reg          fault_pulse
);

    // Build the scrambler taps. Bit 23*j+i is set when output j depends on state bit i.
    localparam [128*23-1:0] KEY_TAPS  = keystream_taps(128);
    localparam [23*23-1:0]  STEP_TAPS = advance_taps(128);

    function [128*23-1:0] keystream_taps;
        input integer steps;
        reg   [23*23-1:0] state;
        reg   [22:0]      feedback;
        integer           step;
        integer           i;
        begin
            keystream_taps = {128*23{1'b0}};
            for (i = 0; i < 23; i = i + 1)
                state[23*i +: 23] = 23'd1 << i;
            for (step = 0; step < steps; step = step + 1) begin
                keystream_taps[23*step +: 23] = state[23*22 +: 23];
                feedback = state[23*22 +: 23] ^ state[23*20 +: 23] ^ state[23*15 +: 23]
                         ^ state[23*7 +: 23] ^ state[23*4 +: 23] ^ state[23*1 +: 23];
                state = {state[23*22-1:0], feedback};
            end
        end
    endfunction

    function [23*23-1:0] advance_taps;
        input integer steps;
        reg   [22:0] feedback;
        integer      step;
        integer      i;
        begin
            for (i = 0; i < 23; i = i + 1)
                advance_taps[23*i +: 23] = 23'd1 << i;
            for (step = 0; step < steps; step = step + 1) begin
                feedback = advance_taps[23*22 +: 23] ^ advance_taps[23*20 +: 23] ^ advance_taps[23*15 +: 23]
                         ^ advance_taps[23*7 +: 23] ^ advance_taps[23*4 +: 23] ^ advance_taps[23*1 +: 23];
                advance_taps = {advance_taps[23*22-1:0], feedback};
            end
        end
    endfunction

    reg  [162:0] window;
    reg          phy_lock_q;
    reg          phy_lock_prev;
    reg  [7:0]   offset;
    reg  [134:0] block;
    reg  [1:0]   fine_shift;
    reg          shifting;
    reg          block_ready;
    reg  [3:0]   good_count;
    reg  [1:0]   bad_count;
    reg  [22:0]  scrambler;
    reg  [134:0] coarse;
    reg  [131:0] fine;
    wire [127:0] keystream;
    wire [22:0]  scrambler_next;

    // Shift in the PHY word, oldest bit at window[0]
    always @(posedge clk) begin
        window <= {phy_word, window[162:32]};
    end

    // Register phy_lock and keep its last value
    always @(posedge clk) begin
        if (!rst_n) begin
            phy_lock_q <= 1'b0;
            phy_lock_prev <= 1'b0;
        end else begin
            phy_lock_q <= phy_lock;
            phy_lock_prev <= phy_lock_q;
        end
    end

    // Take a block once its last bit is in the window.
    // The offset falls by 32 a cycle and rises by 132 per block, so it is
    // at most 31 when a block is taken and the next one is at least four
    // cycles away.
    wire extract = (offset[7:5] == 3'd0);

    // Select the block in four-bit steps
    always @(*) begin
        case (offset[4:2])
            3'd0: coarse = window[134:0];
            3'd1: coarse = window[138:4];
            3'd2: coarse = window[142:8];
            3'd3: coarse = window[146:12];
            3'd4: coarse = window[150:16];
            3'd5: coarse = window[154:20];
            3'd6: coarse = window[158:24];
            3'd7: coarse = window[162:28];
        endcase
    end

    // Finish the shift one cycle later
    always @(*) begin
        case (fine_shift)
            2'd0: fine = block[131:0];
            2'd1: fine = block[132:1];
            2'd2: fine = block[133:2];
            2'd3: fine = block[134:3];
        endcase
    end

    // Load the block, then shift it in place
    always @(posedge clk) begin
        if (extract) begin
            block <= coarse;
            fine_shift <= offset[1:0];
        end else if (shifting) begin
            block[131:0] <= fine;
        end
    end

    // Follow the block through the two shift steps
    always @(posedge clk) begin
        if (!rst_n) begin
            shifting <= 1'b0;
            block_ready <= 1'b0;
        end else begin
            shifting <= extract;
            block_ready <= shifting;
        end
    end

    // Decode the sync header and block type
    wire [3:0]   header         = block[3:0];
    wire [127:0] payload        = block[131:4];
    wire         data_header    = (header == 4'b0011);
    wire         control_header = (header == 4'b1100);
    wire         header_valid   = data_header | control_header;
    wire         align_code     = (payload[7:0] == 8'hE1);

    // Track block lock
    wire test_header = block_ready & phy_lock_q;
    wire lock_gain   = test_header & ~block_lock & header_valid & (good_count == 4'd15);
    wire lock_miss   = test_header & block_lock & ~header_valid & (bad_count == 2'd3);
    wire slip        = test_header & ~header_valid & (~block_lock | lock_miss);
    wire lock_drop   = block_lock & (~phy_lock_q | lock_miss);

    always @(posedge clk) begin
        if (!rst_n || !phy_lock_q) begin
            block_lock <= 1'b0;
            good_count <= 4'd0;
            bad_count <= 2'd0;
        end else if (block_ready) begin
            if (!block_lock) begin
                if (header_valid) begin
                    good_count <= good_count + 4'd1;
                end else begin
                    good_count <= 4'd0;
                end
                if (lock_gain) begin
                    block_lock <= 1'b1;
                end
            end else begin
                if (header_valid) begin
                    bad_count <= 2'd0;
                end else begin
                    bad_count <= bad_count + 2'd1;
                end
                if (lock_miss) begin
                    block_lock <= 1'b0;
                end
            end
        end
    end

    // Advance the block boundary, one bit further on a slip
    always @(posedge clk) begin
        if (!rst_n) begin
            offset <= 8'd255;
        end else if (extract) begin
            offset <= offset + 8'd100 + {7'd0, slip};
        end else begin
            offset <= offset - 8'd32 + {7'd0, slip};
        end
    end

    // Step the scrambler over 128 payload bits
    genvar j;
    generate
        for (j = 0; j < 128; j = j + 1) begin : key
            assign keystream[j] = ^(scrambler & KEY_TAPS[23*j +: 23]);
        end
        for (j = 0; j < 23; j = j + 1) begin : step
            assign scrambler_next[j] = ^(scrambler & STEP_TAPS[23*j +: 23]);
        end
    endgenerate

    // An invalid header on a locked lane passes as data, so that the lanes
    // stay in step and the scrambler keeps its place
    wire pass_block = test_header & ((block_lock & ~lock_miss) | lock_gain);
    wire pass_align = pass_block & control_header & align_code;
    wire pass_data  = pass_block & ~control_header;

    // Reload the scrambler at ALIGN and advance it per data block
    always @(posedge clk) begin
        if (!rst_n) begin
            scrambler <= SEED;
        end else if (pass_align) begin
            scrambler <= SEED;
        end else if (pass_data) begin
            scrambler <= scrambler_next;
        end
    end

    // Register the lane outputs
    always @(posedge clk) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
            fault_pulse <= 1'b0;
        end else begin
            block_valid <= pass_align | pass_data;
            fault_pulse <= (phy_lock_prev & ~phy_lock_q) | lock_drop;
        end
    end

    always @(posedge clk) begin
        block_align <= control_header;
        block_data <= payload ^ keystream;
    end

endmodule
