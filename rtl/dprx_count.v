// Saturating event count
module dprx_count (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        event_pulse,
    output wire [31:0] count
);

    reg  [7:0]  low;
    reg  [11:0] middle;
    reg  [11:0] high;
    reg         low_full;
    reg         middle_full;
    reg         high_full;
    wire        saturated;
    wire        step;
    wire        carry_middle;
    wire        carry_high;

    // Split the count so that no carry runs past 12 bits in a cycle.
    // Each part keeps an all-ones flag, so its carry out is ready at the start of the cycle.
    assign saturated = low_full & middle_full & high_full;
    assign step = event_pulse & ~saturated;
    assign carry_middle = step & low_full;
    assign carry_high = carry_middle & middle_full;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            low <= 8'd0;
            low_full <= 1'b0;
        end else if (step) begin
            low <= low + 8'd1;
            low_full <= (low == 8'hFE);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            middle <= 12'd0;
            middle_full <= 1'b0;
        end else if (carry_middle) begin
            middle <= middle + 12'd1;
            middle_full <= (middle == 12'hFFE);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            high <= 12'd0;
            high_full <= 1'b0;
        end else if (carry_high) begin
            high <= high + 12'd1;
            high_full <= (high == 12'hFFE);
        end
    end

    assign count = {high, middle, low};

endmodule
