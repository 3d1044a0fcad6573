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

    dprx dut (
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

    localparam logic [15:0] CLK_CTRL       = 16'h0008;
    localparam logic [15:0] LINES_RECEIVED = 16'h00A0;
    localparam logic [15:0] LINES_DROPPED  = 16'h00A4;
    localparam logic [15:0] LINES_ABORTED  = 16'h00A8;
    localparam logic [15:0] LINK_OVERFLOWS = 16'h00BC;

    // Half the faster source's period on each mux
    localparam real CORE_MIN_NS = 0.444;
    localparam real LINK_MIN_NS = 0.800;

    wire core_clk = dut.u_clocking.core_clk;
    wire link_clk = dut.u_clocking.link_clk;

    // ------------------------------------------------------------------
    // Pulse widths of the mux outputs

    realtime core_edge;
    realtime link_edge;
    real     core_min_high;
    real     core_min_low;
    real     link_min_high;
    real     link_min_low;
    real     core_max_high;
    real     link_max_high;
    int      core_edges;
    int      link_edges;
    logic    watching;

    initial begin
        core_edge = 0.0;
        link_edge = 0.0;
        core_min_high = 1.0e9;
        core_min_low = 1.0e9;
        link_min_high = 1.0e9;
        link_min_low = 1.0e9;
        core_max_high = 0.0;
        link_max_high = 0.0;
        core_edges = 0;
        link_edges = 0;
        watching = 1'b0;
    end

    // Widths are compared at 1 ps resolution, the precision of the clocks
    always @(core_clk) begin
        if (watching) begin
            real width;
            width = $realtime - core_edge;
            if (core_clk !== 1'b0 && core_clk !== 1'b1) begin
                h.fail("core_clk unknown");
            end else if (core_edges > 0) begin
                if (core_clk == 1'b0) begin
                    core_min_high = width < core_min_high ? width : core_min_high;
                    core_max_high = width > core_max_high ? width : core_max_high;
                end else begin
                    core_min_low = width < core_min_low ? width : core_min_low;
                end
                if (width < CORE_MIN_NS - 0.0005) begin
                    h.fail($sformatf("core_clk pulse of %0.3f ns ending at level %0d", width, core_clk));
                end
            end
            core_edges++;
        end
        core_edge = $realtime;
    end

    always @(link_clk) begin
        if (watching) begin
            real width;
            width = $realtime - link_edge;
            if (link_clk !== 1'b0 && link_clk !== 1'b1) begin
                h.fail("link_clk unknown");
            end else if (link_edges > 0) begin
                if (link_clk == 1'b0) begin
                    link_min_high = width < link_min_high ? width : link_min_high;
                    link_max_high = width > link_max_high ? width : link_max_high;
                end else begin
                    link_min_low = width < link_min_low ? width : link_min_low;
                end
                if (width < LINK_MIN_NS - 0.0005) begin
                    h.fail($sformatf("link_clk pulse of %0.3f ns ending at level %0d", width, link_clk));
                end
            end
            link_edges++;
        end
        link_edge = $realtime;
    end

    // Period of each mux output over a window
    task automatic measure_periods(input string what, input real core_ns, input real link_ns);
        int      core_start;
        int      link_start;
        real     core_period;
        real     link_period;
        core_start = core_edges;
        link_start = link_edges;
        #400.0;
        core_period = 800.0 / real'(core_edges - core_start);
        link_period = 800.0 / real'(link_edges - link_start);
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
        h.note($sformatf("core_clk: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns, longest high %0.3f ns",
                         core_edges, core_min_high, core_min_low, core_max_high));
        h.note($sformatf("link_clk: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns, longest high %0.3f ns",
                         link_edges, link_min_high, link_min_low, link_max_high));
        for (int i = 0; i < 2; i++) begin
            h.note($sformatf("switch %0d: lanes down for %0.1f ns", i + 1, resume_time[i] - stop_time[i]));
        end
        h.note($sformatf("switches: 2, lines whole %0d, cut %0d, absent %0d", whole, part, absent));
        h.summary();
        h.finish();
    end

endmodule
