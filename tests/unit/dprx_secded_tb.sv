// SEC-DED encoder and decoder testbench
`timescale 1ns/1ps

module dprx_secded_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #0.5 clk = ~clk;

    logic [119:0] data;
    wire  [7:0]   check;
    logic         code_valid = 1'b0;
    logic [127:0] code = '0;
    wire          word_valid;
    wire  [119:0] word;
    wire          corrected_pulse;
    wire          uncorrectable_pulse;

    dprx_secded_encode u_encode (
        .data  (data),
        .check (check)
    );

    dprx_secded_decode u_decode (
        .clk                 (clk),
        .rst_n               (rst_n),
        .code_valid          (code_valid),
        .code                (code),
        .word_valid          (word_valid),
        .word                (word),
        .corrected_pulse     (corrected_pulse),
        .uncorrectable_pulse (uncorrectable_pulse)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("[secded] ERROR: %s", message);
        if (errors >= 10) begin
            $fatal(1, "[secded] too many errors");
        end
    endtask

    // Reference columns: every 8-bit pattern of weight 3, then 5, then 7, in rising order
    logic [7:0] column [0:119];

    function automatic logic [7:0] reference_check(input logic [119:0] value);
        logic [7:0] result;
        result = 8'd0;
        for (int i = 0; i < 120; i++) begin
            if (value[i]) begin
                result = result ^ column[i];
            end
        end
        return result;
    endfunction

    // Expected results, in order of issue
    typedef struct packed {
        logic [119:0] word;
        logic         corrected;
        logic         uncorrectable;
    } result_t;

    result_t expected[$];
    int      checked = 0;

    always @(posedge clk) begin
        result_t item;
        if (rst_n && word_valid) begin
            if (expected.size() == 0) begin
                fail("word without a code");
            end else begin
                item = expected.pop_front();
                checked++;
                if (word !== item.word || corrected_pulse !== item.corrected ||
                    uncorrectable_pulse !== item.uncorrectable) begin
                    fail($sformatf("got %h %b %b, expected %h %b %b", word, corrected_pulse, uncorrectable_pulse,
                                   item.word, item.corrected, item.uncorrectable));
                end
            end
        end else if (rst_n && (corrected_pulse || uncorrectable_pulse)) begin
            fail("pulse without a word");
        end
    end

    // Send one code word with the given bits inverted
    task automatic send(input logic [119:0] value, input logic [127:0] flip);
        result_t item;
        data = value;
        #0.1;
        if (check !== reference_check(value)) begin
            fail($sformatf("check bits %h for %h, expected %h", check, value, reference_check(value)));
        end
        item.corrected = ($countones(flip) == 1);
        item.uncorrectable = ($countones(flip) == 2);
        item.word = item.uncorrectable ? (value ^ flip[119:0]) : value;
        expected.push_back(item);
        @(negedge clk);
        code_valid = 1'b1;
        code = {check, value} ^ flip;
        @(negedge clk);
        code_valid = 1'b0;
    endtask

    initial begin
        int k;
        int a;
        int b;
        logic [119:0] value;
        k = 0;
        for (int weight = 3; weight <= 7; weight += 2) begin
            for (int pattern = 0; pattern < 256; pattern++) begin
                if ($countones(pattern[7:0]) == weight) begin
                    column[k] = pattern[7:0];
                    k++;
                end
            end
        end
        $display("[secded] start, %0d data columns", k);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Every single error, every adjacent double and random doubles over random words
        for (int n = 0; n < 24; n++) begin
            for (int w = 0; w < 4; w++) begin
                value[30*w +: 30] = 30'($urandom());
            end
            send(value, '0);
            for (int bit_index = 0; bit_index < 128; bit_index++) begin
                send(value, 128'd1 << bit_index);
                send(value, (128'd1 << bit_index) | (128'd1 << ((bit_index + 1) % 128)));
            end
            for (int pair = 0; pair < 64; pair++) begin
                a = $urandom_range(0, 127);
                b = (a + $urandom_range(1, 127)) % 128;
                send(value, (128'd1 << a) | (128'd1 << b));
            end
            if (n % 8 == 7) begin
                $display("[secded] %0d words done, %0d results checked", n + 1, checked);
            end
        end
        send('0, '0);
        send({120{1'b1}}, 128'd1 << 127);
        repeat (5) @(negedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d results missing", expected.size()));
        end
        if (errors != 0) begin
            $fatal(1, "[secded] FAIL with %0d errors", errors);
        end
        $display("[secded] PASS, %0d results checked", checked);
        $finish;
    end

endmodule
