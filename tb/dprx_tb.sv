// dprx top-level testbench

`timescale 1ns/1ps

module dprx_tb;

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
        .core_rst_n    (dut_core_rst_n),
        .link_rst_n    (dut_link_rst_n),
        .mac_rst_n     (dut_mac_rst_n),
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

    localparam logic [15:0] ID                = 16'h0000;
    localparam logic [15:0] CTRL              = 16'h0004;
    localparam logic [15:0] CLK_CTRL          = 16'h0008;
    localparam logic [15:0] SLOT_CFG          = 16'h000C;
    localparam logic [15:0] SEG_CFG           = 16'h0010;
    localparam logic [15:0] ECC_INJECT        = 16'h0014;
    localparam logic [15:0] REVISION          = 16'h0048;
    localparam logic [15:0] LINK_STATUS       = 16'h0080;
    localparam logic [15:0] ATTR_MVID         = 16'h0088;
    localparam logic [15:0] LINES_RECEIVED    = 16'h00A0;
    localparam logic [15:0] LINES_DROPPED     = 16'h00A4;
    localparam logic [15:0] LINES_ABORTED     = 16'h00A8;
    localparam logic [15:0] PACKETS_SENT      = 16'h00AC;
    localparam logic [15:0] ECC_CORRECTED     = 16'h00B0;
    localparam logic [15:0] ECC_UNCORRECTABLE = 16'h00B4;
    localparam logic [15:0] DESKEW_ERRORS     = 16'h00B8;
    localparam logic [15:0] LINK_OVERFLOWS    = 16'h00BC;
    localparam logic [15:0] COUNT_CLEAR       = 16'h00C0;

    string test;
    int    order;
    int    rw_count;
    int    ro_count;
    int    unmapped_count;

    initial begin
        rw_count = 15;
        ro_count = 18;
        unmapped_count = 9;
    end

    // Release order of the power-up that starts each run
    function automatic int start_order(input string name);
        case (name)
            "workload", "skew_ok":     return 0;
            "r2", "skew_bad":          return 1;
            "stall", "lock_loss":      return 2;
            "reset_link", "regs":      return 3;
            "reset_core", "stream":    return 4;
            "reset_mac", "reset_hold": return 5;
            "ecc", "short_line":       return 6;
            default:                   return 0;
        endcase
    endfunction

    // Tests start once the harness has set its initial values
    initial begin
        #0.01;
        test = "workload";
        void'($value$plusargs("test=%s", test));
        order = start_order(test);
        void'($value$plusargs("order=%d", order));
        h.test_name = test;
        $display("dprx_tb: test %s, power-up release order %0d", test, order);
        case (test)
            "workload":   run_workload();
            "r2":         run_r2();
            "stall":      run_stall();
            "reset_link": run_reset_link();
            "reset_core": run_reset_core();
            "reset_mac":  run_reset_mac();
            "ecc":        run_ecc();
            "skew_ok":    run_skew_ok();
            "skew_bad":   run_skew_bad();
            "lock_loss":  run_lock_loss();
            "regs":       run_regs();
            "stream":     run_stream();
            "reset_hold": run_reset_hold();
            "short_line": run_short_line();
            default:      h.fail($sformatf("unknown test %s", test));
        endcase
        h.summary();
        h.finish();
    end

    // ------------------------------------------------------------------
    // Shared steps

    // Counters after a run with no loss
    task automatic expect_clean_counts(input int lines, input int packets);
        h.expect_count(LINES_RECEIVED, lines, lines, "LINES_RECEIVED");
        h.expect_count(LINES_DROPPED, 0, 0, "LINES_DROPPED");
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
        h.expect_count(PACKETS_SENT, packets, packets, "PACKETS_SENT");
        h.expect_count(ECC_CORRECTED, 0, 0, "ECC_CORRECTED");
        h.expect_count(ECC_UNCORRECTABLE, 0, 0, "ECC_UNCORRECTABLE");
        h.expect_count(DESKEW_ERRORS, 0, 0, "DESKEW_ERRORS");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
    endtask

    // Send one pass and wait for every expected packet
    task automatic finish_ordered_pass(input int timeout_ns);
        h.wait_phy_done(timeout_ns);
        h.wait_packets(h.n_exp, timeout_ns);
        h.wait_egress_idle(300, timeout_ns);
        h.expect_all_packets(test);
    endtask

    // Retrain the PHY and send the vectors again from the start
    task automatic final_pass(input int timeout_ns);
        h.wait_egress_idle(500, timeout_ns);
        h.phy_stop();
        h.link_cycles(40);
        h.phy_resume(0, 1'b1);
        h.wait_phy_done(timeout_ns);
        h.wait_egress_idle(500, timeout_ns);
        h.expect_lines_whole(h.phy_pass, 0.0, -1, "final pass");
    endtask

    // Around an event in pass 0, at most a few lines are cut, and only lines
    // that started before it. Lines that may run under an earlier record
    // after a link reset are counted apart.
    task automatic check_event_pass(input realtime event_time, input int max_part, input string what);
        int parts;
        parts = 0;
        h.report_lines(0);
        for (int l = 0; l < h.n_lines; l++) begin
            if (h.line_ok[l] && h.line_whole[l] && h.line_outcome(0, l) == 1 && !h.line_exempt(0, l)) begin
                parts++;
                if (h.emit_time[0][l] > event_time) begin
                    h.fail($sformatf("%s: line %0d, sent after the event, was cut", what, h.line_number[l]));
                end
            end
        end
        if (parts > max_part) begin
            h.fail($sformatf("%s: %0d lines cut, at most %0d allowed", what, parts, max_part));
        end
        h.report_open_lines(what);
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_workload();
        real delivered;
        real gbps;
        h.watchdog_ns = 60000.0;
        h.bring_up("workload", 0, order);
        finish_ordered_pass(40000);
        expect_clean_counts(h.valid_lines, h.n_exp);
        h.expect_link_up();
        h.expect_attributes();
        delivered = 100.0 * real'(h.pixels_correct) / real'(h.pixels_sent_per_pass);
        gbps = 30.0 * real'(h.pixels_out) / (h.last_payload_time - h.first_payload_time);
        $display("FIGURE video_delivered_pct %0.4f", delivered);
        $display("FIGURE egress_beats_per_cycle %0.4f", h.min_beats_per_cycle);
        $display("FIGURE video_gbps %0.3f", gbps);
        if (h.min_beats_per_cycle < 1.0) begin
            h.fail("a packet left with gaps while m_axis_tready was high");
        end
    endtask

    task automatic run_r2();
        logic [31:0] data;
        realtime start;
        h.watchdog_ns = 80000.0;
        h.load_case("workload");
        h.power_up(order);
        h.apply_regs(1'b1);

        // Lock the lanes in R1, then switch the LC PLL off
        h.phy_start(0);
        h.wait_link_status(9'h0FF, 2000, "lanes locked in R1");
        h.phy_stop();
        h.stop_lclk_lc();

        // Select R2 while the old link source is dead
        h.reg_write(CLK_CTRL, 32'h3);
        start = $realtime;
        do begin
            h.reg_read(CLK_CTRL, data);
        end while (!data[8] && $realtime - start < 2000.0);
        if (!data[8]) begin
            h.fail($sformatf("CLK_CTRL reads 0x%03h, core mux not on sys_lo within 2000 ns", data[9:0]));
        end
        #100.0;
        h.reg_read(CLK_CTRL, data);
        h.note($sformatf("CLK_CTRL 0x%03h with lclk_lc stopped, before the link reset", data[9:0]));

        // Pulse the link reset, which lets the mux start lclk_ro
        h.link_reset_pulse(30.0);
        h.wait_clock_select(2'b11, 2000);
        h.reg_expect(CLK_CTRL, 32'h303, "CLK_CTRL in R2");
        h.phy_start(1);
        finish_ordered_pass(60000);
        expect_clean_counts(h.valid_lines, h.n_exp);
        h.expect_link_up();
        h.note($sformatf("R2: least beats per cycle over packets %0.4f", h.min_beats_per_cycle));
    endtask

    task automatic run_stall();
        int whole;
        int part;
        int absent;
        logic [31:0] received;
        logic [31:0] dropped;
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b0);
        h.load_case("short");
        h.power_up(order);
        h.apply_regs(1'b1);

        // Hold the MAC off over the first lines, so that the buffer fills
        h.stall_left = 1500;
        h.ready_percent = 60;
        h.stall_every = 2000;
        h.stall_min = 50;
        h.stall_max = 600;
        h.phy_start(0);
        h.wait_phy_done(60000);
        h.note("stream sent, draining with tready high");
        h.stall_every = 0;
        h.ready_percent = 100;
        h.wait_egress_idle(1000, 40000);

        h.count_lines(0, whole, part, absent);
        h.note($sformatf("lines: %0d whole, %0d cut, %0d absent, beats held for %0d cycles", whole, part, absent,
                         h.held_cycles));
        if (part != 0) begin
            h.fail("a line was delivered in part");
        end
        h.reg_read(LINES_RECEIVED, received);
        h.reg_read(LINES_DROPPED, dropped);
        h.note($sformatf("LINES_RECEIVED %0d, LINES_DROPPED %0d", received, dropped));
        if (int'(received) != whole || int'(dropped) != absent) begin
            h.fail($sformatf("counts %0d received and %0d dropped, delivered %0d whole and %0d absent", received,
                             dropped, whole, absent));
        end
        if (absent == 0) begin
            h.fail("the stall dropped no line, so the drop path went unchecked");
        end
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
        h.expect_count(PACKETS_SENT, h.packets_seen, h.packets_seen, "PACKETS_SENT");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
    endtask

    task automatic run_reset_link();
        int line;
        int aligned_block;
        real pulse_ns;
        realtime event_time;
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b0);
        pulse_ns = 30.0;
        void'($value$plusargs("link_reset_ns=%f", pulse_ns));
        h.bring_up("short", 0, order);
        line = h.valid_line(1);
        h.wait_phy_block(h.line_middle(line), 20000);
        h.note($sformatf("link reset of %0.1f ns in line %0d", pulse_ns, h.line_number[line]));
        event_time = $realtime;
        h.open_records(h.phy_block);
        h.link_reset_pulse(pulse_ns);

        // Find the records that the link can have missed. The link aligned
        // at some point between the last two reads, so a record sent within
        // that polling interval is taken as possibly missed.
        h.wait_realigned(10.0, 12000, aligned_block);
        h.settle_records(aligned_block);

        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);
        if (h.line_outcome(0, line) == 2) begin
            h.fail($sformatf("line %0d was delivered whole across the link reset", h.line_number[line]));
        end
        check_event_pass(event_time, 1, "link reset");
        h.expect_count(LINES_ABORTED, 1, 1 + h.open_loose_lines, "LINES_ABORTED");
        final_pass(40000);
        h.expect_count(LINES_ABORTED, 1, 1 + h.open_loose_lines, "LINES_ABORTED");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
        h.expect_link_up();

        // In test mode the link domain follows its pin on scan_clk. It stays
        // in reset while the pin is low, whatever phy_lock does, and its
        // lanes lock once the pin rises.
        h.enter_test_mode();
        h.core_reset_release();
        h.mac_rst_n = 1'b1;
        h.phy_start(2);
        h.link_cycles(50);
        h.reg_expect(LINK_STATUS, 32'h0, "LINK_STATUS in test mode with link_rst_n low");
        h.link_rst_n = 1'b1;
        h.note("link_rst_n released in test mode");
        h.wait_link_status(9'h0FF, 12000, "test mode, lanes on scan_clk");
    endtask

    task automatic run_reset_core();
        int base;
        logic [31:0] data;
        realtime event_time;
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b0);
        h.bring_up("short", 0, order);
        h.wait_packets(2, 20000);
        h.wait_mid_packet(2, 20000);
        h.note("core reset in mid-packet");
        event_time = $realtime;
        h.core_reset_assert();
        #30.0;

        // A request that rises in the first cycle after the reset
        h.core_reset_release();
        h.reg_expect(ID, 32'h44505258, "first access after the core reset");
        h.reg_expect(CTRL, 32'h0, "CTRL after the core reset");
        h.reg_expect(CLK_CTRL, 32'h0, "CLK_CTRL after the core reset");
        h.reg_expect(SEG_CFG, 32'd20, "SEG_CFG after the core reset");
        h.reg_expect(PACKETS_SENT, 32'h0, "PACKETS_SENT after the core reset");
        if (h.partial_packets != 0) begin
            h.fail("a packet was cut by the core reset");
        end
        h.apply_regs(1'b1);
        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);
        check_event_pass(event_time, 1, "core reset");
        final_pass(40000);
        base = h.packets_base;
        h.reg_read(PACKETS_SENT, data);
        if (int'(data) != h.packets_seen - base) begin
            h.fail($sformatf("PACKETS_SENT %0d, %0d packets seen since the reset", data, h.packets_seen - base));
        end
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
        h.expect_link_up();
    endtask

    task automatic run_reset_mac();
        realtime release_time;
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b1);
        h.bring_up("short", 0, order);
        h.wait_packets(2, 20000);
        h.wait_mid_packet(2, 20000);

        // Hold the beat until the PHY has sent the next line, so that the
        // egress FIFO fills and complete segments wait in the line buffer
        h.stall_left = 100000;
        h.wait_phy_block(h.line_end_block[h.valid_line(1)], 20000);
        h.stall_left = 0;
        h.note($sformatf("MAC reset in mid-packet, after the beat was held for %0d cycles", h.held_cycles));
        h.mac_reset_pulse(8);
        release_time = $realtime;
        if (h.partial_packets != 1) begin
            h.fail("the packet in progress was not cut by the MAC reset");
        end
        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);
        h.report_lines(0);
        h.expect_lines_whole(0, release_time, -1, "lines sent after the MAC reset");
        final_pass(40000);
        h.expect_count(LINES_DROPPED, 0, 0, "LINES_DROPPED");
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
        h.expect_count(LINES_RECEIVED, 2 * h.valid_lines, 2 * h.valid_lines, "LINES_RECEIVED");
    endtask

    // Injection for the nth line: double errors on three lines, single errors
    // elsewhere at bits 73n mod 128, which covers every check bit
    function automatic logic [31:0] ecc_plan(input int nth, input int line);
        int words;
        int bit_index;
        int word;
        logic double_error;
        words = h.line_width[line] / 4;
        word = (5 * nth + 3) % words;
        bit_index = (73 * nth) % 128;
        double_error = 1'b0;
        if (nth == 1) begin
            word = words - 1;
            bit_index = 127;
            double_error = 1'b1;
        end else if (nth == 40 || nth == 70) begin
            bit_index = nth == 40 ? 60 : 119;
            double_error = 1'b1;
        end
        return {1'b1, 6'h0, double_error, 1'b0, 7'(bit_index), 5'h0, 11'(word)};
    endfunction

    // Expected data of a double error, whose data bits arrive inverted
    function automatic logic [127:0] ecc_flip(input logic [31:0] plan);
        logic [127:0] flip;
        flip = 128'h0;
        flip[plan[22:16]] = 1'b1;
        if (plan[24]) begin
            flip[(int'(plan[22:16]) + 1) % 128] = 1'b1;
        end
        return flip;
    endfunction

    task automatic run_ecc();
        int lines [$];
        int singles;
        int doubles;
        int margin;
        logic [31:0] plan;
        logic [31:0] data;
        realtime start;
        h.watchdog_ns = 60000.0;
        h.load_case("short");
        h.power_up(order);
        h.apply_regs(1'b1);
        for (int l = 0; l < h.n_lines; l++) begin
            if (h.line_ok[l] && h.line_whole[l]) begin
                lines.push_back(l);
            end
        end
        singles = 0;
        doubles = 0;
        margin = h.n_blocks;

        // A replaced arming must not fire
        h.reg_write(ECC_INJECT, 32'h8100_0000 | (32'd5 << 16));
        plan = ecc_plan(0, lines[0]);
        h.reg_write(ECC_INJECT, plan);
        h.reg_expect(ECC_INJECT, plan, "ECC_INJECT armed");
        h.phy_start(0);

        // Arm the next line once the injection into this one has happened. The
        // write must end before the PHY sends the next line start.
        for (int n = 0; n < lines.size(); n++) begin
            if (plan[24]) begin
                h.corrupt_expected(lines[n], int'(plan[10:0]), ecc_flip(plan));
                doubles++;
            end else begin
                singles++;
            end
            h.wait_phy_block(h.line_ls_block[lines[n]], 20000);
            start = $realtime;
            do begin
                h.reg_read(ECC_INJECT, data);
            end while (data[31] && $realtime - start < 2000.0);
            if (data[31]) begin
                h.fail($sformatf("ECC_INJECT.ARM still set 2 us after line %0d started", h.line_number[lines[n]]));
            end
            if (n + 1 < lines.size()) begin
                plan = ecc_plan(n + 1, lines[n + 1]);
                h.reg_write(ECC_INJECT, plan);
                if (h.line_ls_block[lines[n + 1]] - h.phy_block < margin) begin
                    margin = h.line_ls_block[lines[n + 1]] - h.phy_block;
                end
            end
        end
        h.note($sformatf("%0d single and %0d double errors injected, one per line", singles, doubles));
        if (margin <= 0) begin
            h.fail("an injection was armed after the PHY had sent the start of its line");
        end else begin
            h.note($sformatf("each arming ended at least %0d blocks before the PHY sent its line start", margin));
        end
        finish_ordered_pass(40000);
        h.reg_read(ECC_INJECT, data);
        if (data[31]) begin
            h.fail("ECC_INJECT.ARM still set after the last injection");
        end
        h.expect_count(ECC_CORRECTED, singles, singles, "ECC_CORRECTED");
        h.expect_count(ECC_UNCORRECTABLE, doubles, doubles, "ECC_UNCORRECTABLE");
        h.expect_count(LINES_RECEIVED, h.valid_lines, h.valid_lines, "LINES_RECEIVED");
    endtask

    task automatic run_skew_ok();
        h.watchdog_ns = 60000.0;
        h.load_case("short");
        h.set_skew(1320);
        h.power_up(order);
        h.apply_regs(1'b1);
        h.phy_start(0);
        finish_ordered_pass(40000);
        expect_clean_counts(h.valid_lines, h.n_exp);
        h.expect_link_up();
        h.expect_partial_entries();
    endtask

    task automatic run_skew_bad();
        logic [31:0] status;
        h.watchdog_ns = 60000.0;
        h.load_case("short");
        h.set_skew(1584);
        h.power_up(order);
        h.apply_regs(1'b1);
        h.phy_start(0);
        h.wait_phy_block(h.line_middle(h.valid_line(2)), 20000);
        h.reg_read(LINK_STATUS, status);
        if (status[8:0] != 9'h0FF) begin
            h.fail($sformatf("LINK_STATUS 0x%03h in mid-stream, expected 0x0FF (locked lanes, not aligned)",
                             status[8:0]));
        end
        h.wait_phy_done(40000);
        #2000.0;
        if (h.packets_seen != 0) begin
            h.fail($sformatf("%0d packets left a link with 12 blocks of skew", h.packets_seen));
        end
        h.expect_count(DESKEW_ERRORS, 1, h.aligns_sent, "DESKEW_ERRORS");
        h.expect_count(LINES_RECEIVED, 0, 0, "LINES_RECEIVED");
        h.reg_read(LINK_STATUS, status);
        if (status[8:0] != 9'h0FF) begin
            h.fail($sformatf("LINK_STATUS 0x%03h, expected 0x0FF (locked lanes, not aligned)", status[8:0]));
        end
    endtask

    task automatic run_lock_loss();
        int line;
        int whole;
        int part;
        int absent;
        logic [31:0] aborted;
        realtime loss_time;
        realtime resume_time;
        h.watchdog_ns = 80000.0;
        h.set_keyed(1'b0);

        // Skew the lanes by five blocks, so that the deskew FIFOs hold blocks
        // when lock is lost
        h.load_case("short");
        h.set_skew(660);
        h.power_up(order);
        h.apply_regs(1'b1);
        h.phy_start(0);
        line = h.valid_line(1);
        h.wait_phy_block(h.line_middle(line), 20000);
        h.note($sformatf("phy_lock[2] dropped in line %0d", h.line_number[line]));
        h.phy_lock_value = 4'b1011;
        loss_time = $realtime;
        h.link_cycles(30);
        h.phy_stop();
        h.link_cycles(30);

        // The loss itself aborts the line, long before the next line start
        do begin
            h.reg_read(LINES_ABORTED, aborted);
        end while (aborted == 0 && $realtime - loss_time < 500.0);
        if (aborted != 1) begin
            h.fail($sformatf("LINES_ABORTED %0d 500 ns after the loss of lock, expected 1", aborted));
        end else begin
            h.note($sformatf("line aborted and counted %0.1f ns after the loss of lock", $realtime - loss_time));
        end
        resume_time = $realtime;
        h.phy_resume(0, 1'b0);
        h.wait_phy_done(40000);
        h.wait_egress_idle(500, 20000);
        if (h.line_outcome(0, line) == 2) begin
            h.fail($sformatf("line %0d was delivered whole across the loss of lock", h.line_number[line]));
        end
        for (int l = 0; l < h.n_lines; l++) begin
            if (h.line_ok[l] && h.line_whole[l] && l < line && h.line_outcome(0, l) != 2) begin
                h.fail($sformatf("line %0d before the loss of lock not delivered whole", h.line_number[l]));
            end
        end
        h.expect_lines_whole(0, resume_time, -1, "lines after the retrain");
        h.count_lines(0, whole, part, absent);
        if (part > 1 || whole + part + absent != h.valid_lines) begin
            h.fail($sformatf("%0d lines cut and %0d absent", part, absent));
        end
        h.expect_count(LINES_ABORTED, 1, 1, "LINES_ABORTED");
        h.expect_count(LINES_RECEIVED, whole + 1, whole + 1, "LINES_RECEIVED");
        h.expect_count(DESKEW_ERRORS, 0, 0, "DESKEW_ERRORS");
        h.expect_link_up();
    endtask

    // Built MTPs ahead of the short case: a record in a narrow slot range,
    // lines under no record or an invalid HWIDTH, and lost alignments. The
    // time count steps once a microsecond, so that most lines see it still
    // and their time stamps are checked to within two counts.
    task automatic run_stream();
        logic [15:0] widths [0:3];
        logic [7:0]  narrow [0:19];
        logic [31:0] slot_cfg;
        logic [31:0] data;
        int          gap;
        realtime     start;
        h.watchdog_ns = 60000.0;
        h.time_step_ns = 1000.0;
        h.load_case("short");
        h.power_up(order);
        h.apply_regs(1'b1);
        slot_cfg = h.file_reg(SLOT_CFG, 32'h3F01);

        // A line under no record, then a record, in slots 13 to 17, which
        // lie in one group of each block set
        h.build_reset();
        h.built_slot_cfg = 32'h110D;
        h.build_line(900, 2);
        h.build_record(16'd640);
        narrow = h.record_sent;
        gap = h.n_built;
        h.build_idle(96);
        h.built_slot_cfg = slot_cfg;

        // Lines under HWIDTH 0, 7684, 30 and 25
        widths = '{16'd0, 16'd7684, 16'd30, 16'd25};
        for (int i = 0; i < 4; i++) begin
            h.build_record(widths[i]);
            h.build_line(901 + i, 2);
        end

        // Alignment lost 260 times, by an ALIGN on lanes 0 to 2 alone
        for (int i = 0; i < 260; i++) begin
            h.build_block(4'b1111);
            h.build_idle(1);
            h.build_block(4'b0111);
            h.build_idle(2);
        end

        // Check the narrow record in the idle gap, then restore the slots
        h.reg_write(SLOT_CFG, 32'h110D);
        h.note($sformatf("%0d blocks built, record in slots 13 to 17 first", h.n_built));
        h.phy_resume(0, 1'b1, 1'b1);
        h.wait_built_block(gap + 8, 20000);
        start = $realtime;
        do begin
            h.reg_read(ATTR_MVID, data);
        end while (data[23:0] != {narrow[0], narrow[1], narrow[2]} && $realtime - start < 300.0);
        h.expect_record(narrow, "record in slots 13 to 17:");
        h.reg_write(SLOT_CFG, slot_cfg);
        if (h.built_block >= gap + 96) begin
            h.fail("SLOT_CFG restored after the idle gap had passed");
        end else begin
            h.note($sformatf("record in slots 13 to 17 checked, SLOT_CFG restored %0d blocks into the gap",
                             h.built_block - gap));
        end

        finish_ordered_pass(40000);
        h.expect_count(LINES_DROPPED, 5, 5, "LINES_DROPPED");
        h.expect_count(DESKEW_ERRORS, 260, 260, "DESKEW_ERRORS");
        h.expect_count(LINES_RECEIVED, h.valid_lines, h.valid_lines, "LINES_RECEIVED");
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
        h.expect_count(PACKETS_SENT, h.n_exp, h.n_exp, "PACKETS_SENT");
        h.expect_count(LINK_OVERFLOWS, 0, 0, "LINK_OVERFLOWS");
        h.expect_link_up();
        h.expect_attributes();
    endtask

    task automatic run_regs();
        logic [15:0] rw [0:14];
        logic [15:0] ro [0:17];
        logic [15:0] unmapped [0:8];
        h.watchdog_ns = 60000.0;
        h.load_case("short");
        h.power_up(order);
        rw = '{16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014, 16'h0020, 16'h0024, 16'h0028, 16'h002C,
               16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044};
        ro = '{16'h0000, 16'h0048, 16'h0080, 16'h0084, 16'h0088, 16'h008C, 16'h0090, 16'h0094, 16'h0098,
               16'h00A0, 16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0};
        unmapped = '{16'h0018, 16'h001C, 16'h004C, 16'h007C, 16'h009C, 16'h00C4, 16'h0100, 16'h1000, 16'hFFFC};

        // Reset values
        h.note("reset values");
        for (int i = 0; i < rw_count; i++) begin
            h.reg_expect(rw[i], h.reset_value(rw[i]), "reset value");
        end
        for (int i = 0; i < ro_count; i++) begin
            h.reg_expect(ro[i], h.reset_value(ro[i]), "reset value");
        end

        // Release number against the setting, then a write of its complement
        h.note($sformatf("REVISION, release setting 0x%08h", h.revision_value));
        h.reg_expect(REVISION, h.revision_value, "REVISION");
        h.reg_write(REVISION, ~h.revision_value);
        h.reg_expect(REVISION, h.revision_value, "REVISION after a write of its complement");

        // Read and write fields
        h.note("RW fields");
        for (int i = 0; i < rw_count; i++) begin
            logic [31:0] ones;
            ones = 32'hFFFF_FFFF;
            if (rw[i] == CLK_CTRL) begin
                continue;
            end
            if (rw[i] == ECC_INJECT) begin
                ones = 32'h7FFF_FFFF;
            end
            h.reg_write(rw[i], ones);
            h.reg_expect(rw[i], rw[i] == SEG_CFG ? 32'd20 : ones & h.write_mask(rw[i]), "all ones written");
            h.reg_write(rw[i], 32'h0);
            h.reg_expect(rw[i], rw[i] == SEG_CFG ? 32'd20 : 32'h0, "zero written");
            h.reg_write(rw[i], h.reset_value(rw[i]));
        end

        // Rate selection and its status bits
        h.reg_write(CLK_CTRL, 32'hFFFF_FFFF);
        h.wait_clock_select(2'b11, 2000);
        h.reg_expect(CLK_CTRL, 32'h303, "CLK_CTRL in R2");
        h.reg_write(CLK_CTRL, 32'h0);
        h.wait_clock_select(2'b00, 2000);
        h.reg_expect(CLK_CTRL, 32'h0, "CLK_CTRL back in R1");

        // Segment size clamp
        h.note("SEG_CFG clamp");
        h.reg_write(SEG_CFG, 32'd1);
        h.reg_expect(SEG_CFG, 32'd1, "SEG_CFG 1");
        h.reg_write(SEG_CFG, 32'd21);
        h.reg_expect(SEG_CFG, 32'd20, "SEG_CFG 21");
        h.reg_write(SEG_CFG, 32'd31);
        h.reg_expect(SEG_CFG, 32'd20, "SEG_CFG 31");
        h.reg_write(SEG_CFG, 32'h25);
        h.reg_expect(SEG_CFG, 32'd5, "SEG_CFG 0x25");
        h.reg_write(SEG_CFG, 32'd0);
        h.reg_expect(SEG_CFG, 32'd20, "SEG_CFG 0");
        h.reg_write(SEG_CFG, 32'd20);

        // Read-only and unmapped addresses ignore writes
        h.note("RO and unmapped addresses");
        for (int i = 0; i < ro_count; i++) begin
            h.reg_write(ro[i], 32'hFFFF_FFFF);
            h.reg_expect(ro[i], h.reset_value(ro[i]), "RO after a write");
        end
        for (int i = 0; i < unmapped_count; i++) begin
            h.reg_write(unmapped[i], 32'hFFFF_FFFF);
            h.reg_expect(unmapped[i], 32'h0, "unmapped address");
        end

        // An arming replaced by a write of 0 never fires
        h.reg_write(ECC_INJECT, 32'h8000_0003);
        h.reg_expect(ECC_INJECT, 32'h8000_0003, "ECC_INJECT armed");
        h.reg_write(ECC_INJECT, 32'h0);

        // Traffic with the short case
        h.note("traffic");
        h.apply_regs(1'b1);
        h.phy_start(0);
        finish_ordered_pass(40000);
        expect_clean_counts(h.valid_lines, h.n_exp);
        h.expect_link_up();
        h.expect_attributes();
        h.expect_partial_entries();

        // Counts ignore writes, and COUNT_CLEAR clears them
        h.note("COUNT_CLEAR");
        h.reg_write(LINES_RECEIVED, 32'h0);
        h.reg_expect(LINES_RECEIVED, h.valid_lines, "LINES_RECEIVED after a write");
        h.reg_write(COUNT_CLEAR, 32'h1);
        for (int a = 32'h00A0; a <= 32'h00C0; a += 4) begin
            h.reg_expect(16'(a), 32'h0, "count after COUNT_CLEAR");
        end
        h.reg_expect(LINK_STATUS, 32'h1FF, "LINK_STATUS after COUNT_CLEAR");

        // Requests that meet a core reset
        h.note("requests across a core reset");
        h.held_request_across_core_reset();
        h.reg_expect(ID, 32'h44505258, "ID after the core reset");
        h.reg_expect(CTRL, 32'h0, "CTRL after the core reset");
        h.reg_expect(SLOT_CFG, 32'h3F01, "SLOT_CFG after the core reset");
        h.wait_link_status(9'h1FF, 1000, "after the core reset");
    endtask

    // A core reset held while complete packets wait in the egress FIFO. The
    // MAC side may finish only the packets that it had started before the
    // reset, at most two, and must discard the others.
    task automatic run_reset_hold();
        int lengths [0:4];
        int finished [0:4];
        string text;
        h.watchdog_ns = 150000.0;
        h.error_limit = 40;
        h.set_keyed(1'b1);
        h.load_case("workload");
        h.power_up(order);
        h.apply_regs(1'b1);
        lengths = '{300, 450, 600, h.random_range(300, 600), 30};
        for (int round = 0; round < 5; round++) begin
            hold_round(round, lengths[round], 300 + 2 * round, finished[round]);
        end
        text = "";
        for (int round = 0; round < 5; round++) begin
            text = {text, $sformatf(" %0d ns: %0d,", lengths[round], finished[round])};
        end
        h.note($sformatf("packets finished after the core reset was asserted, by reset length:%s at most 2 allowed",
                         text.substr(0, text.len() - 2)));
    endtask

    task automatic hold_round(input int round, input int length_ns, input int number, output int finished);
        int          line;
        int          base;
        int          during;
        int          after;
        int          held;
        logic        valid;
        logic [31:0] issued;
        logic [31:0] earlier;

        // Hold tready low and send one line of 7,680 pixels
        h.reg_read(PACKETS_SENT, earlier);
        base = h.packets_seen;
        held = h.held_cycles;
        h.stall_left = 1000000000;
        h.build_reset();
        h.build_record(16'd7680);
        h.build_expected_line(number);
        line = h.n_lines - 1;
        h.build_empty(4);
        if (round == 0) begin
            h.phy_resume(0, 1'b1, 1'b1, 1'b0);
        end else begin
            h.phy_stop();
            h.link_cycles(40);
            h.phy_resume(0, 1'b0, 1'b1, 1'b0);
        end
        h.wait_phy_done(20000);
        #1000.0;

        // Three packets of 21 beats fill 63 of the 64 egress FIFO entries
        h.reg_read(PACKETS_SENT, issued);
        h.note($sformatf("round %0d: line %0d sent, tready low, %0d packets issued, %0d left, beat held %0d cycles",
                         round, number, issued - earlier, h.packets_seen - base, h.held_cycles - held));
        if (int'(issued - earlier) < 3 || h.packets_seen != base) begin
            h.fail($sformatf("round %0d: %0d packets issued and %0d left before the reset, 3 and 0 expected", round,
                             issued - earlier, h.packets_seen - base));
        end

        // Raise tready and assert the core reset in the same mac_clk cycle
        @(posedge mac_clk);
        h.stall_left = 0;
        #0.1;
        valid = m_axis_tvalid;
        base = h.packets_seen;
        h.core_reset_assert();
        #(length_ns);
        h.core_reset_release();
        during = h.packets_seen - base;
        h.wait_egress_idle(500, 20000);
        after = h.packets_seen - base - during;
        finished = during + after;
        h.note($sformatf("round %0d: core reset of %0d ns, tvalid %b at it, %0d packets finished in it and %0d after",
                         round, length_ns, valid, during, after));
        if (finished > 2) begin
            h.fail($sformatf("round %0d: %0d packets finished after a core reset of %0d ns, at most 2 allowed", round,
                             finished, length_ns));
        end
        if (valid && finished == 0) begin
            h.fail($sformatf("round %0d: the packet that was valid at the core reset never finished", round));
        end

        // Write the registers again and send the next line with tready high.
        // Packets that left during the reset carry the old numbers, so the
        // numbering is checked from 0 again on this line.
        h.id_restart = 1'b1;
        h.last_id = -1;
        h.apply_regs(1'b1);
        h.build_reset();
        h.build_record(16'd7680);
        h.build_expected_line(number + 1);
        h.build_empty(4);
        h.phy_stop();
        h.link_cycles(40);
        h.phy_resume(0, 1'b0, 1'b1, 1'b0);
        h.wait_phy_done(20000);
        h.wait_egress_idle(500, 20000);
        if (h.line_outcome(0, line + 1) != 2) begin
            h.fail($sformatf("round %0d: line %0d after the core reset not delivered whole (%s)", round, number + 1,
                             h.outcome_name(h.line_outcome(0, line + 1))));
        end else begin
            h.note($sformatf("round %0d: line %0d after the core reset delivered whole", round, number + 1));
        end
        h.expect_count(PACKETS_SENT, 24, 24, "PACKETS_SENT");
        h.expect_count(LINES_RECEIVED, 1, 1, "LINES_RECEIVED");
        h.expect_count(LINES_DROPPED, 0, 0, "LINES_DROPPED");
        h.expect_count(LINES_ABORTED, 0, 0, "LINES_ABORTED");
    endtask

    // Lines cut after a few stream bytes, by the next line start or by a
    // fall of phy_lock[0], must be received and aborted like any other
    task automatic run_short_line();
        int cuts [0:16];
        int missed;
        int miss;
        h.watchdog_ns = 150000.0;
        h.error_limit = 40;
        h.set_keyed(1'b0);
        h.load_case("workload");
        h.power_up(order);
        h.apply_regs(1'b1);

        // Align the link with a whole line of 512 pixels
        h.build_reset();
        h.build_record(16'd512);
        h.build_expected_line(600);
        h.build_empty(4);
        h.phy_resume(0, 1'b1, 1'b1, 1'b0);
        h.wait_phy_done(20000);
        h.wait_egress_idle(300, 20000);
        if (h.line_outcome(0, h.n_lines - 1) != 2) begin
            h.fail("line 600 before the cut lines not delivered whole");
        end
        h.expect_count(LINES_RECEIVED, 1, 1, "LINES_RECEIVED");

        // Cut by the next line start
        cuts = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 30, 252};
        missed = 0;
        for (int i = 0; i < 17; i++) begin
            short_case(i, cuts[i], 1'b0, miss);
            missed += miss;
        end

        // Cut by a fall of phy_lock[0]
        short_case(17, 5, 1'b1, miss);
        missed += miss;
        short_case(18, 30, 1'b1, miss);
        missed += miss;
        h.note($sformatf("cut lines counted wrongly in %0d of 19 cases", missed));
    endtask

    // One cut line and a whole line after it, with the counts read before
    // and after
    task automatic short_case(input int index, input int bytes, input logic lock_fall, output int miss);
        int          line;
        int          stray;
        int          received;
        int          aborted;
        int          dropped;
        int          gap_end;
        string       how;
        logic [31:0] data;
        logic [31:0] counts [0:2];
        realtime     fall;

        h.reg_read(LINES_RECEIVED, counts[0]);
        h.reg_read(LINES_ABORTED, counts[1]);
        h.reg_read(LINES_DROPPED, counts[2]);
        stray = h.stray_packets;
        h.build_reset();
        h.build_record(16'd512);
        h.build_line_start(100 + index, bytes);

        if (!lock_fall) begin
            // Cut line, then the next line start at once
            how = $sformatf("%0d bytes, then a line start", bytes);
            h.build_expected_line(601 + index);
            line = h.n_lines - 1;
            h.build_empty(4);
            h.phy_stop();
            h.link_cycles(40);
            h.phy_resume(0, 1'b0, 1'b1, 1'b0);
        end else begin
            // Cut line, then empty MTPs for about 300 ns, and phy_lock[0]
            // low for 20 ns while they still come
            how = $sformatf("%0d bytes, then phy_lock[0] low", bytes);
            h.build_empty(12);
            gap_end = h.n_built;
            h.build_empty(16);
            h.phy_stop();
            h.link_cycles(40);
            h.phy_resume(0, 1'b0, 1'b1, 1'b0);
            h.wait_built_block(gap_end, 20000);
            h.phy_lock_value = 4'b1110;
            fall = $realtime;
            #20.0;
            h.phy_lock_value = 4'hF;
            do begin
                h.reg_read(LINES_ABORTED, data);
            end while (data == counts[1] && $realtime - fall < 500.0);
            if (data == counts[1]) begin
                h.note($sformatf("case %0d: LINES_ABORTED still %0d, %0.1f ns after phy_lock[0] fell", index, data,
                                 $realtime - fall));
            end else begin
                h.note($sformatf("case %0d: LINES_ABORTED %0d, %0.1f ns after phy_lock[0] fell", index, data,
                                 $realtime - fall));
            end

            // Retrain and send the next line
            h.wait_phy_done(20000);
            h.build_reset();
            h.build_record(16'd512);
            h.build_expected_line(601 + index);
            line = h.n_lines - 1;
            h.build_empty(4);
            h.phy_stop();
            h.link_cycles(40);
            h.phy_resume(0, 1'b0, 1'b1, 1'b0);
        end
        h.wait_phy_done(20000);
        h.wait_egress_idle(300, 20000);

        // Counts, the cut line's packets and the next line
        h.reg_read(LINES_RECEIVED, data);
        received = int'(data - counts[0]);
        h.reg_read(LINES_ABORTED, data);
        aborted = int'(data - counts[1]);
        h.reg_read(LINES_DROPPED, data);
        dropped = int'(data - counts[2]);
        stray = h.stray_packets - stray;
        h.note($sformatf("case %0d, %s: LINES_RECEIVED +%0d, LINES_ABORTED +%0d, LINES_DROPPED +%0d", index, how,
                         received, aborted, dropped));
        h.note($sformatf("case %0d: %0d packets of no expected line, line %0d %s", index, stray, h.line_number[line],
                         h.outcome_name(h.line_outcome(0, line))));

        // No cut line here holds a whole segment of 80 words, so none of its
        // packets can have been issued before the abort
        if (stray != 0) begin
            h.fail($sformatf("case %0d, %s: %0d packets of no expected line, such as the cut line", index, how,
                             stray));
        end
        if (h.line_outcome(0, line) != 2) begin
            h.fail($sformatf("case %0d, %s: line %0d after the cut line not delivered whole", index, how,
                             h.line_number[line]));
        end
        miss = 0;
        if (received != 2 || aborted != 1 || dropped != 0) begin
            h.fail($sformatf("case %0d, %s: counts +%0d received, +%0d aborted, +%0d dropped, expected +2, +1, +0",
                             index, how, received, aborted, dropped));
            miss = 1;
        end
    endtask

endmodule
