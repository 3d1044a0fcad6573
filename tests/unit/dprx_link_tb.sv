// Link side unit testbench
`timescale 1ns/100fs

module dprx_link_tb;

    parameter int DESKEW_DEPTH = 8;

    localparam int BLOCK_BITS    = 132;
    localparam int ALIGN_PERIOD  = 40;
    localparam int IDLE_INDEX    = 21;
    localparam int REFILL_BITS   = 96;
    localparam int LOCK_TIMEOUT  = 4000;
    localparam logic [22:0] SEEDS [4] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};

    typedef struct {
        logic [511:0] data;
        logic [1:0]   position;
        bit           first;
    } block_set_t;

    // Clocks and resets
    logic link_clk = 1'b0;
    logic core_clk = 1'b0;
    logic link_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    always #0.8 link_clk = ~link_clk;
    always #0.4445 core_clk = ~core_clk;

    // Device under test
    logic [127:0] phy_data = '0;
    logic [3:0]   phy_lock = '0;
    logic         link_abort_request = 1'b0;
    logic         lf_valid;
    logic [511:0] lf_data;
    logic [1:0]   lf_position;
    logic         lf_abort;
    logic         lf_ready = 1'b0;
    logic [3:0]   block_lock;
    logic         aligned;
    logic         deskew_error_pulse;
    logic         overflow_pulse;

    dprx_link #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) dut (
        .link_clk           (link_clk),
        .link_rst_n         (link_rst_n),
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .scan_en            (1'b0),
        .phy_data           (phy_data),
        .phy_lock           (phy_lock),
        .link_abort_request (link_abort_request),
        .lf_valid           (lf_valid),
        .lf_data            (lf_data),
        .lf_position        (lf_position),
        .lf_abort           (lf_abort),
        .lf_ready           (lf_ready),
        .block_lock         (block_lock),
        .aligned            (aligned),
        .deskew_error_pulse (deskew_error_pulse),
        .overflow_pulse     (overflow_pulse)
    );

    // Lane stream source
    bit          lane_bits [4][$];
    logic [22:0] scrambler [4];
    int          block_index;
    int          sets_since_align;
    int          aligns_sent;
    int          corrupt_request [4];
    int          corrupt_headers [4];
    bit          replace_align [4];
    int          valid_run [4];
    bit          spoil_control [4];
    int          since_spoil [4];
    int          bits_pushed [4];
    int          bits_driven [4];
    int          spoil_ends [$];
    bit          raise_after_spoil;
    int          raise_countdown;
    block_set_t  expected [$];

    function automatic void push_bit(int lane, bit value);
        lane_bits[lane].push_back(value);
        bits_pushed[lane]++;
    endfunction

    function automatic bit scramble_bit(int lane, bit value);
        bit key;
        key = scrambler[lane][22];
        scrambler[lane] = {scrambler[lane][21:0],
                           scrambler[lane][22] ^ scrambler[lane][20] ^ scrambler[lane][15]
                           ^ scrambler[lane][7] ^ scrambler[lane][4] ^ scrambler[lane][1]};
        return value ^ key;
    endfunction

    function automatic void send_block();
        logic [511:0] payload;
        bit           is_align;
        bit           is_idle;

        is_align = (block_index % ALIGN_PERIOD) == 0;
        is_idle  = (block_index % ALIGN_PERIOD) == IDLE_INDEX;
        for (int word = 0; word < 16; word++) begin
            payload[32*word +: 32] = $urandom;
        end

        // Start header errors just after an ALIGN, so that they hit consecutive blocks
        if ((block_index % ALIGN_PERIOD) == 2) begin
            for (int lane = 0; lane < 4; lane++) begin
                corrupt_headers[lane] = corrupt_request[lane];
                corrupt_request[lane] = 0;
            end
        end

        for (int lane = 0; lane < 4; lane++) begin
            // Make a header invalid after each run of valid_run valid ones
            bit spoil;
            spoil = 1'b0;
            if (valid_run[lane] != 0) begin
                if (since_spoil[lane] >= valid_run[lane] && (spoil_control[lane] || !(is_align || is_idle))) begin
                    spoil = 1'b1;
                    since_spoil[lane] = 0;
                end else begin
                    since_spoil[lane]++;
                end
            end

            if (is_align && replace_align[lane]) begin
                // data block in place of this lane's ALIGN block
                replace_align[lane] = 1'b0;
                push_bit(lane, 1'b1);
                push_bit(lane, 1'b1);
                push_bit(lane, 1'b0);
                push_bit(lane, 1'b0);
                for (int b = 0; b < 128; b++) begin
                    push_bit(lane, 1'($urandom));
                end
            end else if (is_align || is_idle) begin
                // control block, not scrambled
                push_bit(lane, 1'b0);
                push_bit(lane, 1'b0);
                push_bit(lane, !spoil);
                push_bit(lane, 1'b1);
                for (int b = 0; b < 128; b++) begin
                    bit value;
                    if (b < 8) begin
                        value = is_align ? 8'hE1 >> b : 8'h4B >> b;
                    end else begin
                        value = is_align ? 1'b0 : payload[128*lane + b];
                    end
                    push_bit(lane, value);
                end
                if (is_align) begin
                    scrambler[lane] = SEEDS[lane];
                end
            end else begin
                // data block, its header made invalid while corrupt_headers is set
                push_bit(lane, 1'b1);
                push_bit(lane, 1'b1);
                push_bit(lane, corrupt_headers[lane] > 0 || spoil);
                push_bit(lane, 1'b0);
                if (corrupt_headers[lane] > 0) begin
                    corrupt_headers[lane]--;
                end
                for (int b = 0; b < 128; b++) begin
                    push_bit(lane, scramble_bit(lane, payload[128*lane + b]));
                end
            end
            if (spoil && lane == 2) begin
                spoil_ends.push_back(bits_pushed[lane] - 1);
            end
        end

        if (is_align) begin
            sets_since_align = 0;
            aligns_sent++;
        end else if (!is_idle) begin
            block_set_t entry;
            entry.data = payload;
            entry.position = sets_since_align[1:0];
            entry.first = (sets_since_align == 0);
            expected.push_back(entry);
            sets_since_align++;
        end
        block_index++;
    endfunction

    // Restart every lane with its own number of leading random bits
    function automatic void start_stream(int prefix [4]);
        for (int lane = 0; lane < 4; lane++) begin
            lane_bits[lane].delete();
            bits_pushed[lane] = 0;
            bits_driven[lane] = 0;
            scrambler[lane] = SEEDS[lane];
            for (int b = 0; b < prefix[lane]; b++) begin
                push_bit(lane, 1'($urandom));
            end
        end
        block_index = 1;
        sets_since_align = 0;
    endfunction

    function automatic int shortest_lane();
        int length;
        length = lane_bits[0].size();
        for (int lane = 1; lane < 4; lane++) begin
            if (lane_bits[lane].size() < length) begin
                length = lane_bits[lane].size();
            end
        end
        return length;
    endfunction

    // Drive one word per lane. Lane 2 can raise phy_lock four words after the
    // word that ends an invalid header block, so that its first header test
    // falls on the first block of a run.
    always @(negedge link_clk) begin
        if (raise_countdown > 0) begin
            raise_countdown--;
            if (raise_countdown == 0) begin
                phy_lock[2] = 1'b1;
            end
        end

        while (shortest_lane() < REFILL_BITS) begin
            send_block();
        end
        for (int lane = 0; lane < 4; lane++) begin
            for (int b = 0; b < 32; b++) begin
                phy_data[32*lane + b] <= lane_bits[lane].pop_front();
            end
            bits_driven[lane] += 32;
        end

        while (spoil_ends.size() != 0 && spoil_ends[0] < bits_driven[2]) begin
            void'(spoil_ends.pop_front());
            if (raise_after_spoil) begin
                raise_after_spoil = 1'b0;
                raise_countdown = 4;
            end
        end
    end

    // Link domain monitors
    int  deskew_errors;
    int  overflows;
    bit  aligned_fell;
    bit  aligned_seen;
    bit  lane_lock_fell;
    bit  lane_lock_rose;
    logic aligned_prev;
    logic [3:0] block_lock_prev;

    always @(posedge link_clk) begin
        if (deskew_error_pulse === 1'b1) deskew_errors++;
        if (overflow_pulse === 1'b1) overflows++;
        if (aligned_prev === 1'b1 && aligned !== 1'b1) aligned_fell = 1'b1;
        if (aligned === 1'b1) aligned_seen = 1'b1;
        if ((block_lock_prev & ~block_lock) != 4'd0) lane_lock_fell = 1'b1;
        if ((~block_lock_prev & block_lock) != 4'd0) lane_lock_rose = 1'b1;
        aligned_prev <= aligned;
        block_lock_prev <= block_lock;
    end

    // Core side consumer and checker
    int  markers;
    int  sets_at_marker;
    int  sets_received;
    int  bad_sets;
    int  next_set;
    int  flush_floor;
    bit  synced;
    bit  expect_mtp_start = 1'b1;
    int  ready_percent = 85;

    always @(negedge core_clk) begin
        lf_ready <= ($urandom % 100) < ready_percent;
    end

    function automatic int find_set(logic [511:0] data, int first_index);
        for (int index = first_index; index < expected.size(); index++) begin
            if (expected[index].data === data) return index;
        end
        return -1;
    endfunction

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1 && lf_valid === 1'b1 && lf_ready === 1'b1) begin
            if (lf_abort === 1'b1) begin
                markers++;
                sets_at_marker = sets_received;
                synced = 1'b0;
                expect_mtp_start = 1'b1;
            end else if (!synced) begin
                int index;
                index = find_set(lf_data, flush_floor);
                if (index < 0) begin
                    bad_sets++;
                    $display("  %0.1f ns: block set not from the source after a restart", $realtime);
                end else if (expect_mtp_start && !(expected[index].first && lf_position == 2'd0)) begin
                    bad_sets++;
                    $display("  %0.1f ns: first block set after a restart is set %0d of its MTP, position %0d",
                             $realtime, expected[index].position, lf_position);
                end else if (lf_position !== expected[index].position) begin
                    bad_sets++;
                    $display("  %0.1f ns: position %0d, expected %0d", $realtime, lf_position,
                             expected[index].position);
                end
                synced = 1'b1;
                next_set = index + 1;
                sets_received++;
            end else begin
                if (next_set >= expected.size() || lf_data !== expected[next_set].data
                        || lf_position !== expected[next_set].position) begin
                    bad_sets++;
                    $display("  %0.1f ns: block set %0d differs from the source", $realtime, next_set);
                end
                next_set++;
                sets_received++;
            end
        end
    end

    // Checks
    int passed;
    int failed;

    function automatic void check(bit condition, string name);
        if (condition) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endfunction

    task automatic link_cycles(int count);
        repeat (count) @(posedge link_clk);
    endtask

    task automatic wait_aligned(output bit success);
        success = 1'b0;
        for (int cycle = 0; cycle < LOCK_TIMEOUT; cycle++) begin
            @(posedge link_clk);
            if (aligned === 1'b1) begin
                success = 1'b1;
                return;
            end
        end
    endtask

    task automatic reset_link(int cycles);
        @(negedge link_clk);
        link_rst_n = 1'b0;
        link_cycles(cycles);
        @(negedge link_clk);
        link_rst_n = 1'b1;
    endtask

    function automatic void choose_prefixes(int skew_blocks, bit beyond, output int prefix [4]);
        int    lane;
        int    edge_bits;
        string reference;
        lane = $urandom % 4;
        edge_bits = beyond ? 0 : 1 << 30;
        for (int other = 0; other < 4; other++) begin
            prefix[other] = $urandom % BLOCK_BITS;
            if (other != lane) begin
                if (beyond && prefix[other] > edge_bits) edge_bits = prefix[other];
                if (!beyond && prefix[other] < edge_bits) edge_bits = prefix[other];
            end
        end
        prefix[lane] = edge_bits + skew_blocks * BLOCK_BITS;
        reference = beyond ? "latest" : "earliest";
        $display("  lane offsets %0d %0d %0d %0d bits, lane %0d late by %0d blocks from the %s other lane",
                 prefix[0], prefix[1], prefix[2], prefix[3], lane, skew_blocks, reference);
    endfunction

    initial begin
        int  prefix [4];
        bit  success;
        int  start_markers;
        int  start_sets;
        int  start_errors;
        int  start_overflows;
        int  start_aligns;

        $display("dprx_link_tb: DESKEW_DEPTH %0d", DESKEW_DEPTH);

        // Reset both sides with the lanes DESKEW_DEPTH - 2 blocks apart
        choose_prefixes(DESKEW_DEPTH - 2, 1'b0, prefix);
        start_stream(prefix);
        link_cycles(8);
        link_rst_n = 1'b1;
        core_rst_n = 1'b1;
        link_cycles(8);
        phy_lock = 4'hF;

        $display("Skew of DESKEW_DEPTH - 2 blocks");
        wait_aligned(success);
        link_cycles(3000);
        check(success && aligned === 1'b1, "lanes lock and align");
        check(sets_received > 500 && bad_sets == 0,
              $sformatf("%0d block sets descrambled and in order with their MTP positions", sets_received));
        check(markers == 0 && deskew_errors == 0 && overflows == 0, "no abort marker, deskew error or overflow");

        $display("phy_lock drop on lane 2");
        start_markers = markers;
        start_sets = sets_received;
        aligned_fell = 1'b0;
        lane_lock_fell = 1'b0;
        @(negedge link_clk);
        phy_lock[2] = 1'b0;
        flush_floor = expected.size();
        link_cycles(40);
        check(aligned_fell && lane_lock_fell && markers == start_markers + 1,
              "loss of lock aborts, flushes and sends one abort marker");
        @(negedge link_clk);
        phy_lock[2] = 1'b1;
        wait_aligned(success);
        link_cycles(1500);
        check(success && markers == start_markers + 1 && sets_received > start_sets + 200 && bad_sets == 0,
              "link realigns and resumes at an MTP start after the flush");

        $display("Abort request");
        start_markers = markers;
        aligned_fell = 1'b0;
        @(negedge link_clk);
        link_abort_request = 1'b1;
        flush_floor = expected.size();
        @(negedge link_clk);
        link_abort_request = 1'b0;
        link_cycles(40);
        check(aligned_fell && markers == start_markers + 1, "abort request sends one abort marker");
        wait_aligned(success);
        link_cycles(1000);
        check(success && bad_sets == 0 && deskew_errors == 0, "link realigns after the abort request");

        $display("Three invalid headers on lane 1");
        start_markers = markers;
        start_sets = sets_received;
        lane_lock_fell = 1'b0;
        corrupt_request[1] = 3;
        link_cycles(500);
        check(!lane_lock_fell && markers == start_markers && sets_received > start_sets + 50 && bad_sets == 0,
              "lane keeps block lock and its blocks pass as data");

        $display("Four invalid headers on lane 1");
        aligned_fell = 1'b0;
        corrupt_request[1] = 4;
        while (corrupt_request[1] != 0) link_cycles(1);
        flush_floor = expected.size();
        link_cycles(100);
        check(lane_lock_fell && aligned_fell && markers == start_markers + 1,
              "lane loses block lock and one abort marker follows");
        wait_aligned(success);
        link_cycles(1000);
        check(success && bad_sets == 0 && deskew_errors == 0, "lane relocks and the link realigns");

        // Restart lane 2 on the first block of a run of 16 valid headers
        $display("Sixteen valid headers between invalid ones on lane 2");
        start_errors = deskew_errors;
        valid_run[2] = 16;
        spoil_control[2] = 1'b0;
        @(negedge link_clk);
        phy_lock[2] = 1'b0;
        flush_floor = expected.size();
        link_cycles(20);
        lane_lock_rose = 1'b0;
        raise_after_spoil = 1'b1;
        link_cycles(300);
        check(lane_lock_rose, "lane 2 locks on the sixteenth valid header");

        // Restart lane 2 on the first block of a run of 15 valid headers
        $display("Fifteen valid headers between invalid ones on lane 2");
        valid_run[2] = 15;
        spoil_control[2] = 1'b1;
        link_cycles(100);
        @(negedge link_clk);
        phy_lock[2] = 1'b0;
        flush_floor = expected.size();
        link_cycles(20);
        lane_lock_rose = 1'b0;
        raise_after_spoil = 1'b1;
        link_cycles(3000);
        check(!lane_lock_rose && block_lock[2] === 1'b0, "lane 2 never locks on runs of fifteen valid headers");
        valid_run[2] = 0;
        wait_aligned(success);
        link_cycles(1000);
        check(success && bad_sets == 0, "lane 2 locks once the headers are clean");

        $display("ALIGN block missing on lane 3");
        start_markers = markers;
        start_errors = deskew_errors;
        aligned_fell = 1'b0;
        replace_align[3] = 1'b1;
        while (replace_align[3]) link_cycles(1);
        flush_floor = expected.size();
        link_cycles(200);
        check(aligned_fell && deskew_errors == start_errors + 1 && markers == start_markers + 1,
              "alignment is lost, counted once and followed by one abort marker");
        wait_aligned(success);
        link_cycles(1000);
        check(success && bad_sets == 0 && deskew_errors == start_errors + 1, "link realigns at the next ALIGN");

        $display("Link-to-core FIFO overflow");
        start_markers = markers;
        start_errors = deskew_errors;
        ready_percent = 0;
        repeat (2) @(posedge core_clk);
        start_sets = sets_received;
        link_cycles(100);
        check(overflows > 0, $sformatf("%0d overflow pulses while the core side stalls", overflows));
        flush_floor = expected.size();
        ready_percent = 85;
        link_cycles(40);
        check(markers == start_markers + 1 && sets_at_marker == start_sets + 4,
              "the four stored block sets, then one abort marker");
        wait_aligned(success);
        link_cycles(1000);
        check(success && bad_sets == 0 && deskew_errors == start_errors, "link realigns after the overflow");

        // The core side stalls until block sets wait behind the marker
        $display("Link reset alone");
        start_markers = markers;
        start_errors = deskew_errors;
        start_overflows = overflows;
        flush_floor = expected.size();
        ready_percent = 0;
        repeat (2) @(posedge core_clk);
        start_sets = sets_received;
        reset_link(10);
        wait_aligned(success);
        link_cycles(12);
        ready_percent = 85;
        link_cycles(1500);
        check(success && markers == start_markers + 1 && sets_at_marker == start_sets,
              "core side presents exactly one abort marker, ahead of every block set");
        check(sets_received > start_sets + 200 && bad_sets == 0 && deskew_errors == start_errors
              && overflows == start_overflows, "block sets resume at an MTP start after the link reset");

        $display("Core reset alone");
        start_markers = markers;
        start_sets = sets_received;
        start_errors = deskew_errors;
        start_overflows = overflows;
        aligned_fell = 1'b0;
        @(negedge core_clk);
        core_rst_n = 1'b0;
        synced = 1'b0;
        expect_mtp_start = 1'b0;
        repeat (10) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        link_cycles(1500);
        check(!aligned_fell && deskew_errors == start_errors && overflows == start_overflows,
              "link side stays aligned through the core reset");
        check(markers == start_markers && sets_received > start_sets + 200 && bad_sets == 0,
              "core side resumes with correct block sets and no abort marker");

        $display("Skew of DESKEW_DEPTH blocks");
        choose_prefixes(DESKEW_DEPTH, 1'b1, prefix);
        @(negedge link_clk);
        link_rst_n = 1'b0;
        start_stream(prefix);
        link_cycles(10);
        @(negedge link_clk);
        link_rst_n = 1'b1;
        start_sets = sets_received;
        start_errors = deskew_errors;
        start_aligns = aligns_sent;
        aligned_seen = 1'b0;
        link_cycles(ALIGN_PERIOD * 6 * 33 / 8 + LOCK_TIMEOUT / 4);
        check(!aligned_seen && sets_received == start_sets, "lanes never align and no block set passes");
        check(deskew_errors >= start_errors + 3 && deskew_errors - start_errors <= aligns_sent - start_aligns,
              $sformatf("%0d alignment failures counted over %0d ALIGN periods", deskew_errors - start_errors,
                        aligns_sent - start_aligns));

        $display("dprx_link_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "dprx_link_tb failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $fatal(1, "dprx_link_tb timed out");
    end

endmodule
