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

    // Watch the rate mux outputs and their gate enables against half the
    // faster source's period
`ifdef POWERUP_NETLIST
    localparam bit NETLIST = 1'b1;
    wire core_clk = dut.\u_clocking.u_core_mux.u_or .Y;
    wire link_clk = dut.\u_clocking.u_link_mux.u_or .Y;
    wire core_enable_a = dut.\u_clocking.u_core_mux.u_gate_a.u_icg .ENA;
    wire core_enable_b = dut.\u_clocking.u_core_mux.u_gate_b.u_icg .ENA;
    wire link_enable_a = dut.\u_clocking.u_link_mux.u_gate_a.u_icg .ENA;
    wire link_enable_b = dut.\u_clocking.u_link_mux.u_gate_b.u_icg .ENA;
`else
    localparam bit NETLIST = 1'b0;
    wire core_clk = dut.u_clocking.core_clk;
    wire link_clk = dut.u_clocking.link_clk;
    wire core_enable_a = dut.u_clocking.u_core_mux.u_gate_a.u_icg.ENA;
    wire core_enable_b = dut.u_clocking.u_core_mux.u_gate_b.u_icg.ENA;
    wire link_enable_a = dut.u_clocking.u_link_mux.u_gate_a.u_icg.ENA;
    wire link_enable_b = dut.u_clocking.u_link_mux.u_gate_b.u_icg.ENA;
`endif

    logic watching;
    logic reported;
    logic unknown_told [0:1];

    initial begin
        watching = 1'b0;
        reported = 1'b0;
        unknown_told = '{1'b0, 1'b0};
    end

    dprx_pulse_watch #(.NAME("core_clk"), .BOUND_PS(444), .NETLIST(NETLIST)) core_watch (
        .clk      (core_clk),
        .enable_a (core_enable_a),
        .enable_b (core_enable_b),
        .watching (watching)
    );

    dprx_pulse_watch #(.NAME("link_clk"), .BOUND_PS(800), .NETLIST(NETLIST)) link_watch (
        .clk      (link_clk),
        .enable_a (link_enable_a),
        .enable_b (link_enable_b),
        .watching (watching)
    );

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

    always @(core_clk) begin
        if (watching) begin
            check_clock_known(0, core_clk);
        end
    end

    always @(link_clk) begin
        if (watching) begin
            check_clock_known(1, link_clk);
        end
    end

    // A clock that stays unknown has no edge, so its level is also sampled
    always @(posedge mac_clk) begin
        if (watching) begin
            check_clock_known(0, core_clk);
            check_clock_known(1, link_clk);
        end
    end

    task automatic report_pulses();
        core_watch.report();
        link_watch.report();
        reported = 1'b1;
    endtask

    // A run stopped early still prints its pulses
    final begin
        if (!reported) begin
            core_watch.print_figures();
            link_watch.print_figures();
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
