// Line buffer bank group
module dprx_linebuf_group #(
    parameter BANKS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [BANKS-1:0] write_bank,
    input  wire [7:0]       write_row,
    input  wire [127:0]     write_code,
    input  wire             read_valid,
    input  wire [BANKS-1:0] read_bank,
    input  wire [7:0]       read_row,
    output reg  [127:0]     read_code
);

    integer i;
    genvar b;

    // Channel registers
    reg [BANKS-1:0] write_bank_q;
    reg             read_valid_q;
    reg [BANKS-1:0] read_bank_q;
    reg [BANKS-1:0] read_select;
    reg [7:0]       write_row_q;
    reg [7:0]       read_row_q;
    reg [127:0]     write_code_q;

    // The read is qualified here, after the channel register, to keep the
    // engine loop short.
    wire [BANKS-1:0] read_enable = read_bank_q & {BANKS{read_valid_q}};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_bank_q <= {BANKS{1'b0}};
            read_valid_q <= 1'b0;
            read_select <= {BANKS{1'b0}};
        end else begin
            write_bank_q <= write_bank;
            read_valid_q <= read_valid;
            read_select <= read_enable;
        end
    end

    always @(posedge clk) begin
        write_row_q <= write_row;
        read_bank_q <= read_bank;
        read_row_q <= read_row;
        write_code_q <= write_code;
    end

    // Banks
    wire [127:0] bank_data [0:BANKS-1];

    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            dprx_bank u_bank (
                .clk        (clk),
                .enable     (write_bank_q[b] || read_enable[b]),
                .write      (write_bank_q[b]),
                .address    (write_bank_q[b] ? write_row_q : read_row_q),
                .write_data (write_code_q),
                .read_data  (bank_data[b])
            );
        end
    endgenerate

    // Group read mux, one-hot on the bank that was read
    reg [127:0] group_data;

    always @* begin
        group_data = 128'd0;
        for (i = 0; i < BANKS; i = i + 1) begin
            group_data = group_data | (bank_data[i] & {128{read_select[i]}});
        end
    end

    always @(posedge clk) begin
        read_code <= group_data;
    end

endmodule
