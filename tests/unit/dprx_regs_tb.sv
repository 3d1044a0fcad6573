// Register unit testbench
`timescale 1ps/100fs

module dprx_regs_tb;

    localparam int SYS_HI_HALF  = 444;
    localparam int SYS_LO_HALF  = 667;
    localparam int LCLK_LC_HALF = 800;
    localparam int LCLK_RO_HALF = 1600;
    localparam int MAC_HALF     = 1552;
    localparam int SCAN_HALF    = 5000;
    localparam int ACK_LIMIT_PS = 200000;

    logic sys_hi = 1'b0;
    logic sys_lo = 1'b0;
    logic lclk_lc = 1'b0;
    logic lclk_ro = 1'b0;
    logic mac_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic core_rst_pin_n = 1'b0;
    logic link_rst_pin_n = 1'b0;
    logic mac_rst_pin_n = 1'b0;

    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [15:0] reg_addr = 16'd0;
    logic [31:0] reg_wdata = 32'd0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    logic [3:0]  phy_lock = 4'd0;
    logic [3:0]  block_lock = 4'd0;
    logic        aligned = 1'b0;
    logic [15:0] attr_hwidth = 16'd0;
    logic [15:0] attr_vheight = 16'd0;
    logic [15:0] attr_htotal = 16'd0;
    logic [15:0] attr_vtotal = 16'd0;
    logic [15:0] attr_hstart = 16'd0;
    logic [15:0] attr_vstart = 16'd0;
    logic [15:0] attr_misc = 16'd0;
    logic [23:0] attr_mvid = 24'd0;
    logic [23:0] attr_nvid = 24'd0;

    logic inject_done_pulse = 1'b0;
    logic line_received_pulse = 1'b0;
    logic line_dropped_pulse = 1'b0;
    logic line_bad_width_pulse = 1'b0;
    logic line_aborted_pulse = 1'b0;
    logic packet_sent_pulse = 1'b0;
    logic ecc_corrected_pulse = 1'b0;
    logic ecc_uncorrectable_pulse = 1'b0;
    logic deskew_error_pulse = 1'b0;
    logic overflow_pulse = 1'b0;

    wire core_clk;
    wire link_clk;
    wire mac_clk_tree;
    wire core_rst_n;
    wire link_rst_n;
    wire mac_rst_n;
    wire core_select;
    wire link_select;
    wire core_on_lo;
    wire link_on_ro;

    wire        enable;
    wire [5:0]  slot_first;
    wire [5:0]  slot_last;
    wire [4:0]  seg_beats;
    wire        inject_arm;
    wire [10:0] inject_word;
    wire [6:0]  inject_bit;
    wire        inject_double;
    wire [47:0] dst_mac;
    wire [47:0] src_mac;
    wire [31:0] src_ip;
    wire [31:0] dst_ip;
    wire [15:0] udp_src_port;
    wire [15:0] udp_dst_port;
    wire [7:0]  ip_ttl;
    wire [7:0]  ip_tos;
    wire [6:0]  rtp_pt;
    wire [31:0] rtp_ssrc;

    int errors = 0;
    int accesses = 0;

    dprx_clocking u_clocking (
        .sys_hi         (sys_hi),
        .sys_lo         (sys_lo),
        .lclk_lc        (lclk_lc),
        .lclk_ro        (lclk_ro),
        .mac_clk        (mac_clk),
        .scan_clk       (scan_clk),
        .test_mode      (1'b0),
        .core_rst_pin_n (core_rst_pin_n),
        .link_rst_pin_n (link_rst_pin_n),
        .mac_rst_pin_n  (mac_rst_pin_n),
        .core_select    (core_select),
        .link_select    (link_select),
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .mac_clk_tree   (mac_clk_tree),
        .core_rst_n     (core_rst_n),
        .link_rst_n     (link_rst_n),
        .mac_rst_n      (mac_rst_n),
        .core_on_lo     (core_on_lo),
        .link_on_ro     (link_on_ro)
    );

    dprx_regs dut (
        .clk                     (core_clk),
        .rst_n                   (core_rst_n),
        .scan_en                 (1'b0),
        .link_clk                (link_clk),
        .link_rst_n              (link_rst_n),
        .reg_req                 (reg_req),
        .reg_we                  (reg_we),
        .reg_addr                (reg_addr),
        .reg_wdata               (reg_wdata),
        .reg_ack                 (reg_ack),
        .reg_rdata               (reg_rdata),
        .enable                  (enable),
        .core_select             (core_select),
        .link_select             (link_select),
        .slot_first              (slot_first),
        .slot_last               (slot_last),
        .seg_beats               (seg_beats),
        .inject_arm              (inject_arm),
        .inject_word             (inject_word),
        .inject_bit              (inject_bit),
        .inject_double           (inject_double),
        .inject_done_pulse       (inject_done_pulse),
        .dst_mac                 (dst_mac),
        .src_mac                 (src_mac),
        .src_ip                  (src_ip),
        .dst_ip                  (dst_ip),
        .udp_src_port            (udp_src_port),
        .udp_dst_port            (udp_dst_port),
        .ip_ttl                  (ip_ttl),
        .ip_tos                  (ip_tos),
        .rtp_pt                  (rtp_pt),
        .rtp_ssrc                (rtp_ssrc),
        .core_on_lo              (core_on_lo),
        .link_on_ro              (link_on_ro),
        .phy_lock                (phy_lock),
        .block_lock              (block_lock),
        .aligned                 (aligned),
        .attr_hwidth             (attr_hwidth),
        .attr_vheight            (attr_vheight),
        .attr_htotal             (attr_htotal),
        .attr_vtotal             (attr_vtotal),
        .attr_hstart             (attr_hstart),
        .attr_vstart             (attr_vstart),
        .attr_misc               (attr_misc),
        .attr_mvid               (attr_mvid),
        .attr_nvid               (attr_nvid),
        .line_received_pulse     (line_received_pulse),
        .line_dropped_pulse      (line_dropped_pulse),
        .line_bad_width_pulse    (line_bad_width_pulse),
        .line_aborted_pulse      (line_aborted_pulse),
        .packet_sent_pulse       (packet_sent_pulse),
        .ecc_corrected_pulse     (ecc_corrected_pulse),
        .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse),
        .deskew_error_pulse      (deskew_error_pulse),
        .overflow_pulse          (overflow_pulse)
    );

    // Clocks at random phases
    initial begin
        #($urandom_range(1, 889));
        forever begin
            sys_hi = 1'b1;
            #SYS_HI_HALF;
            sys_hi = 1'b0;
            #(SYS_HI_HALF + 1);
        end
    end

    initial begin
        #($urandom_range(1, 1333));
        forever begin
            sys_lo = 1'b1;
            #(SYS_LO_HALF - 1);
            sys_lo = 1'b0;
            #SYS_LO_HALF;
        end
    end

    initial begin
        #($urandom_range(1, 1600));
        forever begin
            lclk_lc = 1'b1;
            #LCLK_LC_HALF;
            lclk_lc = 1'b0;
            #LCLK_LC_HALF;
        end
    end

    initial begin
        #($urandom_range(1, 3200));
        forever begin
            lclk_ro = 1'b1;
            #LCLK_RO_HALF;
            lclk_ro = 1'b0;
            #LCLK_RO_HALF;
        end
    end

    initial begin
        #($urandom_range(1, 3103));
        forever begin
            mac_clk = 1'b1;
            #(MAC_HALF - 1);
            mac_clk = 1'b0;
            #MAC_HALF;
        end
    end

    initial begin
        forever begin
            scan_clk = 1'b1;
            #SCAN_HALF;
            scan_clk = 1'b0;
            #SCAN_HALF;
        end
    end

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    endtask

    // Four-phase master with random skews
    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_value, output bit served);
        int waited;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        #($urandom_range(0, 1500));
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_LIMIT_PS) begin
            #100;
            waited += 100;
        end
        served = (reg_ack === 1'b1);
        read_value = reg_rdata;
        #($urandom_range(0, 1500));
        if (reg_rdata !== read_value && reg_ack === 1'b1) begin
            fail($sformatf("reg_rdata changed while reg_ack was high at 0x%04h", address));
        end
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_LIMIT_PS) begin
            if (reg_rdata !== read_value) begin
                fail($sformatf("reg_rdata changed before reg_ack fell at 0x%04h", address));
            end
            #100;
            waited += 100;
        end
        if (reg_ack !== 1'b0) begin
            fail($sformatf("reg_ack stuck high at 0x%04h", address));
        end
        reg_we = 1'bx;
        reg_addr = 16'hxxxx;
        reg_wdata = 32'hxxxxxxxx;
        accesses++;
    endtask

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        logic [31:0] value;
        bit served;
        access(1'b1, address, data, value, served);
        if (!served) begin
            fail($sformatf("write to 0x%04h not acknowledged", address));
        end else if (value !== 32'd0) begin
            fail($sformatf("write to 0x%04h returned 0x%08h, not 0", address, value));
        end
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] value);
        bit served;
        access(1'b0, address, 32'hxxxxxxxx, value, served);
        if (!served) begin
            fail($sformatf("read of 0x%04h not acknowledged", address));
        end
    endtask

    task automatic expect_reg(input logic [15:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        read_reg(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: 0x%04h read 0x%08h, expected 0x%08h", what, address, value, expected));
        end
    endtask

    // Register map. REVISION comes last, so that the other registers keep
    // their indices, and its reset value is the release setting.
    localparam int REGISTERS = 33;
    localparam int REVISION_INDEX = 32;
    logic [15:0] map_address [REGISTERS] = '{
        16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014,
        16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044,
        16'h0080, 16'h0084, 16'h0088, 16'h008C, 16'h0090, 16'h0094, 16'h0098,
        16'h00A0, 16'h00A4, 16'h00A8, 16'h00AC, 16'h00B0, 16'h00B4, 16'h00B8, 16'h00BC, 16'h00C0,
        16'h0048};
    logic [31:0] map_reset [REGISTERS] = '{
        32'h44505258, 32'h0, 32'h0, 32'h00003F01, 32'd20, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h00000040, 32'd96, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
        32'h0};
    // Writable bits of the plain RW registers, 0 for CLK_CTRL, SEG_CFG and the RO and WO registers
    logic [31:0] map_writable [REGISTERS] = '{
        32'h0, 32'h00000001, 32'h0, 32'h00003F3F, 32'h0, 32'h817F07FF,
        32'h0000FFFF, 32'hFFFFFFFF, 32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
        32'h0000FFFF, 32'h0000007F, 32'hFFFFFFFF,
        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
        32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
        32'h0};
    logic [31:0] model [REGISTERS];

    // Check the text of a release setting, 1 to 8 hex digits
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

    task automatic check_all(input string what);
        for (int i = 0; i < REGISTERS; i++) begin
            expect_reg(map_address[i], model[i], what);
        end
    endtask

    task automatic model_reset();
        for (int i = 0; i < REGISTERS; i++) begin
            model[i] = map_reset[i];
        end
    endtask

    // Drive a number of single-cycle events
    task automatic pulse_core(input int index, input int count);
        repeat (count) begin
            @(posedge core_clk);
            #100;
            case (index)
                0: line_received_pulse = 1'b1;
                1: line_dropped_pulse = 1'b1;
                2: line_aborted_pulse = 1'b1;
                3: packet_sent_pulse = 1'b1;
                4: ecc_corrected_pulse = 1'b1;
                5: ecc_uncorrectable_pulse = 1'b1;
                6: line_bad_width_pulse = 1'b1;
                default: ;
            endcase
            @(posedge core_clk);
            #100;
            line_received_pulse = 1'b0;
            line_dropped_pulse = 1'b0;
            line_aborted_pulse = 1'b0;
            packet_sent_pulse = 1'b0;
            ecc_corrected_pulse = 1'b0;
            ecc_uncorrectable_pulse = 1'b0;
            line_bad_width_pulse = 1'b0;
        end
    endtask

    // Link events on consecutive link cycles
    task automatic pulse_link(input bit overflow, input int count);
        @(posedge link_clk);
        #100;
        if (overflow) begin
            overflow_pulse = 1'b1;
        end else begin
            deskew_error_pulse = 1'b1;
        end
        repeat (count) begin
            @(posedge link_clk);
        end
        #100;
        overflow_pulse = 1'b0;
        deskew_error_pulse = 1'b0;
    endtask

    // Load a count between events, with its all-ones flags
    task automatic load_lines_received(input logic [31:0] value);
        @(negedge core_clk);
        force dut.u_lines_received.low = value[7:0];
        force dut.u_lines_received.middle = value[19:8];
        force dut.u_lines_received.high = value[31:20];
        force dut.u_lines_received.low_full = (value[7:0] == 8'hFF);
        force dut.u_lines_received.middle_full = (value[19:8] == 12'hFFF);
        force dut.u_lines_received.high_full = (value[31:20] == 12'hFFF);
        #10;
        release dut.u_lines_received.low;
        release dut.u_lines_received.middle;
        release dut.u_lines_received.high;
        release dut.u_lines_received.low_full;
        release dut.u_lines_received.middle_full;
        release dut.u_lines_received.high_full;
    endtask

    task automatic wait_ack_low_or_fail(input int limit_ps, input string what);
        int waited;
        waited = 0;
        while (waited < limit_ps) begin
            if (reg_ack !== 1'b0) begin
                fail(what);
                return;
            end
            #100;
            waited += 100;
        end
    endtask

    task automatic wait_ack_high_or_fail(input int limit_ps, input string what);
        int waited;
        waited = 0;
        while (reg_ack !== 1'b1) begin
            if (waited >= limit_ps) begin
                fail(what);
                return;
            end
            #100;
            waited += 100;
        end
    endtask

    task automatic core_reset_pulse(input int low_ps);
        core_rst_pin_n = 1'b0;
        #(low_ps);
        core_rst_pin_n = 1'b1;
    endtask

    logic [31:0] value;
    logic [31:0] written;
    bit served;
    int count_model;
    int deskew_count;
    int overflow_count;
    int clear_hits;

    // Helpers that run beside an access
    bit done_at_access = 1'b0;
    bit clear_stream = 1'b0;
    bit reset_at_ack = 1'b0;

    // Finish an injection in the cycle in which a write is performed
    initial begin
        forever begin
            wait (done_at_access);
            wait (dut.u_port.access === 1'b1);
            inject_done_pulse = 1'b1;
            @(posedge core_clk);
            #100;
            inject_done_pulse = 1'b0;
            done_at_access = 1'b0;
        end
    end

    // Count on every cycle around a COUNT_CLEAR write, and model the count
    initial begin
        forever begin
            wait (clear_stream);
            for (int cycle = 0; cycle < 40; cycle++) begin
                @(posedge core_clk);
                #100;
                line_received_pulse = 1'b1;
            end
            @(posedge core_clk);
            #100;
            line_received_pulse = 1'b0;
            clear_stream = 1'b0;
        end
    end

    always @(negedge core_clk) begin
        if (clear_stream) begin
            if (dut.count_clear === 1'b1) begin
                count_model = 0;
                if (line_received_pulse) begin
                    clear_hits++;
                end
            end else if (line_received_pulse) begin
                count_model++;
            end
        end
    end

    // Assert a core reset while reg_ack is high
    initial begin
        forever begin
            wait (reset_at_ack);
            wait (reg_ack === 1'b1);
            #($urandom_range(0, 1000));
            core_rst_pin_n = 1'b0;
            #0.2;
            if (reg_ack !== 1'b0) begin
                fail("reg_ack did not fall when the core reset was asserted");
            end
            #20000;
            core_rst_pin_n = 1'b1;
            reset_at_ack = 1'b0;
        end
    end

    task automatic power_up();
        $display("[regs] power-up reset");
        #20000;
        core_rst_pin_n = 1'b1;
        link_rst_pin_n = 1'b1;
        mac_rst_pin_n = 1'b1;
        #30000;
        if ($isunknown({reg_ack, reg_rdata, enable, core_select, link_select, slot_first, slot_last, seg_beats,
                        inject_arm, inject_word, inject_bit, inject_double, dst_mac, src_mac, src_ip, dst_ip,
                        udp_src_port, udp_dst_port, ip_ttl, ip_tos, rtp_pt, rtp_ssrc})) begin
            fail("an output is unknown after reset");
        end
        if (reg_ack !== 1'b0) begin
            fail("reg_ack high after reset");
        end
    endtask

    task automatic check_reset_values();
        $display("[regs] reset values");
        model_reset();
        check_all("reset value");
        if (seg_beats !== 5'd20 || slot_first !== 6'd1 || slot_last !== 6'd63 || ip_ttl !== 8'h40 || rtp_pt !== 7'd96) begin
            fail("configuration outputs do not show the reset values");
        end
    endtask

    task automatic check_read_write();
        $display("[regs] read-write registers");
        for (int pass = 0; pass < 3; pass++) begin
            for (int i = 0; i < REGISTERS; i++) begin
                if (map_writable[i] != 0) begin
                    written = (pass == 0) ? 32'hFFFFFFFF : (pass == 1) ? 32'h00000000 : $urandom;
                    write_reg(map_address[i], written);
                    model[i] = written & map_writable[i];
                end
            end
            check_all("read-write");
        end
        write_reg(16'h0024, 32'h89ABCDEF);
        write_reg(16'h0020, 32'hFFFF0123);
        write_reg(16'h002C, 32'h76543210);
        write_reg(16'h0028, 32'h0000FEDC);
        write_reg(16'h0030, 32'hC0A80001);
        write_reg(16'h0034, 32'hEF000001);
        write_reg(16'h0038, 32'h13881389);
        write_reg(16'h003C, 32'h0000B820);
        write_reg(16'h0040, 32'h000000E1);
        write_reg(16'h0044, 32'hDEADBEEF);
        write_reg(16'h000C, 32'h00002A05);
        write_reg(16'h0004, 32'h00000001);
        if (dst_mac !== 48'h012389ABCDEF || src_mac !== 48'hFEDC76543210 || src_ip !== 32'hC0A80001 ||
            dst_ip !== 32'hEF000001 || udp_src_port !== 16'h1388 || udp_dst_port !== 16'h1389 ||
            ip_tos !== 8'hB8 || ip_ttl !== 8'h20 || rtp_pt !== 7'h61 || rtp_ssrc !== 32'hDEADBEEF ||
            slot_first !== 6'd5 || slot_last !== 6'd42 || enable !== 1'b1) begin
            fail("configuration outputs do not follow the writes");
        end
        model[1] = 32'h1;
        model[3] = 32'h00002A05;
        model[6] = 32'h00000123;
        model[7] = 32'h89ABCDEF;
        model[8] = 32'h0000FEDC;
        model[9] = 32'h76543210;
        model[10] = 32'hC0A80001;
        model[11] = 32'hEF000001;
        model[12] = 32'h13881389;
        model[13] = 32'h0000B820;
        model[14] = 32'h00000061;
        model[15] = 32'hDEADBEEF;
    endtask

    task automatic check_read_only();
        $display("[regs] read-only registers and inputs");
        phy_lock = 4'hA;
        block_lock = 4'h5;
        aligned = 1'b1;
        attr_hwidth = 16'd7680;
        attr_vheight = 16'd4320;
        attr_htotal = 16'd8000;
        attr_vtotal = 16'd4400;
        attr_hstart = 16'd160;
        attr_vstart = 16'd40;
        attr_misc = 16'hA55A;
        attr_mvid = 24'h123456;
        attr_nvid = 24'h800000;
        #10000;
        model[16] = 32'h0000015A;
        model[17] = {16'd4320, 16'd7680};
        model[18] = 32'h00123456;
        model[19] = 32'h00800000;
        model[20] = {16'd4400, 16'd8000};
        model[21] = {16'd40, 16'd160};
        model[22] = 32'h0000A55A;
        for (int i = 0; i < REGISTERS; i++) begin
            if (map_writable[i] == 0 && map_address[i] != 16'h0008 && map_address[i] != 16'h0010 && map_address[i] != 16'h00C0) begin
                write_reg(map_address[i], $urandom);
            end
        end
        check_all("read-only");
    endtask

    task automatic check_unmapped();
        $display("[regs] unmapped and unaligned addresses");
        foreach (map_address[i]) begin
            write_reg(map_address[i] | 16'h0100, 32'hFFFFFFFF);
            write_reg(map_address[i] | 16'h8000, 32'h00000000);
            write_reg(map_address[i] | 16'h0002, 32'h5A5A5A5A);
        end
        for (int address = 16'h0000; address < 16'h0100; address += 4) begin
            int index;
            index = -1;
            foreach (map_address[i]) begin
                if (map_address[i] == address) begin
                    index = i;
                end
            end
            if (index < 0) begin
                write_reg(address, $urandom);
                expect_reg(address, 32'd0, "unmapped");
            end else begin
                expect_reg(address, model[index], "word walk");
            end
        end
        for (int i = 0; i < 20; i++) begin
            logic [15:0] address;
            address = $urandom_range(16'h0100, 16'hFFFF);
            expect_reg(address, 32'd0, "unmapped high");
            expect_reg({8'd0, address[7:2], 2'b00} | 16'h0001, 32'd0, "unaligned");
        end
        check_all("after unmapped writes");
    endtask

    task automatic check_seg_clamp();
        $display("[regs] SEG_CFG clamping");
        for (int beats = 0; beats < 64; beats++) begin
            logic [4:0] field;
            logic [4:0] expected;
            field = beats[4:0];
            expected = (field == 0 || field > 20) ? 5'd20 : field;
            write_reg(16'h0010, beats | 32'hFFFFFFE0 & {32{beats[0]}});
            expect_reg(16'h0010, {27'd0, expected}, $sformatf("SEG_CFG after writing %0d", beats));
            if (seg_beats !== expected) begin
                fail($sformatf("seg_beats %0d after writing %0d", seg_beats, beats));
            end
        end
        write_reg(16'h0010, 32'd20);
    endtask

    task automatic check_clk_ctrl();
        $display("[regs] CLK_CTRL selects and status");
        write_reg(16'h0008, 32'hFFFFFFFF);
        #60000;
        expect_reg(16'h0008, 32'h00000303, "CLK_CTRL on R2");
        if (core_on_lo !== 1'b1 || link_on_ro !== 1'b1) begin
            fail("clocks did not switch to R2");
        end
        write_reg(16'h0008, 32'h00000002);
        #60000;
        expect_reg(16'h0008, 32'h00000202, "CLK_CTRL core R1, link R2");
        write_reg(16'h0008, 32'h00000000);
        #60000;
        expect_reg(16'h0008, 32'h00000000, "CLK_CTRL on R1");
    endtask

    task automatic check_ecc_inject();
        $display("[regs] ECC_INJECT arm and disarm");
        write_reg(16'h0014, 32'h8105_0123);
        if (inject_arm !== 1'b1 || inject_double !== 1'b1 || inject_bit !== 7'h05 || inject_word !== 11'h123) begin
            fail("injection outputs do not follow ECC_INJECT");
        end
        @(posedge core_clk);
        #100;
        inject_done_pulse = 1'b1;
        @(posedge core_clk);
        #100;
        inject_done_pulse = 1'b0;
        expect_reg(16'h0014, 32'h0105_0123, "ARM after the injection");
        write_reg(16'h0014, 32'h8000_0007);
        write_reg(16'h0014, 32'h8040_0008);
        expect_reg(16'h0014, 32'h8040_0008, "a write replaces an armed injection");
        done_at_access = 1'b1;
        write_reg(16'h0014, 32'h8001_0009);
        expect_reg(16'h0014, 32'h8001_0009, "a write in the cycle of the injection");
        write_reg(16'h0014, 32'h0001_0009);
        if (inject_arm !== 1'b0) begin
            fail("writing ARM 0 did not disarm");
        end
        model[5] = 32'h0001_0009;
    endtask

    task automatic check_counts();
        $display("[regs] counts");
        for (int index = 0; index < 7; index++) begin
            pulse_core(index, index + 3);
        end
        pulse_link(1'b0, 5);
        pulse_link(1'b1, 9);
        #20000;
        expect_reg(16'h00A0, 32'd3, "LINES_RECEIVED");
        expect_reg(16'h00A4, 32'd4 + 32'd9, "LINES_DROPPED");
        expect_reg(16'h00A8, 32'd5, "LINES_ABORTED");
        expect_reg(16'h00AC, 32'd6, "PACKETS_SENT");
        expect_reg(16'h00B0, 32'd7, "ECC_CORRECTED");
        expect_reg(16'h00B4, 32'd8, "ECC_UNCORRECTABLE");
        expect_reg(16'h00B8, 32'd5, "DESKEW_ERRORS");
        expect_reg(16'h00BC, 32'd9, "LINK_OVERFLOWS");

        $display("[regs] both kinds of drop in one cycle");
        @(posedge core_clk);
        #100;
        line_dropped_pulse = 1'b1;
        line_bad_width_pulse = 1'b1;
        @(posedge core_clk);
        #100;
        line_dropped_pulse = 1'b0;
        line_bad_width_pulse = 1'b0;
        expect_reg(16'h00A4, 32'd15, "LINES_DROPPED after two drops in one cycle");

        $display("[regs] a link reset does not count as an event");
        // Leave both toggles at 1, so that the reset clears them
        deskew_count = (dut.u_deskew_error.toggle === 1'b0) ? 1 : 2;
        overflow_count = (dut.u_overflow.toggle === 1'b0) ? 1 : 2;
        pulse_link(1'b0, deskew_count);
        pulse_link(1'b1, overflow_count);
        #20000;
        if (dut.u_deskew_error.toggle !== 1'b1 || dut.u_overflow.toggle !== 1'b1) begin
            fail("link event toggles not at 1 before the link reset");
        end
        link_rst_pin_n = 1'b0;
        #20000;
        link_rst_pin_n = 1'b1;
        #40000;
        expect_reg(16'h00B8, 32'd5 + deskew_count, "DESKEW_ERRORS after a link reset");
        expect_reg(16'h00BC, 32'd9 + overflow_count, "LINK_OVERFLOWS after a link reset");

        $display("[regs] carries and saturation");
        load_lines_received(32'h000000FD);
        pulse_core(0, 5);
        expect_reg(16'h00A0, 32'h00000102, "carry out of bit 7");
        load_lines_received(32'h000FFFFD);
        pulse_core(0, 5);
        expect_reg(16'h00A0, 32'h00100002, "carry out of bit 19");
        load_lines_received(32'hFFFFFFF0);
        pulse_core(0, 40);
        expect_reg(16'h00A0, 32'hFFFFFFFF, "saturation");
        pulse_core(0, 3);
        expect_reg(16'h00A0, 32'hFFFFFFFF, "held at saturation");
    endtask

    task automatic check_count_clear();
        $display("[regs] COUNT_CLEAR against a count in the same cycle");
        write_reg(16'h00C0, 32'h0);
        expect_reg(16'h00A0, 32'd0, "LINES_RECEIVED after COUNT_CLEAR");
        pulse_core(0, 7);
        expect_reg(16'h00A0, 32'd7, "LINES_RECEIVED before the clear");
        count_model = 0;
        clear_hits = 0;
        clear_stream = 1'b1;
        #3000;
        write_reg(16'h00C0, 32'h0);
        wait (clear_stream == 1'b0);
        if (clear_hits != 1) begin
            fail($sformatf("the clear met %0d counted events, expected 1", clear_hits));
        end
        expect_reg(16'h00A0, count_model, "count after a clear met an event");
        expect_reg(16'h00AC, 32'd0, "PACKETS_SENT after COUNT_CLEAR");
        expect_reg(16'h00BC, 32'd0, "LINK_OVERFLOWS after COUNT_CLEAR");
        expect_reg(16'h00C0, 32'd0, "COUNT_CLEAR reads 0");
    endtask

    task automatic check_reset_rules();
        $display("[regs] reg_ack falls at once on a core reset");
        reset_at_ack = 1'b1;
        access(1'b0, 16'h0000, 32'd0, value, served);
        wait (reset_at_ack == 1'b0);
        #20000;
        model_reset();
        model[16] = 32'h0000015A;
        model[17] = {16'd4320, 16'd7680};
        model[18] = 32'h00123456;
        model[19] = 32'h00800000;
        model[20] = {16'd4400, 16'd8000};
        model[21] = {16'd40, 16'd160};
        model[22] = 32'h0000A55A;
        $display("[regs] every register back at its reset value after a core reset");
        check_all("after core reset");

        $display("[regs] a request in progress when a core reset starts is not served");
        reg_we = 1'b1;
        reg_addr = 16'h0004;
        reg_wdata = 32'h1;
        reg_req = 1'b1;
        wait (dut.u_port.captured === 1'b1);
        #($urandom_range(0, 800));
        core_rst_pin_n = 1'b0;
        #20000;
        core_rst_pin_n = 1'b1;
        wait_ack_low_or_fail(100000, "a request in progress through a core reset was served");
        reg_req = 1'b0;
        #20000;
        expect_reg(16'h0004, 32'h0, "CTRL after the write cut by a reset");

        $display("[regs] a request raised within a cycle of a core reset is served after it");
        reg_we = 1'b0;
        reg_addr = 16'h0000;
        reg_req = 1'b1;
        #($urandom_range(0, 800));
        core_rst_pin_n = 1'b0;
        #20000;
        core_rst_pin_n = 1'b1;
        wait_ack_high_or_fail(100000, "a request raised just before a core reset was not served");
        if (reg_rdata !== 32'h44505258) fail("wrong ID for the request served after a reset");
        reg_req = 1'b0;
        #20000;
        expect_reg(16'h0000, 32'h44505258, "first access after the held request");

        $display("[regs] a request raised while the core is in reset is served after it");
        core_rst_pin_n = 1'b0;
        #10000;
        reg_we = 1'b0;
        reg_addr = 16'h0000;
        reg_req = 1'b1;
        #10000;
        if (reg_ack !== 1'b0) fail("reg_ack high while the core is in reset");
        core_rst_pin_n = 1'b1;
        wait_ack_high_or_fail(100000, "a request raised during a core reset was not served");
        reg_req = 1'b0;
        #20000;

        $display("[regs] a request in the first cycle after the reset pin rises");
        for (int i = 0; i < 4; i++) begin
            core_reset_pulse($urandom_range(5000, 20000));
            @(posedge sys_hi);
            #($urandom_range(0, 800));
            write_reg(16'h0044, 32'h1000_0000 + i);
            expect_reg(16'h0044, 32'h1000_0000 + i, "write in the first cycle after the pin");
        end

        $display("[regs] a request in the first cycle after the core leaves reset");
        for (int i = 0; i < 4; i++) begin
            core_rst_pin_n = 1'b0;
            #($urandom_range(5000, 20000));
            core_rst_pin_n = 1'b1;
            @(posedge core_rst_n);
            #($urandom_range(0, 800));
            write_reg(16'h0044, 32'h2000_0000 + i);
            expect_reg(16'h0044, 32'h2000_0000 + i, "write in the first core cycle after reset");
        end

        $display("[regs] a request in the first cycle after reset, on the R2 clock");
        write_reg(16'h0008, 32'h00000001);
        #40000;
        expect_reg(16'h0008, 32'h00000101, "CLK_CTRL core on sys_lo");
        core_reset_pulse(10000);
        @(posedge sys_hi);
        write_reg(16'h0044, 32'h3000_0000);
        expect_reg(16'h0044, 32'h3000_0000, "write after a reset taken on sys_lo");
        expect_reg(16'h0008, 32'h00000000, "CLK_CTRL reset to R1");
    endtask

    initial begin
        string text;
        logic [31:0] revision;
        #0.5;

        // Take the expected REVISION from the release setting alone
        if (!$value$plusargs("revision=%s", text)) begin
            $display("[regs] FAIL: no +revision=HEX release setting");
            $fatal(1, "[regs] FAIL: the expected REVISION is not given");
        end
        if (!parse_revision(text, revision)) begin
            $display("[regs] FAIL: +revision=%s is not a release setting of 1 to 8 hex digits", text);
            $fatal(1, "[regs] FAIL: the expected REVISION is not given");
        end
        map_reset[REVISION_INDEX] = revision;
        $display("[regs] release setting: REVISION expected to read 0x%08h", revision);

        power_up();
        check_reset_values();
        check_read_write();
        check_read_only();
        check_unmapped();
        check_seg_clamp();
        check_clk_ctrl();
        check_ecc_inject();
        check_counts();
        check_count_clear();
        check_reset_rules();

        if (errors == 0) begin
            $display("[regs] PASS: %0d accesses", accesses);
        end else begin
            $fatal(1, "[regs] FAIL: %0d errors in %0d accesses", errors, accesses);
        end
        $finish;
    end

    initial begin
        #200000000;
        $fatal(1, "[regs] FAIL: time limit reached");
    end

endmodule
