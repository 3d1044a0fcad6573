// Event pulse crossing
module dprx_event_sync (
    input  wire source_clk,
    input  wire source_rst_n,
    input  wire source_pulse,
    input  wire clk,
    input  wire rst_n,
    output reg  pulse
);

    reg  [1:0] reset_delay;
    reg        source_live;
    reg        toggle;
    reg        toggle_seen;
    reg        source_ready;
    wire       toggle_sync;
    wire       source_live_sync;

    // Delay the source reset by one and two edges
    always @(posedge source_clk) begin
        reset_delay <= {reset_delay[0], source_rst_n};
    end

    // Send a registered flag across in place of the raw reset, whose
    // assertion is not timed and could reach this clock after the toggle
    // change that it causes. The flag falls at the first source edge in
    // reset and the toggle clears two edges later. That lead, less the
    // crossing bound, exceeds a destination period, so the flag is captured
    // no later than the toggle. The last clear comes one edge before the flag
    // rises, so the toggle is never captured after the flag.
    always @(posedge source_clk) begin
        source_live <= source_rst_n & reset_delay[0] & reset_delay[1];
    end

    // Toggle once per source event
    always @(posedge source_clk) begin
        if (!reset_delay[1]) begin
            toggle <= 1'b0;
        end else if (source_pulse) begin
            toggle <= ~toggle;
        end
    end

    dprx_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk (clk),
        .d   ({source_live, toggle}),
        .q   ({source_live_sync, toggle_sync})
    );

    // Detect toggle edges
    always @(posedge clk) begin
        toggle_seen <= toggle_sync;
    end

    // Ignore edges until a cycle after the flag is seen high. A toggle
    // change captured in the same cycle as the rising flag is a reset clear
    // and must not count as an event.
    always @(posedge clk) begin
        if (!rst_n) begin
            source_ready <= 1'b0;
        end else begin
            source_ready <= source_live_sync;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pulse <= 1'b0;
        end else begin
            pulse <= source_ready & source_live_sync & (toggle_sync ^ toggle_seen);
        end
    end

endmodule
