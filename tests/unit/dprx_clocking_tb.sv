// Clocking unit testbench
`timescale 1ps/100fs

module dprx_clocking_tb;

    // Source half periods in ps
    localparam int SYS_HI_HIGH  = 444;
    localparam int SYS_HI_LOW   = 445;
    localparam int SYS_LO_HIGH  = 666;
    localparam int SYS_LO_LOW   = 667;
    localparam int LCLK_LC_HALF = 800;
    localparam int LCLK_RO_HALF = 1600;
    localparam int MAC_HIGH     = 1551;
    localparam int MAC_LOW      = 1552;
    localparam int SCAN_HALF    = 5000;

    // Shortest pulse allowed on each output
    localparam int CORE_MIN_PULSE = 444;
    localparam int LINK_MIN_PULSE = 800;
    localparam int MAC_MIN_PULSE  = 1551;

    localparam int SWITCHES = 120;

    logic sys_hi = 1'b0;
    logic sys_lo = 1'b0;
    logic lclk_lc = 1'b0;
    logic lclk_ro = 1'b0;
    logic mac_clk = 1'b0;
    logic scan_clk = 1'b0;
    logic test_mode = 1'b0;
    logic core_rst_pin_n = 1'b0;
    logic link_rst_pin_n = 1'b0;
    logic mac_rst_pin_n = 1'b0;
    logic core_select = 1'b0;
    logic link_select = 1'b0;
    logic lclk_lc_running = 1'b1;

    wire core_clk;
    wire link_clk;
    wire mac_clk_tree;
    wire core_rst_n;
    wire link_rst_n;
    wire mac_rst_n;
    wire core_on_lo;
    wire link_on_ro;

    int errors = 0;
    bit pulse_check = 1'b0;
    bit test_check = 1'b0;

    dprx_clocking dut (
        .sys_hi         (sys_hi),
        .sys_lo         (sys_lo),
        .lclk_lc        (lclk_lc),
        .lclk_ro        (lclk_ro),
        .mac_clk        (mac_clk),
        .scan_clk       (scan_clk),
        .test_mode      (test_mode),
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

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    endtask

    // Start the sources at random phases, with edges on whole ps and stimulus on half ps
    initial begin
        #($urandom_range(1, 889));
        forever begin
            sys_hi = 1'b1;
            #SYS_HI_HIGH;
            sys_hi = 1'b0;
            #SYS_HI_LOW;
        end
    end

    initial begin
        #($urandom_range(1, 1333));
        forever begin
            sys_lo = 1'b1;
            #SYS_LO_HIGH;
            sys_lo = 1'b0;
            #SYS_LO_LOW;
        end
    end

    // The LC clock can be stopped, and then stays low
    initial begin
        #($urandom_range(1, 1600));
        forever begin
            lclk_lc = lclk_lc_running;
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
            #MAC_HIGH;
            mac_clk = 1'b0;
            #MAC_LOW;
        end
    end

    initial begin
        #($urandom_range(1, 10000));
        forever begin
            scan_clk = 1'b1;
            #SCAN_HALF;
            scan_clk = 1'b0;
            #SCAN_HALF;
        end
    end

    // Measure every output pulse
    realtime core_edge = 0;
    realtime link_edge = 0;
    realtime mac_edge = 0;
    int core_pulses = 0;
    int link_pulses = 0;
    int mac_pulses = 0;
    int core_rises = 0;
    int link_rises = 0;

    always @(core_clk) begin
        if (pulse_check && core_edge > 0 && ($realtime - core_edge) < CORE_MIN_PULSE) begin
            fail($sformatf("core_clk %s pulse of %0.1f ps", core_clk ? "low" : "high", $realtime - core_edge));
        end
        core_edge = $realtime;
        core_pulses++;
        if (core_clk) begin
            core_rises++;
        end
    end

    always @(link_clk) begin
        if (pulse_check && link_edge > 0 && ($realtime - link_edge) < LINK_MIN_PULSE) begin
            fail($sformatf("link_clk %s pulse of %0.1f ps", link_clk ? "low" : "high", $realtime - link_edge));
        end
        link_edge = $realtime;
        link_pulses++;
        if (link_clk) begin
            link_rises++;
        end
    end

    always @(mac_clk_tree) begin
        if (pulse_check && mac_edge > 0 && ($realtime - mac_edge) < MAC_MIN_PULSE) begin
            fail($sformatf("mac_clk_tree %s pulse of %0.1f ps", mac_clk_tree ? "low" : "high", $realtime - mac_edge));
        end
        mac_edge = $realtime;
        mac_pulses++;
    end

    // In test mode every output follows scan_clk
    always @(scan_clk) begin
        if (test_check) begin
            #0.2;
            if (core_clk !== scan_clk || link_clk !== scan_clk || mac_clk_tree !== scan_clk) begin
                fail($sformatf("test mode: scan_clk %b, core_clk %b, link_clk %b, mac_clk_tree %b",
                               scan_clk, core_clk, link_clk, mac_clk_tree));
            end
        end
    end

    // Check the period of a running output
    task automatic check_core_period(input int expected);
        realtime last;
        @(posedge core_clk);
        last = $realtime;
        repeat (3) begin
            @(posedge core_clk);
            if ($realtime - last != expected) begin
                fail($sformatf("core_clk period %0.1f ps, expected %0d", $realtime - last, expected));
            end
            last = $realtime;
        end
    endtask

    task automatic check_link_period(input int expected);
        realtime last;
        @(posedge link_clk);
        last = $realtime;
        repeat (3) begin
            @(posedge link_clk);
            if ($realtime - last != expected) begin
                fail($sformatf("link_clk period %0.1f ps, expected %0d", $realtime - last, expected));
            end
            last = $realtime;
        end
    endtask

    task automatic wait_core_status(input logic expected, input int limit_ns);
        int waited;
        waited = 0;
        while (core_on_lo !== expected && waited < limit_ns) begin
            #1000;
            waited++;
        end
        if (core_on_lo !== expected) begin
            fail($sformatf("core_on_lo stuck at %b", core_on_lo));
        end
    endtask

    task automatic wait_link_status(input logic expected, input int limit_ns);
        int waited;
        waited = 0;
        while (link_on_ro !== expected && waited < limit_ns) begin
            #1000;
            waited++;
        end
        if (link_on_ro !== expected) begin
            fail($sformatf("link_on_ro stuck at %b", link_on_ro));
        end
    endtask

    // Reset of one domain: asserts at once, keeps the selected clock running
    // while it is low, and releases on the second edge
    task automatic check_core_reset(input int low_ps);
        int rises;
        int expected;
        core_rst_pin_n = 1'b0;
        #0.2;
        if (core_rst_n !== 1'b0) begin
            fail("core_rst_n did not assert at once");
        end
        #(CORE_MIN_PULSE + 450);
        rises = core_rises;
        expected = low_ps / (core_select ? 2 * SYS_LO_HIGH + 1 : 2 * SYS_HI_HIGH + 1);
        #(low_ps);
        if (core_rises - rises < expected - 1) begin
            fail($sformatf("core_clk ran %0d edges in %0d ps of core reset, not the %0d of the selected source",
                           core_rises - rises, low_ps, expected));
        end
        core_rst_pin_n = 1'b1;
        @(posedge core_clk);
        #0.2;
        if (core_rst_n !== 1'b0) begin
            fail("core_rst_n released on the first edge");
        end
        @(posedge core_clk);
        #0.2;
        if (core_rst_n !== 1'b1) begin
            fail("core_rst_n not released on the second edge");
        end
    endtask

    task automatic check_link_reset(input int low_ps);
        int rises;
        int expected;
        link_rst_pin_n = 1'b0;
        #0.2;
        if (link_rst_n !== 1'b0) begin
            fail("link_rst_n did not assert at once");
        end
        #(LINK_MIN_PULSE + 1700);
        rises = link_rises;
        expected = low_ps / (link_select ? 2 * LCLK_RO_HALF : 2 * LCLK_LC_HALF);
        #(low_ps);
        if (link_rises - rises < expected - 1) begin
            fail($sformatf("link_clk ran %0d edges in %0d ps of link reset, not the %0d of the selected source",
                           link_rises - rises, low_ps, expected));
        end
        link_rst_pin_n = 1'b1;
        @(posedge link_clk);
        #0.2;
        if (link_rst_n !== 1'b0) begin
            fail("link_rst_n released on the first edge");
        end
        @(posedge link_clk);
        #0.2;
        if (link_rst_n !== 1'b1) begin
            fail("link_rst_n not released on the second edge");
        end
    endtask

    task automatic check_mac_reset(input int low_ps);
        mac_rst_pin_n = 1'b0;
        #0.2;
        if (mac_rst_n !== 1'b0) begin
            fail("mac_rst_n did not assert at once");
        end
        #(low_ps);
        mac_rst_pin_n = 1'b1;
        @(posedge mac_clk_tree);
        #0.2;
        if (mac_rst_n !== 1'b0) begin
            fail("mac_rst_n released on the first edge");
        end
        @(posedge mac_clk_tree);
        #0.2;
        if (mac_rst_n !== 1'b1) begin
            fail("mac_rst_n not released on the second edge");
        end
    endtask

    // Switch a mux many times at random moments, sometimes before the last switch is done
    task automatic switch_core(input int count);
        for (int i = 0; i < count; i++) begin
            #($urandom_range(0, 12000));
            core_select = ~core_select;
            if ($urandom_range(0, 3) == 0) begin
                #($urandom_range(0, 3000));
                core_select = ~core_select;
            end
            wait_core_status(core_select, 100);
            #15000;
            check_core_period(core_select ? 2 * SYS_LO_HIGH + 1 : 2 * SYS_HI_HIGH + 1);
        end
    endtask

    task automatic switch_link(input int count);
        for (int i = 0; i < count; i++) begin
            #($urandom_range(0, 20000));
            link_select = ~link_select;
            if ($urandom_range(0, 3) == 0) begin
                #($urandom_range(0, 6000));
                link_select = ~link_select;
            end
            wait_link_status(link_select, 100);
            #30000;
            check_link_period(link_select ? 2 * LCLK_RO_HALF : 2 * LCLK_LC_HALF);
        end
    endtask

    // Hold the side a control flops at 1 while lclk_lc is stopped, as after power-up
    task automatic deposit_link_a();
        force dut.u_link_mux.a_sync = 1'b1;
        force dut.u_link_mux.a_on = 1'b1;
        #1;
        release dut.u_link_mux.a_sync;
        release dut.u_link_mux.a_on;
    endtask

    logic [3:0] control_value = 4'd0;

    task automatic force_controls();
        force dut.u_core_mux.a_sync = control_value[0];
        force dut.u_core_mux.a_on = control_value[1];
        force dut.u_core_mux.b_sync = control_value[2];
        force dut.u_core_mux.b_on = control_value[3];
        force dut.u_link_mux.a_sync = control_value[0];
        force dut.u_link_mux.a_on = control_value[1];
        force dut.u_link_mux.b_sync = control_value[2];
        force dut.u_link_mux.b_on = control_value[3];
    endtask

    task automatic release_controls();
        release dut.u_core_mux.a_sync;
        release dut.u_core_mux.a_on;
        release dut.u_core_mux.b_sync;
        release dut.u_core_mux.b_on;
        release dut.u_link_mux.a_sync;
        release dut.u_link_mux.a_on;
        release dut.u_link_mux.b_sync;
        release dut.u_link_mux.b_on;
    endtask

    initial begin
        #0.5;

        $display("[clocking] power-up with every reset asserted");
        #20000;
        if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0 || mac_rst_n !== 1'b0) begin
            fail("a synchronized reset is not asserted at power-up");
        end
        core_rst_pin_n = 1'b1;
        link_rst_pin_n = 1'b1;
        mac_rst_pin_n = 1'b1;
        #30000;
        pulse_check = 1'b1;
        if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1 || mac_rst_n !== 1'b1) begin
            fail("a synchronized reset did not release");
        end
        if (core_on_lo !== 1'b0 || link_on_ro !== 1'b0) begin
            fail("R1 clocks are not selected after reset");
        end
        check_core_period(2 * SYS_HI_HIGH + 1);
        check_link_period(2 * LCLK_LC_HALF);

        $display("[clocking] domain resets");
        for (int i = 0; i < 8; i++) begin
            #($urandom_range(0, 5000));
            check_core_reset($urandom_range(1000, 20000));
            #($urandom_range(0, 5000));
            check_link_reset($urandom_range(1000, 20000));
            #($urandom_range(0, 5000));
            check_mac_reset($urandom_range(1000, 20000));
        end

        $display("[clocking] %0d random switches of each mux", SWITCHES);
        fork
            switch_core(SWITCHES);
            switch_link(SWITCHES);
        join
        $display("[clocking] core_clk %0d edges, link_clk %0d edges so far", core_pulses, link_pulses);

        $display("[clocking] domain resets on the R2 clocks");
        core_select = 1'b1;
        link_select = 1'b1;
        wait_core_status(1'b1, 100);
        wait_link_status(1'b1, 100);
        for (int i = 0; i < 4; i++) begin
            #($urandom_range(0, 5000));
            check_core_reset($urandom_range(1000, 20000));
            #($urandom_range(0, 5000));
            check_link_reset($urandom_range(1000, 20000));
        end
        check_core_period(2 * SYS_LO_HIGH + 1);
        check_link_period(2 * LCLK_RO_HALF);

        $display("[clocking] dead lclk_lc while selected, freed by link reset");
        link_select = 1'b0;
        wait_link_status(1'b0, 100);
        check_link_period(2 * LCLK_LC_HALF);
        lclk_lc_running = 1'b0;
        #10000;
        link_select = 1'b1;
        #50000;
        if (link_on_ro !== 1'b0) begin
            fail("link mux left a stopped clock without a reset");
        end
        link_rst_pin_n = 1'b0;
        #5000;
        link_rst_pin_n = 1'b1;
        wait_link_status(1'b1, 100);
        check_link_period(2 * LCLK_RO_HALF);
        if (link_rst_n !== 1'b1) begin
            fail("link_rst_n not released on lclk_ro");
        end
        lclk_lc_running = 1'b1;
        #30000;
        check_link_period(2 * LCLK_RO_HALF);
        link_select = 1'b0;
        wait_link_status(1'b0, 100);
        check_link_period(2 * LCLK_LC_HALF);

        $display("[clocking] dead lclk_lc with its control flops powered up at 1");
        link_rst_pin_n = 1'b0;
        #3000;
        lclk_lc_running = 1'b0;
        #3000;
        deposit_link_a();
        link_select = 1'b1;
        #5000;
        link_rst_pin_n = 1'b1;
        wait_link_status(1'b1, 100);
        check_link_period(2 * LCLK_RO_HALF);
        lclk_lc_running = 1'b1;
        #30000;
        link_select = 1'b0;
        wait_link_status(1'b0, 100);
        check_link_period(2 * LCLK_LC_HALF);

        $display("[clocking] test mode with every state of the control flops");
        pulse_check = 1'b0;
        test_mode = 1'b1;
        #20000;
        test_check = 1'b1;
        force_controls();
        for (int value = 0; value < 16; value++) begin
            control_value = value[3:0];
            #30000;
        end
        release_controls();
        #30000;
        core_rst_pin_n = 1'b0;
        link_rst_pin_n = 1'b0;
        mac_rst_pin_n = 1'b0;
        #0.2;
        if (core_rst_n !== 1'b0 || link_rst_n !== 1'b0 || mac_rst_n !== 1'b0) begin
            fail("test mode: a reset does not follow its pin low");
        end
        #20000;
        core_rst_pin_n = 1'b1;
        link_rst_pin_n = 1'b1;
        mac_rst_pin_n = 1'b1;
        #0.2;
        if (core_rst_n !== 1'b1 || link_rst_n !== 1'b1 || mac_rst_n !== 1'b1) begin
            fail("test mode: a reset does not follow its pin high");
        end
        #20000;
        test_check = 1'b0;

        if (errors == 0) begin
            $display("[clocking] PASS: %0d core, %0d link and %0d mac edges checked", core_pulses, link_pulses, mac_pulses);
        end else begin
            $fatal(1, "[clocking] FAIL: %0d errors", errors);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #50000000;
        $fatal(1, "[clocking] FAIL: time limit reached");
    end

endmodule
