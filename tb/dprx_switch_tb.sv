// dprx rate switch test

`timescale 1ns/1ps

module dprx_switch_tb;

    wire [127:0] phy_data;
    wire [3:0]   phy_lock;
    wire [511:0] m_axis_tdata;
    wire [63:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire         m_axis_tvalid;
    wire         m_axis_tready;
    wire         sys_hi;
    wire         sys_lo;
    wire         lclk_lc;
    wire         lclk_ro;
    wire         mac_clk;
    wire         scan_clk;
    wire         core_rst_n;
    wire         link_rst_n;
    wire         mac_rst_n;
    wire         test_mode;
    wire         scan_en;
    wire [15:0]  scan_in;
    wire [15:0]  scan_out;
    wire         reg_req;
    wire         reg_we;
    wire [15:0]  reg_addr;
    wire [31:0]  reg_wdata;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [31:0]  time_gray;
    wire         dut_core_rst_n;
    wire         dut_link_rst_n;
    wire         dut_mac_rst_n;
    wire         dut_sys_hi;
    wire         dut_sys_lo;
    wire         dut_lclk_lc;
    wire         dut_lclk_ro;
    wire         dut_mac_clk;
    wire         dut_scan_clk;
    wire         dut_test_mode;

    dprx dut (
        .phy_data      (phy_data),
        .phy_lock      (phy_lock),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .sys_hi        (dut_sys_hi),
        .sys_lo        (dut_sys_lo),
        .lclk_lc       (dut_lclk_lc),
        .lclk_ro       (dut_lclk_ro),
        .mac_clk       (dut_mac_clk),
        .scan_clk      (dut_scan_clk),
        .core_rst_n    (dut_core_rst_n),
        .link_rst_n    (dut_link_rst_n),
        .mac_rst_n     (dut_mac_rst_n),
        .test_mode     (dut_test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .time_gray     (time_gray)
    );

`ifdef SWITCH_NETLIST
    // Start the netlist from a settled state. Its resets are asserted from
    // time 0, and each clock starts on a falling edge after the harness has
    // asserted the resets, so that no clock edge meets an unknown clock enable.
    logic       powered;
    logic [4:0] clock_on;
    wire  [4:0] clock_in = {mac_clk, lclk_ro, lclk_lc, sys_lo, sys_hi};

    initial begin
        powered = 1'b0;
        clock_on = '0;
        wait (core_rst_n === 1'b0 && link_rst_n === 1'b0 && mac_rst_n === 1'b0);
        powered = 1'b1;
    end

    for (genvar i = 0; i < 5; i++) begin : g_clock_start
        always @(negedge clock_in[i]) begin
            clock_on[i] <= powered;
        end
    end

    // Power-up sequence of the integration notes. The rate muxes stop the
    // core and link clocks while their resets are low, so a reset in test
    // mode, where every tree runs on scan_clk, puts those domains in their
    // reset state first. Four edges also fill the link FIFO pointer crossing
    // (two synchronizer stages and a register) with reset values. The MAC
    // reset follows MAC_LAG sys_hi cycles after the core and link resets,
    // once the core's first edge has cleared its egress request.
    // +no_test_reset and +mac_lag=N change the sequence.
    localparam int TEST_RESET_EDGES = 4;
    localparam int MAC_LAG = 8;

    logic test_reset;
    logic scan_on;
    logic core_go;
    logic mac_go;
    logic mac_early;
    int   mac_lag;

    initial begin
        test_reset = 1'b0;
        scan_on = 1'b0;
        core_go = 1'b0;
        mac_go = 1'b0;
        mac_early = 1'b0;
        mac_lag = MAC_LAG;
        void'($value$plusargs("mac_lag=%d", mac_lag));
        wait (powered === 1'b1);

        // Reset in test mode, changing test_mode and the scan_clk gate while scan_clk is low
        if (!$test$plusargs("no_test_reset")) begin
            @(negedge scan_clk);
            test_reset = 1'b1;
            scan_on = 1'b1;
            repeat (TEST_RESET_EDGES) @(negedge scan_clk);
            scan_on = 1'b0;
            test_reset = 1'b0;
            @(negedge scan_clk);
            h.note($sformatf("reset in test mode with %0d scan_clk edges", TEST_RESET_EDGES));
        end

        // Release the core and link resets, then the MAC reset
        wait (core_rst_n === 1'b1 && link_rst_n === 1'b1 && mac_rst_n === 1'b1);
        core_go = 1'b1;
        h.note("netlist core and link resets released");
        repeat (mac_lag) @(posedge sys_hi);
        mac_go = 1'b1;
        h.note($sformatf("netlist MAC reset released %0d sys_hi cycles later", mac_lag));
    end

    // Park scan_clk low outside the test mode reset, as the tester does. A
    // running scan_clk moves the delay of each test mux, and so the pulse
    // widths behind it.
    assign {dut_mac_clk, dut_lclk_ro, dut_lclk_lc, dut_sys_lo, dut_sys_hi} = clock_in & clock_on;
    assign dut_scan_clk = scan_clk & scan_on;
    assign dut_test_mode = test_mode | test_reset;
    assign dut_core_rst_n = core_rst_n & powered & core_go;
    assign dut_link_rst_n = link_rst_n & powered & core_go;
    assign dut_mac_rst_n = mac_rst_n & powered & mac_go & ~mac_early;
`else
    assign {dut_scan_clk, dut_mac_clk, dut_lclk_ro, dut_lclk_lc, dut_sys_lo, dut_sys_hi} =
        {scan_clk, mac_clk, lclk_ro, lclk_lc, sys_lo, sys_hi};
    assign dut_test_mode = test_mode;
    assign dut_core_rst_n = core_rst_n;
    assign dut_link_rst_n = link_rst_n;
    assign dut_mac_rst_n = mac_rst_n;
`endif

    dprx_tb_harness h (
        .phy_data      (phy_data),
        .phy_lock      (phy_lock),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .sys_hi        (sys_hi),
        .sys_lo        (sys_lo),
        .lclk_lc       (lclk_lc),
        .lclk_ro       (lclk_ro),
        .mac_clk       (mac_clk),
        .scan_clk      (scan_clk),
        .core_rst_n    (core_rst_n),
        .link_rst_n    (link_rst_n),
        .mac_rst_n     (mac_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .reg_req       (reg_req),
        .reg_we        (reg_we),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .time_gray     (time_gray)
    );

    localparam logic [15:0] ID             = 16'h0000;
    localparam logic [15:0] CLK_CTRL       = 16'h0008;
    localparam logic [15:0] LINES_RECEIVED = 16'h00A0;
    localparam logic [15:0] LINES_DROPPED  = 16'h00A4;
    localparam logic [15:0] LINES_ABORTED  = 16'h00A8;
    localparam logic [15:0] LINK_OVERFLOWS = 16'h00BC;

    // Watch the rate mux outputs and their gate enables against half the
    // faster source's period. The routed netlist is flat, with the RTL
    // instance path as one escaped name for each cell.
`ifdef SWITCH_NETLIST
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

    initial begin
        watching = 1'b0;
        reported = 1'b0;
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

    always @(core_clk) begin
        if (watching && $isunknown(core_clk)) begin
            h.fail("core_clk unknown");
        end
    end

    always @(link_clk) begin
        if (watching && $isunknown(link_clk)) begin
            h.fail("link_clk unknown");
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

    // Period of each mux output over a window
    task automatic measure_periods(input string what, input real core_ns, input real link_ns);
        int      core_start;
        int      link_start;
        real     core_period;
        real     link_period;
        core_start = core_watch.edges;
        link_start = link_watch.edges;
        #400.0;
        core_period = 800.0 / real'(core_watch.edges - core_start);
        link_period = 800.0 / real'(link_watch.edges - link_start);
        h.note($sformatf("%s: core_clk period %0.3f ns, link_clk period %0.3f ns", what, core_period, link_period));
        if (core_period < core_ns * 0.98 || core_period > core_ns * 1.02 ||
            link_period < link_ns * 0.98 || link_period > link_ns * 1.02) begin
            h.fail($sformatf("%s: expected periods of %0.3f and %0.3f ns", what, core_ns, link_ns));
        end
    endtask

    // ------------------------------------------------------------------
    // Switch under traffic

    realtime stop_time [0:1];
    realtime resume_time [0:1];
    int      cut_line [0:1];

    // Retrain around a rate change. The PHY drops lock, software switches
    // both muxes, and the PHY restarts on the new word clock at the next line
    task automatic switch_rate(input int index, input int rate);
        h.note($sformatf("switch %0d to R%0d in line %0d", index + 1, rate + 1, h.line_number[cut_line[index]]));
        stop_time[index] = $realtime;
        h.phy_stop();
        h.reg_write(CLK_CTRL, rate == 1 ? 32'h3 : 32'h0);
        h.wait_clock_select(rate == 1 ? 2'b11 : 2'b00, 2000);
        h.link_cycles(20);
        resume_time[index] = $realtime;
        h.phy_resume(rate, 1'b0);
    endtask

    // One reset at a time in a pass of its own, while the other domains run.
    // The core reset comes last and ends the pass, because the core then
    // waits for the next attribute record, which the vectors carry only at
    // their start. The MAC reset discards the packets in the egress FIFO, so
    // that pass allows lost packets. A clean pass follows.
    task automatic reset_each();
        h.set_keyed(1'b1);
        h.phy_stop();
        h.link_cycles(40);
        h.phy_resume(0, 1'b1);

        // MAC reset in mid-packet
        h.wait_packets(h.packets_seen + 2, 20000);
        h.wait_mid_packet(2, 20000);
        mac_reset();

        // Link reset
        h.wait_packets(h.packets_seen + 2, 20000);
        h.link_reset_pulse(30.0);

        // Core reset in mid-packet, after which the registers are written again
        h.wait_packets(h.packets_seen + 2, 20000);
        h.wait_mid_packet(2, 20000);
        h.core_reset_assert();
        #30.0;
        h.core_reset_release();
        h.reg_expect(ID, 32'h44505258, "ID after the core reset");
        h.apply_regs(1'b1);
        h.wait_egress_idle(500, 20000);
        expect_outputs_known("after the single resets", 1'b1);

        // Clean pass
        h.set_keyed(1'b0);
        h.phy_stop();
        h.link_cycles(40);
        h.phy_resume(0, 1'b1);
        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);
        h.expect_lines_whole(h.phy_pass, 0.0, -1, "pass after the single resets");
        h.expect_link_up();
    endtask

    // Every functional output known. The data bus has no reset, so it is
    // checked only once beats have passed. scan_out is left out, because on
    // the netlist each bit follows the last flop of its chain, a data
    // register without reset (a deskew or link FIFO entry, for example) that
    // the vectors need never write.
    task automatic expect_outputs_known(input string what, input logic with_data);
        string unknown;
        unknown = "";
        if (with_data && (^m_axis_tdata) === 1'bx) unknown = {unknown, " m_axis_tdata"};
        if ((^m_axis_tkeep) === 1'bx) unknown = {unknown, " m_axis_tkeep"};
        if ((^m_axis_tlast) === 1'bx) unknown = {unknown, " m_axis_tlast"};
        if ((^m_axis_tvalid) === 1'bx) unknown = {unknown, " m_axis_tvalid"};
        if ((^reg_ack) === 1'bx) unknown = {unknown, " reg_ack"};
        if ((^reg_rdata) === 1'bx) unknown = {unknown, " reg_rdata"};
        if (unknown != "") begin
            h.fail($sformatf("%s: unknown%s", what, unknown));
        end else begin
            h.note($sformatf("%s: every functional output known%s", what, with_data ? "" : " but m_axis_tdata"));
        end
    endtask

    // Pulse the MAC reset for eight mac_clk cycles. On the netlist
    // m_axis_tvalid falls some hundred picoseconds after the pin, through the
    // reset synchronizer and the output gate, so the netlist's pin falls
    // first, just after a mac_clk edge, and the harness asserts its own reset
    // once valid has fallen, or 2.9 ns later, before the next edge. The
    // harness then checks that valid is low, which keeps the bound of one
    // mac_clk period.
    task automatic mac_reset();
`ifdef SWITCH_NETLIST
        realtime start;
        @(posedge mac_clk);
        #0.1;
        mac_early = 1'b1;
        start = $realtime;
        fork
            begin
                wait (m_axis_tvalid === 1'b0);
                h.note($sformatf("m_axis_tvalid fell %0.3f ns after the netlist's mac_rst_n", $realtime - start));
            end
            #2.9;
        join_any
        disable fork;
        h.mac_reset_pulse(8);
        mac_early = 1'b0;
`else
        h.mac_reset_pulse(8);
`endif
    endtask

    // First line whose start the PHY has not sent yet
    function automatic int next_line_after(input int block);
        for (int l = 0; l < h.n_lines; l++) begin
            if (h.line_ok[l] && h.line_whole[l] && h.line_ls_block[l] > block) begin
                return l;
            end
        end
        return -1;
    endfunction

    initial begin
        int whole;
        int part;
        int absent;
        int line;
        #0.01;
        h.test_name = "switch";
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b0);
        h.load_case("long");
        h.reset_all();
        expect_outputs_known("after the resets", 1'b0);
        h.apply_regs(1'b1);
        watching = 1'b1;
        measure_periods("R1", 0.8889, 1.6);
        h.phy_start(0);

        // R1 to R2 in the middle of the third line
        cut_line[0] = h.valid_line(2);
        h.wait_phy_block(h.line_middle(cut_line[0]), 20000);
        switch_rate(0, 1);
        measure_periods("R2", 1.33334, 3.2);

        // Back to R1 in the middle of the third line after the resumption
        line = next_line_after(h.phy_block);
        cut_line[1] = line + 2;
        if (line < 0 || cut_line[1] >= h.n_lines) begin
            h.fail("the case has too few lines for the second switch");
        end else begin
            h.wait_phy_block(h.line_middle(cut_line[1]), 40000);
            switch_rate(1, 0);
            measure_periods("R1 again", 0.8889, 1.6);
        end
        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);

        // Lines before the first switch and after each resumption whole
        h.count_lines(0, whole, part, absent);
        for (int l = 0; l < h.n_lines; l++) begin
            if (h.line_ok[l] && h.line_whole[l] && h.emit_time[0][l] >= 0.0 && l != cut_line[0] &&
                l != cut_line[1] && h.line_outcome(0, l) != 2) begin
                h.fail($sformatf("line %0d not delivered whole", h.line_number[l]));
            end
        end
        for (int i = 0; i < 2; i++) begin
            if (h.line_outcome(0, cut_line[i]) == 2) begin
                h.fail($sformatf("line %0d was delivered whole across a switch", h.line_number[cut_line[i]]));
            end
        end
        h.expect_lines_whole(0, resume_time[0], cut_line[1], "lines after the switch to R2");
        h.expect_lines_whole(0, resume_time[1], -1, "lines after the switch to R1");
        h.expect_count(LINES_ABORTED, 2, 2, "LINES_ABORTED");
        h.expect_count(LINES_DROPPED, 0, 0, "LINES_DROPPED");
        h.expect_count(LINES_RECEIVED, whole + 2, whole + 2, "LINES_RECEIVED");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
        h.expect_link_up();

        // Summary
        for (int i = 0; i < 2; i++) begin
            h.note($sformatf("switch %0d: lanes down for %0.1f ns", i + 1, resume_time[i] - stop_time[i]));
        end
        h.note($sformatf("switches: 2, lines whole %0d, cut %0d, absent %0d", whole, part, absent));

        // Each reset alone, later
        reset_each();
        expect_outputs_known("at the end", 1'b1);

        // Pulses of the whole run
        report_pulses();
        h.summary();
        h.finish();
    end

endmodule
