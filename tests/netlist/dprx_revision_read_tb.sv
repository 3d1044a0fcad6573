// REVISION register read on the final netlist

`timescale 1ns/1ps

module dprx_revision_read_tb;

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
    wire         dut_sys_hi, dut_sys_lo, dut_lclk_lc, dut_lclk_ro, dut_mac_clk;

    logic        port_req;
    logic        port_we;
    logic [15:0] port_addr;
    logic [31:0] port_wdata;

    // The lanes stay quiet and time_gray stands still. The test needs no
    // link, and the harness's lane noise and time count would only add
    // timing check violations at the lane flops and the time synchronizer.
    dprx dut (
        .*,
        .phy_data   (128'h0),
        .phy_lock   (4'h0),
        .time_gray  (32'h0),
        .sys_hi     (dut_sys_hi),
        .sys_lo     (dut_sys_lo),
        .lclk_lc    (dut_lclk_lc),
        .lclk_ro    (dut_lclk_ro),
        .mac_clk    (dut_mac_clk),
        .scan_clk   (1'b0),
        .core_rst_n (dut_core_rst_n),
        .link_rst_n (dut_link_rst_n),
        .mac_rst_n  (dut_mac_rst_n),
        .reg_req    (port_req),
        .reg_we     (port_we),
        .reg_addr   (port_addr),
        .reg_wdata  (port_wdata)
    );

    dprx_tb_harness h (.*);

    // Hold the resets low from time 0 and start each clock on a falling
    // edge, as the netlist switch test does, but only once SETTLE_NS have
    // passed. Every net of the netlist starts unknown, and at SS its logic
    // takes some 1.3 ns to settle from the resets and the tied inputs, so an
    // earlier first edge would meet data still changing and fail setup.
    localparam real SETTLE_NS = 5.0;

    logic       powered;
    logic       settled;
    logic [4:0] clock_on;
    wire  [4:0] clock_in = {mac_clk, lclk_ro, lclk_lc, sys_lo, sys_hi};

    initial begin
        powered = 1'b0;
        wait (core_rst_n === 1'b0 && link_rst_n === 1'b0 && mac_rst_n === 1'b0);
        powered = 1'b1;
    end

    initial begin
        settled = 1'b0;
        clock_on = '0;
        #(SETTLE_NS);
        settled = 1'b1;
    end

    for (genvar i = 0; i < 5; i++) begin : g_clock_start
        always @(negedge clock_in[i]) begin
            clock_on[i] <= powered & settled;
        end
    end

    assign {dut_mac_clk, dut_lclk_ro, dut_lclk_lc, dut_sys_lo, dut_sys_hi} = clock_in & clock_on;
    assign dut_core_rst_n = core_rst_n & powered;
    assign dut_link_rst_n = link_rst_n & powered;
    assign dut_mac_rst_n = mac_rst_n & powered;

    localparam logic [15:0] ID        = 16'h0000;
    localparam logic [15:0] RTP_SSRC  = 16'h0044;
    localparam logic [15:0] REVISION  = 16'h0048;
    localparam logic [31:0] ID_VALUE  = 32'h44505258;
    localparam logic [31:0] PATTERN   = 32'hA5C3_5A3C;
    localparam int          ACK_LIMIT = 64;

    // ------------------------------------------------------------------
    // Register port

    // Every change of the request is made at a falling edge of sys_hi, half
    // a core cycle away from the edges that the request synchronizer
    // samples, so that its first flop meets setup and hold at both corners
    // and the run can be held to no timing check violation.
    int checks;
    int failures;

    initial begin
        port_req = 1'b0;
        port_we = 1'b0;
        port_addr = 16'h0;
        port_wdata = 32'h0;
        checks = 0;
        failures = 0;
    end

    function automatic string name_of(input logic [15:0] addr);
        case (addr)
            ID:       return "ID";
            RTP_SSRC: return "RTP_SSRC";
            REVISION: return "REVISION";
            default:  return $sformatf("0x%04h", addr);
        endcase
    endfunction

    // Count a check, and give the expectation only when it fails
    task automatic check(input logic good, input string message, input string expectation = "");
        checks++;
        if (good) begin
            h.note(message);
        end else begin
            failures++;
            h.fail({message, expectation});
        end
    endtask

    // One four-phase access, counted in sys_hi cycles
    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic acked);
        int cycles;
        string what;
        what = $sformatf("%s of %s (0x%04h)", write ? "write" : "read", name_of(addr), addr);

        // Raise the request with the access already set
        @(negedge sys_hi);
        port_we = write;
        port_addr = addr;
        port_wdata = wdata;
        port_req = 1'b1;

        // Wait for the acknowledge and take the read data
        cycles = 0;
        while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
            @(negedge sys_hi);
            cycles++;
        end
        acked = reg_ack === 1'b1;
        rdata = reg_rdata;
        if (!acked) begin
            check(1'b0, $sformatf("%s: no reg_ack within %0d sys_hi cycles", what, ACK_LIMIT));
            port_req = 1'b0;
            return;
        end

        // Drop the request and hold the data to the end of the acknowledge
        @(negedge sys_hi);
        port_req = 1'b0;
        cycles = 0;
        while (reg_ack !== 1'b0 && cycles < ACK_LIMIT) begin
            if (reg_rdata !== rdata) begin
                check(1'b0, $sformatf("%s: reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", what,
                                      rdata, reg_rdata));
                rdata = reg_rdata;
            end
            @(negedge sys_hi);
            cycles++;
        end
        if (reg_ack !== 1'b0) begin
            check(1'b0, $sformatf("%s: reg_ack still high %0d sys_hi cycles after reg_req fell", what, ACK_LIMIT));
        end
    endtask

    task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string when);
        logic [31:0] data;
        logic        acked;
        access(1'b0, addr, 32'h0, data, acked);
        if (acked) begin
            check(data === expected, $sformatf("%s%s reads 0x%08h", name_of(addr), when, data),
                  $sformatf(", expected 0x%08h", expected));
        end
    endtask

    // A write is acknowledged with reg_rdata at 0
    task automatic write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        logic        acked;
        access(1'b1, addr, data, rdata, acked);
        if (acked) begin
            check(rdata === 32'h0, $sformatf("write of 0x%08h to %s acknowledged, reg_rdata 0x%08h", data,
                                             name_of(addr), rdata), ", expected 0");
        end
    endtask

    // ------------------------------------------------------------------
    // Sequence

    initial begin
        #0.01;
        h.test_name = "revision_read";
        h.watchdog_ns = 3000.0;

        // Power up as the integration notes give it, the resets held for 32
        // mac_clk cycles from the start of the clocks and released together
        h.assert_resets();
        wait (clock_on === 5'b11111);
        h.note($sformatf("power-up: every clock running, scan_clk parked low, resets held for %0d mac_clk cycles",
                         h.RESET_HOLD_CYCLES));
        h.release_resets(0);

        // Identify the block
        read_expect(ID, ID_VALUE, "");

        // Neighbour written and read back first
        write(RTP_SSRC, PATTERN);
        read_expect(RTP_SSRC, PATTERN, "");

        // Revision, a write to it, and the revision again
        read_expect(REVISION, h.revision_value, "");
        write(REVISION, 32'hFFFF_FFFF);
        read_expect(REVISION, h.revision_value, " after the write of 0xffffffff");

        // Neighbour untouched by that write, then every bit flipped
        read_expect(RTP_SSRC, PATTERN, " after the write to REVISION");
        write(RTP_SSRC, ~PATTERN);
        read_expect(RTP_SSRC, ~PATTERN, "");
        read_expect(REVISION, h.revision_value, " after the write to RTP_SSRC");
        read_expect(ID, ID_VALUE, " at the end");

        h.note($sformatf("revision_read: %0d checks, %0d failed", checks, failures));
        h.finish();
    end

endmodule
