// dprx power-up test

`timescale 1ns/1ps

module dprx_powerup_tb;

    wire [511:0] m_axis_tdata;
    wire [127:0] phy_data;
    wire [63:0]  m_axis_tkeep;
    wire [31:0]  reg_wdata, reg_rdata, time_gray;
    wire [15:0]  reg_addr, scan_in, scan_out;
    wire [3:0]   phy_lock;
    wire         m_axis_tlast, m_axis_tvalid, m_axis_tready;
    wire         reg_req, reg_we, reg_ack;
    wire         sys_hi, sys_lo, lclk_lc, lclk_ro, mac_clk, scan_clk;
    wire         core_rst_n, link_rst_n, mac_rst_n, test_mode, scan_en;
    wire         dut_core_rst_n, dut_link_rst_n, dut_mac_rst_n;

    dprx dut (
        .*,
        .scan_clk   (1'b0),
        .core_rst_n (dut_core_rst_n),
        .link_rst_n (dut_link_rst_n),
        .mac_rst_n  (dut_mac_rst_n)
    );

    dprx_tb_harness h (.*);

    // Hold the resets low from time 0, until the harness has taken them over
    logic powered;

    initial begin
        powered = 1'b0;
        wait (core_rst_n === 1'b0 && link_rst_n === 1'b0 && mac_rst_n === 1'b0);
        powered = 1'b1;
    end

    assign dut_core_rst_n = core_rst_n & powered;
    assign dut_link_rst_n = link_rst_n & powered;
    assign dut_mac_rst_n = mac_rst_n & powered;

    localparam logic [15:0] CLK_CTRL = 16'h0008;

    // Half the faster source's period, less the rise and fall distortion of
    // the netlist's clock paths
`ifdef POWERUP_NETLIST
    localparam real DISTORTION_NS = 0.020;
    wire core_clk = dut.\u_clocking.u_core_mux.u_or .Y;
    wire link_clk = dut.\u_clocking.u_link_mux.u_or .Y;
`else
    localparam real DISTORTION_NS = 0.0;
    wire core_clk = dut.u_clocking.core_clk;
    wire link_clk = dut.u_clocking.link_clk;
`endif
    localparam real BOUND_NS [0:1] = '{0.444 - DISTORTION_NS, 0.800 - DISTORTION_NS};

    // ------------------------------------------------------------------
    // Pulse widths of the mux outputs, 0 for core_clk and 1 for link_clk

    logic    watching;
    logic    reported;
    realtime edge_time [0:1];
    logic    last_level [0:1];
    logic    unknown_told [0:1];
    real     shortest_high [0:1];
    real     shortest_low [0:1];
    real     longest_high [0:1];
    int      edges [0:1];

    initial begin
        watching = 1'b0;
        reported = 1'b0;
        for (int i = 0; i < 2; i++) begin
            edge_time[i] = 0.0;
            last_level[i] = 1'bx;
            unknown_told[i] = 1'b0;
            shortest_high[i] = 1.0e9;
            shortest_low[i] = 1.0e9;
            longest_high[i] = 0.0;
            edges[i] = 0;
        end
    end

    function automatic string clock_name(input int index);
        return index == 0 ? "core_clk" : "link_clk";
    endfunction

    // Report an unknown clock once for each time that it turns unknown
    task automatic check_clock_known(input int index, input logic level);
        if ($isunknown(level) && !unknown_told[index]) begin
            h.fail($sformatf("%s unknown, %0.3f ns after the power-up release", clock_name(index),
                             $realtime - h.released_time));
        end
        unknown_told[index] = $isunknown(level);
    endtask

    // Widths are compared at 1 ps resolution, the precision of the clocks.
    // The first edge after watching starts, and an edge from an unknown
    // level, end no pulse.
    task automatic clock_edge(input int index, input logic level);
        real width;
        width = $realtime - edge_time[index];
        edge_time[index] = $realtime;
        if (watching) begin
            check_clock_known(index, level);
            if (!$isunknown(level) && !$isunknown(last_level[index]) && edges[index] > 0) begin
                if (level == 1'b0) begin
                    shortest_high[index] = width < shortest_high[index] ? width : shortest_high[index];
                    longest_high[index] = width > longest_high[index] ? width : longest_high[index];
                end else begin
                    shortest_low[index] = width < shortest_low[index] ? width : shortest_low[index];
                end
                if (width < BOUND_NS[index] - 0.0005) begin
                    h.fail($sformatf("%s pulse of %0.3f ns ending at level %0d, under the bound of %0.3f ns",
                                     clock_name(index), width, level, BOUND_NS[index]));
                end
            end
            edges[index]++;
        end
        last_level[index] = level;
    endtask

    always @(core_clk) clock_edge(0, core_clk);
    always @(link_clk) clock_edge(1, link_clk);

    // A clock that stays unknown has no edge, so its level is also sampled
    always @(posedge mac_clk) begin
        if (watching) begin
            check_clock_known(0, core_clk);
            check_clock_known(1, link_clk);
        end
    end

    function automatic void report_pulses();
        for (int i = 0; i < 2; i++) begin
            $display("[%0.3f ns] %s: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns, longest high %0.3f ns, bound %0.3f ns",
                     $realtime, clock_name(i), edges[i], shortest_high[i], shortest_low[i], longest_high[i],
                     BOUND_NS[i]);
        end
        reported = 1'b1;
    endfunction

    // A run stopped early still reports its pulses
    final begin
        if (!reported) begin
            report_pulses();
        end
    end

    // ------------------------------------------------------------------
    // Sequence

    initial begin
        int order;
        #0.01;
        h.test_name = "powerup";
        h.watchdog_ns = 120000.0;
        order = 0;
        void'($value$plusargs("order=%d", order));
        fork
            h.power_up_run("workload", order);
            begin
                wait (h.outputs_watched === 1'b1);
                watching = 1'b1;
                check_clock_known(0, core_clk);
                check_clock_known(1, link_clk);
                h.note("pulse watch started");
            end
        join

        // Reset in the middle of a switch to R2, before the status reports it
        h.reg_write(CLK_CTRL, 32'h3);
        #3.0;
        h.note("resets asserted 3 ns after the write of CLK_CTRL");
        h.assert_resets();
        h.release_resets(order);
        h.wait_clock_select(2'b00, 2000);
        h.apply_regs(1'b1);
        h.phy_stop();
        h.link_cycles(40);
        h.phy_resume(0, 1'b0);
        h.wait_link_status(9'h1FF, 12000, "link up after the reset in mid-switch");

        report_pulses();
        h.note($sformatf("mac_clk and sys_hi edges with an unknown functional output: %0d", h.unknown_edges));
        h.summary();
        h.finish();
    end

endmodule
