// Scan shift test
`timescale 1ns/1ps
module dprx_scan_tb;

    localparam int CHAINS = 16;
    localparam real PERIOD = 10.0;

    logic scan_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire [511:0] m_axis_tdata;
    wire [63:0] m_axis_tkeep;
    wire m_axis_tlast;
    wire m_axis_tvalid;
    wire reg_ack;
    wire [31:0] reg_rdata;

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Hold the functional clocks low, the resets released and every other input still
    dprx dut (
        .sys_hi (1'b0), .sys_lo (1'b0), .lclk_lc (1'b0), .lclk_ro (1'b0),
        .mac_clk (1'b0), .scan_clk (scan_clk),
        .core_rst_n (1'b1), .link_rst_n (1'b1), .mac_rst_n (1'b1),
        .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
        .phy_data (128'h0), .phy_lock (4'h0),
        .m_axis_tdata (m_axis_tdata), .m_axis_tkeep (m_axis_tkeep), .m_axis_tlast (m_axis_tlast),
        .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (1'b0),
        .reg_req (1'b0), .reg_we (1'b0), .reg_addr (16'h0), .reg_wdata (32'h0),
        .reg_ack (reg_ack), .reg_rdata (reg_rdata),
        .time_gray (32'h0)
    );

    // Watched flops: QN pins from the include, chains and positions from +watch=FILE
`include `SCAN_WATCH_FILE
    localparam int WATCHED = `SCAN_WATCH_COUNT;
    localparam int WATCH_WIDTH = WATCHED > 0 ? WATCHED : 1;
    wire [WATCH_WIDTH-1:0] watched_pins = `SCAN_WATCH_PINS;

    string domain [CHAINS];
    int length [CHAINS];
    bit inverted [CHAINS];
    bit lockup [CHAINS];
    int compared [CHAINS];
    int mismatches [CHAINS];
    logic [CHAINS-1:0] stimulus [];
    int longest = 0;
    int errors = 0;

    string watch_name [];
    int watch_chain [];
    int watch_position [];
    logic watch_polarity [];
    int loaded [];
    int unloaded [];
    bit [1:0] values_seen [];
    int load_mismatches [];
    int unload_mismatches [];
    logic [WATCH_WIDTH-1:0] held [];

    // Read the chains: port, domain, length, inverted, lockup latch
    task automatic read_chains();
        string file_name;
        int file;
        int port;
        string name;
        int flops;
        int invert;
        int latch;
        bit seen [CHAINS];
        int count = 0;

        if (!$value$plusargs("chains=%s", file_name)) begin
            $fatal(1, "scan_shift: no +chains=FILE given");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", file_name);
        end
        while ($fscanf(file, "%d %s %d %d %d", port, name, flops, invert, latch) == 5) begin
            if (port < 0 || port >= CHAINS || seen[port] || flops <= 0) begin
                $fatal(1, "scan_shift: bad chain line %0d %s %0d in %s", port, name, flops, file_name);
            end
            seen[port] = 1'b1;
            domain[port] = name;
            length[port] = flops;
            inverted[port] = invert != 0;
            lockup[port] = latch != 0;
            longest = flops > longest ? flops : longest;
            count++;
        end
        $fclose(file);
        if (count != CHAINS) begin
            $fatal(1, "scan_shift: %s lists %0d chains, the design has %0d", file_name, count, CHAINS);
        end
        $display("scan_shift: %0d chains from %s, longest %0d flops", count, file_name, longest);
    endtask

    // Read the watched flops: chain, position from scan_in, name
    task automatic read_watch();
        string file_name;
        int file;
        int port;
        int position;
        string name;
        int count = 0;

        if (!$value$plusargs("watch=%s", file_name)) begin
            $fatal(1, "scan_shift: no +watch=FILE given");
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $fatal(1, "scan_shift: cannot open %s", file_name);
        end
        watch_name = new[WATCHED];
        watch_chain = new[WATCHED];
        watch_position = new[WATCHED];
        watch_polarity = new[WATCHED];
        loaded = new[WATCHED];
        unloaded = new[WATCHED];
        values_seen = new[WATCHED];
        load_mismatches = new[WATCHED];
        unload_mismatches = new[WATCHED];
        while ($fscanf(file, "%d %d %s", port, position, name) == 3) begin
            if (count >= WATCHED) begin
                $fatal(1, "scan_shift: %s lists more than the %0d watched flops of the include", file_name, WATCHED);
            end
            if (port < 0 || port >= CHAINS || position < 0 || position >= length[port]) begin
                $fatal(1, "scan_shift: %s is at position %0d of chain %0d, which does not exist", name, position, port);
            end
            watch_name[count] = name;
            watch_chain[count] = port;
            watch_position[count] = position;
            count++;
        end
        $fclose(file);
        if (count != WATCHED) begin
            $fatal(1, "scan_shift: %s lists %0d watched flops, the include %0d", file_name, count, WATCHED);
        end
        for (int index = 0; index < WATCHED; index++) begin
            $display("scan_shift: watching %s on chain %0d at position %0d of %0d",
                     watch_name[index], watch_chain[index], watch_position[index], length[watch_chain[index]]);
        end
        if (WATCHED == 0) begin
            $display("scan_shift: no flop watched");
        end
    endtask

    // Compare each watched QN with scan_in of position + 1 cycles before, and
    // scan_out with each QN value of the remaining cycles before. The first
    // known QN value sets the inversion between scan_in and the QN pin, and
    // an unknown value on either side counts as a mismatch.
    task automatic watch(int cycle);
        held[cycle] = watched_pins;
        for (int index = 0; index < WATCHED; index++) begin
            int port = watch_chain[index];
            int position = watch_position[index];
            int remaining = length[port] - 1 - position;
            logic value = held[cycle][index];
            logic expected;

            if (cycle > position) begin
                if ($isunknown(watch_polarity[index]) && !$isunknown(value)) begin
                    watch_polarity[index] = value ^ stimulus[cycle - position - 1][port];
                end
                expected = stimulus[cycle - position - 1][port] ^ watch_polarity[index];
                loaded[index]++;
                if (!$isunknown(value)) begin
                    values_seen[index][value] = 1'b1;
                end
                if ($isunknown(expected) || value !== expected) begin
                    if (load_mismatches[index] < 4) begin
                        $display("scan_shift: %s at cycle %0d reads %b, expected %b from scan_in[%0d] at cycle %0d",
                                 watch_name[index], cycle, value, expected, port, cycle - position - 1);
                    end
                    load_mismatches[index]++;
                end
            end

            if (cycle - remaining > position) begin
                expected = held[cycle - remaining][index] ^ watch_polarity[index] ^ inverted[port];
                unloaded[index]++;
                if ($isunknown(expected) || scan_out[port] !== expected) begin
                    if (unload_mismatches[index] < 4) begin
                        $display("scan_shift: scan_out[%0d] at cycle %0d reads %b, expected %b from %s at cycle %0d",
                                 port, cycle, scan_out[port], expected, watch_name[index], cycle - remaining);
                    end
                    unload_mismatches[index]++;
                end
            end
        end
    endtask

    // Compare each chain output with its input of length cycles before
    task automatic compare(int cycle);
        for (int port = 0; port < CHAINS; port++) begin
            logic expected;
            if (cycle < length[port]) begin
                continue;
            end
            expected = stimulus[cycle - length[port]][port] ^ inverted[port];
            compared[port]++;
            if (scan_out[port] !== expected) begin
                if (mismatches[port] < 4) begin
                    $display("scan_shift: chain %0d at cycle %0d reads %b, expected %b",
                             port, cycle, scan_out[port], expected);
                end
                mismatches[port]++;
            end
        end
    endtask

    initial begin
        int seed;
        int fill;
        int cycles;

        read_chains();
        read_watch();
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        // Build 0011, then random bits, then 0011 again to push the random bits out
        fill = longest + 4;
        cycles = 2 * fill + longest;
        stimulus = new[cycles + 1];
        held = new[cycles + 1];
        for (int cycle = 0; cycle <= cycles; cycle++) begin
            if (cycle >= fill && cycle < 2 * fill) begin
                stimulus[cycle] = $urandom;
            end else begin
                stimulus[cycle] = cycle % 4 >= 2 ? '1 : '0;
            end
        end
        $display("scan_shift: %0d cycles of scan_clk: %0d of 0011, %0d random (seed %0d), %0d of 0011",
                 cycles, fill, fill, seed, cycles - 2 * fill);

        // Drive 3 ns after each rising edge and strobe 1 ns before the next
        scan_in = stimulus[0];
        #(PERIOD / 2 - 1.0);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            compare(cycle);
            watch(cycle);
            if (cycle % 1000 == 999) begin
                $display("scan_shift: %0d cycles shifted", cycle + 1);
            end
            @(posedge scan_clk);
            #3.0;
            scan_in = stimulus[cycle + 1];
            #(PERIOD - 4.0);
        end

        // Report each chain
        for (int port = 0; port < CHAINS; port++) begin
            $display("scan_shift: chain %2d, %s, %0d flops%s%s: %0d bits compared, %0d mismatches",
                     port, domain[port], length[port], inverted[port] ? ", inverting" : "",
                     lockup[port] ? ", mux control flops ahead of a lockup latch" : "",
                     compared[port], mismatches[port]);
            if (mismatches[port] != 0 || compared[port] == 0) begin
                errors++;
            end
        end

        // Report each watched flop
        for (int index = 0; index < WATCHED; index++) begin
            automatic int port = watch_chain[index];
            automatic int mismatches_found;
            $display("scan_shift: %s QN reads scan_in[%0d] %s", watch_name[index], port,
                     watch_polarity[index] === 1'b1 ? "inverted" : watch_polarity[index] === 1'b0 ? "as shifted in" : "unknown");
            mismatches_found = load_mismatches[index] + unload_mismatches[index];
            $display("scan_shift: watched %s on chain %0d at position %0d of %0d: loaded %0d bits (%s), unloaded %0d bits, %0d mismatches%s",
                     watch_name[index], port, watch_position[index], length[port], loaded[index],
                     values_seen[index] == 2'b11 ? "both values" : values_seen[index] == 2'b00 ? "no known value" : "one value only",
                     unloaded[index], mismatches_found,
                     mismatches_found == 0 ? "" : $sformatf(" (%0d loading, %0d unloading)", load_mismatches[index], unload_mismatches[index]));
            if (mismatches_found != 0 || loaded[index] == 0 || unloaded[index] == 0 || values_seen[index] != 2'b11) begin
                errors++;
            end
        end

        $display("%0d passed, %0d failed", CHAINS + WATCHED - errors, errors);
        if (errors != 0) begin
            $error("scan_shift: %0d chains or watched flops do not shift", errors);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
