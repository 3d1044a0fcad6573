// Time count unit testbench
`timescale 1ps/100fs

module dprx_time_sync_tb;

    logic        clk = 1'b0;
    logic [31:0] time_gray = 32'd0;
    wire  [31:0] time_now;

    int errors = 0;
    int checks = 0;

    dprx_time_sync dut (
        .clk       (clk),
        .time_gray (time_gray),
        .time_now  (time_now)
    );

    initial begin
        forever begin
            clk = 1'b1;
            #444;
            clk = 1'b0;
            #445;
        end
    end

    function automatic logic [31:0] to_gray(input logic [31:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    endtask

    logic [31:0] count;
    logic [31:0] last_now;

    initial begin
        #0.5;

        $display("[time] held values convert exactly");
        for (int i = 0; i < 2000; i++) begin
            count = (i < 64) ? (32'd1 << (i % 32)) - (i / 32) : $urandom;
            time_gray = to_gray(count);
            repeat (5) begin
                @(posedge clk);
            end
            #1;
            checks++;
            if (time_now !== count) begin
                fail($sformatf("time_now 0x%08h for count 0x%08h", time_now, count));
            end
        end

        $display("[time] a count advancing every 8 ns, across the wrap");
        count = 32'hFFFF_FF00;
        time_gray = to_gray(count);
        repeat (6) begin
            @(posedge clk);
        end
        #1;
        last_now = time_now;
        fork
            begin
                repeat (600) begin
                    #8000;
                    count = count + 1;
                    time_gray = to_gray(count);
                end
            end
            begin
                repeat (5400) begin
                    @(posedge clk);
                    #1;
                    checks++;
                    if (time_now - last_now > 32'd1) begin
                        fail($sformatf("time_now stepped from 0x%08h to 0x%08h", last_now, time_now));
                    end
                    if (count - time_now > 32'd2) begin
                        fail($sformatf("time_now 0x%08h lags count 0x%08h by more than 2", time_now, count));
                    end
                    last_now = time_now;
                end
            end
        join

        if (errors == 0) begin
            $display("[time] PASS: %0d checks", checks);
        end else begin
            $fatal(1, "[time] FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
