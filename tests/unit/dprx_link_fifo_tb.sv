// Link-to-core FIFO reset testbench
`timescale 1ps/1fs

module dprx_link_fifo_tb;

    localparam int RESETS      = 32;
    localparam int SHOW_LIMIT  = 8;
    localparam int SETS_BEFORE = 24;

    // Clocks of R1. The core clock starts off the 50 fs grid of both half
    // periods, so that its edges never meet the link edges.
    localparam real LINK_PERIOD = 1600.0;
    localparam real CORE_PERIOD = 888.9;

    logic link_clk = 1'b0;
    logic core_clk = 1'b0;

    initial begin
        forever begin
            #(LINK_PERIOD / 2);
            link_clk = ~link_clk;
        end
    end

    initial begin
        #(317.007);
        forever begin
            core_clk = ~core_clk;
            #(CORE_PERIOD / 2);
        end
    end

    // Synchronized resets. Each is asserted at any time and released just
    // after an edge of its own clock, as the reset synchronizers do.
    logic link_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    // Device under test
    logic         write_valid = 1'b0;
    logic [31:0]  write_count = 32'd0;
    logic         write_full;
    logic         overflow_pulse;
    logic         lf_valid;
    logic [511:0] lf_data;
    logic [1:0]   lf_position;
    logic         lf_abort;

    dprx_link_fifo u_dut (
        .link_clk       (link_clk),
        .link_rst_n     (link_rst_n),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (1'b0),
        .write_valid    (write_valid),
        .write_abort    (1'b0),
        .write_position (write_count[1:0]),
        .write_data     ({480'd0, write_count}),
        .write_full     (write_full),
        .overflow_pulse (overflow_pulse),
        .lf_valid       (lf_valid),
        .lf_data        (lf_data),
        .lf_position    (lf_position),
        .lf_abort       (lf_abort),
        .lf_ready       (1'b1)
    );

    // Offer a numbered block set every other link cycle outside the reset
    always @(negedge link_clk) begin
        if (write_valid) begin
            write_count <= write_count + 32'd1;
        end
        write_valid <= link_rst_n & ~write_valid;
    end

    // Pointer rule. A pointer sent to the other side may change only by one
    // Gray step under its enable, or to zero once its side's request or
    // acknowledge has been set at an earlier edge. Each block samples the
    // registers before the edge's updates, so a change made at the previous
    // edge is judged against the state sampled one edge before it.
    function automatic logic [2:0] gray_step(input logic [2:0] gray);
        logic [2:0] binary;
        binary[2] = gray[2];
        binary[1] = gray[2] ^ gray[1];
        binary[0] = gray[2] ^ gray[1] ^ gray[0];
        binary = binary + 3'd1;
        return binary ^ {1'b0, binary[2:1]};
    endfunction

    int   write_breaks;
    int   read_breaks;
    int   write_clears;
    int   read_clears;
    logic [2:0] write_gray_before;
    logic       write_enable_before;
    logic       link_flags_before;
    logic [2:0] read_gray_before;
    logic       read_enable_before;
    logic       core_flags_before;

    always @(posedge link_clk) begin
        if (!$isunknown({write_gray_before, write_enable_before, link_flags_before})
                && u_dut.write_gray !== write_gray_before) begin
            if (u_dut.write_gray === 3'd0 && link_flags_before === 1'b1) begin
                write_clears++;
            end else if (!(write_enable_before === 1'b1 && u_dut.write_gray === gray_step(write_gray_before))) begin
                write_breaks++;
                if (write_breaks <= SHOW_LIMIT) begin
                    $display("ERROR at %0.3f ns: write_gray went from %b to %b, write enable %b, link request or acknowledge %b before",
                             ($realtime - LINK_PERIOD) / 1000.0, write_gray_before, u_dut.write_gray,
                             write_enable_before, link_flags_before);
                end
            end
        end
        write_gray_before = u_dut.write_gray;
        write_enable_before = u_dut.write_enable;
        link_flags_before = u_dut.link_request | u_dut.link_ack;
    end

    always @(posedge core_clk) begin
        if (!$isunknown({read_gray_before, read_enable_before, core_flags_before})
                && u_dut.read_gray !== read_gray_before) begin
            if (u_dut.read_gray === 3'd0 && core_flags_before === 1'b1) begin
                read_clears++;
            end else if (!(read_enable_before === 1'b1 && u_dut.read_gray === gray_step(read_gray_before))) begin
                read_breaks++;
                if (read_breaks <= SHOW_LIMIT) begin
                    $display("ERROR at %0.3f ns: read_gray went from %b to %b, read enable %b, core request or acknowledge %b before",
                             ($realtime - CORE_PERIOD) / 1000.0, read_gray_before, u_dut.read_gray,
                             read_enable_before, core_flags_before);
                end
            end
        end
        read_gray_before = u_dut.read_gray;
        read_enable_before = u_dut.take_entry;
        core_flags_before = u_dut.core_request | u_dut.core_ack;
    end

    // Core side reader. Block sets must arrive in order and none twice.
    int   sets_taken;
    int   markers;
    int   bad_sets;
    int   overflows;
    logic [31:0] last_set;
    bit   any_set;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b1 && lf_valid === 1'b1) begin
            if (lf_abort === 1'b1) begin
                markers++;
            end else if ($isunknown(lf_data[31:0]) || lf_data[511:32] !== '0
                         || (any_set && lf_data[31:0] <= last_set) || lf_position !== lf_data[1:0]) begin
                bad_sets++;
                if (bad_sets <= SHOW_LIMIT) begin
                    $display("ERROR at %0.3f ns: block set %0d at position %0d after set %0d",
                             $realtime / 1000.0, lf_data[31:0], lf_position, last_set);
                end
            end else begin
                last_set = lf_data[31:0];
                any_set = 1'b1;
                sets_taken++;
            end
        end
    end

    always @(posedge link_clk) begin
        if (link_rst_n === 1'b1 && overflow_pulse === 1'b1) begin
            overflows++;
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

    task automatic wait_sets(int count);
        int start;
        start = sets_taken;
        fork
            wait (sets_taken >= start + count);
            begin
                #(200 * LINK_PERIOD * count);
            end
        join_any
        disable fork;
    endtask

    // Reset one side at a random time in a cycle whose pointer is neither 0
    // nor 7, so that a clear at the first reset edge cannot pass for a step
    task automatic reset_link(int cycles);
        repeat ($urandom_range(0, 15)) @(posedge link_clk);
        do begin
            @(posedge link_clk);
            #1;
        end while (u_dut.write_pointer == 3'd0 || u_dut.write_pointer == 3'd7);
        #($urandom_range(1, int'(LINK_PERIOD) - 2));
        link_rst_n = 1'b0;
        repeat (cycles) @(posedge link_clk);
        #100;
        link_rst_n = 1'b1;
    endtask

    task automatic reset_core(int cycles);
        repeat ($urandom_range(0, 27)) @(posedge core_clk);
        do begin
            @(posedge core_clk);
            #1;
        end while (u_dut.read_pointer == 3'd0 || u_dut.read_pointer == 3'd7);
        #($urandom_range(1, int'(CORE_PERIOD) - 2));
        core_rst_n = 1'b0;
        repeat (cycles) @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
    endtask

    initial begin
        int link_resets;
        int core_resets;
        int start_markers;
        int start_overflows;
        int start_bad;
        int start_sets;
        int stalls;
        bit known;

        $display("dprx_link_fifo_tb: link %0.1f ps, core %0.1f ps, %0d resets of each side",
                 LINK_PERIOD, CORE_PERIOD, RESETS);

        // Power-up: both resets held from the start
        repeat (20) @(posedge link_clk);
        #100;
        known = !$isunknown({u_dut.write_gray, u_dut.write_pointer, u_dut.read_gray, u_dut.read_pointer,
                             u_dut.read_select, u_dut.link_request, u_dut.link_ack, u_dut.core_request,
                             u_dut.core_ack, u_dut.lf_valid, u_dut.overflow_pulse});
        check(known, "pointers and handshake flags are known in reset");
        link_rst_n = 1'b1;
        @(posedge core_clk);
        #100;
        core_rst_n = 1'b1;
        wait_sets(SETS_BEFORE);
        check(sets_taken >= SETS_BEFORE && markers == 0 && bad_sets == 0,
              $sformatf("%0d block sets pass in order after power-up", sets_taken));

        $display("Resets of each side at random times, with a block set every other link cycle");
        start_markers = markers;
        start_overflows = overflows;
        start_bad = bad_sets;
        for (int index = 0; index < 2 * RESETS; index++) begin
            start_sets = sets_taken;
            if (index % 2 == 0) begin
                reset_link($urandom_range(2, 12));
                link_resets++;
            end else begin
                reset_core($urandom_range(2, 20));
                core_resets++;
            end
            wait_sets(SETS_BEFORE);
            if (sets_taken < start_sets + SETS_BEFORE) begin
                stalls++;
                $display("ERROR at %0.3f ns: block sets stopped after reset %0d", $realtime / 1000.0, index);
            end
            if ((index + 1) % 16 == 0) begin
                $display("  %0d link and %0d core resets, %0d write and %0d read pointer breaks so far",
                         link_resets, core_resets, write_breaks, read_breaks);
            end
        end

        check(write_breaks == 0,
              $sformatf("write_gray moves only by a write or to zero behind a link flag (%0d breaks, %0d clears, %0d link resets)",
                        write_breaks, write_clears, link_resets));
        check(read_breaks == 0,
              $sformatf("read_gray moves only by a read or to zero behind a core flag (%0d breaks, %0d clears, %0d core resets)",
                        read_breaks, read_clears, core_resets));
        check(stalls == 0, "block sets resume after every reset");
        check(bad_sets == start_bad && sets_taken > (2 * RESETS + 1) * SETS_BEFORE,
              $sformatf("%0d block sets in order, none stale or repeated", sets_taken));
        check(markers - start_markers == link_resets,
              $sformatf("%0d abort markers for %0d link resets", markers - start_markers, link_resets));
        check(overflows == start_overflows, $sformatf("%0d overflow pulses", overflows - start_overflows));

        $display("dprx_link_fifo_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "dprx_link_fifo_tb failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $fatal(1, "dprx_link_fifo_tb timed out");
    end

endmodule
