// Deskew queue of one lane
module dprx_lane_fifo #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         flush,
    input  wire         write,
    input  wire         write_align,
    input  wire [127:0] write_data,
    input  wire         read,
    output reg          head_valid,
    output reg          full,
    output wire         head_align,
    output wire [127:0] head_data
);

    localparam [3:0] DEPTH_COUNT = DEPTH[3:0];

    reg  [DEPTH-1:0]     write_select;
    reg  [DEPTH-1:0]     read_select;
    reg  [3:0]           count;
    reg  [128:0]         head;
    wire [129*DEPTH-1:0] entries;

    // A full queue takes a block only in a cycle that also reads one
    wire       accept     = write & (~full | read);
    wire [3:0] count_next = count + {3'd0, accept} - {3'd0, read};

    // Move the pointers and count
    always @(posedge clk) begin
        if (!rst_n || flush) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            count <= 4'd0;
            head_valid <= 1'b0;
            full <= 1'b0;
        end else begin
            if (accept) begin
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            end
            if (read) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end
            count <= count_next;
            head_valid <= (count_next != 4'd0);
            full <= (count_next == DEPTH_COUNT);
        end
    end

    // Store entries, each on its own gated clock
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : entry
            wire        gated_clk;
            reg [128:0] storage;

            dprx_clock_gate u_gate (
                .clk         (clk),
                .enable      (accept & write_select[i]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                storage <= {write_align, write_data};
            end

            assign entries[129*i +: 129] = storage;
        end
    endgenerate

    // Select the head entry
    integer k;
    always @(*) begin
        head = 129'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            head = head | ({129{read_select[k]}} & entries[129*k +: 129]);
        end
    end

    assign head_align = head[128];
    assign head_data  = head[127:0];

endmodule
