// Clock mux pulse watch

`timescale 1ns/1ps

module dprx_pulse_watch #(
    parameter string NAME = "core_clk",
    parameter int    BOUND_PS = 444,
    parameter bit    NETLIST = 1'b0
) (
    input wire clk,
    input wire enable_a,
    input wire enable_b,
    input wire watching
);

    // A pulse is steady when exactly one gate enable is high for the whole
    // pulse and neither has changed in the 10 ns before it starts, which
    // leaves out at least two periods of the slower source after its gate
    // opens. Every other pulse is near a switch.
    localparam real NEAR_NS = 10.0;

    // Figures by level of the pulse (0 low, 1 high) and by kind (0 steady, 1 near a switch)
    realtime edge_time;
    realtime enable_time;
    logic    level;
    logic    started;
    int      edges;
    int      pulses [0:1][0:1];
    int      shortest [0:1][0:1];
    realtime shortest_time [0:1][0:1];
    int      longest [0:1];

    initial begin
        edge_time = 0.0;
        enable_time = -1.0e9;
        level = 1'bx;
        started = 1'b0;
        edges = 0;
        for (int pulse_level = 0; pulse_level < 2; pulse_level++) begin
            longest[pulse_level] = 0;
            for (int kind = 0; kind < 2; kind++) begin
                pulses[pulse_level][kind] = 0;
                shortest[pulse_level][kind] = 1000000000;
                shortest_time[pulse_level][kind] = 0.0;
            end
        end
    end

    always @(enable_a or enable_b) begin
        enable_time = $realtime;
    end

    function automatic string level_name(input int pulse_level);
        return pulse_level == 1 ? "high" : "low";
    endfunction

    function automatic string ns(input int width_ps);
        return $sformatf("%0.3f", real'(width_ps) / 1000.0);
    endfunction

    // Widths are taken in whole ps, the resolution of the simulation. An
    // edge from or to an unknown level ends no pulse.
    always @(clk) begin
        int width;
        int kind;
        width = int'(($realtime - edge_time) * 1000.0);
        if (watching && started && !$isunknown(clk) && !$isunknown(level)) begin
            kind = enable_time >= edge_time - NEAR_NS || $isunknown({enable_a, enable_b}) || enable_a == enable_b ? 1 : 0;
            pulses[level][kind]++;
            if (width < shortest[level][kind]) begin
                shortest[level][kind] = width;
                shortest_time[level][kind] = $realtime;
            end
            longest[level] = width > longest[level] ? width : longest[level];
            if (!NETLIST && width < BOUND_PS) begin
                h.fail($sformatf("%s %s pulse of %s ns, under the bound of %s ns", NAME, level_name(level), ns(width),
                                 ns(BOUND_PS)));
            end
        end
        if (watching) begin
            edges++;
        end
        started = watching;
        edge_time = $realtime;
        level = clk;
    end

    // Shortest pulse of a level against half the faster period, with the
    // shortest steady pulse and the shortest near a switch
    function automatic string figures(input int pulse_level);
        int kind;
        kind = shortest[pulse_level][1] < shortest[pulse_level][0] ? 1 : 0;
        return $sformatf("pulse %s %s: shortest %s ns at %0.3f ns (%s), longest %s ns, steady %s ns over %0d, near a switch %s ns over %0d at %0.3f ns, half the faster period %s ns %s",
                         NAME, level_name(pulse_level), ns(shortest[pulse_level][kind]), shortest_time[pulse_level][kind],
                         kind == 1 ? "near a switch" : "steady", ns(longest[pulse_level]), ns(shortest[pulse_level][0]),
                         pulses[pulse_level][0], ns(shortest[pulse_level][1]), pulses[pulse_level][1],
                         shortest_time[pulse_level][1], ns(BOUND_PS), shortest[pulse_level][kind] < BOUND_PS ? "MISSED" : "met");
    endfunction

    // A run stopped early prints its figures alone
    function automatic void print_figures();
        for (int pulse_level = 1; pulse_level >= 0; pulse_level--) begin
            $display("[%0.3f ns] %s", $realtime, figures(pulse_level));
        end
    endfunction

    // Print the figures of each level, and fail if a pulse near a switch is
    // shorter than the steady ones of its level by more than the resolution
    task automatic report();
        for (int pulse_level = 1; pulse_level >= 0; pulse_level--) begin
            int    steady;
            int    near;
            string what;
            steady = shortest[pulse_level][0];
            near = shortest[pulse_level][1];
            what = $sformatf("pulse %s %s", NAME, level_name(pulse_level));
            h.note(figures(pulse_level));
            if (pulses[pulse_level][0] == 0 || pulses[pulse_level][1] == 0) begin
                h.fail($sformatf("%s: switch check cannot run, %0d steady pulses and %0d near a switch", what,
                                 pulses[pulse_level][0], pulses[pulse_level][1]));
            end else if (near < steady - 1) begin
                h.fail($sformatf("%s: switch check failed, %s ns near a switch at %0.3f ns against %s ns steady", what,
                                 ns(near), shortest_time[pulse_level][1], ns(steady)));
            end else begin
                h.note($sformatf("%s: switch check passed, %s ns near a switch against %s ns steady", what, ns(near),
                                 ns(steady)));
            end
        end
    endtask

endmodule
