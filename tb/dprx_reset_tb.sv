// Four-state reset check
`timescale 1ns/1ps
module dprx_reset_tb;

    logic sys_hi = 1'b0;
    logic sys_lo = 1'b0;
    logic lclk_lc = 1'b0;
    logic lclk_ro = 1'b0;
    logic mac_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic link_rst_n = 1'b0;
    logic mac_rst_n = 1'b0;
    logic [127:0] phy_data = '0;
    logic [3:0] phy_lock = '0;
    logic m_axis_tready = 1'b1;
    logic reg_req = 1'b0;
    logic reg_we = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] time_gray = '0;

    wire [511:0] m_axis_tdata;
    wire [63:0] m_axis_tkeep;
    wire m_axis_tlast;
    wire m_axis_tvalid;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [15:0] scan_out;

    always #0.44445 sys_hi = ~sys_hi;
    always #0.66667 sys_lo = ~sys_lo;
    always #0.8 lclk_lc = ~lclk_lc;
    always #1.6 lclk_ro = ~lclk_ro;
    always #1.55152 mac_clk = ~mac_clk;
    always #5.0 scan_clk = ~scan_clk;

    wire dut_sys_hi;
    wire dut_sys_lo;
    wire dut_lclk_lc;
    wire dut_lclk_ro;
    wire dut_mac_clk;
    wire dut_scan_clk;

`ifdef RESET_NETLIST
    // Start each functional clock on its first falling edge. At time 0 every
    // net of the netlist is unknown until its driver has switched, and a
    // first rising edge there would meet unknown clock gate enables and leave
    // the flops behind them unknown. scan_clk stays parked low.
    logic [4:0] clock_on = '0;
    wire [4:0] clock_in = {mac_clk, lclk_ro, lclk_lc, sys_lo, sys_hi};

    for (genvar i = 0; i < 5; i++) begin : g_clock_start
        always @(negedge clock_in[i]) begin
            clock_on[i] <= 1'b1;
        end
    end

    assign {dut_mac_clk, dut_lclk_ro, dut_lclk_lc, dut_sys_lo, dut_sys_hi} = clock_in & clock_on;
    assign dut_scan_clk = 1'b0;

    // Hold the resets for 110 ns. The late start costs the first mac_clk
    // cycle, and 100 ns would then hold them for 31 of the 32 cycles
    // (99.3 ns) that a reset needs. Sample from the release on.
    localparam real RESET_NS = 110.0;
    localparam real SETTLE_NS = 0.0;
    localparam int SAMPLES = 645;
    localparam string RUNNING = "every functional clock";
`else
    localparam real RESET_NS = 100.0;
    localparam real SETTLE_NS = 100.0;
    localparam int SAMPLES = 600;
    localparam string RUNNING = "every clock";

    assign {dut_mac_clk, dut_lclk_ro, dut_lclk_lc, dut_sys_lo, dut_sys_hi} = {mac_clk, lclk_ro, lclk_lc, sys_lo, sys_hi};
    assign dut_scan_clk = scan_clk;
`endif

    dprx dut (
        .sys_hi (dut_sys_hi), .sys_lo (dut_sys_lo), .lclk_lc (dut_lclk_lc), .lclk_ro (dut_lclk_ro),
        .mac_clk (dut_mac_clk), .scan_clk (dut_scan_clk),
        .core_rst_n (core_rst_n), .link_rst_n (link_rst_n), .mac_rst_n (mac_rst_n),
        .test_mode (1'b0), .scan_en (1'b0), .scan_in (16'h0), .scan_out (scan_out),
        .phy_data (phy_data), .phy_lock (phy_lock),
        .m_axis_tdata (m_axis_tdata), .m_axis_tkeep (m_axis_tkeep), .m_axis_tlast (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready),
        .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .time_gray (time_gray)
    );

    int errors = 0;

    // Check the control outputs once every domain has left reset
    task automatic check_known(input string when);
        if ($isunknown(m_axis_tvalid)) begin
            $display("reset_check: m_axis_tvalid unknown %s", when);
            errors++;
        end
        if ($isunknown(reg_ack)) begin
            $display("reset_check: reg_ack unknown %s", when);
            errors++;
        end
        if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tkeep})) begin
            $display("reset_check: tlast or tkeep unknown with tvalid high %s", when);
            errors++;
        end
    endtask

    initial begin
        $display("reset_check: resets low for %0.0f ns with %s running", RESET_NS, RUNNING);
        #(RESET_NS);
        check_known("during reset");
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        mac_rst_n = 1'b1;
        $display("reset_check: resets released");

        // Sample every mac_clk and core cycle for 2 us after the release
        #(SETTLE_NS);
        repeat (SAMPLES) begin
            @(posedge mac_clk);
            check_known($sformatf("at %0.3f ns", $realtime));
        end

        // Read ID to see that the register port answers with known data
        reg_addr = 16'h0000;
        reg_req = 1'b1;
        wait (reg_ack === 1'b1);
        if ($isunknown(reg_rdata) || reg_rdata !== 32'h44505258) begin
            $display("reset_check: ID read 0x%08x", reg_rdata);
            errors++;
        end
        reg_req = 1'b0;
        wait (reg_ack === 1'b0);
        $display("reset_check: register port answered");

        $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
        if (errors != 0) begin
            $error("reset_check: %0d unknown control outputs", errors);
        end
        $finish;
    end

    initial begin
        #20000;
        $error("reset_check: time-out");
        $finish;
    end

endmodule
