// dprx testbench harness

`timescale 1ns/1ps

module dprx_tb_harness (
    output logic [127:0] phy_data,
    output logic [3:0]   phy_lock,
    input  logic [511:0] m_axis_tdata,
    input  logic [63:0]  m_axis_tkeep,
    input  logic         m_axis_tlast,
    input  logic         m_axis_tvalid,
    output logic         m_axis_tready,
    output logic         sys_hi,
    output logic         sys_lo,
    output logic         lclk_lc,
    output logic         lclk_ro,
    output logic         mac_clk,
    output logic         scan_clk,
    output logic         core_rst_n,
    output logic         link_rst_n,
    output logic         mac_rst_n,
    output logic         test_mode,
    output logic         scan_en,
    output logic [15:0]  scan_in,
    input  logic [15:0]  scan_out,
    output logic         reg_req,
    output logic         reg_we,
    output logic [15:0]  reg_addr,
    output logic [31:0]  reg_wdata,
    input  logic         reg_ack,
    input  logic [31:0]  reg_rdata,
    output logic [31:0]  time_gray
);

    // Register map
    localparam logic [15:0] ID                = 16'h0000;
    localparam logic [15:0] CTRL              = 16'h0004;
    localparam logic [15:0] CLK_CTRL          = 16'h0008;
    localparam logic [15:0] SLOT_CFG          = 16'h000C;
    localparam logic [15:0] SEG_CFG           = 16'h0010;
    localparam logic [15:0] ECC_INJECT        = 16'h0014;
    localparam logic [15:0] DST_MAC_HI        = 16'h0020;
    localparam logic [15:0] DST_MAC_LO        = 16'h0024;
    localparam logic [15:0] SRC_MAC_HI        = 16'h0028;
    localparam logic [15:0] SRC_MAC_LO        = 16'h002C;
    localparam logic [15:0] SRC_IP            = 16'h0030;
    localparam logic [15:0] DST_IP            = 16'h0034;
    localparam logic [15:0] UDP_PORTS         = 16'h0038;
    localparam logic [15:0] IP_CFG            = 16'h003C;
    localparam logic [15:0] RTP_CFG           = 16'h0040;
    localparam logic [15:0] RTP_SSRC          = 16'h0044;
    localparam logic [15:0] REVISION          = 16'h0048;
    localparam logic [15:0] LINK_STATUS       = 16'h0080;
    localparam logic [15:0] ATTR_SIZE         = 16'h0084;
    localparam logic [15:0] ATTR_MVID         = 16'h0088;
    localparam logic [15:0] ATTR_NVID         = 16'h008C;
    localparam logic [15:0] ATTR_TOTAL        = 16'h0090;
    localparam logic [15:0] ATTR_START        = 16'h0094;
    localparam logic [15:0] ATTR_MISC         = 16'h0098;
    localparam logic [31:0] ID_VALUE          = 32'h44505258;

    // Sizes
    localparam int MAX_WORDS      = 65536;
    localparam int MAX_BLOCKS     = 16384;
    localparam int MAX_BEATS      = 32768;
    localparam int MAX_PACKETS    = 4096;
    localparam int MAX_REGS       = 64;
    localparam int MAX_LINES      = 256;
    localparam int MAX_LINE_WORDS = 131072;
    localparam int MAX_MTPS       = 8192;
    localparam int MAX_PASSES     = 4;
    localparam int MAX_INST       = 1024;
    localparam int MAX_PKT_BEATS  = 32;

    // Block kinds and lane seeds
    localparam int KIND_DATA  = 0;
    localparam int KIND_IDLE  = 1;
    localparam int KIND_ALIGN = 2;
    localparam logic [3:0] HDR_DATA = 4'b0011;
    localparam logic [3:0] HDR_CTRL = 4'b1100;
    localparam logic [22:0] SEED [0:3] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};

    localparam real PHY_DELAY = 0.1;
    localparam logic [31:0] TIME_BASE = 32'h0001_FE00;

    // ------------------------------------------------------------------
    // Reporting

    int    error_count;
    int    error_limit;
    string test_name;
    real   watchdog_ns;
    logic  finished;

    initial begin
        error_count = 0;
        error_limit = 20;
        test_name = "none";
        watchdog_ns = 200000.0;
        finished = 1'b0;
    end

    task automatic fail(input string message);
        error_count++;
        if (finished) begin
            return;
        end
        $display("[%0.3f ns] ERROR %s", $realtime, message);
        if (error_count >= error_limit && !finished) begin
            $display("[%0.3f ns] too many errors, stopping", $realtime);
            finish();
        end
    endtask

    task automatic note(input string message);
        $display("[%0.3f ns] %s", $realtime, message);
    endtask

    // The simulator may run on to the end of the time step after $finish, so
    // the verdict is printed once
    task automatic finish();
        if (finished) begin
            return;
        end
        finished = 1'b1;
        $display("%s: %0d error(s)", test_name, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    endtask

    // Release setting

    // REVISION is expected to read the release given as +revision=HEX, never
    // a value taken from the RTL. A run without a valid setting fails at once
    // instead of falling back to a default.
    logic [31:0] revision_value;

    function automatic bit parse_revision(input string text, output logic [31:0] value);
        value = 32'h0;
        if (text.len() == 0 || text.len() > 8) begin
            return 1'b0;
        end
        for (int i = 0; i < text.len(); i++) begin
            byte digit;
            digit = text.getc(i);
            if (!((digit >= "0" && digit <= "9") || (digit >= "a" && digit <= "f") ||
                  (digit >= "A" && digit <= "F"))) begin
                return 1'b0;
            end
        end
        value = text.atohex();
        return 1'b1;
    endfunction

    initial begin
        string text;
        revision_value = 32'h0;
        if (!$value$plusargs("revision=%s", text)) begin
            $display("BENCH FAIL: no +revision=HEX release setting");
            error_count++;
            finish();
        end else if (!parse_revision(text, revision_value)) begin
            $display("BENCH FAIL: +revision=%s is not a release setting of 1 to 8 hex digits", text);
            error_count++;
            finish();
        end else begin
            $display("release setting: REVISION expected to read 0x%08h", revision_value);
        end
    end

    // Stop a hung run
    initial begin
        forever begin
            #1000;
            if ($realtime > watchdog_ns && !finished) begin
                error_count++;
                $display("[%0.3f ns] ERROR watchdog expired at %0.0f ns", $realtime, watchdog_ns);
                finish();
            end
        end
    end

    // Loop bounds held in variables, so that the simulator does not unroll
    // loops whose bodies are large
    int lane_bits;
    int beat_bytes;
    int lane_count_total;
    int lock_headers;
    int register_slots;

    initial begin
        lane_bits = 128;
        beat_bytes = 64;
        lane_count_total = 4;
        lock_headers = 16;
        register_slots = 64;
    end

    // ------------------------------------------------------------------
    // Clocks

    real sys_hi_ns;

    initial begin
        real high;
        sys_hi_ns = 0.8889;
        if ($value$plusargs("period_ns=%f", sys_hi_ns)) begin
            $display("sys_hi period %0.4f ns", sys_hi_ns);
        end
        high = $floor(sys_hi_ns * 500.0) / 1000.0;
        sys_hi = 1'b0;
        #0.1;
        forever begin
            sys_hi = 1'b1;
            #(high);
            sys_hi = 1'b0;
            #(sys_hi_ns - high);
        end
    end

    initial begin
        sys_lo = 1'b0;
        #0.23;
        forever begin
            sys_lo = 1'b1;
            #0.667;
            sys_lo = 1'b0;
            #0.666;
        end
    end

    // lclk_lc can be stopped, as when the PHY switches its LC PLL off
    logic lclk_lc_on;

    initial begin
        lclk_lc = 1'b0;
        lclk_lc_on = 1'b1;
        #0.37;
        forever begin
            wait (lclk_lc_on);
            lclk_lc = 1'b1;
            #0.8;
            lclk_lc = 1'b0;
            #0.8;
        end
    end

    initial begin
        lclk_ro = 1'b0;
        #0.51;
        forever begin
            lclk_ro = 1'b1;
            #1.6;
            lclk_ro = 1'b0;
            #1.6;
        end
    end

    initial begin
        mac_clk = 1'b0;
        #0.67;
        forever begin
            mac_clk = 1'b1;
            #1.552;
            mac_clk = 1'b0;
            #1.551;
        end
    end

    // scan_clk can be parked low, as the tester leaves it in functional mode
    logic scan_clk_on;

    initial begin
        scan_clk = 1'b0;
        scan_clk_on = 1'b1;
        #1.1;
        forever begin
            wait (scan_clk_on);
            scan_clk = 1'b1;
            #5.0;
            scan_clk = 1'b0;
            #5.0;
        end
    end

    // Static test inputs
    initial begin
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'h0000;
    end

    // Gray time count, one step every time_step_ns
    logic [31:0] time_bin;
    real         time_step_ns;

    initial begin
        time_bin = TIME_BASE;
        time_step_ns = 8.0;
        forever begin
            #(time_step_ns);
            time_bin = time_bin + 32'd1;
        end
    end

    assign time_gray = time_bin ^ (time_bin >> 1);

    // ------------------------------------------------------------------
    // Random numbers

    logic [31:0] rng;

    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        rng = 32'h9E3779B9 ^ seed;
        if (rng == 32'd0) begin
            rng = 32'h1;
        end
    end

    function automatic logic [31:0] random32();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------
    // Resets

    realtime core_reset_time;
    logic    resets_done;

    initial begin
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        mac_rst_n = 1'b1;
        resets_done = 1'b0;
        core_reset_time = 0.0;
    end

    // The resets start high, so that every reset pin has a falling edge
    // whatever state the simulator starts from
    task automatic reset_all();
        core_rst_n = 1'b1;
        link_rst_n = 1'b1;
        mac_rst_n = 1'b1;
        #1.0;
        core_rst_n = 1'b0;
        link_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        #40.0;
        @(posedge mac_clk);
        #0.3;
        link_rst_n = 1'b1;
        mac_rst_n = 1'b1;
        core_rst_n = 1'b1;
        resets_done = 1'b1;
        shadow_reset();
        repeat (20) @(posedge mac_clk);
        note("resets released");
    endtask

    // ------------------------------------------------------------------
    // Register port

    logic [31:0] shadow [0:63];
    int          reg_timeout_ns;

    initial begin
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 16'h0000;
        reg_wdata = 32'h0;
        reg_timeout_ns = 500;
        for (int i = 0; i < 64; i++) begin
            shadow[i] = 32'h0;
        end
    end

    function automatic logic [31:0] reset_value(input logic [15:0] addr);
        case (addr)
            ID:       return ID_VALUE;
            SLOT_CFG: return 32'h3F01;
            SEG_CFG:  return 32'd20;
            IP_CFG:   return 32'h0040;
            RTP_CFG:  return 32'd96;
            REVISION: return revision_value;
            default:  return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] write_mask(input logic [15:0] addr);
        case (addr)
            CTRL:       return 32'h0000_0001;
            CLK_CTRL:   return 32'h0000_0003;
            SLOT_CFG:   return 32'h0000_3F3F;
            SEG_CFG:    return 32'h0000_001F;
            ECC_INJECT: return 32'h817F_07FF;
            DST_MAC_HI: return 32'h0000_FFFF;
            DST_MAC_LO: return 32'hFFFF_FFFF;
            SRC_MAC_HI: return 32'h0000_FFFF;
            SRC_MAC_LO: return 32'hFFFF_FFFF;
            SRC_IP:     return 32'hFFFF_FFFF;
            DST_IP:     return 32'hFFFF_FFFF;
            UDP_PORTS:  return 32'hFFFF_FFFF;
            IP_CFG:     return 32'h0000_FFFF;
            RTP_CFG:    return 32'h0000_007F;
            RTP_SSRC:   return 32'hFFFF_FFFF;
            default:    return 32'h0;
        endcase
    endfunction

    function automatic void shadow_reset();
        for (int i = 0; i < register_slots; i++) begin
            shadow[i] = reset_value(16'(i * 4));
        end
    endfunction

    function automatic void shadow_write(input logic [15:0] addr, input logic [31:0] data);
        logic [31:0] value;
        if (addr > 16'h00FC) begin
            return;
        end
        value = data & write_mask(addr);
        if (addr == SEG_CFG && (value == 0 || value > 20)) begin
            value = 32'd20;
        end
        if (write_mask(addr) != 0) begin
            shadow[addr[7:2]] = value;
        end
    endfunction

    function automatic logic [31:0] cfg(input logic [15:0] addr);
        return shadow[addr[7:2]];
    endfunction

    // One process performs every access, so that the handshake is built once
    logic        access_write;
    logic [15:0] access_addr;
    logic [31:0] access_wdata;
    logic [31:0] access_rdata;
    int          access_check;
    longint      access_low;
    longint      access_high;
    string       access_label;
    int          access_requests;
    int          access_done;

    initial begin
        access_write = 1'b0;
        access_addr = 16'h0;
        access_wdata = 32'h0;
        access_rdata = 32'h0;
        access_check = 0;
        access_low = 0;
        access_high = 0;
        access_label = "";
        access_requests = 0;
        access_done = 0;
        forever begin
            wait (access_requests != access_done);
            handshake();
            check_read();
            access_done++;
        end
    end

    task automatic handshake();
        int waited;
        logic [31:0] rdata;
        reg_we = access_write;
        reg_addr = access_addr;
        reg_wdata = access_wdata;
        #0.2;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < reg_timeout_ns * 10) begin
            #0.1;
            waited++;
        end
        rdata = reg_rdata;
        access_rdata = rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("register access 0x%04h (write %0d): no reg_ack within %0d ns", access_addr, access_write,
                           reg_timeout_ns));
            reg_req = 1'b0;
            return;
        end
        if (access_write && rdata !== 32'h0) begin
            fail($sformatf("register write 0x%04h: reg_rdata 0x%08h, expected 0", access_addr, rdata));
        end
        if (access_write) begin
            shadow_write(access_addr, access_wdata);
        end
        #0.3;
        reg_req = 1'b0;

        // Read data holds until the acknowledge falls
        waited = 0;
        while (reg_ack !== 1'b0 && waited < reg_timeout_ns * 10) begin
            if (reg_rdata !== rdata) begin
                fail($sformatf("register 0x%04h: reg_rdata changed while reg_ack high", access_addr));
                rdata = reg_rdata;
            end
            #0.1;
            waited++;
        end
        if (reg_ack !== 1'b0) begin
            fail($sformatf("register 0x%04h: reg_ack stuck high", access_addr));
        end
        #0.2;
    endtask

    // Check read data against a value (1), against a range (2), or against a
    // range with a note (3)
    task automatic check_read();
        longint value;
        value = longint'(access_rdata);
        if (access_check == 1 && access_rdata !== 32'(access_low)) begin
            fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", access_label, access_addr,
                           access_rdata, 32'(access_low)));
        end else if (access_check >= 2 && (value < access_low || value > access_high)) begin
            if (access_low == access_high) begin
                fail($sformatf("%s reads %0d, expected %0d", access_label, value, access_low));
            end else begin
                fail($sformatf("%s reads %0d, expected %0d to %0d", access_label, value, access_low, access_high));
            end
        end else if (access_check == 3) begin
            note($sformatf("%s = %0d", access_label, value));
        end
    endtask

    task automatic reg_post(input logic write, input logic [15:0] addr, input logic [31:0] wdata, input int check,
                            input longint low, input longint high, input string what);
        access_write = write;
        access_addr = addr;
        access_wdata = wdata;
        access_check = check;
        access_low = low;
        access_high = high;
        access_label = what;
        access_requests++;
        wait (access_done == access_requests);
    endtask

    task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
        reg_post(1'b1, addr, data, 0, 0, 0, "");
    endtask

    task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
        reg_post(1'b0, addr, 32'h0, 0, 0, 0, "");
        data = access_rdata;
    endtask

    task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
        reg_post(1'b0, addr, 32'h0, 1, longint'(expected), 0, what);
    endtask

    // Wait until CLK_CTRL reports the selection
    task automatic wait_clock_select(input logic [1:0] sel, input int timeout_ns);
        logic [31:0] data;
        realtime start;
        start = $realtime;
        forever begin
            reg_read(CLK_CTRL, data);
            if (data[9:8] == sel && data[1:0] == sel) begin
                note($sformatf("CLK_CTRL reports 0x%03h after %0.1f ns", data[9:0], $realtime - start));
                return;
            end
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("CLK_CTRL reads 0x%08h, selection %0d not reported within %0d ns", data, sel,
                               timeout_ns));
                return;
            end
            #5.0;
        end
    endtask

    // Acknowledge low in core reset
    always @(negedge core_rst_n) begin
        #0.01;
        if (resets_done && reg_ack !== 1'b0) begin
            fail("reg_ack did not fall when core_rst_n was asserted");
        end
    end

    always @(posedge sys_hi) begin
        if (resets_done && core_rst_n === 1'b0 && reg_ack !== 1'b0 && $realtime > core_reset_time + 0.05) begin
            fail("reg_ack high while core_rst_n is low");
        end
        if (resets_done && core_rst_n === 1'b1 && reg_ack !== 1'b0 && reg_ack !== 1'b1) begin
            fail("reg_ack unknown");
        end
    end

    // ------------------------------------------------------------------
    // Vector files

    string       case_root;
    string       case_name;
    logic [31:0] sizes [0:2];
    logic [127:0] lane_word [0:MAX_WORDS-1];
    logic [579:0] beat_file [0:MAX_BEATS-1];
    logic [47:0] reg_file [0:MAX_REGS-1];
    int          n_words;
    int          n_beats;
    int          n_packets_file;
    int          n_regs;

    initial begin
        case_root = "tests/cases";
        void'($value$plusargs("cases=%s", case_root));
        case_name = "";
        n_words = 0;
        n_beats = 0;
        n_packets_file = 0;
        n_regs = 0;
    end

    // One process reads and decodes the vectors
    int load_requests;
    int load_done;

    initial begin
        load_requests = 0;
        load_done = 0;
        forever begin
            wait (load_requests != load_done);
            read_case();
            load_done++;
        end
    end

    task automatic load_case(input string name);
        case_name = name;
        void'($value$plusargs("case=%s", case_name));
        load_requests++;
        wait (load_done == load_requests);
    endtask

    task automatic read_case();
        string dir;
        string name;
        name = case_name;
        dir = {case_root, "/", name};
        note($sformatf("loading %s", dir));
        for (int i = 0; i < 3; i++) begin
            sizes[i] = 32'hFFFF_FFFF;
        end
        $readmemh({dir, "/sizes.hex"}, sizes);
        n_words = int'(sizes[0]);
        n_beats = int'(sizes[1]);
        n_packets_file = int'(sizes[2]);
        if (sizes[2] == 32'hFFFF_FFFF || n_words <= 0 || n_words >= MAX_WORDS || n_beats < 0 ||
            n_beats >= MAX_BEATS || n_packets_file >= MAX_PACKETS) begin
            fail($sformatf("%s/sizes.hex unreadable or out of range", dir));
            finish();
            return;
        end

        // Read with sentinels so that a short or long file shows
        lane_word[n_words - 1] = {4{32'hDEADBEEF}};
        lane_word[n_words] = {4{32'hDEADBEEF}};
        $readmemh({dir, "/lanes.hex"}, lane_word);
        if (lane_word[n_words - 1] == {4{32'hDEADBEEF}} || lane_word[n_words] != {4{32'hDEADBEEF}}) begin
            fail($sformatf("lanes.hex does not hold %0d words", n_words));
        end
        if (n_beats > 0) begin
            beat_file[n_beats - 1] = {580{1'b1}};
            beat_file[n_beats] = {580{1'b1}};
            $readmemh({dir, "/packets.hex"}, beat_file);
            if (beat_file[n_beats - 1] == {580{1'b1}} || beat_file[n_beats] != {580{1'b1}}) begin
                fail($sformatf("packets.hex does not hold %0d beats", n_beats));
            end
        end
        for (int i = 0; i < MAX_REGS; i++) begin
            reg_file[i] = 48'hFFFF_FFFF_FFFF;
        end
        $readmemh({dir, "/regs.hex"}, reg_file);
        n_regs = 0;
        while (n_regs < MAX_REGS && reg_file[n_regs] != 48'hFFFF_FFFF_FFFF) begin
            n_regs++;
        end
        if (n_regs == 0 || reg_file[n_regs - 1][47:32] != CTRL || reg_file[n_regs - 1][0] != 1'b1) begin
            fail("regs.hex must end with the write that sets CTRL.ENABLE");
        end
        note($sformatf("%0d lane words, %0d beats, %0d packets, %0d register writes", n_words, n_beats,
                       n_packets_file, n_regs));
        decode_lanes();
        index_packets();
    endtask

    // Write regs.hex in order
    task automatic apply_regs(input logic with_enable);
        for (int i = 0; i < n_regs; i++) begin
            if (with_enable || i < n_regs - 1) begin
                reg_write(reg_file[i][47:32], reg_file[i][31:0]);
            end
        end
        if (with_enable) begin
            note($sformatf("%0d register writes applied, stream enabled", n_regs));
        end else begin
            note($sformatf("%0d register writes applied", n_regs - 1));
        end
    endtask

    function automatic logic [31:0] file_reg(input logic [15:0] addr, input logic [31:0] default_value);
        logic [31:0] value;
        value = default_value;
        for (int i = 0; i < n_regs; i++) begin
            if (reg_file[i][47:32] == addr) begin
                value = reg_file[i][31:0];
            end
        end
        return value;
    endfunction

    // ------------------------------------------------------------------
    // Lane decoding

    int           block_offset [0:3];
    int           first_align [0:3];
    logic [22:0]  end_state [0:3];
    int           n_blocks;
    logic [1:0]   tl_kind [0:MAX_BLOCKS-1];
    logic [127:0] tl_payload [0:3][0:MAX_BLOCKS-1];
    int           tl_line_start [0:MAX_BLOCKS-1];

    int           n_mtps;
    int           mtp_block [0:MAX_MTPS-1];
    logic [1:0]   mtp_flags [0:MAX_MTPS-1];
    int           n_aligns_vector;

    int           n_lines;
    int           line_number [0:MAX_LINES-1];
    int           line_width [0:MAX_LINES-1];
    logic         line_ok [0:MAX_LINES-1];
    logic         line_whole [0:MAX_LINES-1];
    int           line_ls_block [0:MAX_LINES-1];
    int           line_end_block [0:MAX_LINES-1];
    logic [23:0]  line_mvid [0:MAX_LINES-1];
    logic [23:0]  line_nvid [0:MAX_LINES-1];
    int           line_word_base [0:MAX_LINES-1];
    logic [119:0] line_words [0:MAX_LINE_WORDS-1];
    int           n_line_words;
    int           valid_lines;
    longint       pixels_sent_per_pass;
    logic         line_numbers_unique;

    // Last attribute record in the vectors
    logic [15:0]  rec_hwidth;
    logic [15:0]  rec_vheight;
    logic [15:0]  rec_htotal;
    logic [15:0]  rec_vtotal;
    logic [15:0]  rec_hstart;
    logic [15:0]  rec_vstart;
    logic [15:0]  rec_misc;
    logic [23:0]  rec_mvid;
    logic [23:0]  rec_nvid;

    function automatic logic lane_bit(input int lane, input int pos);
        return lane_word[pos >> 5][32 * lane + (pos & 31)];
    endfunction

    // 132 stream bits of a lane from a bit position on
    function automatic logic [131:0] block_at(input int lane, input int pos);
        logic [191:0] window;
        int first;
        first = pos >> 5;
        for (int i = 0; i < 6; i++) begin
            window[32 * i +: 32] = first + i < n_words ? lane_word[first + i][32 * lane +: 32] : 32'h0;
        end
        window = window >> (pos & 31);
        return window[131:0];
    endfunction

    function automatic logic [3:0] header_at(input int lane, input int pos);
        logic [131:0] block;
        block = block_at(lane, pos);
        return block[3:0];
    endfunction

    function automatic logic [127:0] payload_at(input int lane, input int pos);
        logic [131:0] block;
        block = block_at(lane, pos);
        return block[131:4];
    endfunction

    // Scrambling and descrambling are the same operation
    function automatic logic [127:0] scramble(input logic [127:0] data, inout logic [22:0] state);
        logic [127:0] result;
        for (int j = 0; j < 128; j++) begin
            result[j] = data[j] ^ state[22];
            state = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
        end
        return result;
    endfunction

    task automatic decode_lanes();
        int          total_bits;
        int          lane_count [0:3];
        logic [22:0] state [0:3];
        int          set_block [0:3];
        int          sets;
        int          kind;
        int          lane_kind;
        logic [3:0]  header;
        logic [127:0] raw;
        int          slot_first;
        int          slot_last;
        logic [31:0] slot_cfg;
        logic [7:0]  stream_byte [0:255];
        int          stream_bytes;
        int          valid;
        logic [7:0]  flags;
        int          in_line;
        int          current;
        int          word_count;
        int          byte_count;
        logic [119:0] word;
        logic        have_record;

        total_bits = n_words * 32;

        // Find the block boundary of each lane
        for (int lane = 0; lane < lane_count_total; lane++) begin
            block_offset[lane] = -1;
            for (int offset = 0; offset < 132 && block_offset[lane] < 0; offset++) begin
                int run;
                run = 0;
                for (int k = 0; offset + 132 * k + 132 <= total_bits && k < 1024 && run < lock_headers; k++) begin
                    header = header_at(lane, offset + 132 * k);
                    run = header == HDR_DATA || header == HDR_CTRL ? run + 1 : 0;
                end
                if (run >= lock_headers) begin
                    block_offset[lane] = offset;
                end
            end
            if (block_offset[lane] < 0) begin
                fail($sformatf("lanes.hex lane %0d: no block boundary", lane));
                finish();
                return;
            end
            lane_count[lane] = (total_bits - block_offset[lane]) / 132;
            first_align[lane] = -1;
            for (int j = 0; j < lane_count[lane] && first_align[lane] < 0; j++) begin
                header = header_at(lane, block_offset[lane] + 132 * j);
                raw = payload_at(lane, block_offset[lane] + 132 * j);
                if (header == HDR_CTRL && raw[7:0] == 8'hE1) begin
                    first_align[lane] = j;
                end
            end
            if (first_align[lane] < 0) begin
                fail($sformatf("lanes.hex lane %0d: no ALIGN block", lane));
                finish();
                return;
            end
        end

        // Descramble from the first ALIGN on
        n_blocks = MAX_BLOCKS;
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_count[lane] - first_align[lane] < n_blocks) begin
                n_blocks = lane_count[lane] - first_align[lane];
            end
            state[lane] = SEED[lane];
        end
        n_aligns_vector = 0;
        for (int i = 0; i < n_blocks; i++) begin
            kind = -1;
            for (int lane = 0; lane < lane_count_total; lane++) begin
                int pos;
                pos = block_offset[lane] + 132 * (first_align[lane] + i);
                header = header_at(lane, pos);
                raw = payload_at(lane, pos);
                if (header == HDR_DATA) begin
                    lane_kind = KIND_DATA;
                    tl_payload[lane][i] = scramble(raw, state[lane]);
                end else if (header == HDR_CTRL) begin
                    lane_kind = raw[7:0] == 8'hE1 ? KIND_ALIGN : KIND_IDLE;
                    tl_payload[lane][i] = raw;
                    if (lane_kind == KIND_ALIGN) begin
                        state[lane] = SEED[lane];
                    end
                end else begin
                    fail($sformatf("lanes.hex lane %0d block %0d: invalid sync header", lane, i));
                    finish();
                    return;
                end
                if (kind < 0) begin
                    kind = lane_kind;
                end else if (kind != lane_kind) begin
                    fail($sformatf("lanes.hex block %0d: lanes carry different block types", i));
                    finish();
                    return;
                end
            end
            tl_kind[i] = 2'(kind);
            tl_line_start[i] = 0;
            if (kind == KIND_ALIGN) begin
                n_aligns_vector++;
            end
        end

        // Scrambler state where the vectors end, for the idle tail
        for (int lane = 0; lane < 4; lane++) begin
            end_state[lane] = state[lane];
        end

        // Slots of the stream
        slot_cfg = file_reg(SLOT_CFG, 32'h3F01);
        slot_first = int'(slot_cfg[5:0]);
        slot_last = int'(slot_cfg[13:8]);

        // Walk the MTPs
        sets = 0;
        n_mtps = 0;
        n_lines = 0;
        n_line_words = 0;
        in_line = 0;
        current = -1;
        word_count = 0;
        byte_count = 0;
        word = 120'h0;
        have_record = 1'b0;
        rec_hwidth = 16'h0;
        rec_vheight = 16'h0;
        rec_htotal = 16'h0;
        rec_vtotal = 16'h0;
        rec_hstart = 16'h0;
        rec_vstart = 16'h0;
        rec_misc = 16'h0;
        rec_mvid = 24'h0;
        rec_nvid = 24'h0;
        for (int i = 0; i < n_blocks; i++) begin
            if (tl_kind[i] == 2'(KIND_ALIGN)) begin
                sets = 0;
                continue;
            end
            if (tl_kind[i] == 2'(KIND_IDLE)) begin
                continue;
            end
            set_block[sets] = i;
            sets++;
            if (sets < 4) begin
                continue;
            end
            sets = 0;

            // Header and stream bytes of one MTP
            flags = tl_payload[0][set_block[0]][7:0];
            valid = int'(tl_payload[1][set_block[0]][7:0]);
            if (n_mtps < MAX_MTPS) begin
                mtp_block[n_mtps] = set_block[0];
                mtp_flags[n_mtps] = flags[1:0];
                n_mtps++;
            end
            stream_bytes = 0;
            if (slot_first != 0 && slot_first <= slot_last) begin
                for (int t = slot_first; t <= slot_last; t++) begin
                    for (int lane = 0; lane < lane_count_total; lane++) begin
                        stream_byte[stream_bytes] = tl_payload[lane][set_block[t / 16]][8 * (t % 16) +: 8];
                        stream_bytes++;
                    end
                end
            end
            if (valid > stream_bytes) begin
                fail($sformatf("lanes.hex MTP at block %0d: COUNT %0d exceeds %0d stream bytes", set_block[0],
                               valid, stream_bytes));
                valid = stream_bytes;
            end

            if (flags[1]) begin
                if (valid < 20) begin
                    fail($sformatf("lanes.hex MTP at block %0d: short attribute record", set_block[0]));
                end
                rec_mvid = {stream_byte[0], stream_byte[1], stream_byte[2]};
                rec_nvid = {stream_byte[3], stream_byte[4], stream_byte[5]};
                rec_htotal = {stream_byte[6], stream_byte[7]};
                rec_vtotal = {stream_byte[8], stream_byte[9]};
                rec_hstart = {stream_byte[10], stream_byte[11]};
                rec_vstart = {stream_byte[12], stream_byte[13]};
                rec_hwidth = {stream_byte[14], stream_byte[15]};
                rec_vheight = {stream_byte[16], stream_byte[17]};
                rec_misc = {stream_byte[18], stream_byte[19]};
                have_record = 1'b1;
                continue;
            end

            if (flags[0]) begin
                if (in_line != 0) begin
                    note($sformatf("vectors: line %0d cut short by the next line start", line_number[current]));
                    line_whole[current] = 1'b0;
                end
                if (n_lines >= MAX_LINES) begin
                    fail("vectors hold too many lines");
                    finish();
                    return;
                end
                current = n_lines;
                n_lines++;
                line_number[current] = int'({tl_payload[2][set_block[0]][7:0], tl_payload[3][set_block[0]][7:0]});
                line_width[current] = int'(rec_hwidth);
                line_ok[current] = have_record && rec_hwidth != 0 && rec_hwidth <= 7680 && rec_hwidth[1:0] == 2'b00;
                line_whole[current] = 1'b0;
                line_ls_block[current] = set_block[0];
                line_end_block[current] = -1;
                line_mvid[current] = rec_mvid;
                line_nvid[current] = rec_nvid;
                line_word_base[current] = n_line_words;
                tl_line_start[set_block[0]] = current + 1;
                in_line = line_ok[current] ? 1 : 0;
                word_count = 0;
                byte_count = 0;
                if (line_ok[current] && n_line_words + line_width[current] / 4 > MAX_LINE_WORDS) begin
                    fail("vectors hold too many pixels");
                    finish();
                    return;
                end
            end

            // Pixel words of the line in progress
            if (in_line != 0) begin
                for (int b = 0; b < valid && in_line != 0; b++) begin
                    word = {word[111:0], stream_byte[b]};
                    byte_count++;
                    if (byte_count == 15) begin
                        line_words[n_line_words] = word;
                        n_line_words++;
                        word_count++;
                        byte_count = 0;
                        if (word_count == line_width[current] / 4) begin
                            line_whole[current] = 1'b1;
                            line_end_block[current] = set_block[3];
                            in_line = 0;
                        end
                    end
                end
            end
        end

        // Totals
        valid_lines = 0;
        pixels_sent_per_pass = 0;
        line_numbers_unique = 1'b1;
        for (int l = 0; l < n_lines; l++) begin
            if (line_ok[l] && line_whole[l]) begin
                valid_lines++;
                pixels_sent_per_pass += longint'(line_width[l]);
            end
            for (int m = 0; m < l; m++) begin
                if (line_number[m] == line_number[l]) begin
                    line_numbers_unique = 1'b0;
                end
            end
        end
        note($sformatf("decoded %0d blocks from bit offsets %0d %0d %0d %0d: %0d ALIGN, %0d MTPs, %0d lines (%0d whole and valid, %0d pixels)",
                       n_blocks, block_offset[0], block_offset[1], block_offset[2], block_offset[3],
                       n_aligns_vector, n_mtps, n_lines, valid_lines, pixels_sent_per_pass));
    endtask

    // ------------------------------------------------------------------
    // Expected packets

    int n_exp;
    int exp_first_beat [0:MAX_PACKETS-1];
    int exp_beats [0:MAX_PACKETS-1];
    int exp_words [0:MAX_PACKETS-1];
    int exp_line [0:MAX_PACKETS-1];
    int exp_offset [0:MAX_PACKETS-1];
    logic exp_built [0:MAX_PACKETS-1];
    int line_first_packet [0:MAX_LINES-1];
    int line_packets [0:MAX_LINES-1];

    function automatic logic [7:0] file_byte(input int beat, input int k);
        return beat_file[beat][8 * k +: 8];
    endfunction

    function automatic int keep_bytes(input logic [63:0] keep);
        int count;
        count = 0;
        for (int k = 0; k < beat_bytes; k++) begin
            count += int'(keep[k]);
        end
        return count;
    endfunction

    task automatic index_packets();
        int beat;
        int line;
        int offset;
        n_exp = 0;
        beat = 0;
        while (beat < n_beats) begin
            int length;
            length = 1;
            while (beat + length - 1 < n_beats && !beat_file[beat + length - 1][576]) begin
                length++;
            end
            if (n_exp >= MAX_PACKETS || length < 2 || length > 21) begin
                fail($sformatf("packets.hex: packet at beat %0d has %0d beats", beat, length));
                finish();
                return;
            end
            exp_first_beat[n_exp] = beat;
            exp_beats[n_exp] = length;
            exp_words[n_exp] = (length - 2) * 4 + keep_bytes(beat_file[beat + length - 1][575:512]) / 16;
            exp_offset[n_exp] = int'({file_byte(beat, 56), file_byte(beat, 57)});
            exp_line[n_exp] = -1;
            exp_built[n_exp] = 1'b0;
            n_exp++;
            beat += length;
        end
        if (n_exp != n_packets_file) begin
            fail($sformatf("packets.hex holds %0d packets, sizes.hex says %0d", n_exp, n_packets_file));
        end

        // Tie packets to decoded lines in order and compare payloads
        line = 0;
        for (int l = 0; l < n_lines; l++) begin
            line_first_packet[l] = -1;
            line_packets[l] = 0;
        end
        offset = 0;
        for (int p = 0; p < n_exp; p++) begin
            int number;
            number = int'({file_byte(exp_first_beat[p], 54), file_byte(exp_first_beat[p], 55)});
            while (line < n_lines && !(line_ok[line] && line_whole[line])) begin
                line++;
            end
            if (line >= n_lines || number != line_number[line] || exp_offset[p] != offset) begin
                fail($sformatf("packets.hex packet %0d (line %0d offset %0d) does not follow the decoded lines",
                               p, number, exp_offset[p]));
                break;
            end
            exp_line[p] = line;
            if (offset == 0) begin
                line_first_packet[line] = p;
            end
            line_packets[line]++;
            for (int w = 0; w < exp_words[p]; w++) begin
                logic [127:0] slice;
                logic [119:0] expected;
                int beat_index;
                beat_index = exp_first_beat[p] + 1 + w / 4;
                slice = beat_file[beat_index][128 * (w % 4) +: 128];
                for (int k = 0; k < 15; k++) begin
                    expected[8 * (14 - k) +: 8] = slice[8 * k +: 8];
                end
                if (expected != line_words[line_word_base[line] + offset / 4 + w] || slice[127:120] != 8'h0) begin
                    fail($sformatf("packets.hex packet %0d word %0d differs from the decoded line %0d", p, w,
                                   line_number[line]));
                    break;
                end
            end
            offset += exp_words[p] * 4;
            if (offset >= line_width[line]) begin
                if (offset != line_width[line]) begin
                    fail($sformatf("packets.hex line %0d overruns its width", line_number[line]));
                end
                offset = 0;
                line++;
            end
        end
        note($sformatf("%0d expected packets checked against the decoded stream", n_exp));
    endtask

    // ------------------------------------------------------------------
    // Lane driver

    localparam int SEG_IDLE  = 0;
    localparam int SEG_ALIGN = 1;
    localparam int SEG_VEC   = 2;
    localparam int SEG_BUILT = 3;

    // The lanes.hex lead-in is played as it stands. After a retrain the lanes
    // are re-encoded from the decoded blocks, behind a lead-in long enough for
    // a lock hunt from any bit phase. Idle blocks are data blocks whose byte 0
    // is 0, so that any MTP made of them is empty, as in the vectors. After
    // the vectors an idle tail with a periodic ALIGN keeps the link aligned.
    localparam int RETRAIN_BLOCKS = 200;
    localparam int TAIL_ALIGN_EVERY = 65;

    int          prog_kind [0:3];
    int          prog_first [0:3];
    int          prog_count [0:3];
    int          prog_length;
    logic        lane_raw [0:3];
    int          lane_raw_pos [0:3];
    int          lane_raw_end [0:3];
    int          lane_seg [0:3];
    int          lane_offset [0:3];
    int          lane_tail [0:3];
    int          lane_bit_pos [0:3];
    int          lane_delay [0:3];
    int          skew_bits [0:3];
    logic [131:0] lane_block [0:3];
    logic [22:0] lane_state [0:3];
    logic [31:0] idle_state;

    int          phy_rate;
    logic        phy_running;
    logic [3:0]  phy_lock_value;
    int          phy_pass;
    int          phy_block;
    logic        phy_done;
    int          aligns_sent;

    realtime     emit_time [0:MAX_PASSES-1][0:MAX_LINES-1];
    logic [31:0] emit_bin [0:MAX_PASSES-1][0:MAX_LINES-1];
    int          line_pass [0:MAX_LINES-1];

    initial begin
        phy_data = 128'h0;
        phy_lock = 4'h0;
        phy_rate = 0;
        phy_running = 1'b0;
        phy_lock_value = 4'h0;
        phy_pass = -1;
        phy_block = -1;
        phy_done = 1'b0;
        aligns_sent = 0;
        prog_length = 0;
        idle_state = 32'h2545F491;
        for (int lane = 0; lane < 4; lane++) begin
            lane_raw[lane] = 1'b0;
            lane_raw_pos[lane] = 0;
            lane_raw_end[lane] = 0;
            lane_seg[lane] = 0;
            lane_offset[lane] = 0;
            lane_tail[lane] = 0;
            lane_bit_pos[lane] = 132;
            lane_delay[lane] = 0;
            skew_bits[lane] = 0;
            lane_block[lane] = 132'h0;
            lane_state[lane] = SEED[lane];
        end
        for (int p = 0; p < MAX_PASSES; p++) begin
            for (int l = 0; l < MAX_LINES; l++) begin
                emit_time[p][l] = -1.0;
                emit_bin[p][l] = 32'h0;
            end
        end
        for (int l = 0; l < MAX_LINES; l++) begin
            line_pass[l] = -1;
        end
    end

    function automatic logic [127:0] idle_payload();
        logic [127:0] payload;
        for (int i = 0; i < 4; i++) begin
            idle_state = idle_state ^ (idle_state << 13);
            idle_state = idle_state ^ (idle_state >> 17);
            idle_state = idle_state ^ (idle_state << 5);
            payload[32 * i +: 32] = idle_state;
        end
        payload[7:0] = 8'h00;
        return payload;
    endfunction

    // Note the time at which the first lane starts a line's first block
    function automatic void line_started(input int line);
        if (emit_time[phy_pass][line] < 0.0) begin
            emit_time[phy_pass][line] = $realtime;
            emit_bin[phy_pass][line] = time_bin;
            line_pass[line] = phy_pass;
        end
    endfunction

    // Bookkeeping when a lane starts a block of the vectors
    function automatic void block_started(input int lane, input int index);
        if (lane == 0) begin
            phy_block = index;
            if (tl_kind[index] == 2'(KIND_ALIGN)) begin
                aligns_sent++;
            end
        end
        if (tl_line_start[index] != 0) begin
            line_started(tl_line_start[index] - 1);
        end
    endfunction

    // Encode the next block of one lane
    function automatic void fetch_block(input int lane);
        int           kind;
        logic [127:0] payload;
        while (lane_seg[lane] < prog_length && lane_offset[lane] >= prog_count[lane_seg[lane]]) begin
            lane_seg[lane]++;
            lane_offset[lane] = 0;
        end
        if (lane_seg[lane] >= prog_length) begin
            lane_tail[lane]++;
            if (lane_tail[lane] % TAIL_ALIGN_EVERY == 0) begin
                kind = KIND_ALIGN;
                payload = {120'h0, 8'hE1};
                if (lane == 0) begin
                    aligns_sent++;
                end
            end else begin
                kind = KIND_DATA;
                payload = idle_payload();
            end
        end else if (prog_kind[lane_seg[lane]] == SEG_IDLE) begin
            kind = KIND_DATA;
            payload = idle_payload();
        end else if (prog_kind[lane_seg[lane]] == SEG_ALIGN) begin
            kind = KIND_ALIGN;
            payload = {120'h0, 8'hE1};
            if (lane == 0) begin
                aligns_sent++;
            end
        end else if (prog_kind[lane_seg[lane]] == SEG_BUILT) begin
            int index;
            index = prog_first[lane_seg[lane]] + lane_offset[lane];
            if (built_align[lane][index]) begin
                kind = KIND_ALIGN;
                payload = {120'h0, 8'hE1};
            end else begin
                kind = KIND_DATA;
                payload = built_payload[lane][index];
            end
            if (lane == 0) begin
                built_block = index;
                aligns_sent += int'(built_align[0][index]);
            end
            if (built_line[index] >= 0) begin
                line_started(built_line[index]);
            end
        end else begin
            int index;
            index = prog_first[lane_seg[lane]] + lane_offset[lane];
            kind = int'(tl_kind[index]);
            payload = tl_payload[lane][index];
            block_started(lane, index);
        end
        lane_offset[lane]++;
        if (kind == KIND_DATA) begin
            lane_block[lane] = {scramble(payload, lane_state[lane]), HDR_DATA};
        end else begin
            lane_block[lane] = {payload, HDR_CTRL};
            if (kind == KIND_ALIGN) begin
                lane_state[lane] = SEED[lane];
            end
        end
        lane_bit_pos[lane] = 0;
    endfunction

    function automatic logic next_bit(input int lane);
        logic value;
        if (lane_delay[lane] > 0) begin
            lane_delay[lane]--;
            return 1'b0;
        end

        // Words of lanes.hex as they stand
        if (lane_raw[lane]) begin
            int pos;
            pos = lane_raw_pos[lane];
            if (pos < lane_raw_end[lane]) begin
                if (pos >= block_offset[lane] && (pos - block_offset[lane]) % 132 == 0) begin
                    int index;
                    index = (pos - block_offset[lane]) / 132 - first_align[lane];
                    if (index >= 0) begin
                        block_started(lane, index);
                    end
                end
                lane_raw_pos[lane]++;
                return lane_bit(lane, pos);
            end
            lane_raw[lane] = 1'b0;
            lane_bit_pos[lane] = 132;
            lane_state[lane] = end_state[lane];
        end

        if (lane_bit_pos[lane] >= 132) begin
            fetch_block(lane);
        end
        value = lane_block[lane][lane_bit_pos[lane]];
        lane_bit_pos[lane]++;
        return value;
    endfunction

    // Wait for the word clock of the PHY: lclk_lc, lclk_ro, or scan_clk in test mode
    task automatic word_clock_edge();
        case (phy_rate)
            0:       @(posedge lclk_lc);
            1:       @(posedge lclk_ro);
            default: @(posedge scan_clk);
        endcase
    endtask

    function automatic string word_clock_name(input int rate);
        case (rate)
            0:       return "lclk_lc";
            1:       return "lclk_ro";
            default: return "scan_clk";
        endcase
    endfunction

    // Drive the lanes on the selected word clock
    initial begin
        forever begin
            word_clock_edge();
            #(PHY_DELAY);
            if (phy_running) begin
                logic [127:0] data;
                for (int i = 0; i < lane_bits; i++) begin
                    data[i] = next_bit(i >> 5);
                end
                phy_data = data;
                phy_done = 1'b1;
                for (int lane = 0; lane < 4; lane++) begin
                    if (lane_raw[lane] || lane_seg[lane] < prog_length) begin
                        phy_done = 1'b0;
                    end
                end
            end else begin
                phy_data = {random32(), random32(), random32(), random32()};
            end
            phy_lock = phy_lock_value;
        end
    end

    // Move the PHY to lclk_ro before lclk_lc stops, so that no process is left
    // waiting for an lclk_lc edge that never comes
    task automatic stop_lclk_lc();
        phy_rate = 1;
        repeat (2) @(posedge lclk_lc);
        lclk_lc_on = 1'b0;
        @(negedge lclk_lc);
        note("lclk_lc stopped low");
    endtask

    task automatic link_cycles(input int count);
        repeat (count) begin
            word_clock_edge();
        end
        #(PHY_DELAY + 0.05);
    endtask

    // Clear the lane state for a new stream
    function automatic void reset_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            lane_raw[lane] = 1'b0;
            lane_raw_pos[lane] = 0;
            lane_raw_end[lane] = block_offset[lane] + 132 * (first_align[lane] + n_blocks);
            lane_seg[lane] = 0;
            lane_offset[lane] = 0;
            lane_tail[lane] = 0;
            lane_bit_pos[lane] = 132;
            lane_state[lane] = SEED[lane];
            lane_delay[lane] = skew_bits[lane];
        end
        prog_length = 0;
        phy_done = 1'b0;
    endfunction

    // Start a pass with lanes.hex as it stands, then the idle tail
    task automatic phy_start(input int rate);
        phy_pass++;
        if (phy_pass >= MAX_PASSES) begin
            fail("too many passes over the vectors");
            finish();
            return;
        end
        phy_rate = rate;
        reset_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            lane_raw[lane] = 1'b1;
        end
        phy_running = 1'b1;
        phy_lock_value = 4'hF;
        note($sformatf("PHY: pass %0d of lanes.hex starts on %s, lane delays %0d %0d %0d %0d bits", phy_pass,
                       word_clock_name(rate), lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3]));
    endtask

    // Drop lock on every lane and send noise until the retrain ends
    task automatic phy_stop();
        phy_lock_value = 4'h0;
        link_cycles(1);
        phy_running = 1'b0;
        note($sformatf("PHY: lock dropped after block %0d", phy_block));
    endtask

    // Retrain with an idle lead-in, an ALIGN and the vectors from a block on.
    // A new pass restarts at block 0, any other retrain at the next MTP that
    // starts a line or carries a record. The MTPs that a test has built go
    // between the ALIGN and the vectors when asked for, and can also be sent
    // alone, with the idle tail after them.
    task automatic phy_resume(input int rate, input logic new_pass, input logic with_built = 1'b0,
                              input logic with_vectors = 1'b1);
        int resume;
        resume = -1;
        if (new_pass) begin
            phy_pass++;
            if (phy_pass >= MAX_PASSES) begin
                fail("too many passes over the vectors");
                finish();
                return;
            end
            resume = 0;
        end else begin
            for (int m = 0; m < n_mtps && resume < 0; m++) begin
                if (mtp_block[m] > phy_block && mtp_flags[m] != 2'b00) begin
                    resume = mtp_block[m];
                end
            end
        end
        phy_rate = rate;
        reset_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            lane_delay[lane] += random_range(0, 131);
        end
        if (!with_vectors) begin
            resume = -1;
        end
        if (resume >= 0 || !with_vectors) begin
            prog_kind[0] = SEG_IDLE;
            prog_first[0] = 0;
            prog_count[0] = RETRAIN_BLOCKS;
            prog_kind[1] = SEG_ALIGN;
            prog_first[1] = 0;
            prog_count[1] = resume >= 0 && tl_kind[resume] == 2'(KIND_ALIGN) && !with_built ? 0 : 1;
            prog_kind[2] = SEG_BUILT;
            prog_first[2] = 0;
            prog_count[2] = with_built ? n_built : 0;
            prog_kind[3] = SEG_VEC;
            prog_first[3] = resume;
            prog_count[3] = resume >= 0 ? n_blocks - resume : 0;
            prog_length = 4;
        end
        phy_running = 1'b1;
        phy_lock_value = 4'hF;
        if (with_vectors) begin
            note($sformatf("PHY: retrained on %s, pass %0d resumes at block %0d%s", word_clock_name(rate), phy_pass,
                           resume, with_built ? $sformatf(" after %0d built blocks", n_built) : ""));
        end else begin
            note($sformatf("PHY: retrained on %s, pass %0d, %0d built blocks and then the idle tail",
                           word_clock_name(rate), phy_pass, with_built ? n_built : 0));
        end
    endtask

    // ------------------------------------------------------------------
    // MTPs built by a test

    localparam int MAX_BUILT = 2048;

    logic [127:0] built_payload [0:3][0:MAX_BUILT-1];
    logic         built_align [0:3][0:MAX_BUILT-1];
    logic [7:0]   built_stream [0:255];
    logic [31:0]  built_slot_cfg;
    int           built_line [0:MAX_BUILT-1];
    int           n_built;
    int           built_block;

    initial begin
        n_built = 0;
        built_block = -1;
        built_slot_cfg = 32'h3F01;
    end

    // Clear the built blocks and take the slots of the vectors
    function automatic void build_reset();
        n_built = 0;
        built_block = -1;
        built_slot_cfg = file_reg(SLOT_CFG, 32'h3F01);
    endfunction

    // Stream bytes of one MTP under built_slot_cfg
    function automatic int stream_capacity();
        if (built_slot_cfg[5:0] == 6'd0 || built_slot_cfg[5:0] > built_slot_cfg[13:8]) begin
            return 0;
        end
        return 4 * (int'(built_slot_cfg[13:8]) - int'(built_slot_cfg[5:0]) + 1);
    endfunction

    // Append one block on every lane: data with byte 0 clear, or ALIGN on the
    // lanes whose bit is set in align_lanes
    task automatic build_block(input logic [3:0] align_lanes);
        if (n_built >= MAX_BUILT) begin
            fail("built blocks do not fit");
            return;
        end
        for (int lane = 0; lane < lane_count_total; lane++) begin
            built_payload[lane][n_built] = {random32(), random32(), random32(), random32()};
            built_payload[lane][n_built][7:0] = 8'h00;
            built_align[lane][n_built] = align_lanes[lane];
        end
        built_line[n_built] = -1;
        n_built++;
    endtask

    // Append one MTP of four data block sets: the header in slot 0, the bytes
    // of built_stream in the stream's slots, and filler everywhere else
    task automatic build_mtp(input logic [7:0] flags, input int count, input int line);
        int index;
        if (n_built + 4 > MAX_BUILT || count > stream_capacity()) begin
            fail("built MTPs do not fit");
            return;
        end
        for (int set = 0; set < 4; set++) begin
            for (int lane = 0; lane < lane_count_total; lane++) begin
                built_payload[lane][n_built + set] = {random32(), random32(), random32(), random32()};
                built_align[lane][n_built + set] = 1'b0;
            end
            built_line[n_built + set] = -1;
        end
        built_payload[0][n_built][7:0] = flags;
        built_payload[1][n_built][7:0] = 8'(count);
        built_payload[2][n_built][7:0] = 8'(line >> 8);
        built_payload[3][n_built][7:0] = 8'(line);
        index = 0;
        for (int t = int'(built_slot_cfg[5:0]); t <= int'(built_slot_cfg[13:8]); t++) begin
            for (int lane = 0; lane < lane_count_total; lane++) begin
                built_payload[lane][n_built + t / 16][8 * (t % 16) +: 8] = built_stream[index];
                index++;
            end
        end
        n_built += 4;
    endtask

    // An attribute record with random fields and a given HWIDTH
    logic [7:0] record_sent [0:19];

    task automatic build_record(input logic [15:0] hwidth);
        for (int i = 0; i < 20; i++) begin
            record_sent[i] = 8'(random32());
        end
        record_sent[14] = hwidth[15:8];
        record_sent[15] = hwidth[7:0];
        for (int i = 0; i < 256; i++) begin
            built_stream[i] = i < 20 ? record_sent[i] : 8'(random32());
        end
        build_mtp(8'h02, 20, 0);
    endtask

    // Idle data blocks, whose MTPs are empty under any slot range
    task automatic build_idle(input int blocks);
        for (int i = 0; i < blocks; i++) begin
            build_block(4'b0000);
        end
    endtask

    // Wait until the PHY has reached a built block
    task automatic wait_built_block(input int block, input int timeout_ns);
        realtime start;
        start = $realtime;
        while (built_block < block && $realtime - start < timeout_ns) begin
            link_cycles(1);
        end
        if (built_block < block) begin
            fail($sformatf("PHY did not reach built block %0d within %0d ns", block, timeout_ns));
        end
    endtask

    // Record registers against a built record
    task automatic expect_record(input logic [7:0] record [0:19], input string what);
        reg_expect(ATTR_MVID, {8'h0, record[0], record[1], record[2]}, {what, " ATTR_MVID"});
        reg_expect(ATTR_NVID, {8'h0, record[3], record[4], record[5]}, {what, " ATTR_NVID"});
        reg_expect(ATTR_TOTAL, {record[8], record[9], record[6], record[7]}, {what, " ATTR_TOTAL"});
        reg_expect(ATTR_START, {record[12], record[13], record[10], record[11]}, {what, " ATTR_START"});
        reg_expect(ATTR_SIZE, {record[16], record[17], record[14], record[15]}, {what, " ATTR_SIZE"});
        reg_expect(ATTR_MISC, {16'h0, record[18], record[19]}, {what, " ATTR_MISC"});
    endtask

    // A line start and full MTPs of random pixel bytes after it
    task automatic build_line(input int line, input int mtps);
        for (int m = 0; m < mtps; m++) begin
            for (int i = 0; i < 256; i++) begin
                built_stream[i] = 8'(random32());
            end
            build_mtp(m == 0 ? 8'h01 : 8'h00, stream_capacity(), line);
        end
    endtask

    // A line start with a few random stream bytes and nothing after it. The
    // line is not expected at egress.
    task automatic build_line_start(input int line, input int bytes);
        for (int i = 0; i < 256; i++) begin
            built_stream[i] = 8'(random32());
        end
        build_mtp(8'h01, bytes, line);
    endtask

    // Empty MTPs, with COUNT 0 and random filler in every slot
    task automatic build_empty(input int mtps);
        for (int m = 0; m < mtps; m++) begin
            build_mtp(8'h00, 0, 0);
        end
    endtask

    // A whole line of random pixels under the last built record, in full
    // MTPs and one with the rest. The line joins the decoded lines, with
    // its packets under the SEG_CFG that the bench has written.
    task automatic build_expected_line(input int number);
        int line;
        int words;
        int total;
        int sent;
        int count;
        int capacity;
        logic [127:0] bits;
        line = n_lines;
        words = int'({record_sent[14], record_sent[15]}) / 4;
        capacity = stream_capacity();
        if (n_lines >= MAX_LINES || n_line_words + words > MAX_LINE_WORDS || words == 0 || capacity == 0) begin
            fail($sformatf("built line %0d does not fit", number));
            return;
        end

        // Enter the line
        n_lines++;
        line_number[line] = number;
        line_width[line] = 4 * words;
        line_ok[line] = 1'b1;
        line_whole[line] = 1'b1;
        line_ls_block[line] = -1;
        line_end_block[line] = -1;
        line_mvid[line] = {record_sent[0], record_sent[1], record_sent[2]};
        line_nvid[line] = {record_sent[3], record_sent[4], record_sent[5]};
        line_word_base[line] = n_line_words;
        for (int w = 0; w < words; w++) begin
            bits = {random32(), random32(), random32(), random32()};
            line_words[n_line_words + w] = bits[119:0];
        end
        n_line_words += words;
        for (int l = 0; l < line; l++) begin
            if (line_number[l] == number) begin
                line_numbers_unique = 1'b0;
            end
        end

        // Send its words, most significant byte first
        total = 15 * words;
        sent = 0;
        while (sent < total) begin
            count = total - sent < capacity ? total - sent : capacity;
            for (int i = 0; i < 256; i++) begin
                built_stream[i] = 8'(random32());
            end
            for (int i = 0; i < count; i++) begin
                built_stream[i] = line_words[line_word_base[line] + (sent + i) / 15][8 * (14 - (sent + i) % 15) +: 8];
            end
            if (sent == 0) begin
                build_mtp(8'h01, count, number);
                built_line[n_built - 4] = line;
            end else begin
                build_mtp(8'h00, count, number);
            end
            sent += count;
        end
        expect_line_packets(line);
    endtask

    // Expected packets of a built line. The header beats are checked against
    // the registers alone.
    task automatic expect_line_packets(input int line);
        int segment;
        int words;
        segment = 4 * int'(cfg(SEG_CFG));
        words = line_width[line] / 4;
        line_first_packet[line] = n_exp;
        line_packets[line] = 0;
        for (int first = 0; first < words; first += segment) begin
            int count;
            int payload;
            count = words - first < segment ? words - first : segment;
            payload = (count + 3) / 4;
            if (n_exp >= MAX_PACKETS || n_beats + 1 + payload > MAX_BEATS) begin
                fail($sformatf("expected packets of line %0d do not fit", line_number[line]));
                return;
            end
            exp_first_beat[n_exp] = n_beats;
            exp_beats[n_exp] = 1 + payload;
            exp_words[n_exp] = count;
            exp_line[n_exp] = line;
            exp_offset[n_exp] = 4 * first;
            exp_built[n_exp] = 1'b1;
            beat_file[n_beats] = {4'h0, {64{1'b1}}, 512'h0};
            n_beats++;
            for (int b = 0; b < payload; b++) begin
                logic [579:0] beat;
                beat = 580'h0;
                for (int w = 0; w < 4 && 4 * b + w < count; w++) begin
                    logic [119:0] word;
                    word = line_words[line_word_base[line] + first + 4 * b + w];
                    for (int k = 0; k < 15; k++) begin
                        beat[128 * w + 8 * k +: 8] = word[8 * (14 - k) +: 8];
                    end
                    beat[512 + 16 * w +: 16] = 16'hFFFF;
                end
                beat[576] = b == payload - 1;
                beat_file[n_beats] = beat;
                n_beats++;
            end
            line_packets[line]++;
            n_exp++;
        end
    endtask

    task automatic wait_phy_done(input int timeout_ns);
        realtime start;
        start = $realtime;
        while (!phy_done && $realtime - start < timeout_ns) begin
            #20.0;
        end
        if (!phy_done) begin
            fail($sformatf("PHY stream not finished within %0d ns", timeout_ns));
        end else begin
            note($sformatf("PHY: pass %0d sent, %0d ALIGN blocks so far", phy_pass, aligns_sent));
        end
    endtask

    // Wait until the PHY has reached a block of the vectors
    task automatic wait_phy_block(input int block, input int timeout_ns);
        realtime start;
        start = $realtime;
        while (phy_block < block && $realtime - start < timeout_ns) begin
            link_cycles(1);
        end
        if (phy_block < block) begin
            fail($sformatf("PHY did not reach block %0d within %0d ns", block, timeout_ns));
        end
    endtask

    // Delay lanes so that their ALIGN blocks arrive a given number of bits
    // apart, counting the offsets that lanes.hex already has
    task automatic set_skew(input int total);
        int arrival [0:3];
        int earliest;
        int latest;
        int step;
        earliest = 0;
        latest = 0;
        for (int lane = 0; lane < 4; lane++) begin
            arrival[lane] = block_offset[lane] + 132 * first_align[lane];
            if (arrival[lane] < arrival[earliest]) begin
                earliest = lane;
            end
            if (arrival[lane] > arrival[latest]) begin
                latest = lane;
            end
        end
        if (arrival[latest] - arrival[earliest] > total) begin
            fail($sformatf("lanes.hex already has %0d bits of skew", arrival[latest] - arrival[earliest]));
        end
        step = 1;
        for (int lane = 0; lane < 4; lane++) begin
            int target;
            target = arrival[lane];
            if (lane == latest) begin
                target = arrival[earliest] + total;
            end else if (lane != earliest) begin
                target = arrival[earliest] + step * total / 3;
                step++;
            end
            skew_bits[lane] = target > arrival[lane] ? target - arrival[lane] : 0;
        end
        note($sformatf("lane skew %0d bits (%0d blocks and %0d bits)", total, total / 132, total % 132));
    endtask

    // Block in the middle of a line
    function automatic int line_middle(input int line);
        return (line_ls_block[line] + line_end_block[line]) / 2;
    endfunction

    function automatic int valid_line(input int nth);
        int count;
        count = 0;
        for (int l = 0; l < n_lines; l++) begin
            if (line_ok[l] && line_whole[l]) begin
                if (count == nth) begin
                    return l;
                end
                count++;
            end
        end
        return -1;
    endfunction
    // ------------------------------------------------------------------
    // Egress stall pattern

    int   ready_percent;
    int   stall_every;
    int   stall_min;
    int   stall_max;
    int   stall_left;
    int   mac_cycle;

    initial begin
        m_axis_tready = 1'b1;
        ready_percent = 100;
        stall_every = 0;
        stall_min = 0;
        stall_max = 0;
        stall_left = 0;
        mac_cycle = 0;
        forever begin
            @(posedge mac_clk);
            #0.1;
            if (stall_left > 0) begin
                stall_left--;
                m_axis_tready = 1'b0;
            end else if (stall_every > 0 && random_range(1, stall_every) == 1) begin
                stall_left = random_range(stall_min, stall_max);
                m_axis_tready = 1'b0;
            end else begin
                m_axis_tready = random_range(1, 100) <= ready_percent;
            end
        end
    end

    // ------------------------------------------------------------------
    // Egress monitor

    localparam int MODE_ORDERED = 0;
    localparam int MODE_KEYED   = 1;

    int           check_mode;
    logic         loss_allowed;

    logic [511:0] pkt_data [0:MAX_PKT_BEATS-1];
    logic [63:0]  pkt_keep [0:MAX_PKT_BEATS-1];
    int           pkt_length;
    int           pkt_first_cycle;
    realtime      pkt_valid_time;
    logic [31:0]  pkt_first_bin;
    logic         in_packet;
    logic         pending;
    logic [511:0] held_data;
    logic [63:0]  held_keep;
    logic         held_last;

    int           packets_seen;
    int           stray_packets;
    int           beats_seen;
    int           held_cycles;
    int           next_exp;
    int           partial_packets;
    int           last_id;
    logic         id_restart;
    realtime      last_beat_time;
    real          min_beats_per_cycle;
    longint       pixels_correct;
    longint       pixels_out;
    realtime      first_payload_time;
    realtime      last_payload_time;
    int           words_corrupted;
    logic         partial_entry [0:63];

    initial begin
        check_mode = MODE_ORDERED;
        loss_allowed = 1'b0;
        pkt_length = 0;
        pkt_first_cycle = 0;
        pkt_valid_time = 0.0;
        pkt_first_bin = 32'h0;
        in_packet = 1'b0;
        pending = 1'b0;
        held_data = 512'h0;
        held_keep = 64'h0;
        held_last = 1'b0;
        packets_seen = 0;
        stray_packets = 0;
        beats_seen = 0;
        held_cycles = 0;
        next_exp = 0;
        partial_packets = 0;
        last_id = -1;
        id_restart = 1'b1;
        last_beat_time = 0.0;
        min_beats_per_cycle = 1.0e9;
        pixels_correct = 0;
        pixels_out = 0;
        first_payload_time = -1.0;
        last_payload_time = -1.0;
        words_corrupted = 0;
        for (int i = 0; i < 64; i++) begin
            partial_entry[i] = 1'b0;
        end
    end

    // Output valid falls at once on a MAC reset
    always @(negedge mac_rst_n) begin
        #0.01;
        if (resets_done && m_axis_tvalid !== 1'b0) begin
            fail("m_axis_tvalid did not fall when mac_rst_n was asserted");
        end
    end

    initial forever begin
        @(posedge mac_clk);
        mac_cycle++;
        if (mac_rst_n !== 1'b1) begin
            if (resets_done && m_axis_tvalid !== 1'b0) begin
                fail("m_axis_tvalid high while mac_rst_n is low");
            end
            if (in_packet) begin
                note($sformatf("packet cut by the MAC reset after %0d beats", pkt_length));
                partial_packets++;
            end
            in_packet = 1'b0;
            pending = 1'b0;
            pkt_length = 0;
        end else if (resets_done) begin
            egress_cycle();
        end
    end

    task automatic egress_cycle();
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
            fail("m_axis_tvalid unknown");
            return;
        end

        // Beat held until accepted
        if (pending) begin
            if (m_axis_tvalid !== 1'b1) begin
                fail("m_axis_tvalid fell before the beat was accepted");
            end else if (m_axis_tdata !== held_data || m_axis_tkeep !== held_keep || m_axis_tlast !== held_last) begin
                fail("beat changed before it was accepted");
            end
        end

        // Valid stays high inside a packet
        if (in_packet && m_axis_tvalid !== 1'b1) begin
            fail($sformatf("m_axis_tvalid fell inside a packet after %0d beats", pkt_length));
            in_packet = 1'b0;
            pkt_length = 0;
        end

        if (m_axis_tvalid === 1'b1) begin
            if (^m_axis_tkeep === 1'bx || m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1) begin
                fail("m_axis_tkeep or m_axis_tlast unknown while valid");
            end
            if (!in_packet) begin
                in_packet = 1'b1;
                pkt_length = 0;
                pkt_valid_time = $realtime;
            end
            if (m_axis_tready === 1'b1) begin
                accept_beat();
            end
        end

        pending = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        if (pending) begin
            held_cycles++;
        end
        held_data = m_axis_tdata;
        held_keep = m_axis_tkeep;
        held_last = m_axis_tlast;
    endtask

    task automatic accept_beat();
        if (pkt_length == 0) begin
            pkt_first_cycle = mac_cycle;
            pkt_first_bin = time_bin;
        end
        if (pkt_length < MAX_PKT_BEATS) begin
            pkt_data[pkt_length] = m_axis_tdata;
            pkt_keep[pkt_length] = m_axis_tkeep;
        end
        pkt_length++;
        beats_seen++;
        last_beat_time = $realtime;
        if (pkt_length > 1) begin
            if (first_payload_time < 0.0) begin
                first_payload_time = $realtime;
            end
            last_payload_time = $realtime;
        end
        if (m_axis_tlast === 1'b1) begin
            real ratio;
            if (m_axis_tkeep !== {64{1'b1}}) begin
                partial_entry[(beats_seen - 1) % 64] = 1'b1;
            end
            ratio = real'(pkt_length) / real'(mac_cycle - pkt_first_cycle + 1);
            if (ratio < min_beats_per_cycle) begin
                min_beats_per_cycle = ratio;
            end
            in_packet = 1'b0;
            check_packet();
            pkt_length = 0;
        end else if (pkt_length > 21) begin
            fail("packet longer than 21 beats without tlast");
            in_packet = 1'b0;
            pkt_length = 0;
        end
    endtask

    function automatic logic [7:0] hbyte(input int k);
        return pkt_data[0][8 * k +: 8];
    endfunction

    // ------------------------------------------------------------------
    // Packet checks

    int          n_inst;
    int          inst_line [0:MAX_INST-1];
    int          inst_pass [0:MAX_INST-1];
    int          inst_next [0:MAX_INST-1];
    logic        inst_complete [0:MAX_INST-1];
    logic        inst_holed [0:MAX_INST-1];
    int          inst_packets [0:MAX_INST-1];
    logic [31:0] inst_stamp [0:MAX_INST-1];
    int          inst_of [0:MAX_PASSES-1][0:MAX_LINES-1];
    int          open_inst;

    initial begin
        n_inst = 0;
        open_inst = -1;
        for (int p = 0; p < MAX_PASSES; p++) begin
            for (int l = 0; l < MAX_LINES; l++) begin
                inst_of[p][l] = -1;
            end
        end
    end

    function automatic int find_line(input int number);
        for (int l = 0; l < n_lines; l++) begin
            if (line_number[l] == number && line_ok[l] && line_whole[l]) begin
                return l;
            end
        end
        return -1;
    endfunction

    function automatic logic [15:0] ip_checksum();
        logic [31:0] sum;
        sum = 32'h0;
        for (int i = 0; i < 10; i++) begin
            if (i != 5) begin
                sum += {16'h0, hbyte(14 + 2 * i), hbyte(15 + 2 * i)};
            end
        end
        while (sum[31:16] != 0) begin
            sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
        end
        return ~sum[15:0];
    endfunction

    task automatic check_packet();
        int          number;
        int          offset;
        int          line;
        int          words;
        int          expected_words;
        int          beats_cfg;
        int          p;
        int          id;
        logic [31:0] stamp;
        logic        marker;
        logic [7:0]  expected [0:63];
        string       name;

        packets_seen++;
        number = int'({hbyte(54), hbyte(55)});
        offset = int'({hbyte(56), hbyte(57)});
        name = $sformatf("packet %0d (line %0d offset %0d)", packets_seen - 1, number, offset);
        if (pkt_length > 21) begin
            fail($sformatf("%s: %0d beats", name, pkt_length));
            return;
        end

        // Beat shape
        for (int b = 0; b < pkt_length; b++) begin
            logic [63:0] keep;
            keep = pkt_keep[b];
            if ((keep & (keep + 64'd1)) != 64'd0 || keep == 64'd0) begin
                fail($sformatf("%s beat %0d: tkeep 0x%016h not contiguous from bit 0", name, b, keep));
            end
            if (b < pkt_length - 1 && keep != {64{1'b1}}) begin
                fail($sformatf("%s beat %0d: tkeep 0x%016h on a beat that is not the last", name, b, keep));
            end
        end
        if (pkt_length < 2 || keep_bytes(pkt_keep[pkt_length - 1]) % 16 != 0) begin
            fail($sformatf("%s: %0d beats, last tkeep 0x%016h", name, pkt_length, pkt_keep[pkt_length - 1]));
            return;
        end
        words = (pkt_length - 2) * 4 + keep_bytes(pkt_keep[pkt_length - 1]) / 16;

        // Lines that a link reset can leave under an earlier record
        line = find_line(number);
        if (line >= 0 && line_exempt(line_pass[line], line)) begin
            check_open_packet(line, offset, words, name);
            return;
        end

        // Match an expected packet
        p = -1;
        if (check_mode == MODE_ORDERED) begin
            if (next_exp >= n_exp) begin
                fail($sformatf("%s: more packets than expected", name));
                return;
            end
            p = next_exp;
            if (exp_line[p] < 0 || number != line_number[exp_line[p]] || offset != exp_offset[p]) begin
                fail($sformatf("%s: expected line %0d offset %0d", name,
                               exp_line[p] < 0 ? -1 : line_number[exp_line[p]], exp_offset[p]));
                next_exp++;
                return;
            end
            next_exp++;
        end else begin
            if (!line_numbers_unique) begin
                fail("packets are matched by line number, which repeats in these vectors");
            end
            line = find_line(number);
            if (line >= 0 && line_first_packet[line] >= 0) begin
                for (int q = line_first_packet[line]; q < line_first_packet[line] + line_packets[line]; q++) begin
                    if (exp_offset[q] == offset) begin
                        p = q;
                    end
                end
            end
            if (p < 0) begin
                stray_packets++;
                fail($sformatf("%s: no such packet expected (no header, or a wrong line or offset)", name));
                return;
            end
        end
        line = exp_line[p];

        // Beats against packets.hex
        if (pkt_length != exp_beats[p]) begin
            fail($sformatf("%s: %0d beats, expected %0d", name, pkt_length, exp_beats[p]));
        end else begin
            for (int b = 0; b < pkt_length; b++) begin
                logic [579:0] ref_beat;
                logic [63:0]  mask;
                ref_beat = beat_file[exp_first_beat[p] + b];
                mask = ref_beat[575:512];
                if (pkt_keep[b] != mask) begin
                    fail($sformatf("%s beat %0d: tkeep 0x%016h, expected 0x%016h", name, b, pkt_keep[b], mask));
                end
                if (b == 0 && exp_built[p]) begin
                    mask = 64'h0;
                end
                if (b == 0) begin
                    mask[49:46] = 4'h0;
                    if (check_mode == MODE_KEYED) begin
                        mask[19:18] = 2'b00;
                        mask[25:24] = 2'b00;
                        mask[45:44] = 2'b00;
                    end
                end
                for (int k = 0; k < beat_bytes; k++) begin
                    if (mask[k] && pkt_data[b][8 * k +: 8] !== ref_beat[8 * k +: 8]) begin
                        fail($sformatf("%s beat %0d byte %0d: 0x%02h, expected 0x%02h", name, b, k,
                                       pkt_data[b][8 * k +: 8], ref_beat[8 * k +: 8]));
                        break;
                    end
                end
                if (b > 0) begin
                    for (int w = 0; w < 4; w++) begin
                        if (mask[16 * w] && pkt_data[b][128 * w +: 128] === ref_beat[128 * w +: 128]) begin
                            pixels_correct += 4;
                        end
                    end
                end
            end
        end
        pixels_out += 4 * words;

        // Header against the registers
        beats_cfg = int'(cfg(SEG_CFG));
        expected_words = line_width[line] / 4 - offset / 4;
        if (expected_words > 4 * beats_cfg) begin
            expected_words = 4 * beats_cfg;
        end
        if (offset % (16 * beats_cfg) != 0 || words != expected_words) begin
            fail($sformatf("%s: %0d words, expected %0d for SEG_CFG.BEATS %0d", name, words, expected_words,
                           beats_cfg));
        end
        marker = offset / 4 + words == line_width[line] / 4;
        id = int'({hbyte(18), hbyte(19)});
        stamp = {hbyte(46), hbyte(47), hbyte(48), hbyte(49)};
        expected[0] = cfg(DST_MAC_HI)[15:8];
        expected[1] = cfg(DST_MAC_HI)[7:0];
        for (int i = 0; i < 4; i++) begin
            expected[2 + i] = cfg(DST_MAC_LO)[31 - 8 * i -: 8];
            expected[8 + i] = cfg(SRC_MAC_LO)[31 - 8 * i -: 8];
            expected[26 + i] = cfg(SRC_IP)[31 - 8 * i -: 8];
            expected[30 + i] = cfg(DST_IP)[31 - 8 * i -: 8];
            expected[34 + i] = cfg(UDP_PORTS)[31 - 8 * i -: 8];
            expected[46 + i] = stamp[31 - 8 * i -: 8];
            expected[50 + i] = cfg(RTP_SSRC)[31 - 8 * i -: 8];
        end
        expected[6] = cfg(SRC_MAC_HI)[15:8];
        expected[7] = cfg(SRC_MAC_HI)[7:0];
        expected[12] = 8'h08;
        expected[13] = 8'h00;
        expected[14] = 8'h45;
        expected[15] = cfg(IP_CFG)[15:8];
        {expected[16], expected[17]} = 16'(50 + 16 * words);
        {expected[18], expected[19]} = 16'(id);
        expected[20] = 8'h40;
        expected[21] = 8'h00;
        expected[22] = cfg(IP_CFG)[7:0];
        expected[23] = 8'd17;
        {expected[24], expected[25]} = ip_checksum();
        {expected[38], expected[39]} = 16'(30 + 16 * words);
        expected[40] = 8'h00;
        expected[41] = 8'h00;
        expected[42] = 8'h80;
        expected[43] = {marker, cfg(RTP_CFG)[6:0]};
        {expected[44], expected[45]} = 16'(id);
        {expected[54], expected[55]} = 16'(line_number[line]);
        {expected[56], expected[57]} = 16'(offset);
        {expected[58], expected[59], expected[60]} = line_mvid[line];
        {expected[61], expected[62], expected[63]} = line_nvid[line];
        for (int k = 0; k < beat_bytes; k++) begin
            if (hbyte(k) !== expected[k]) begin
                fail($sformatf("%s: header byte %0d is 0x%02h, expected 0x%02h from the registers", name, k,
                               hbyte(k), expected[k]));
            end
        end

        // Packet number. A packet whose first beat was already valid when the
        // core reset came was issued before it, even if that beat was
        // accepted later.
        if (id_restart && pkt_valid_time > core_reset_time) begin
            if (id != 0) begin
                fail($sformatf("%s: packet number %0d, expected 0 after reset", name, id));
            end
            id_restart = 1'b0;
        end else if (last_id >= 0) begin
            int step;
            step = (id - last_id + 65536) % 65536;
            if (step != 1 && !(loss_allowed && step > 0 && step < 32768)) begin
                fail($sformatf("%s: packet number %0d follows %0d", name, id, last_id));
            end
        end
        last_id = id;

        track_line(line, offset, words, marker, stamp, name);
    endtask

    // Lines in order, packets of a line in order, one time stamp per line
    task automatic track_line(input int line, input int offset, input int words, input logic marker,
                              input logic [31:0] stamp, input string name);
        int pass;
        int inst;
        pass = line_pass[line];
        if (pass < 0) begin
            fail($sformatf("%s: line was never sent", name));
            return;
        end
        if (open_inst >= 0 && inst_line[open_inst] == line && inst_pass[open_inst] == pass && offset != 0) begin
            inst = open_inst;
            if (offset < inst_next[inst]) begin
                fail($sformatf("%s: repeated or out of order", name));
            end else if (offset > inst_next[inst]) begin
                if (loss_allowed) begin
                    inst_holed[inst] = 1'b1;
                end else begin
                    fail($sformatf("%s: packets missing before it (expected offset %0d)", name, inst_next[inst]));
                end
            end
            if (stamp != inst_stamp[inst]) begin
                fail($sformatf("%s: time stamp 0x%08h differs from the line's 0x%08h", name, stamp, inst_stamp[inst]));
            end
        end else begin
            if (offset != 0 && !loss_allowed) begin
                fail($sformatf("%s: line starts without its first packet", name));
            end
            if (inst_of[pass][line] >= 0) begin
                fail($sformatf("%s: line delivered again", name));
                return;
            end
            if (n_inst > 0) begin
                int last;
                last = n_inst - 1;
                if (inst_pass[last] > pass || inst_pass[last] == pass && inst_line[last] >= line) begin
                    fail($sformatf("%s: line out of order after line %0d", name, line_number[inst_line[last]]));
                end
                if (stamp < inst_stamp[last]) begin
                    fail($sformatf("%s: time stamp 0x%08h below the previous line's 0x%08h", name, stamp,
                                   inst_stamp[last]));
                end
            end
            if (stamp + 32'd2 < emit_bin[pass][line] || stamp > pkt_first_bin) begin
                fail($sformatf("%s: time stamp 0x%08h outside 0x%08h to 0x%08h", name, stamp,
                               emit_bin[pass][line] - 32'd2, pkt_first_bin));
            end
            if (n_inst >= MAX_INST) begin
                fail("too many lines delivered");
                return;
            end
            inst = n_inst;
            n_inst++;
            inst_line[inst] = line;
            inst_pass[inst] = pass;
            inst_next[inst] = 0;
            inst_complete[inst] = 1'b0;
            inst_holed[inst] = offset != 0;
            inst_packets[inst] = 0;
            inst_stamp[inst] = stamp;
            inst_of[pass][line] = inst;
            open_inst = inst;
        end
        inst_packets[inst]++;
        inst_next[inst] = offset + 4 * words;
        if (marker) begin
            inst_complete[inst] = !inst_holed[inst];
            open_inst = -1;
        end
    endtask

    // Line outcome for the tests, 2 whole, 1 part and 0 absent
    function automatic int line_outcome(input int pass, input int line);
        int inst;
        inst = inst_of[pass][line];
        if (inst < 0) begin
            return 0;
        end
        return inst_complete[inst] ? 2 : 1;
    endfunction

    // Every valid line sent in a pass after a time is delivered whole
    task automatic expect_lines_whole(input int pass, input realtime after, input int except, input string what);
        int count;
        count = 0;
        for (int l = 0; l < n_lines; l++) begin
            if (line_ok[l] && line_whole[l] && emit_time[pass][l] >= after && l != except) begin
                count++;
                if (line_outcome(pass, l) != 2) begin
                    fail($sformatf("%s: line %0d of pass %0d not delivered whole (%s)", what, line_number[l], pass,
                                   outcome_name(line_outcome(pass, l))));
                end
            end
        end
        if (count == 0) begin
            fail($sformatf("%s: no line to check", what));
        end else begin
            note($sformatf("%s: %0d lines delivered whole", what, count));
        end
    endtask

    function automatic string outcome_name(input int outcome);
        string name;
        name = "absent";
        if (outcome == 2) begin
            name = "whole";
        end else if (outcome == 1) begin
            name = "part";
        end
        return name;
    endfunction

    // Print the outcome of every line of a pass
    task automatic report_lines(input int pass);
        string text;
        text = "";
        for (int l = 0; l < n_lines; l++) begin
            if (line_ok[l] && line_whole[l] && emit_time[pass][l] >= 0.0) begin
                text = {text, $sformatf(" %0d %s", line_number[l], outcome_name(line_outcome(pass, l)))};
            end
        end
        note($sformatf("pass %0d lines:%s", pass, text));
    endtask

    // Count lines by outcome over a pass
    task automatic count_lines(input int pass, output int whole, output int part, output int absent);
        whole = 0;
        part = 0;
        absent = 0;
        report_lines(pass);
        for (int l = 0; l < n_lines; l++) begin
            if (line_ok[l] && line_whole[l] && emit_time[pass][l] >= 0.0) begin
                case (line_outcome(pass, l))
                    2: whole++;
                    1: part++;
                    default: absent++;
                endcase
            end
        end
    endtask

    // Wait until no beat has left for a while
    task automatic wait_egress_idle(input int quiet_ns, input int timeout_ns);
        realtime start;
        start = $realtime;
        while (($realtime - last_beat_time < quiet_ns || in_packet) && $realtime - start < timeout_ns) begin
            #50.0;
        end
        if ($realtime - start >= timeout_ns) begin
            fail($sformatf("egress still busy after %0d ns", timeout_ns));
        end
    endtask

    // Wait until a given number of packets has been checked
    task automatic wait_packets(input int count, input int timeout_ns);
        realtime start;
        start = $realtime;
        while (packets_seen < count && $realtime - start < timeout_ns) begin
            #50.0;
        end
        if (packets_seen < count) begin
            fail($sformatf("%0d of %0d packets after %0d ns", packets_seen, count, timeout_ns));
        end
    endtask

    // Wait until a packet is in progress with at least some beats accepted
    task automatic wait_mid_packet(input int beats, input int timeout_ns);
        realtime start;
        start = $realtime;
        forever begin
            @(posedge mac_clk);
            if (in_packet && pkt_length >= beats && m_axis_tlast !== 1'b1) begin
                #0.2;
                return;
            end
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("no packet in progress within %0d ns", timeout_ns));
                return;
            end
        end
    endtask

    // Expected data after an injected storage error
    task automatic corrupt_expected(input int line, input int word, input logic [127:0] flip);
        int p;
        int index;
        int beat;
        logic [127:0] slice;
        logic [119:0] data;
        p = -1;
        for (int q = line_first_packet[line]; q < line_first_packet[line] + line_packets[line]; q++) begin
            if (exp_offset[q] / 4 <= word && word < exp_offset[q] / 4 + exp_words[q]) begin
                p = q;
            end
        end
        if (p < 0) begin
            fail($sformatf("no packet holds word %0d of line %0d", word, line_number[line]));
            return;
        end
        index = word - exp_offset[p] / 4;
        beat = exp_first_beat[p] + 1 + index / 4;
        slice = beat_file[beat][128 * (index % 4) +: 128];
        for (int k = 0; k < 15; k++) begin
            data[8 * (14 - k) +: 8] = slice[8 * k +: 8];
        end
        data = data ^ flip[119:0];
        for (int k = 0; k < 15; k++) begin
            slice[8 * k +: 8] = data[8 * (14 - k) +: 8];
        end
        beat_file[beat][128 * (index % 4) +: 128] = slice;
        words_corrupted++;
    endtask

    // Reset, write the registers and start the stream
    task automatic bring_up(input string name, input int rate, input int order);
        load_case(name);
        power_up(order);
        apply_regs(1'b1);
        phy_start(rate);
    endtask

    // Counters against expectations
    task automatic expect_count(input logic [15:0] addr, input int low, input int high, input string what);
        reg_post(1'b0, addr, 32'h0, 3, longint'(low), longint'(high), what);
    endtask

    task automatic expect_link_up();
        logic [31:0] data;
        reg_read(LINK_STATUS, data);
        if (data[8:0] != 9'h1FF) begin
            fail($sformatf("LINK_STATUS 0x%03h, expected 0x1FF (lock, block lock, aligned)", data[8:0]));
        end else begin
            note("LINK_STATUS: every lane locked, link aligned");
        end
    endtask

    // LINK_STATUS crosses from the link domain, so it is polled
    task automatic wait_link_status(input logic [8:0] expected, input int timeout_ns, input string what);
        logic [31:0] data;
        realtime start;
        start = $realtime;
        forever begin
            reg_read(LINK_STATUS, data);
            if (data[8:0] == expected) begin
                note($sformatf("%s: LINK_STATUS 0x%03h after %0.1f ns", what, expected, $realtime - start));
                return;
            end
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("%s: LINK_STATUS 0x%03h, expected 0x%03h within %0d ns", what, data[8:0], expected,
                               timeout_ns));
                return;
            end
            #10.0;
        end
    endtask

    // Record registers against the last record in the vectors
    task automatic expect_attributes();
        reg_expect(ATTR_SIZE, {rec_vheight, rec_hwidth}, "ATTR_SIZE");
        reg_expect(ATTR_MVID, {8'h0, rec_mvid}, "ATTR_MVID");
        reg_expect(ATTR_NVID, {8'h0, rec_nvid}, "ATTR_NVID");
        reg_expect(ATTR_TOTAL, {rec_vtotal, rec_htotal}, "ATTR_TOTAL");
        reg_expect(ATTR_START, {rec_vstart, rec_hstart}, "ATTR_START");
        reg_expect(ATTR_MISC, {16'h0, rec_misc}, "ATTR_MISC");
    endtask

    // Every expected packet arrived, in order
    task automatic expect_all_packets(input string what);
        if (next_exp != n_exp) begin
            fail($sformatf("%s: %0d of %0d expected packets arrived", what, next_exp, n_exp));
        end else begin
            note($sformatf("%s: all %0d packets arrived in order and matched", what, n_exp));
        end
    endtask

    // A run with one reset and no lost beat fills the egress FIFO in order
    // from its first entry, so beat k went through entry k mod 64
    task automatic expect_partial_entries();
        int count;
        count = 0;
        for (int i = 0; i < 64; i++) begin
            count += int'(partial_entry[i]);
        end
        if (count < 64) begin
            fail($sformatf("partial last beats went through %0d of the 64 egress FIFO entries", count));
        end else begin
            note("partial last beats went through every egress FIFO entry");
        end
    endtask

    task automatic summary();
        note($sformatf("%0d packets, %0d beats, %0d lines delivered, %0d packets cut by a reset", packets_seen,
                       beats_seen, n_inst, partial_packets));
    endtask

    // ------------------------------------------------------------------
    // Records that a link reset can lose

    localparam int MAX_RECORDS = 256;
    localparam int MAX_CHOICES = 32;

    // A record whose MTP started this many blocks before a link reset can
    // still be in the gearbox, the deskew FIFO (12 blocks) or the link side
    // of the link-to-core FIFO, which the reset flushes
    localparam int FLIGHT_BLOCKS = 24;

    int          n_records;
    int          record_block [0:MAX_RECORDS-1];
    logic [15:0] record_hwidth [0:MAX_RECORDS-1];
    logic [23:0] record_mvid [0:MAX_RECORDS-1];
    logic [23:0] record_nvid [0:MAX_RECORDS-1];
    int          line_record [0:MAX_LINES-1];

    // An open line can run under its own record or an earlier one, from
    // open_low up. Bit c of open_fit is set while every packet of the line
    // fits record line_record - c.
    int          open_pass;
    logic        line_open [0:MAX_LINES-1];
    logic        open_loose [0:MAX_LINES-1];
    int          open_low [0:MAX_LINES-1];
    logic [31:0] open_fit [0:MAX_LINES-1];
    int          open_packets;
    int          open_misfits;
    int          open_loose_lines;

    initial begin
        n_records = 0;
        open_pass = -1;
        open_packets = 0;
        open_misfits = 0;
        open_loose_lines = 0;
        for (int l = 0; l < MAX_LINES; l++) begin
            line_record[l] = -1;
            line_open[l] = 1'b0;
            open_loose[l] = 1'b0;
            open_low[l] = 0;
            open_fit[l] = 32'h0;
        end
    end

    // Stream byte k of the MTP whose first block set starts at a block
    function automatic logic [7:0] mtp_stream_byte(input int block, input int k);
        int slot;
        int index;
        slot = int'(file_reg(SLOT_CFG, 32'h3F01) & 32'h3F) + k / 4;
        index = block;
        for (int set = 0; set < slot / 16; set++) begin
            index++;
            while (index < n_blocks - 1 && tl_kind[index] != 2'(KIND_DATA)) begin
                index++;
            end
        end
        return tl_payload[k % 4][index][8 * (slot % 16) +: 8];
    endfunction

    // List the records of the vectors and the record in force at each line start
    task automatic index_records();
        n_records = 0;
        for (int m = 0; m < n_mtps; m++) begin
            if (mtp_flags[m][1] && n_records < MAX_RECORDS) begin
                record_block[n_records] = mtp_block[m];
                record_mvid[n_records] = {mtp_stream_byte(mtp_block[m], 0), mtp_stream_byte(mtp_block[m], 1),
                                          mtp_stream_byte(mtp_block[m], 2)};
                record_nvid[n_records] = {mtp_stream_byte(mtp_block[m], 3), mtp_stream_byte(mtp_block[m], 4),
                                          mtp_stream_byte(mtp_block[m], 5)};
                record_hwidth[n_records] = {mtp_stream_byte(mtp_block[m], 14), mtp_stream_byte(mtp_block[m], 15)};
                n_records++;
            end
        end
        for (int l = 0; l < n_lines; l++) begin
            line_record[l] = -1;
            for (int r = 0; r < n_records; r++) begin
                if (record_block[r] < line_ls_block[l]) begin
                    line_record[l] = r;
                end
            end
            if (line_record[l] >= 0 && (int'(record_hwidth[line_record[l]]) != line_width[l] ||
                                        record_mvid[line_record[l]] != line_mvid[l] ||
                                        record_nvid[line_record[l]] != line_nvid[l])) begin
                fail($sformatf("line %0d: record at block %0d differs from the decoded line", line_number[l],
                               record_block[line_record[l]]));
            end
        end
    endtask

    // Open every line of the pass that starts after the event under a record
    // that the event can have lost. Call at the event.
    task automatic open_records(input int event_block);
        int surely;
        index_records();
        open_pass = phy_pass;
        open_packets = 0;
        open_misfits = 0;
        surely = -1;
        for (int r = 0; r < n_records; r++) begin
            if (record_block[r] <= event_block - FLIGHT_BLOCKS) begin
                surely = r;
            end
        end
        for (int l = 0; l < n_lines; l++) begin
            int own;
            own = line_record[l];
            line_open[l] = 1'b0;
            open_loose[l] = 1'b0;
            if (line_ok[l] && line_whole[l] && line_ls_block[l] > event_block && own > surely) begin
                line_open[l] = 1'b1;
                open_low[l] = surely < 0 ? 0 : surely;
                open_fit[l] = 32'hFFFF_FFFF;
                if (own - open_low[l] >= MAX_CHOICES) begin
                    fail($sformatf("line %0d: %0d records since the last one surely received", line_number[l],
                                   own - open_low[l]));
                end

                // A wider earlier record makes the line run into the next
                // line start, whose pixels the vectors do not hold
                for (int r = open_low[l]; r < own; r++) begin
                    if (int'(record_hwidth[r]) > line_width[l]) begin
                        open_loose[l] = 1'b1;
                    end
                end
            end
        end
    endtask

    // Close the open lines whose record was sent after the block at which
    // the link was seen aligned again. Those records were received.
    task automatic settle_records(input int aligned_block);
        open_loose_lines = 0;
        for (int l = 0; l < n_lines; l++) begin
            if (line_open[l] && record_block[line_record[l]] > aligned_block) begin
                if (!open_fit[l][0]) begin
                    fail($sformatf("line %0d: packets fit an earlier record, though its own record at block %0d came after the link was aligned again",
                                   line_number[l], record_block[line_record[l]]));
                end
                line_open[l] = 1'b0;
            end else if (line_open[l]) begin
                string earlier;
                earlier = "";
                for (int r = open_low[l]; r < line_record[l]; r++) begin
                    earlier = {earlier, $sformatf(" %0d (block %0d)", record_hwidth[r], record_block[r])};
                end
                open_loose_lines += int'(open_loose[l]);
                note($sformatf("line %0d: its record at block %0d may be lost, HWIDTH %0d or earlier%s allowed",
                               line_number[l], record_block[line_record[l]], line_width[l], earlier));
            end
        end
    endtask

    function automatic logic line_exempt(input int pass, input int line);
        return open_pass >= 0 && pass == open_pass && line_open[line];
    endfunction

    // Header of a packet of a line under a record, against the registers
    function automatic logic header_fits(input int line, input int offset, input int words, input logic marker,
                                         input int record);
        logic [7:0] expected [0:63];
        logic [31:0] stamp;
        stamp = {hbyte(46), hbyte(47), hbyte(48), hbyte(49)};
        expected[0] = cfg(DST_MAC_HI)[15:8];
        expected[1] = cfg(DST_MAC_HI)[7:0];
        for (int i = 0; i < 4; i++) begin
            expected[2 + i] = cfg(DST_MAC_LO)[31 - 8 * i -: 8];
            expected[8 + i] = cfg(SRC_MAC_LO)[31 - 8 * i -: 8];
            expected[26 + i] = cfg(SRC_IP)[31 - 8 * i -: 8];
            expected[30 + i] = cfg(DST_IP)[31 - 8 * i -: 8];
            expected[34 + i] = cfg(UDP_PORTS)[31 - 8 * i -: 8];
            expected[46 + i] = stamp[31 - 8 * i -: 8];
            expected[50 + i] = cfg(RTP_SSRC)[31 - 8 * i -: 8];
        end
        expected[6] = cfg(SRC_MAC_HI)[15:8];
        expected[7] = cfg(SRC_MAC_HI)[7:0];
        expected[12] = 8'h08;
        expected[13] = 8'h00;
        expected[14] = 8'h45;
        expected[15] = cfg(IP_CFG)[15:8];
        {expected[16], expected[17]} = 16'(50 + 16 * words);
        {expected[18], expected[19]} = {hbyte(18), hbyte(19)};
        expected[20] = 8'h40;
        expected[21] = 8'h00;
        expected[22] = cfg(IP_CFG)[7:0];
        expected[23] = 8'd17;
        {expected[24], expected[25]} = ip_checksum();
        {expected[38], expected[39]} = 16'(30 + 16 * words);
        expected[40] = 8'h00;
        expected[41] = 8'h00;
        expected[42] = 8'h80;
        expected[43] = {marker, cfg(RTP_CFG)[6:0]};
        {expected[44], expected[45]} = {hbyte(18), hbyte(19)};
        {expected[54], expected[55]} = 16'(line_number[line]);
        {expected[56], expected[57]} = 16'(offset);
        {expected[58], expected[59], expected[60]} = record_mvid[record];
        {expected[61], expected[62], expected[63]} = record_nvid[record];
        for (int k = 0; k < beat_bytes; k++) begin
            if (hbyte(k) !== expected[k]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // The packet as a line under a record would give it, with the record's
    // HWIDTH, MVID and NVID and the line's pixels from the vectors
    function automatic logic packet_fits(input int line, input int offset, input int words, input int record);
        int width;
        int segment;
        int expected_words;
        int last_bytes;
        width = int'(record_hwidth[record]);
        if (width == 0 || width > 7680 || width % 4 != 0 || width > line_width[line]) begin
            return 1'b0;
        end
        segment = 4 * int'(cfg(SEG_CFG));
        expected_words = width / 4 - offset / 4;
        if (expected_words > segment) begin
            expected_words = segment;
        end
        if (offset % (4 * segment) != 0 || words != expected_words || pkt_length != 1 + (words + 3) / 4) begin
            return 1'b0;
        end
        for (int b = 0; b < pkt_length; b++) begin
            last_bytes = b < pkt_length - 1 ? 64 : 16 * (words - 4 * (b - 1));
            if (pkt_keep[b] !== (last_bytes == 64 ? {64{1'b1}} : (64'd1 << last_bytes) - 64'd1)) begin
                return 1'b0;
            end
        end
        for (int w = 0; w < words; w++) begin
            logic [119:0] word;
            logic [127:0] slice;
            word = line_words[line_word_base[line] + offset / 4 + w];
            for (int k = 0; k < 15; k++) begin
                slice[8 * k +: 8] = word[8 * (14 - k) +: 8];
            end
            slice[127:120] = 8'h0;
            if (pkt_data[1 + w / 4][128 * (w % 4) +: 128] !== slice) begin
                return 1'b0;
            end
        end
        return header_fits(line, offset, words, offset / 4 + words == width / 4, record);
    endfunction

    // Check a packet of an open line against each record that the line can
    // run under, in place of the expected packets
    task automatic check_open_packet(input int line, input int offset, input int words, input string name);
        int          own;
        int          id;
        logic [31:0] fits;
        logic [31:0] stamp;
        logic [7:0]  rtp;
        own = line_record[line];
        fits = 32'h0;
        for (int c = 0; c <= own - open_low[line] && c < MAX_CHOICES; c++) begin
            fits[c] = packet_fits(line, offset, words, own - c);
        end
        if (fits == 32'h0) begin
            if (open_loose[line]) begin
                open_misfits++;
                note($sformatf("NOTE %s fits no record that the line can run under, and is not checked", name));
            end else begin
                fail($sformatf("%s: fits neither HWIDTH %0d of its record nor an earlier record's", name,
                               line_width[line]));
            end
            open_fit[line] = 32'h0;
        end else begin
            if (!fits[0]) begin
                open_packets++;
            end
            if (open_fit[line] != 32'h0 && (open_fit[line] & fits) == 32'h0) begin
                fail($sformatf("%s: fits another record than the earlier packets of the line", name));
            end
            open_fit[line] &= fits;
        end
        pixels_out += 4 * words;

        // Packet number
        id = int'({hbyte(18), hbyte(19)});
        if (id_restart && pkt_valid_time > core_reset_time) begin
            if (id != 0) begin
                fail($sformatf("%s: packet number %0d, expected 0 after reset", name, id));
            end
            id_restart = 1'b0;
        end else if (last_id >= 0) begin
            int step;
            step = (id - last_id + 65536) % 65536;
            if (step != 1 && !(loss_allowed && step > 0 && step < 32768)) begin
                fail($sformatf("%s: packet number %0d follows %0d", name, id, last_id));
            end
        end
        last_id = id;

        stamp = {hbyte(46), hbyte(47), hbyte(48), hbyte(49)};
        rtp = hbyte(43);
        track_line(line, offset, words, rtp[7], stamp, name);
    endtask

    // Outcome of each open line. A line under a lost record runs under the
    // last record received, so it is whole at its own HWIDTH or at an
    // earlier one, or absent. It can be cut only when an earlier HWIDTH is
    // wider than its own.
    task automatic report_open_lines(input string what);
        int exempt;
        if (open_pass < 0) begin
            return;
        end
        exempt = 0;
        for (int l = 0; l < n_lines; l++) begin
            if (line_exempt(open_pass, l)) begin
                int    outcome;
                string widths;
                exempt++;
                outcome = line_outcome(open_pass, l);
                widths = "";
                for (int c = 0; c <= line_record[l] - open_low[l] && c < MAX_CHOICES; c++) begin
                    if (outcome != 0 && open_fit[l][c]) begin
                        if (widths == "") begin
                            widths = " at HWIDTH";
                        end else begin
                            widths = {widths, " or"};
                        end
                        widths = {widths, $sformatf(" %0d", record_hwidth[line_record[l] - c])};
                    end
                end
                note($sformatf("%s: line %0d exempt, %s%s", what, line_number[l], outcome_name(outcome), widths));
                if (outcome == 1 && !open_loose[l]) begin
                    fail($sformatf("%s: line %0d, whose record may be lost, was cut", what, line_number[l]));
                end
            end
        end
        note($sformatf("NOTE %s: %0d lines exempt, %0d of their packets fit an earlier record and not the vectors, %0d fit no record",
                       what, exempt, open_packets, open_misfits));
    endtask

    // Poll LINK_STATUS after a link reset until every lane is locked and the
    // link aligned, and return the PHY block of the first read that showed it
    // aligned again. The link
    // domain is reset on its first clock edges after the release, so the
    // status keeps its old value for a few cycles and the polling first
    // waits for a read that shows the link not aligned.
    task automatic wait_realigned(input real interval_ns, input int timeout_ns, output int aligned_block);
        logic [31:0] data;
        logic        down;
        realtime     start;
        realtime     before_time;
        int          before_block;
        start = $realtime;
        before_time = start;
        before_block = -1;
        aligned_block = -1;
        down = 1'b0;
        forever begin
            reg_read(LINK_STATUS, data);
            if (data[8:0] == 9'h1FF && down) begin
                aligned_block = phy_block;
                note($sformatf("link aligned again %0.1f ns after the release, seen between PHY blocks %0d and %0d (reads %0.1f ns apart)",
                               $realtime - start, before_block, aligned_block, $realtime - before_time));
                return;
            end
            if ($realtime - start > timeout_ns) begin
                fail($sformatf("LINK_STATUS 0x%03h, link %s within %0d ns of the link reset", data[8:0],
                               down ? "not aligned again" : "never shown down", timeout_ns));
                aligned_block = phy_block;
                return;
            end
            if (data[8] == 1'b0) begin
                if (!down) begin
                    note($sformatf("LINK_STATUS 0x%03h %0.1f ns after the release", data[8:0], $realtime - start));
                end
                down = 1'b1;
                before_time = $realtime;
                before_block = phy_block;
            end
            #(interval_ns);
        end
    endtask

    // ------------------------------------------------------------------
    // Resets in mid-traffic

    int      packets_base;
    realtime core_release_time;

    initial begin
        packets_base = 0;
        core_release_time = 0.0;
    end

    // The packet in progress still ends after a core reset and counts as
    // issued before it. The register shadow is kept, because that packet keeps
    // its header and the registers are written again with the same values.
    task automatic core_reset_assert();
        core_rst_n = 1'b0;
        core_reset_time = $realtime;
        id_restart = 1'b1;
        last_id = -1;
        packets_base = packets_seen + (in_packet ? 1 : 0);
        note("core_rst_n asserted");
    endtask

    task automatic core_reset_release();
        @(posedge sys_hi);
        #0.05;
        core_rst_n = 1'b1;
        core_release_time = $realtime;
        note("core_rst_n released");
    endtask

    task automatic mac_reset_pulse(input int cycles);
        mac_rst_n = 1'b0;
        note("mac_rst_n asserted");
        repeat (cycles) @(posedge mac_clk);
        #0.1;
        mac_rst_n = 1'b1;
        note("mac_rst_n released, tready high from the first cycle");
    endtask

    task automatic link_reset_pulse(input real length_ns);
        link_rst_n = 1'b0;
        note("link_rst_n asserted, lanes keep running");
        #(length_ns);
        word_clock_edge();
        #0.05;
        link_rst_n = 1'b1;
        note("link_rst_n released");
    endtask

    // Requests that meet a core reset
    task automatic held_request_across_core_reset();
        int waited;

        // Raise a request during the reset: served once the core leaves reset
        core_reset_assert();
        #0.5;
        reg_we = 1'b0;
        reg_addr = ID;
        reg_wdata = 32'h0;
        #0.2;
        reg_req = 1'b1;
        #30.0;
        core_reset_release();
        waited = 0;
        while (waited < 3000 && reg_ack !== 1'b1) begin
            #0.1;
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            fail("a request raised during a core reset was not served within 300 ns of the release");
        end else if (reg_rdata !== 32'h44505258) begin
            fail($sformatf("request served after a core reset read 0x%08x, not the ID", reg_rdata));
        end else begin
            note($sformatf("request raised in reset served %0.1f ns after the release", $realtime - core_release_time));
        end
        reg_req = 1'b0;
        waited = 0;
        while (waited < 3000 && reg_ack !== 1'b0) begin
            #0.1;
            waited++;
        end
        #20.0;

        // Cut a sampled request by a reset: never served until reg_req falls
        reg_we = 1'b1;
        reg_addr = 16'h0044;
        reg_wdata = 32'h5A5A_0001;
        #0.2;
        reg_req = 1'b1;
        #4.0;
        if (reg_ack !== 1'b0) begin
            fail("reg_ack rose within 4 ns of a request");
        end
        core_reset_assert();
        #30.0;
        core_reset_release();
        waited = 0;
        while (waited < 3000 && reg_ack === 1'b0) begin
            #0.1;
            waited++;
        end
        if (reg_ack !== 1'b0) begin
            fail($sformatf("a request sampled before the core reset was served %0.1f ns after the reset ended",
                           $realtime - core_release_time));
        end else begin
            note("sampled request not served in 300 ns after the reset");
        end
        reg_req = 1'b0;
        #20.0;
    endtask

    // Assert every reset and enter test mode, where every clock is scan_clk
    // and each domain follows its reset pin
    task automatic enter_test_mode();
        core_reset_assert();
        link_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        #1.0;
        test_mode = 1'b1;

        // Start scan_clk only once the test muxes have switched, because the
        // power-up leaves it parked low
        #1.0;
        scan_clk_on = 1'b1;
        repeat (4) @(posedge scan_clk);
        note("test mode entered with every reset asserted");
    endtask

    function automatic void set_keyed(input logic allow_loss);
        check_mode = MODE_KEYED;
        loss_allowed = allow_loss;
    endfunction

    // ------------------------------------------------------------------
    // Power-up and resets released in an order

    // Every reset is held for 32 mac_clk cycles, which also covers 32 cycles
    // of lclk_lc and sys_hi. Order 0 releases the three together, and orders
    // 1 to 6 release them one at a time in each permutation.
    localparam int  RESET_HOLD_CYCLES = 32;
    localparam real RELEASE_GAP_NS = 20.0;
    localparam int  RELEASE_ORDERS [0:6][0:2] = '{'{0, 1, 2}, '{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0},
                                                   '{2, 0, 1}, '{2, 1, 0}};

    logic    outputs_watched;
    string   outputs_unknown;
    string   stream_unknown;
    int      unknown_edges;
    realtime released_time;

    initial begin
        outputs_watched = 1'b0;
        outputs_unknown = "";
        stream_unknown = "";
        unknown_edges = 0;
        released_time = 0.0;
    end

    function automatic string reset_pin(input int domain);
        case (domain)
            0:       return "core_rst_n";
            1:       return "link_rst_n";
            default: return "mac_rst_n";
        endcase
    endfunction

    function automatic string release_order_name(input int order);
        if (order == 0) begin
            return "all three together";
        end
        return $sformatf("%s, %s, %s, %0.1f ns apart", reset_pin(RELEASE_ORDERS[order][0]),
                         reset_pin(RELEASE_ORDERS[order][1]), reset_pin(RELEASE_ORDERS[order][2]), RELEASE_GAP_NS);
    endfunction

    task automatic assert_resets();
        core_reset_assert();
        link_rst_n = 1'b0;
        mac_rst_n = 1'b0;
        note("link_rst_n and mac_rst_n asserted");
    endtask

    // Release 0.3 ns after a mac_clk edge once the hold has passed, and
    // watch the outputs from the last release on
    task automatic release_resets(input int order);
        repeat (RESET_HOLD_CYCLES + 1) @(posedge mac_clk);
        #0.3;
        for (int position = 0; position < 3; position++) begin
            if (position > 0 && order != 0) begin
                #(RELEASE_GAP_NS);
            end
            case (RELEASE_ORDERS[order][position])
                0: begin
                    core_rst_n = 1'b1;
                    core_release_time = $realtime;
                end
                1:       link_rst_n = 1'b1;
                default: mac_rst_n = 1'b1;
            endcase
            if (order != 0) begin
                note($sformatf("%s released", reset_pin(RELEASE_ORDERS[order][position])));
            end
        end
        if (order == 0) begin
            note("core_rst_n, link_rst_n and mac_rst_n released together");
        end
        released_time = $realtime;
        resets_done = 1'b1;
        shadow_reset();
        outputs_watched = 1'b1;
        check_outputs_known(1'b1);

        // Leave 20 mac_clk cycles before the first access, as reset_all does
        repeat (20) @(posedge mac_clk);
    endtask

    // Start with every reset low and scan_clk parked, before the first clock edge
    task automatic power_up(input int order);
        if (order < 0 || order > 6) begin
            fail($sformatf("release order %0d, expected 0 to 6", order));
            finish();
            return;
        end
        if ($realtime >= 0.1) begin
            fail($sformatf("power-up started at %0.3f ns, after the first clock edge at 0.100 ns", $realtime));
        end
        scan_clk_on = 1'b0;
        assert_resets();
        note($sformatf("power-up: scan_clk parked low, resets held for %0d mac_clk cycles, then released %s",
                       RESET_HOLD_CYCLES, release_order_name(order)));
        release_resets(order);
    endtask

    // Functional outputs known from the power-up release on, and
    // m_axis_tdata whenever valid is high. The stream is sampled at mac_clk
    // edges only, because on the netlist a sys_hi edge can fall while the
    // read mux settles over unwritten FIFO entries. A change in the set of
    // unknown outputs is reported once.
    task automatic check_outputs_known(input logic stream_edge);
        string names;
        if (stream_edge) begin
            stream_unknown = "";
            if ($isunknown(m_axis_tvalid)) stream_unknown = {stream_unknown, " m_axis_tvalid"};
            if ($isunknown(m_axis_tlast)) stream_unknown = {stream_unknown, " m_axis_tlast"};
            if ($isunknown(m_axis_tkeep)) stream_unknown = {stream_unknown, " m_axis_tkeep"};
            if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) stream_unknown = {stream_unknown, " m_axis_tdata"};
        end
        names = stream_unknown;
        if ($isunknown(reg_ack)) names = {names, " reg_ack"};
        if ($isunknown(reg_rdata)) names = {names, " reg_rdata"};
        if (names != "") begin
            unknown_edges++;
        end
        if (names != outputs_unknown) begin
            if (names != "") begin
                fail($sformatf("unknown%s, %0.3f ns after the power-up release", names, $realtime - released_time));
            end else begin
                note("every functional output known again");
            end
            outputs_unknown = names;
        end
    endtask

    always @(posedge mac_clk) begin
        if (outputs_watched) begin
            check_outputs_known(1'b1);
        end
    end

    always @(posedge sys_hi) begin
        if (outputs_watched) begin
            check_outputs_known(1'b0);
        end
    end

    // Switch both muxes under a retrain, as software does
    task automatic retrain_at_rate(input int rate);
        phy_stop();
        reg_write(CLK_CTRL, rate == 1 ? 32'h3 : 32'h0);
        wait_clock_select(rate == 1 ? 2'b11 : 2'b00, 2000);
        link_cycles(20);
        phy_resume(rate, 1'b0);
        wait_link_status(9'h1FF, 12000, $sformatf("link retrained in R%0d", rate + 1));
    endtask

    // Send a pass of the case and take every packet in order
    task automatic ordered_pass(input int rate, input string what);
        int base;
        base = packets_seen;
        next_exp = 0;
        if (phy_pass < 0) begin
            phy_start(rate);
        end else begin
            phy_stop();
            link_cycles(40);
            phy_resume(rate, 1'b1);
        end
        wait_phy_done(40000);
        wait_packets(base + n_exp, 40000);
        wait_egress_idle(300, 40000);
        expect_all_packets(what);
        expect_lines_whole(phy_pass, 0.0, -1, what);
        expect_link_up();
    endtask

    // A read of ID raised 0.2 ns after core_rst_n rises at the power-up
    // release, in the first core cycle, must be served once the core has
    // left reset
    task automatic request_at_release();
        int      errors;
        realtime rise;
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        rise = $realtime;
        errors = error_count;
        reg_expect(ID, ID_VALUE, "read of ID raised at the power-up release");
        if (error_count == errors) begin
            note($sformatf("read of ID raised at the power-up release returned the ID, handshake over %0.3f ns after core_rst_n rose",
                           $realtime - rise));
        end
    endtask

    // Power-up, the case in R1, a switch to R2 and back, then a reset of
    // every domain in R2, released in the same order, and the case again.
    // The core reset selects R1 and clears the registers, which are written
    // again.
    task automatic power_up_run(input string name, input int order);
        load_case(name);
        fork
            power_up(order);
            request_at_release();
        join
        apply_regs(1'b1);
        ordered_pass(0, "pass in R1 after power-up");

        // Switch to R2 and back
        retrain_at_rate(1);
        retrain_at_rate(0);

        // Reset every domain in R2 with all five sources running
        retrain_at_rate(1);
        assert_resets();
        release_resets(order);
        apply_regs(1'b1);
        wait_clock_select(2'b00, 2000);
        ordered_pass(0, "pass in R1 after the reset in R2");
    endtask

endmodule
