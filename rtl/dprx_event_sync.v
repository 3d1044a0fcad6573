// Event pulse crossing
module dprx_event_sync (
    input  wire source_clk,
    input  wire source_rst_n,
    input  wire source_pulse,
    input  wire clk,
    input  wire rst_n,
    output reg  pulse
);

    reg  toggle;
    reg  toggle_seen;
    reg  source_ready;
    wire toggle_sync;
    wire source_rst_sync_n;

    // Toggle once per source event
    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            toggle <= 1'b0;
        end else if (source_pulse) begin
            toggle <= ~toggle;
        end
    end

    dprx_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk (clk),
        .d   ({source_rst_n, toggle}),
        .q   ({source_rst_sync_n, toggle_sync})
    );

    // Detect toggle edges
    always @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    // Ignore edges until a cycle after the source reset is seen to end.
    // The source reset clears the toggle, and that edge must not count as an event.
    // The extra cycle covers the toggle and the reset arriving one sample apart,
    // which holds while this clock is faster than the source clock.
    always @(posedge clk) begin
        if (!rst_n) begin
            source_ready <= 1'b0;
        end else begin
            source_ready <= source_rst_sync_n;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pulse <= 1'b0;
        end else begin
            pulse <= source_ready & source_rst_sync_n & (toggle_sync ^ toggle_seen);
        end
    end

endmodule
