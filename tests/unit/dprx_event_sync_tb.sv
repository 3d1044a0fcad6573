// Event crossing unit testbench
`timescale 1ps/1fs

module dprx_event_sync_tb;

    localparam int RESETS     = 48;
    localparam int SHOW_LIMIT = 8;

    // Clock periods of the pass in progress. The destination clock starts
    // off the 50 fs grid of every half period, so that its edges never meet
    // the source edges.
    real source_period = 1600.0;
    real destination_period = 888.9;

    logic source_clk = 1'b0;
    logic clk = 1'b0;

    initial begin
        forever begin
            #(source_period / 2);
            source_clk = ~source_clk;
        end
    end

    initial begin
        #(211.003);
        forever begin
            clk = ~clk;
            #(destination_period / 2);
        end
    end

    // Synchronized resets, asserted at any time and released just after an
    // edge of their own clock
    logic source_rst_n = 1'b0;
    logic rst_n = 1'b0;

    // Device under test
    logic source_pulse = 1'b0;
    wire  pulse;

    dprx_event_sync u_dut (
        .source_clk   (source_clk),
        .source_rst_n (source_rst_n),
        .source_pulse (source_pulse),
        .clk          (clk),
        .rst_n        (rst_n),
        .pulse        (pulse)
    );

    // Source events. The source stays quiet for four edges after a reset,
    // because the crossing drops events in the first two and the link units
    // raise none that early.
    bit pulses_on;
    bit pulse_request;
    int pulse_percent = 35;
    int quiet;

    always @(posedge source_clk) begin
        if (!source_rst_n) begin
            source_pulse <= 1'b0;
            quiet <= 4;
        end else if (quiet != 0) begin
            source_pulse <= 1'b0;
            quiet <= quiet - 1;
        end else if (pulse_request) begin
            source_pulse <= 1'b1;
            pulse_request = 1'b0;
        end else begin
            source_pulse <= pulses_on && ($urandom % 100) < pulse_percent;
        end
    end

    // Count events on both sides. A source event is one that the crossing
    // takes at an edge with its reset released.
    int source_events;
    int destination_events;

    always @(posedge source_clk) begin
        if (source_rst_n === 1'b1 && source_pulse === 1'b1) begin
            source_events++;
        end
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1 && pulse === 1'b1) begin
            destination_events++;
        end
    end

    // Ordering rule at the source, on the bits that enter the synchronizer
    // ({reset flag, toggle}). Each sample is taken before the edge's
    // updates, so it holds the value left by the edge before. A toggle
    // change without an event must follow two edges with the flag low, and
    // the toggle must be still at the edge where the flag rises and the
    // edge before it.
    logic [1:0] crossing [2];
    logic       event_before;
    int         early_toggles;
    int         late_toggles;
    int         reset_clears;
    int         flag_rises;

    always @(posedge source_clk) begin
        logic [1:0] now;
        now = u_dut.u_sync.d;
        if (!$isunknown({now, crossing[0], crossing[1], event_before})) begin
            if (now[0] !== crossing[0][0] && event_before !== 1'b1) begin
                reset_clears++;
                if (crossing[0][1] !== 1'b0 || crossing[1][1] !== 1'b0) begin
                    early_toggles++;
                    if (early_toggles <= SHOW_LIMIT) begin
                        $display("ERROR at %0.3f ns: toggle cleared with the reset flag at %b, %b after the two edges before",
                                 ($realtime - source_period) / 1000.0, crossing[1][1], crossing[0][1]);
                    end
                end
            end
            if (now[1] === 1'b1 && crossing[0][1] === 1'b0) begin
                flag_rises++;
                if (now[0] !== crossing[0][0] || crossing[0][0] !== crossing[1][0]) begin
                    late_toggles++;
                    if (late_toggles <= SHOW_LIMIT) begin
                        $display("ERROR at %0.3f ns: reset flag rose with the toggle at %b, %b, %b over three edges",
                                 ($realtime - source_period) / 1000.0, crossing[1][0], crossing[0][0], now[0]);
                    end
                end
            end
        end
        crossing[1] = crossing[0];
        crossing[0] = now;
        event_before = source_pulse;
    end

    // Checks
    int passed;
    int failed;

    function automatic void check(bit condition, string name);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endfunction

    task automatic source_cycles(int count);
        repeat (count) @(posedge source_clk);
    endtask

    // Leave the toggle at a chosen value with the source quiet
    task automatic settle_toggle(logic value);
        pulses_on = 1'b0;
        source_cycles(3);
        if (u_dut.toggle !== value) begin
            @(negedge source_clk);
            pulse_request = 1'b1;
            source_cycles(3);
        end
    endtask

    // Assert the source reset at a random time in a source cycle and hold it
    // for 2 to 12 edges, since the synchronizer gives at least two
    task automatic reset_source(output logic toggle_at_reset);
        @(posedge source_clk);
        #($urandom_range(1, int'(source_period) - 2));
        source_rst_n = 1'b0;
        toggle_at_reset = u_dut.toggle;
        repeat ($urandom_range(2, 12)) @(posedge source_clk);
        #100;
        source_rst_n = 1'b1;
    endtask

    task automatic run_pass(string name, real source, real destination);
        int   resets_at [2];
        int   start_early;
        int   start_late;
        logic toggle_at_reset;

        $display("Pass %s: source %0.1f ps, destination %0.4f ps, %0d source resets", name, source,
                 destination, RESETS);
        pulses_on = 1'b0;
        @(negedge source_clk);
        source_rst_n = 1'b0;
        rst_n = 1'b0;
        source_cycles(4);
        source_period = source;
        destination_period = destination;
        source_cycles(8);
        source_events = 0;
        destination_events = 0;
        start_early = early_toggles;
        start_late = late_toggles;
        @(posedge clk);
        #100;
        rst_n = 1'b1;
        source_cycles(2);
        @(posedge source_clk);
        #100;
        source_rst_n = 1'b1;
        source_cycles(8);

        for (int index = 0; index < RESETS; index++) begin
            pulses_on = 1'b1;
            source_cycles($urandom_range(8, 40));
            if (index % 4 < 2) begin
                settle_toggle(index % 2);
            end
            reset_source(toggle_at_reset);
            if (toggle_at_reset === 1'b1) begin
                resets_at[1]++;
            end else begin
                resets_at[0]++;
            end
        end
        pulses_on = 1'b1;
        source_cycles(40);
        pulses_on = 1'b0;
        source_cycles(8);

        check(resets_at[0] > 0 && resets_at[1] > 0 && source_events > 4 * RESETS,
              $sformatf("%s: %0d source pulses, %0d resets with the toggle at 0 and %0d at 1", name,
                        source_events, resets_at[0], resets_at[1]));
        check(destination_events == source_events,
              $sformatf("%s: %0d destination pulses for %0d source pulses", name, destination_events,
                        source_events));
        check(early_toggles == start_early,
              $sformatf("%s: the reset flag falls two edges before the toggle clears (%0d misses)", name,
                        early_toggles - start_early));
        check(late_toggles == start_late,
              $sformatf("%s: the toggle is still for two edges where the reset flag rises (%0d misses)", name,
                        late_toggles - start_late));
    endtask

    initial begin
        $display("dprx_event_sync_tb: resets at random phases across the crossing");
        run_pass("R1", 1600.0, 888.9);
        run_pass("R2", 3200.0, 1333.3);
        check(reset_clears > 0 && flag_rises >= 2 * RESETS,
              $sformatf("%0d toggle clears and %0d flag rises judged", reset_clears, flag_rises));

        $display("dprx_event_sync_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "dprx_event_sync_tb failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $fatal(1, "dprx_event_sync_tb timed out");
    end

endmodule
