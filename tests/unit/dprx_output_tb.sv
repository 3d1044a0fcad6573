// Output side unit testbench
`timescale 1ps/100fs

module dprx_output_tb;

    // Clock half periods in ps
    localparam int R1_HIGH  = 444;
    localparam int R1_LOW   = 445;
    localparam int R2_HIGH  = 666;
    localparam int R2_LOW   = 667;
    localparam int MAC_HIGH = 1551;
    localparam int MAC_LOW  = 1552;

    localparam int MAX_LINES  = 4096;
    localparam int MAX_ERRORS = 20;

    // Longest time from issue to the first FIFO write, in core cycles
    localparam int ISSUE_TO_WRITE_LIMIT = 9;

    bit  rate_r2 = 1'b0;
    bit  core_running = 1'b1;

    logic core_clk = 1'b0;
    logic mac_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic mac_rst_n = 1'b0;

    initial begin
        forever begin
            if (rate_r2) begin
                #(R2_LOW);
            end else begin
                #(R1_LOW);
            end
            if (core_running) begin
                core_clk = 1'b1;
            end
            if (rate_r2) begin
                #(R2_HIGH);
            end else begin
                #(R1_HIGH);
            end
            core_clk = 1'b0;
        end
    end

    initial begin
        forever begin
            #(MAC_LOW);
            mac_clk = 1'b1;
            #(MAC_HIGH);
            mac_clk = 1'b0;
        end
    end

    // Header registers
    logic [4:0]  seg_beats = 5'd20;
    logic [47:0] dst_mac = 48'h0;
    logic [47:0] src_mac = 48'h0;
    logic [31:0] src_ip = 32'h0;
    logic [31:0] dst_ip = 32'h0;
    logic [15:0] udp_src_port = 16'h0;
    logic [15:0] udp_dst_port = 16'h0;
    logic [7:0]  ip_ttl = 8'h40;
    logic [7:0]  ip_tos = 8'h00;
    logic [6:0]  rtp_pt = 7'd96;
    logic [31:0] rtp_ssrc = 32'h0;

    // Line buffer side
    logic         head_valid = 1'b0;
    logic         head_slot = 1'b0;
    logic [10:0]  head_fill = 11'd0;
    logic [10:0]  head_words = 11'd0;
    logic         head_complete = 1'b0;
    logic         head_aborted = 1'b0;
    logic [15:0]  head_line = 16'd0;
    logic [31:0]  head_time = 32'd0;
    logic [23:0]  head_mvid = 24'd0;
    logic [23:0]  head_nvid = 24'd0;
    logic         seg_ready = 1'b0;
    logic         rd_valid = 1'b0;
    logic [119:0] rd_data = 120'd0;
    logic         read_busy = 1'b0;
    logic         m_axis_tready = 1'b0;

    wire          head_done;
    wire          seg_valid;
    wire          seg_slot;
    wire [10:0]   seg_offset;
    wire [6:0]    seg_words;
    wire [511:0]  m_axis_tdata;
    wire [63:0]   m_axis_tkeep;
    wire          m_axis_tlast;
    wire          m_axis_tvalid;
    wire          packet_sent_pulse;

    dprx_output dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .mac_clk           (mac_clk),
        .mac_rst_n         (mac_rst_n),
        .scan_en           (1'b0),
        .seg_beats         (seg_beats),
        .dst_mac           (dst_mac),
        .src_mac           (src_mac),
        .src_ip            (src_ip),
        .dst_ip            (dst_ip),
        .udp_src_port      (udp_src_port),
        .udp_dst_port      (udp_dst_port),
        .ip_ttl            (ip_ttl),
        .ip_tos            (ip_tos),
        .rtp_pt            (rtp_pt),
        .rtp_ssrc          (rtp_ssrc),
        .head_valid        (head_valid),
        .head_slot         (head_slot),
        .head_fill         (head_fill),
        .head_words        (head_words),
        .head_complete     (head_complete),
        .head_aborted      (head_aborted),
        .head_line         (head_line),
        .head_time         (head_time),
        .head_mvid         (head_mvid),
        .head_nvid         (head_nvid),
        .head_done         (head_done),
        .seg_valid         (seg_valid),
        .seg_slot          (seg_slot),
        .seg_offset        (seg_offset),
        .seg_words         (seg_words),
        .seg_ready         (seg_ready),
        .rd_valid          (rd_valid),
        .rd_data           (rd_data),
        .read_busy         (read_busy),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tkeep      (m_axis_tkeep),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tready     (m_axis_tready),
        .packet_sent_pulse (packet_sent_pulse)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    int errors = 0;
    int checks = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= MAX_ERRORS) begin
            $display("[output] ERROR at %t: %s", $realtime, text);
        end
    endtask

    // ------------------------------------------------------------------
    // Reference data
    // ------------------------------------------------------------------

    function automatic bit [119:0] word_value(input int line, input int index);
        bit [31:0] a;
        bit [31:0] b;
        bit [31:0] c;
        bit [31:0] d;
        a = line * 32'h9E3779B1 + index * 32'h85EBCA77 + 32'h01234567;
        b = (a ^ (a >> 13)) * 32'hC2B2AE3D;
        c = (b ^ (b >> 16)) * 32'h27D4EB2F + index;
        d = (c ^ (c >> 15)) * 32'h165667B1 + line;
        return {a[23:0], b, c, d};
    endfunction

    typedef struct {
        int        line;
        int        offset;
        int        words;
        bit        last;
        bit [15:0] number;
        bit [47:0] dst_mac;
        bit [47:0] src_mac;
        bit [31:0] src_ip;
        bit [31:0] dst_ip;
        bit [15:0] src_port;
        bit [15:0] dst_port;
        bit [7:0]  ttl;
        bit [7:0]  tos;
        bit [6:0]  pt;
        bit [31:0] ssrc;
        bit        doomed;
        bit        optional;
        bit        orphan;
        int        core_reset_index;
        longint    issue_cycle;
    } packet_t;

    // Line records, indexed by a line number unique over the run
    int        line_words    [MAX_LINES];
    int        line_fill     [MAX_LINES];
    bit        line_aborted  [MAX_LINES];
    int        line_abort_at [MAX_LINES];
    bit        line_slot     [MAX_LINES];
    bit [15:0] line_number   [MAX_LINES];
    bit [31:0] line_time     [MAX_LINES];
    bit [23:0] line_mvid     [MAX_LINES];
    bit [23:0] line_nvid     [MAX_LINES];
    int        line_issued   [MAX_LINES];
    int        line_size     [MAX_LINES];
    bit        line_done     [MAX_LINES];
    int        line_reads    [MAX_LINES];

    // Header as the interface table gives it, checksum computed here
    function automatic bit [511:0] header_beat(input packet_t p);
        bit [7:0]   b [64];
        bit [15:0]  total_length;
        bit [15:0]  udp_length;
        bit [15:0]  pixel_offset;
        bit [31:0]  sum;
        bit [15:0]  checksum;
        bit [511:0] beat;
        total_length = 16'(50 + 16 * p.words);
        udp_length = 16'(30 + 16 * p.words);
        pixel_offset = 16'(4 * p.offset);
        for (int i = 0; i < 6; i++) begin
            b[i] = p.dst_mac[47-8*i -: 8];
            b[6+i] = p.src_mac[47-8*i -: 8];
        end
        b[12] = 8'h08;
        b[13] = 8'h00;
        b[14] = 8'h45;
        b[15] = p.tos;
        b[16] = total_length[15:8];
        b[17] = total_length[7:0];
        b[18] = p.number[15:8];
        b[19] = p.number[7:0];
        b[20] = 8'h40;
        b[21] = 8'h00;
        b[22] = p.ttl;
        b[23] = 8'd17;
        b[24] = 8'h00;
        b[25] = 8'h00;
        for (int i = 0; i < 4; i++) begin
            b[26+i] = p.src_ip[31-8*i -: 8];
            b[30+i] = p.dst_ip[31-8*i -: 8];
        end
        b[34] = p.src_port[15:8];
        b[35] = p.src_port[7:0];
        b[36] = p.dst_port[15:8];
        b[37] = p.dst_port[7:0];
        b[38] = udp_length[15:8];
        b[39] = udp_length[7:0];
        b[40] = 8'h00;
        b[41] = 8'h00;
        b[42] = 8'h80;
        b[43] = {p.last, p.pt};
        b[44] = p.number[15:8];
        b[45] = p.number[7:0];
        for (int i = 0; i < 4; i++) begin
            b[46+i] = line_time[p.line][31-8*i -: 8];
            b[50+i] = p.ssrc[31-8*i -: 8];
        end
        b[54] = line_number[p.line][15:8];
        b[55] = line_number[p.line][7:0];
        b[56] = pixel_offset[15:8];
        b[57] = pixel_offset[7:0];
        for (int i = 0; i < 3; i++) begin
            b[58+i] = line_mvid[p.line][23-8*i -: 8];
            b[61+i] = line_nvid[p.line][23-8*i -: 8];
        end
        sum = 32'd0;
        for (int i = 14; i < 34; i += 2) begin
            sum += {16'd0, b[i], b[i+1]};
        end
        while (sum[31:16] != 16'd0) begin
            sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
        end
        checksum = ~sum[15:0];
        b[24] = checksum[15:8];
        b[25] = checksum[7:0];
        for (int k = 0; k < 64; k++) begin
            beat[8*k +: 8] = b[k];
        end
        return beat;
    endfunction

    function automatic int payload_words(input packet_t p, input int beat);
        int left;
        left = p.words - 4 * beat;
        return (left > 4) ? 4 : left;
    endfunction

    function automatic bit [511:0] payload_beat(input packet_t p, input int beat);
        bit [511:0] value;
        bit [119:0] word;
        value = '0;
        for (int j = 0; j < payload_words(p, beat); j++) begin
            word = word_value(p.line, p.offset + 4 * beat + j);
            for (int i = 0; i < 15; i++) begin
                value[8*(16*j+i) +: 8] = word[119-8*i -: 8];
            end
        end
        return value;
    endfunction

    // ------------------------------------------------------------------
    // Line buffer model
    // ------------------------------------------------------------------

    typedef struct {
        int     line;
        int     offset;
        int     words;
        int     index;
        longint start;
    } read_t;

    int     plan_words [$];
    int     plan_abort [$];
    int     pending [$];
    read_t  reads [$];
    int     receiving = -1;
    int     head = -1;
    int     head_hold = 0;
    int     head_late = 0;
    bit     slot_used [2];
    int     slot_line [2];
    int     next_line = 0;

    longint core_cycle = 0;
    int     fill_percent = 100;
    int     word_percent = 100;
    int     seg_ready_percent = 100;
    int     latency_extra = 4;
    int     fixed_beats = 0;
    bit     config_changes = 1'b0;

    packet_t expected [$];
    int      issued_count = 0;
    int      issued_total = 0;
    int      sent_pulses = 0;
    bit      mac_doom = 1'b0;
    bit      mac_request_noticed = 1'b0;
    bit      mac_ack_noticed = 1'b0;
    int      core_reset_index = 0;

    longint  issue_cycles [$];
    int      issue_to_write_max = 0;
    int      credit_max = 0;
    bit      entry_live [64];

    task automatic model_clear();
        pending.delete();
        reads.delete();
        issue_cycles.delete();
        receiving = -1;
        head = -1;
        head_hold = 0;
        head_late = 0;
        slot_used[0] = 1'b0;
        slot_used[1] = 1'b0;
        issued_count = 0;
        issued_total = 0;
        sent_pulses = 0;
        head_valid <= 1'b0;
        seg_ready <= 1'b0;
        rd_valid <= 1'b0;
        read_busy <= 1'b0;
    endtask

    task automatic accept_segment();
        packet_t p;
        read_t   r;
        int      id;
        int      size;
        id = head;
        if (id < 0 || line_done[id]) begin
            fail("segment request without a head line");
            return;
        end
        if (seg_slot != line_slot[id]) begin
            fail($sformatf("segment slot %0d, head line is in slot %0d", seg_slot, line_slot[id]));
        end
        if (int'(seg_offset) != line_issued[id]) begin
            fail($sformatf("segment offset %0d, expected %0d", seg_offset, line_issued[id]));
        end
        if (int'(seg_words) == 0 || int'(seg_offset) + int'(seg_words) > line_fill[id]) begin
            fail($sformatf("segment %0d+%0d asks for words not yet written (fill %0d)", seg_offset, seg_words, line_fill[id]));
        end
        size = (fixed_beats != 0) ? 4 * fixed_beats : line_size[id];
        if (int'(seg_offset) + int'(seg_words) < line_words[id]) begin
            if (int'(seg_words) % 4 != 0 || int'(seg_words) > 80) begin
                fail($sformatf("segment of %0d words is not a whole number of beats", seg_words));
            end
            if (size != 0 && int'(seg_words) != size) begin
                fail($sformatf("segment of %0d words, expected %0d", seg_words, size));
            end
            line_size[id] = int'(seg_words);
        end else if (size != 0 && int'(seg_words) > size) begin
            fail($sformatf("last segment of %0d words is above the segment size %0d", seg_words, size));
        end
        checks++;
        line_issued[id] = int'(seg_offset) + int'(seg_words);

        r.line = id;
        r.offset = int'(seg_offset);
        r.words = int'(seg_words);
        r.index = 0;
        r.start = core_cycle + 3 + longint'($urandom_range(latency_extra));
        reads.push_back(r);
        line_reads[id]++;

        p.line = id;
        p.offset = int'(seg_offset);
        p.words = int'(seg_words);
        p.last = (line_issued[id] == line_words[id]);
        p.number = 16'(issued_count);
        p.dst_mac = dst_mac;
        p.src_mac = src_mac;
        p.src_ip = src_ip;
        p.dst_ip = dst_ip;
        p.src_port = udp_src_port;
        p.dst_port = udp_dst_port;
        p.ttl = ip_ttl;
        p.tos = ip_tos;
        p.pt = rtp_pt;
        p.ssrc = rtp_ssrc;
        p.doomed = 1'b0;
        p.optional = mac_doom;
        p.orphan = 1'b0;
        p.core_reset_index = 0;
        p.issue_cycle = core_cycle;
        expected.push_back(p);
        issued_count++;
        issued_total++;
        issue_cycles.push_back(core_cycle);
    endtask

    task automatic start_line();
        int id;
        int slot;
        id = next_line;
        next_line++;
        slot = slot_used[0] ? 1 : 0;
        slot_used[slot] = 1'b1;
        slot_line[slot] = id;
        line_words[id] = plan_words.pop_front();
        line_abort_at[id] = plan_abort.pop_front();
        line_fill[id] = 0;
        line_aborted[id] = (line_abort_at[id] == 0);
        line_slot[id] = slot[0];
        line_number[id] = 16'($urandom);
        line_time[id] = $urandom;
        line_mvid[id] = 24'($urandom);
        line_nvid[id] = 24'($urandom);
        line_issued[id] = 0;
        line_size[id] = 0;
        line_done[id] = 1'b0;
        line_reads[id] = 0;
        pending.push_back(id);
        receiving = id;
    endtask

    task automatic model_step();
        read_t r;
        int    id;

        // Pacer outputs of the cycle that just ended
        if (packet_sent_pulse) begin
            sent_pulses++;
        end
        if (head_done) begin
            if (head < 0 || line_done[head]) begin
                fail("head_done without a head line");
            end else begin
                if (!line_aborted[head] && line_issued[head] != line_words[head]) begin
                    fail($sformatf("head_done after %0d of %0d words", line_issued[head], line_words[head]));
                end
                line_done[head] = 1'b1;
                head_hold = 2;
                head_late = 0;
            end
        end
        if (seg_valid && seg_ready) begin
            accept_segment();
        end

        // head_done must follow the last segment or an abort within a few cycles
        if (head >= 0 && !line_done[head] && !seg_valid && (line_aborted[head] || line_issued[head] == line_words[head])) begin
            head_late++;
            if (head_late == 8) begin
                fail($sformatf("no head_done for finished line %0d", head));
            end
        end

        // Reception
        if (receiving >= 0) begin
            id = receiving;
            if (!line_aborted[id] && line_fill[id] < line_words[id] && $urandom_range(99) < fill_percent) begin
                line_fill[id]++;
                if (line_fill[id] == line_abort_at[id]) begin
                    line_aborted[id] = 1'b1;
                end
            end
            if (line_aborted[id] || line_fill[id] == line_words[id]) begin
                receiving = -1;
            end
        end
        if (receiving < 0 && plan_words.size() > 0 && (!slot_used[0] || !slot_used[1])) begin
            start_line();
        end

        // Head line moves two cycles after head_done
        if (head_hold > 0) begin
            head_hold--;
        end else begin
            if (head >= 0 && line_done[head]) begin
                void'(pending.pop_front());
                head = -1;
            end
            if (head < 0 && pending.size() > 0) begin
                head = pending[0];
            end
        end

        // Slots free once done and read
        for (int s = 0; s < 2; s++) begin
            if (slot_used[s] && line_done[slot_line[s]] && line_reads[slot_line[s]] == 0 && head != slot_line[s]) begin
                slot_used[s] = 1'b0;
            end
        end

        // Read words in request order with random gaps
        rd_valid <= 1'b0;
        if (reads.size() > 0) begin
            r = reads[0];
            if (core_cycle >= r.start && $urandom_range(99) < word_percent) begin
                rd_valid <= 1'b1;
                rd_data <= word_value(r.line, r.offset + r.index);
                r.index++;
                if (r.index == r.words) begin
                    void'(reads.pop_front());
                    line_reads[r.line]--;
                end else begin
                    reads[0] = r;
                end
            end
        end
        read_busy <= (reads.size() > 0);

        // Head outputs
        if (head >= 0) begin
            head_valid <= 1'b1;
            head_slot <= line_slot[head];
            head_fill <= 11'(line_fill[head]);
            head_words <= 11'(line_words[head]);
            head_complete <= (line_fill[head] == line_words[head]);
            head_aborted <= line_aborted[head];
            head_line <= line_number[head];
            head_time <= line_time[head];
            head_mvid <= line_mvid[head];
            head_nvid <= line_nvid[head];
        end else begin
            head_valid <= 1'b0;
        end
        seg_ready <= ($urandom_range(99) < seg_ready_percent);

        // Header registers change at random times
        if (config_changes && $urandom_range(299) == 0) begin
            case ($urandom_range(5))
                0: dst_mac <= 48'({$urandom, $urandom});
                1: src_mac <= 48'({$urandom, $urandom});
                2: src_ip <= $urandom;
                3: dst_ip <= $urandom;
                4: begin
                    udp_src_port <= 16'($urandom);
                    udp_dst_port <= 16'($urandom);
                    ip_ttl <= 8'($urandom);
                    ip_tos <= 8'($urandom);
                    rtp_pt <= 7'($urandom);
                end
                default: rtp_ssrc <= $urandom;
            endcase
        end
    endtask

    // Check that each crossing count moves one Gray bit at a time.
    // A clear to zero in the reset handshake is the only other change, and the
    // receiving side ignores the count then.
    logic [5:0] count_gray_last = 6'd0;
    logic [6:0] read_gray_last = 7'd0;
    int gray_steps = 0;

    always @(posedge core_clk) begin
        if (dut.u_egress.count_gray !== count_gray_last) begin
            if (!$isunknown({count_gray_last, dut.u_egress.count_gray})
                && $countones(dut.u_egress.count_gray ^ count_gray_last) != 1 && dut.u_egress.count_gray !== 6'd0) begin
                fail($sformatf("packet count moved from %b to %b", count_gray_last, dut.u_egress.count_gray));
            end
            gray_steps++;
        end
        count_gray_last = dut.u_egress.count_gray;
    end

    always @(posedge mac_clk) begin
        if (dut.u_egress.read_gray !== read_gray_last) begin
            if (!$isunknown({read_gray_last, dut.u_egress.read_gray})
                && $countones(dut.u_egress.read_gray ^ read_gray_last) != 1 && dut.u_egress.read_gray !== 7'd0) begin
                fail($sformatf("read pointer moved from %b to %b", read_gray_last, dut.u_egress.read_gray));
            end
        end
        read_gray_last = dut.u_egress.read_gray;
    end

    // Core domain: model, credits, FIFO occupancy, issue to write time
    always @(posedge core_clk) begin
        core_cycle++;
        if (!core_rst_n) begin
            model_clear();
        end else begin
            if ($isunknown({head_done, seg_valid, packet_sent_pulse})) begin
                fail("unknown core side control output after reset");
            end
            model_step();
            if (dut.u_pacer.credit_count > 7'd64) begin
                fail($sformatf("credits at %0d", dut.u_pacer.credit_count));
            end
            if (int'(dut.u_pacer.credit_count) > credit_max) begin
                credit_max = int'(dut.u_pacer.credit_count);
            end
            if (mac_doom && dut.u_egress.u_write.mac_request_seen) begin
                mac_request_noticed = 1'b1;
            end
            if (dut.u_packetizer.header_taken && issue_cycles.size() > 0) begin
                if (!dut.credit_hold) begin
                    if (int'(core_cycle - issue_cycles[0] + 1) > issue_to_write_max) begin
                        issue_to_write_max = int'(core_cycle - issue_cycles[0] + 1);
                    end
                end
                void'(issue_cycles.pop_front());
            end
        end

        // The register files take a write in the edge that first samples a reset, so
        // occupancy is followed whatever the reset
        if (dut.u_egress.write_enable) begin
            if (entry_live[dut.u_egress.write_address]) begin
                fail($sformatf("FIFO overflow: entry %0d written before it was read", dut.u_egress.write_address));
            end
            entry_live[dut.u_egress.write_address] = 1'b1;
        end
        if (dut.credit_reload) begin
            for (int e = 0; e < 64; e++) begin
                entry_live[e] = 1'b0;
            end
            // A reload counts as the resume only when the write side has seen the MAC
            // request and the read side has answered since the MAC reset
            if (mac_doom && mac_request_noticed && mac_ack_noticed) begin
                mac_doom = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // MAC side
    // ------------------------------------------------------------------

    longint  mac_cycle = 0;
    bit      ready_always = 1'b1;
    int      ready_percent = 100;
    bit      in_packet = 1'b0;
    packet_t current;
    int      beat_index = 0;
    longint  first_cycle = 0;
    bit      rate_valid = 1'b0;
    int      packets_received = 0;
    int      packets_skipped = 0;
    int      partial_dropped = 0;
    int      rate_packets = 0;
    real     rate_min = 2.0;
    bit      measure_rate = 1'b0;
    int      orphans_sent [64];
    bit      awaiting_access = 1'b0;
    longint  access_release_time = 0;
    string   access_name = "";

    function automatic string first_difference(input bit [511:0] want, input bit [511:0] got);
        for (int k = 0; k < 64; k++) begin
            if (want[8*k +: 8] != got[8*k +: 8]) begin
                return $sformatf("byte %0d is %02h, expected %02h", k, got[8*k +: 8], want[8*k +: 8]);
            end
        end
        return "no difference";
    endfunction

    task automatic take_header();
        bit [511:0] want;
        bit         found;
        if (m_axis_tkeep != {64{1'b1}} || m_axis_tlast) begin
            fail("header beat without full tkeep or with tlast");
        end
        found = 1'b0;
        while (!found && expected.size() > 0) begin
            want = header_beat(expected[0]);
            if (want == m_axis_tdata) begin
                found = 1'b1;
            end else if (expected[0].doomed || expected[0].optional || expected[0].orphan) begin
                void'(expected.pop_front());
                packets_skipped++;
            end else begin
                fail($sformatf("header of packet %0d (line %0d, offset %0d): %s", expected[0].number, expected[0].line, expected[0].offset, first_difference(want, m_axis_tdata)));
                void'(expected.pop_front());
            end
        end
        if (!found) begin
            fail("packet with no matching issued segment");
            return;
        end
        current = expected.pop_front();
        if (current.doomed) begin
            fail($sformatf("packet %0d was waiting at a MAC reset and was still sent", current.number));
        end
        if (current.orphan) begin
            orphans_sent[current.core_reset_index]++;
            if (orphans_sent[current.core_reset_index] > 2) begin
                fail($sformatf("packet %0d waited in the FIFO at core reset %0d and was still sent", current.number, current.core_reset_index));
            end
        end
        if (awaiting_access && !current.doomed && !current.optional && !current.orphan) begin
            $display("[output] %s: first new packet %0.1f ns after the reset ended", access_name, real'($time - access_release_time) / 1000.0);
            awaiting_access = 1'b0;
        end
        checks++;
        in_packet = 1'b1;
        beat_index = 0;
        first_cycle = mac_cycle;
        rate_valid = measure_rate;
    endtask

    task automatic take_payload();
        bit [511:0] want;
        bit [63:0]  keep;
        bit         last;
        int         words;
        words = payload_words(current, beat_index);
        keep = (words == 4) ? {64{1'b1}} : ((64'd1 << (16 * words)) - 64'd1);
        last = (4 * (beat_index + 1) >= current.words);
        want = payload_beat(current, beat_index);
        if (m_axis_tkeep != keep) begin
            fail($sformatf("packet %0d beat %0d: tkeep %016h, expected %016h", current.number, beat_index + 1, m_axis_tkeep, keep));
        end
        if (m_axis_tlast != last) begin
            fail($sformatf("packet %0d beat %0d: tlast %0d, expected %0d", current.number, beat_index + 1, m_axis_tlast, last));
        end
        if ((m_axis_tdata & expand_keep(keep)) != want) begin
            fail($sformatf("packet %0d beat %0d payload: %s", current.number, beat_index + 1, first_difference(want, m_axis_tdata & expand_keep(keep))));
        end
        checks++;
        beat_index++;
        if (last || m_axis_tlast) begin
            in_packet = 1'b0;
            packets_received++;
            if (rate_valid) begin
                rate_packets++;
                if (real'(beat_index + 1) / real'(mac_cycle - first_cycle + 1) < rate_min) begin
                    rate_min = real'(beat_index + 1) / real'(mac_cycle - first_cycle + 1);
                end
            end
        end
    endtask

    function automatic bit [511:0] expand_keep(input bit [63:0] keep);
        bit [511:0] mask;
        for (int k = 0; k < 64; k++) begin
            mask[8*k +: 8] = {8{keep[k]}};
        end
        return mask;
    endfunction

    always @(posedge mac_clk) begin
        mac_cycle++;
        if (!mac_rst_n) begin
            if (m_axis_tvalid) begin
                fail("tvalid high during the MAC reset");
            end
            if (in_packet) begin
                partial_dropped++;
                in_packet = 1'b0;
            end
        end else begin
            if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tkeep})) begin
                fail("unknown AXI4-Stream control output after reset");
            end
            if (in_packet && !m_axis_tvalid) begin
                fail($sformatf("tvalid fell inside packet %0d after beat %0d", current.number, beat_index));
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (!in_packet) begin
                    take_header();
                end else begin
                    take_payload();
                end
            end
            if (!m_axis_tready) begin
                rate_valid = 1'b0;
            end
            if (mac_doom && dut.u_egress.u_read.mac_ack) begin
                mac_ack_noticed = 1'b1;
            end
        end
        if (dut.u_egress.read_enable) begin
            if (!entry_live[dut.u_egress.read_address]) begin
                fail($sformatf("entry %0d read before it was written", dut.u_egress.read_address));
            end
            entry_live[dut.u_egress.read_address] = 1'b0;
        end
        m_axis_tready <= ready_always ? 1'b1 : ($urandom_range(99) < ready_percent);
    end

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    task automatic plan_lines(input int count, input int min_words, input int max_words, input int abort_percent);
        int words;
        for (int i = 0; i < count; i++) begin
            words = $urandom_range(max_words, min_words);
            plan_words.push_back(words);
            if ($urandom_range(99) < abort_percent) begin
                plan_abort.push_back($urandom_range(words - 1));
            end else begin
                plan_abort.push_back(-1);
            end
        end
    endtask

    function automatic bit outstanding();
        if (plan_words.size() > 0 || pending.size() > 0 || reads.size() > 0 || in_packet) begin
            return 1'b1;
        end
        foreach (expected[i]) begin
            if (!expected[i].doomed && !expected[i].optional && !expected[i].orphan) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic wait_delivered(input string name, input int limit_us);
        longint stop;
        int     received;
        received = packets_received;
        stop = $time + longint'(limit_us) * 1000000;
        while (outstanding() && $time < stop) begin
            @(posedge mac_clk);
        end
        if (outstanding()) begin
            fail($sformatf("%s: traffic not delivered within %0d us (%0d expected left, %0d lines planned)", name, limit_us, expected.size(), plan_words.size()));
        end
        $display("[output] %s: %0d packets received, %0d errors so far", name, packets_received - received, errors);
    endtask

    task automatic wait_mid_packet(input int min_beats_left);
        longint stop;
        stop = $time + 100000000;
        while (!(in_packet && mac_rst_n && core_rst_n && (current.words + 3) / 4 - beat_index >= min_beats_left) && $time < stop) begin
            @(posedge mac_clk);
        end
        if (!in_packet) begin
            fail("no packet in progress to reset under");
        end
        #(317);
    endtask

    task automatic mac_reset_pulse(input int cycles);
        mac_rst_n = 1'b0;
        #1;
        if (m_axis_tvalid) begin
            fail("tvalid did not fall with the MAC reset");
        end
        mac_doom = 1'b1;
        mac_request_noticed = 1'b0;
        mac_ack_noticed = 1'b0;
        foreach (expected[i]) begin
            expected[i].doomed = 1'b1;
        end
        // Release just after an edge, as the reset synchronizer does
        repeat (cycles) @(posedge mac_clk);
        #50;
        mac_rst_n = 1'b1;
        @(posedge mac_clk);
    endtask

    task automatic core_reset_pulse(input int cycles, input bit stop_clock);
        core_rst_n = 1'b0;
        core_reset_index++;
        foreach (expected[i]) begin
            if (!expected[i].orphan) begin
                expected[i].orphan = 1'b1;
                expected[i].core_reset_index = core_reset_index;
            end
        end
        if (stop_clock) begin
            @(negedge core_clk);
            core_running = 1'b0;
            #(40000);
            core_running = 1'b1;
        end
        repeat (cycles) @(posedge core_clk);
        #50;
        core_rst_n = 1'b1;
        @(posedge core_clk);
    endtask

    task automatic expect_access(input string name);
        awaiting_access = 1'b1;
        access_release_time = $time;
        access_name = name;
    endtask

    task automatic check_access();
        if (awaiting_access) begin
            fail($sformatf("%s: no new packet after the reset", access_name));
            awaiting_access = 1'b0;
        end
    endtask

    initial begin
        int events;
        int hold_cycles[4] = '{340, 510, 680, 30};

        // Reset both domains
        $timeformat(-9, 1, " ns", 0);
        ready_always = 1'b1;
        dst_mac = 48'h02_00_5E_10_20_30;
        src_mac = 48'h02_11_22_33_44_55;
        src_ip = 32'hC0A8_0A01;
        dst_ip = 32'hEF00_0001;
        udp_src_port = 16'd5004;
        udp_dst_port = 16'd5006;
        ip_ttl = 8'h40;
        ip_tos = 8'hB8;
        rtp_pt = 7'd96;
        rtp_ssrc = 32'h1234_5678;
        repeat (8) @(posedge mac_clk);
        #50;
        mac_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        #50;
        core_rst_n = 1'b1;

        // Full lines at full rate, MAC always ready
        $display("[output] R1: 7680-pixel lines, 20-beat segments, tready high");
        fixed_beats = 20;
        seg_beats = 5'd20;
        measure_rate = 1'b1;
        plan_lines(6, 1920, 1920, 0);
        wait_delivered("R1 full lines", 200);
        measure_rate = 1'b0;
        $display("[output] egress_beats_per_cycle = %0.3f over %0d packets", rate_min, rate_packets);
        if (rate_packets == 0 || rate_min < 1.0) begin
            fail($sformatf("egress_beats_per_cycle %0.3f is below 1.0", rate_min));
        end

        // Each segment size with short and odd lines, stalls and aborts
        $display("[output] R1: every segment size, short lines, aborts, tready stalls");
        ready_always = 1'b0;
        ready_percent = 60;
        word_percent = 80;
        fill_percent = 70;
        seg_ready_percent = 70;
        latency_extra = 8;
        config_changes = 1'b1;
        for (int beats = 1; beats <= 20; beats++) begin
            fixed_beats = beats;
            seg_beats = 5'(beats);
            plan_lines(3, 1, 120, 15);
            plan_lines(1, 200, 700, 15);
            wait_delivered($sformatf("R1 %0d-beat segments", beats), 200);
        end

        // Segment size changed while lines are in flight
        $display("[output] R1: segment size changed under traffic");
        fixed_beats = 0;
        fork
            begin
                plan_lines(20, 1, 400, 10);
                wait_delivered("R1 changing segment size", 400);
            end
            begin
                repeat (30) begin
                    repeat ($urandom_range(400, 50)) @(posedge core_clk);
                    @(negedge core_clk);
                    seg_beats = 5'($urandom_range(20, 1));
                end
            end
        join
        @(negedge core_clk);
        seg_beats = 5'd8;
        fixed_beats = 8;

        // MAC reset alone in the middle of a packet
        $display("[output] MAC reset alone in mid-packet");
        ready_percent = 80;
        plan_lines(6, 300, 600, 0);
        wait_mid_packet(4);
        mac_reset_pulse(5);
        expect_access("MAC reset");
        wait_delivered("after MAC reset", 200);
        check_access();

        // Core reset alone in the middle of a packet
        $display("[output] core reset alone in mid-packet");
        plan_lines(6, 300, 600, 0);
        wait_mid_packet(6);
        core_reset_pulse(6, 1'b0);
        plan_lines(3, 100, 400, 0);
        expect_access("core reset");
        wait_delivered("after core reset", 200);
        check_access();

        // Core reset with the core clock stopped, as the clock mux does
        $display("[output] core reset alone in mid-packet, core clock stopped");
        plan_lines(6, 300, 600, 0);
        wait_mid_packet(6);
        core_reset_pulse(4, 1'b1);
        plan_lines(3, 100, 400, 0);
        expect_access("core reset, clock stopped");
        wait_delivered("after core reset with the clock stopped", 200);
        check_access();

        // Core reset held for several packet times while complete packets wait
        $display("[output] core reset held while complete packets wait, tready high from the assertion");
        fixed_beats = 20;
        seg_beats = 5'd20;
        foreach (hold_cycles[h]) begin
            ready_always = 1'b0;
            ready_percent = 0;
            plan_lines(1, 1920, 1920, 0);
            #(3000000);
            @(negedge mac_clk);
            ready_always = 1'b1;
            @(posedge mac_clk);
            core_reset_pulse(hold_cycles[h], 1'b0);
            $display("[output] core reset held %0d core cycles: %0d waiting packets sent after it", hold_cycles[h],
                     orphans_sent[core_reset_index]);
            plan_lines(2, 100, 400, 0);
            expect_access("held core reset");
            wait_delivered("after a held core reset", 200);
            check_access();
        end
        ready_percent = 80;
        fixed_beats = 8;
        seg_beats = 5'd8;

        // R2 clocks
        $display("[output] R2: tready high, then stalls");
        @(negedge core_clk);
        rate_r2 = 1'b1;
        ready_always = 1'b1;
        word_percent = 100;
        fill_percent = 100;
        seg_ready_percent = 100;
        fixed_beats = 20;
        seg_beats = 5'd20;
        rate_min = 2.0;
        rate_packets = 0;
        measure_rate = 1'b1;
        plan_lines(4, 1920, 1920, 0);
        wait_delivered("R2 full lines", 200);
        measure_rate = 1'b0;
        $display("[output] egress_beats_per_cycle in R2 = %0.3f over %0d packets", rate_min, rate_packets);
        if (rate_packets == 0 || rate_min < 1.0) begin
            fail($sformatf("egress_beats_per_cycle %0.3f is below 1.0 in R2", rate_min));
        end
        ready_always = 1'b0;
        ready_percent = 70;
        fixed_beats = 0;
        plan_lines(12, 1, 500, 10);
        wait_delivered("R2 stalls", 200);

        // Resets of either domain at random times, some close together
        $display("[output] random resets under traffic");
        @(negedge core_clk);
        rate_r2 = 1'b0;
        plan_lines(60, 1, 600, 5);
        events = 0;
        while (events < 12) begin
            repeat ($urandom_range(3000, 5)) #100;
            case ($urandom_range(2))
                0: mac_reset_pulse($urandom_range(4, 2));
                1: core_reset_pulse($urandom_range(4, 2), 1'b0);
                default: begin
                    fork
                        mac_reset_pulse($urandom_range(3, 2));
                        begin
                            repeat ($urandom_range(80, 0)) #100;
                            core_reset_pulse($urandom_range(3, 2), 1'b0);
                        end
                    join
                end
            endcase
            if (plan_words.size() < 10) begin
                plan_lines(10, 1, 600, 5);
            end
            events++;
        end
        plan_lines(6, 100, 600, 0);
        expect_access("random resets");
        wait_delivered("after random resets", 400);
        check_access();

        // Closing checks
        if (sent_pulses != issued_total) begin
            fail($sformatf("%0d packet_sent pulses for %0d issued packets", sent_pulses, issued_total));
        end
        if (issue_to_write_max > ISSUE_TO_WRITE_LIMIT) begin
            fail($sformatf("issue to first FIFO write took %0d core cycles", issue_to_write_max));
        end
        $display("[output] credits at most %0d, issue to header write at most %0d core cycles", credit_max, issue_to_write_max);
        $display("[output] %0d packets received, %0d discarded by resets, %0d cut by a MAC reset", packets_received, packets_skipped, partial_dropped);
        $display("dprx_output_tb: %0d passed, %0d failed", checks, errors);
        if (errors != 0) begin
            $fatal(1, "[output] FAIL with %0d errors", errors);
        end
        $finish;
    end

    // Time limit
    initial begin
        #(64'd20_000_000_000);
        $fatal(1, "[output] time-out");
    end

endmodule
