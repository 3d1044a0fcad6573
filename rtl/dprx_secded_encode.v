// SEC-DED check bits
module dprx_secded_encode (
    input  wire [119:0] data,
    output wire [7:0]   check
);

    // Hsiao code. Data columns are every 8-bit pattern of weight 3, then 5,
    // then 7, in rising order, so each row covers exactly 63 data bits.
    localparam [119:0] ROW0 = 120'h7f12cb72dde5bbdf04225844b12cb7;
    localparam [119:0] ROW1 = 120'hbf2555b56eeaddef0844a88952555b;
    localparam [119:0] ROW2 = 120'hdf49a6d9b7736ef710893112649a6d;
    localparam [119:0] ROW3 = 120'hef8e38ee3bbc777b2111c22388e38e;
    localparam [119:0] ROW4 = 120'hf7f03f0fc3df87bd421e043c0f03f0;
    localparam [119:0] ROW5 = 120'hfbffc00ffc1ff83e83e007c00ffc00;
    localparam [119:0] ROW6 = 120'hfdfffff0001fffc0fc0007fff00000;
    localparam [119:0] ROW7 = 120'hfeffffffffe00000fffff800000000;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);
    assign check[7] = ^(data & ROW7);

endmodule
