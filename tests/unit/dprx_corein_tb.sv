// Core input side testbench
`timescale 1ns/1ps

module dprx_corein_tb;

    // Clock, reset and time count
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [31:0] time_now = 32'd0;
    int unsigned cycle = 0;

    always #0.5 clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle % 9 == 0) begin
            time_now <= time_now + 32'd1;
        end
    end

    // Link FIFO side
    logic         lf_valid = 1'b0;
    logic [511:0] lf_data = '0;
    logic [1:0]   lf_position = 2'd0;
    logic         lf_abort = 1'b0;
    wire          lf_ready;
    logic [5:0]   slot_first = 6'd1;
    logic [5:0]   slot_last = 6'd63;

    // Pixel words
    wire         pw_valid;
    wire [119:0] pw_data;
    wire         pw_start;
    wire [15:0]  pw_line;
    wire [10:0]  pw_words;
    wire         pw_last;
    wire         pw_abort;
    wire         pw_drop;
    wire [23:0]  line_mvid;
    wire [23:0]  line_nvid;
    wire [15:0]  attr_hwidth;
    wire [15:0]  attr_vheight;
    wire [15:0]  attr_htotal;
    wire [15:0]  attr_vtotal;
    wire [15:0]  attr_hstart;
    wire [15:0]  attr_vstart;
    wire [15:0]  attr_misc;
    wire [23:0]  attr_mvid;
    wire [23:0]  attr_nvid;

    // Line buffer side
    logic        enable = 1'b1;
    logic        inject_arm = 1'b0;
    logic [10:0] inject_word = 11'd0;
    logic [6:0]  inject_bit = 7'd0;
    logic        inject_double = 1'b0;
    wire         inject_done_pulse;
    wire         head_valid;
    wire         head_slot;
    wire [10:0]  head_fill;
    wire [10:0]  head_words;
    wire         head_complete;
    wire         head_aborted;
    wire [15:0]  head_line;
    wire [31:0]  head_time;
    wire [23:0]  head_mvid;
    wire [23:0]  head_nvid;
    logic        head_done = 1'b0;
    logic        seg_valid = 1'b0;
    logic        seg_slot = 1'b0;
    logic [10:0] seg_offset = 11'd0;
    logic [6:0]  seg_words = 7'd0;
    wire         seg_ready;
    wire         rd_valid;
    wire [119:0] rd_data;
    wire         read_busy;
    wire         line_received_pulse;
    wire         line_dropped_pulse;
    wire         line_aborted_pulse;
    wire         ecc_corrected_pulse;
    wire         ecc_uncorrectable_pulse;

    dprx_unpack u_unpack (
        .clk          (clk),
        .rst_n        (rst_n),
        .lf_valid     (lf_valid),
        .lf_data      (lf_data),
        .lf_position  (lf_position),
        .lf_abort     (lf_abort),
        .lf_ready     (lf_ready),
        .slot_first   (slot_first),
        .slot_last    (slot_last),
        .pw_valid     (pw_valid),
        .pw_data      (pw_data),
        .pw_start     (pw_start),
        .pw_line      (pw_line),
        .pw_words     (pw_words),
        .pw_last      (pw_last),
        .pw_abort     (pw_abort),
        .pw_drop      (pw_drop),
        .line_mvid    (line_mvid),
        .line_nvid    (line_nvid),
        .attr_hwidth  (attr_hwidth),
        .attr_vheight (attr_vheight),
        .attr_htotal  (attr_htotal),
        .attr_vtotal  (attr_vtotal),
        .attr_hstart  (attr_hstart),
        .attr_vstart  (attr_vstart),
        .attr_misc    (attr_misc),
        .attr_mvid    (attr_mvid),
        .attr_nvid    (attr_nvid)
    );

    dprx_linebuf u_linebuf (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (1'b0),
        .enable                  (enable),
        .time_now                (time_now),
        .pw_valid                (pw_valid),
        .pw_data                 (pw_data),
        .pw_start                (pw_start),
        .pw_line                 (pw_line),
        .pw_words                (pw_words),
        .pw_last                 (pw_last),
        .pw_abort                (pw_abort),
        .line_mvid               (line_mvid),
        .line_nvid               (line_nvid),
        .inject_arm              (inject_arm),
        .inject_word             (inject_word),
        .inject_bit              (inject_bit),
        .inject_double           (inject_double),
        .inject_done_pulse       (inject_done_pulse),
        .head_valid              (head_valid),
        .head_slot               (head_slot),
        .head_fill               (head_fill),
        .head_words              (head_words),
        .head_complete           (head_complete),
        .head_aborted            (head_aborted),
        .head_line               (head_line),
        .head_time               (head_time),
        .head_mvid               (head_mvid),
        .head_nvid               (head_nvid),
        .head_done               (head_done),
        .seg_valid               (seg_valid),
        .seg_slot                (seg_slot),
        .seg_offset              (seg_offset),
        .seg_words               (seg_words),
        .seg_ready               (seg_ready),
        .rd_valid                (rd_valid),
        .rd_data                 (rd_data),
        .read_busy               (read_busy),
        .line_received_pulse     (line_received_pulse),
        .line_dropped_pulse      (line_dropped_pulse),
        .line_aborted_pulse      (line_aborted_pulse),
        .ecc_corrected_pulse     (ecc_corrected_pulse),
        .ecc_uncorrectable_pulse (ecc_uncorrectable_pulse)
    );

    // Error reporting
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("[corein] ERROR at cycle %0d: %s", cycle, message);
        if (errors >= 10) begin
            $fatal(1, "[corein] too many errors");
        end
    endtask

    // Link FIFO entries
    typedef struct packed {
        logic         marker;
        logic [1:0]   position;
        logic [511:0] data;
    } entry_t;

    entry_t entries[$];
    bit     lf_hold = 1'b0;
    int     entry_gap = 0;
    int     gap_left = 0;

    always @(posedge clk) begin
        if (lf_valid && lf_ready) begin
            void'(entries.pop_front());
            gap_left = entry_gap > 0 ? $urandom_range(0, 2 * entry_gap) : 0;
        end else if (!lf_valid && gap_left > 0) begin
            gap_left--;
        end
        if (entries.size() > 0 && gap_left == 0 && rst_n && !lf_hold) begin
            lf_valid <= 1'b1;
            lf_data <= entries[0].data;
            lf_position <= entries[0].position;
            lf_abort <= entries[0].marker;
        end else begin
            lf_valid <= 1'b0;
            lf_data <= {16{32'hdeadbeef}};
            lf_abort <= 1'b0;
        end
    end

    // Build one MTP of four block sets around the stream bytes
    function automatic int capacity();
        if (slot_first == 0 || slot_first > slot_last) begin
            return 0;
        end
        return 4 * (int'(slot_last) - int'(slot_first) + 1);
    endfunction

    task automatic push_mtp(input logic [7:0] flags, input int count, input logic [15:0] number,
                            input logic [7:0] stream[$], input int block_sets = 4);
        entry_t entry;
        int     slot;
        int     index;
        for (int position = 0; position < block_sets; position++) begin
            entry.marker = 1'b0;
            entry.position = position[1:0];
            for (int lane = 0; lane < 4; lane++) begin
                for (int b = 0; b < 16; b++) begin
                    slot = 16 * position + b;
                    index = 4 * (slot - int'(slot_first)) + lane;
                    if (slot == 0) begin
                        case (lane)
                            0: entry.data[128*lane + 8*b +: 8] = flags;
                            1: entry.data[128*lane + 8*b +: 8] = count[7:0];
                            2: entry.data[128*lane + 8*b +: 8] = number[15:8];
                            default: entry.data[128*lane + 8*b +: 8] = number[7:0];
                        endcase
                    end else if (slot >= slot_first && slot <= slot_last && index < stream.size()) begin
                        entry.data[128*lane + 8*b +: 8] = stream[index];
                    end else begin
                        entry.data[128*lane + 8*b +: 8] = 8'($urandom_range(0, 255));
                    end
                end
            end
            entries.push_back(entry);
        end
    endtask

    task automatic push_abort_marker(input int stray);
        entry_t entry;
        entry.marker = 1'b1;
        entry.position = 2'd0;
        entry.data = '0;
        entries.push_back(entry);
        // Block sets of a broken MTP must be dropped until its next header
        for (int k = 0; k < stray; k++) begin
            entry.marker = 1'b0;
            entry.position = 2'(3 - stray + 1 + k);
            for (int w = 0; w < 16; w++) begin
                entry.data[32*w +: 32] = $urandom();
            end
            entries.push_back(entry);
        end
    endtask

    // Expected unpacker output
    localparam EVENT_WORD  = 2'd0;
    localparam EVENT_ABORT = 2'd1;
    localparam EVENT_DROP  = 2'd2;
    localparam EVENT_START = 2'd3;

    typedef struct packed {
        logic [1:0]   kind;
        logic         start;
        logic         last;
        logic [119:0] data;
        logic [15:0]  line;
        logic [10:0]  words;
        logic [23:0]  mvid;
        logic [23:0]  nvid;
    } event_t;

    event_t expected[$];

    // Stream model
    logic [15:0] model_hwidth = 16'd0;
    logic [23:0] model_mvid = 24'd0;
    logic [23:0] model_nvid = 24'd0;
    bit          model_receiving = 1'b0;
    int          short_count_percent = 0;
    bit          tail_junk = 1'b1;

    // Reference data of every line
    logic [119:0] line_word [int];
    int           line_length [int];
    logic [23:0]  line_mvid_expected [int];
    logic [23:0]  line_nvid_expected [int];
    logic [31:0]  line_time [int];

    function automatic logic [119:0] random_word();
        logic [119:0] word;
        for (int k = 0; k < 4; k++) begin
            word[30*k +: 30] = 30'($urandom());
        end
        return word;
    endfunction

    function automatic bit width_valid(input logic [15:0] width);
        return width != 0 && width <= 7680 && width[1:0] == 2'b00;
    endfunction

    task automatic send_record(input logic [15:0] width, input logic [23:0] mvid, input logic [23:0] nvid);
        logic [7:0] stream[$];
        int         count;
        stream = {mvid[23:16], mvid[15:8], mvid[7:0], nvid[23:16], nvid[15:8], nvid[7:0],
                  8'd8, 8'd80, 8'd4, 8'd65, 8'd0, 8'd112, 8'd0, 8'd41, width[15:8], width[7:0],
                  8'd4, 8'd56, 8'h00, 8'h2a};
        count = 20 + $urandom_range(0, capacity() - 20);
        while (stream.size() < count) begin
            stream.push_back(8'($urandom_range(0, 255)));
        end
        push_mtp(8'h02, count, 16'hffff, stream);
        model_hwidth = width;
        model_mvid = mvid;
        model_nvid = nvid;
    endtask

    task automatic check_record(input logic [15:0] width, input logic [23:0] mvid, input logic [23:0] nvid);
        if (attr_mvid !== mvid || attr_nvid !== nvid || attr_htotal !== 16'h0850 || attr_vtotal !== 16'h0441 ||
            attr_hstart !== 16'h0070 || attr_vstart !== 16'h0029 || attr_hwidth !== width ||
            attr_vheight !== 16'h0438 || attr_misc !== 16'h002a) begin
            fail($sformatf("record fields: mvid %h nvid %h total %h %h start %h %h size %h %h misc %h",
                           attr_mvid, attr_nvid, attr_htotal, attr_vtotal, attr_hstart, attr_vstart,
                           attr_hwidth, attr_vheight, attr_misc));
        end
    endtask

    // Send a line; stop after cut_bytes when cut_bytes >= 0
    task automatic send_line(input int number, input int cut_bytes);
        logic [7:0] bytes[$];
        logic [7:0] stream[$];
        int         words;
        int         sent;
        int         count;
        int         total;
        bit         valid;
        event_t     item;

        valid = width_valid(model_hwidth);
        words = valid ? int'(model_hwidth) / 4 : 2;
        line_length[number] = words;
        line_mvid_expected[number] = model_mvid;
        line_nvid_expected[number] = model_nvid;
        for (int w = 0; w < words; w++) begin
            line_word[(number << 11) + w] = random_word();
            for (int k = 0; k < 15; k++) begin
                bytes.push_back(line_word[(number << 11) + w][119 - 8*k -: 8]);
            end
        end
        total = (cut_bytes >= 0 && cut_bytes < bytes.size()) ? cut_bytes : bytes.size();

        if (model_receiving) begin
            item = '0;
            item.kind = EVENT_ABORT;
            expected.push_back(item);
        end
        model_receiving = valid;
        item = '0;
        if (!valid) begin
            item.kind = EVENT_DROP;
        end else begin
            item.kind = EVENT_START;
            item.start = 1'b1;
            item.line = number[15:0];
            item.words = words[10:0];
            item.mvid = model_mvid;
            item.nvid = model_nvid;
        end
        expected.push_back(item);

        sent = 0;
        while (sent < total || sent == 0) begin
            count = capacity();
            if ($urandom_range(1, 100) <= short_count_percent) begin
                count = $urandom_range(1, capacity());
            end
            stream.delete();
            for (int k = 0; k < count && sent + k < total; k++) begin
                stream.push_back(bytes[sent + k]);
            end
            // Bytes past the end of a line share its last MTP and are discarded
            if (stream.size() < count) begin
                if (!tail_junk || total < bytes.size()) begin
                    count = stream.size();
                end
                while (stream.size() < count) begin
                    stream.push_back(8'($urandom_range(0, 255)));
                end
            end
            // A COUNT above what the slots hold leaves every stream byte valid
            if (count == capacity() && count < 255 && $urandom_range(0, 3) == 0) begin
                count = 255;
            end
            push_mtp(sent == 0 ? 8'h01 : 8'h00, count, number[15:0], stream);
            for (int k = sent; k < sent + stream.size() && k < total; k++) begin
                if (valid && k % 15 == 14) begin
                    item.kind = EVENT_WORD;
                    item.start = 1'b0;
                    item.last = (k == bytes.size() - 1);
                    item.data = line_word[(number << 11) + k / 15];
                    item.line = number[15:0];
                    item.words = words[10:0];
                    item.mvid = model_mvid;
                    item.nvid = model_nvid;
                    expected.push_back(item);
                end
            end
            sent = sent + ((stream.size() < total - sent) ? stream.size() : total - sent);
        end
        if (total == bytes.size()) begin
            model_receiving = 1'b0;
        end
    endtask

    // An MTP without LS or ATTR between lines carries nothing of use
    task automatic send_idle_mtp();
        logic [7:0] stream[$];
        int         count;
        count = $urandom_range(0, capacity());
        for (int k = 0; k < count; k++) begin
            stream.push_back(8'($urandom_range(0, 255)));
        end
        push_mtp(8'h00, count, 16'h0000, stream);
    endtask

    task automatic send_abort(input int stray);
        event_t item;
        push_abort_marker(stray);
        if (model_receiving) begin
            item = '0;
            item.kind = EVENT_ABORT;
            expected.push_back(item);
        end
        model_receiving = 1'b0;
    endtask

    // Check the unpacker output against the stream model
    int words_seen = 0;
    int aborts_seen = 0;
    int drops_seen = 0;

    always @(posedge clk) begin
        event_t item;
        if (rst_n) begin
            if (pw_valid && (pw_abort || pw_drop || pw_start)) begin
                fail("pw_abort, pw_drop or pw_start with a word");
            end
            if (pw_start && pw_drop) begin
                fail("pw_start and pw_drop in one cycle");
            end
            if (pw_abort) begin
                aborts_seen++;
                if (expected.size() == 0 || expected[0].kind != EVENT_ABORT) begin
                    fail("unexpected pw_abort");
                end else begin
                    void'(expected.pop_front());
                end
            end
            if (pw_drop) begin
                drops_seen++;
                if (expected.size() == 0 || expected[0].kind != EVENT_DROP) begin
                    fail("unexpected pw_drop");
                end else begin
                    void'(expected.pop_front());
                end
            end
            // A line start comes alone, ahead of the line's first word
            if (pw_start) begin
                if (expected.size() == 0 || expected[0].kind != EVENT_START) begin
                    fail("unexpected pw_start");
                end else begin
                    item = expected.pop_front();
                    if (pw_line !== item.line || pw_words !== item.words ||
                        line_mvid !== item.mvid || line_nvid !== item.nvid) begin
                        fail($sformatf("line %0d start fields: line %0d words %0d mvid %h nvid %h",
                                       item.line, pw_line, pw_words, line_mvid, line_nvid));
                    end
                end
            end
            if (pw_valid) begin
                words_seen++;
                if (expected.size() == 0 || expected[0].kind != EVENT_WORD) begin
                    fail($sformatf("unexpected word %h", pw_data));
                end else begin
                    item = expected.pop_front();
                    if (pw_data !== item.data || pw_last !== item.last) begin
                        fail($sformatf("line %0d word: got %h last %b, expected %h last %b",
                                       item.line, pw_data, pw_last, item.data, item.last));
                    end
                end
            end
        end
    end

    // Classify line starts seen by the line buffer
    int  start_line_queue[$];
    bit  start_enabled_queue[$];
    int  received = 0;
    int  dropped = 0;
    int  ignored = 0;
    int  aborted = 0;
    bit  line_accepted [int];
    bit  first_word_owed = 1'b0;
    int  first_word_line = 0;

    always @(posedge clk) begin
        int number;
        bit was_enabled;
        if (rst_n) begin
            if (start_line_queue.size() > 0) begin
                number = start_line_queue.pop_front();
                was_enabled = start_enabled_queue.pop_front();
                if (!was_enabled) begin
                    ignored++;
                    if (line_received_pulse || line_dropped_pulse) begin
                        fail($sformatf("line %0d started while disabled was counted", number));
                    end
                end else if (line_received_pulse == line_dropped_pulse) begin
                    fail($sformatf("line %0d start gave received %b dropped %b", number,
                                   line_received_pulse, line_dropped_pulse));
                end else if (line_received_pulse) begin
                    received++;
                    line_accepted[number] = 1'b1;
                end else begin
                    dropped++;
                end
            end else if (line_received_pulse || line_dropped_pulse) begin
                fail("line pulse without a line start");
            end
            // The time stamp is the count in the cycle of the first word
            if (pw_start) begin
                start_line_queue.push_back(int'(pw_line));
                start_enabled_queue.push_back(enable);
                first_word_owed = 1'b1;
                first_word_line = int'(pw_line);
            end
            if (pw_valid && first_word_owed) begin
                line_time[first_word_line] = time_now;
                first_word_owed = 1'b0;
            end
            if (line_aborted_pulse) begin
                aborted++;
            end
        end
    end

    // Error injection plan and register model
    int           inject_line_number = -1;
    int           inject_word_index = 0;
    logic [127:0] inject_flip = '0;
    int           injections_done = 0;

    always @(posedge clk) begin
        if (inject_done_pulse) begin
            inject_arm <= 1'b0;
            injections_done++;
        end
    end

    // Pacer model
    bit          pacer_hold = 1'b0;
    int          pacer_segment_max = 80;
    int          pacer_idle_max = 0;
    int          pacer_idle = 0;
    bit          pacer_busy = 1'b0;
    int          pacer_line = -1;
    int          pacer_offset = 0;
    bit          pacer_skip = 1'b0;
    int          read_line_queue[$];
    int          read_word_queue[$];
    int          lines_read = 0;
    int          words_read = 0;
    int          corrected_seen = 0;
    int          uncorrectable_seen = 0;
    bit          line_finished [int];
    bit          line_slot [int];
    int          last_done_line = -1;

    always @(posedge clk) begin
        int size;
        if (!rst_n) begin
            seg_valid <= 1'b0;
            head_done <= 1'b0;
            pacer_busy = 1'b0;
            pacer_skip = 1'b0;
        end else begin
            head_done <= 1'b0;
            if (seg_valid && seg_ready) begin
                for (int k = 0; k < seg_words; k++) begin
                    read_line_queue.push_back(pacer_line);
                    read_word_queue.push_back(int'(seg_offset) + k);
                end
                pacer_offset = int'(seg_offset) + int'(seg_words);
                seg_valid <= 1'b0;
            end else if (pacer_skip) begin
                pacer_skip = 1'b0;
            end else if (pacer_idle > 0) begin
                pacer_idle--;
            end else if (head_valid && !pacer_hold && !seg_valid) begin
                if (!pacer_busy) begin
                    pacer_busy = 1'b1;
                    pacer_line = int'(head_line);
                    pacer_offset = 0;
                    line_slot[pacer_line] = head_slot;
                    if (head_words !== line_length[pacer_line][10:0] ||
                                 head_mvid !== line_mvid_expected[pacer_line] ||
                                 head_nvid !== line_nvid_expected[pacer_line]) begin
                        fail($sformatf("head line %0d fields: words %0d mvid %h nvid %h",
                                       pacer_line, head_words, head_mvid, head_nvid));
                    end
                end
                if (head_line !== pacer_line[15:0]) begin
                    fail("head line changed before head_done");
                end
                size = int'(head_words) - pacer_offset;
                if (size > pacer_segment_max) begin
                    size = pacer_segment_max;
                end
                if (head_aborted || pacer_offset == int'(head_words)) begin
                    if (!line_accepted.exists(pacer_line)) begin
                        fail($sformatf("head line %0d was never received", pacer_line));
                    end
                    head_done <= 1'b1;
                    last_done_line = pacer_line;
                    line_finished[pacer_line] = 1'b1;
                    lines_read++;
                    pacer_busy = 1'b0;
                    pacer_skip = 1'b1;
                end else if (int'(head_fill) >= pacer_offset + size) begin
                    // A line can be at the head before its first word, so its time stamp is read with its first segment
                    if (pacer_offset == 0 && head_time !== line_time[pacer_line]) begin
                        fail($sformatf("head line %0d time %0d, expected %0d", pacer_line, head_time,
                                       line_time[pacer_line]));
                    end
                    pacer_idle = $urandom_range(0, pacer_idle_max);
                    seg_valid <= 1'b1;
                    seg_slot <= head_slot;
                    seg_offset <= pacer_offset[10:0];
                    seg_words <= size[6:0];
                end
            end
        end
    end

    // Check words read back
    always @(posedge clk) begin
        int           number;
        int           index;
        logic [119:0] want;
        bit           want_corrected;
        bit           want_uncorrectable;
        if (rst_n) begin
            if (rd_valid) begin
                words_read++;
                if (read_line_queue.size() == 0) begin
                    fail("word read without a request");
                end else begin
                    number = read_line_queue.pop_front();
                    index = read_word_queue.pop_front();
                    want = line_word[(number << 11) + index];
                    want_corrected = 1'b0;
                    want_uncorrectable = 1'b0;
                    if (number == inject_line_number && index == inject_word_index) begin
                        if ($countones(inject_flip) == 1) begin
                            want_corrected = 1'b1;
                        end else begin
                            want_uncorrectable = 1'b1;
                            want = want ^ inject_flip[119:0];
                        end
                    end
                    if (rd_data !== want) begin
                        fail($sformatf("line %0d word %0d read %h, expected %h", number, index, rd_data, want));
                    end
                    if (ecc_corrected_pulse !== want_corrected || ecc_uncorrectable_pulse !== want_uncorrectable) begin
                        fail($sformatf("line %0d word %0d ECC pulses %b %b", number, index,
                                       ecc_corrected_pulse, ecc_uncorrectable_pulse));
                    end
                    corrected_seen += ecc_corrected_pulse;
                    uncorrectable_seen += ecc_uncorrectable_pulse;
                end
            end else if (ecc_corrected_pulse || ecc_uncorrectable_pulse) begin
                fail("ECC pulse without a word");
            end
        end
    end

    // Input stalls and line rate
    int  stalls = 0;
    int  line_first_cycle = 0;
    real slowest_line = 1.0;
    bit  measure_rate = 1'b0;
    bit  rate_start_owed = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (lf_valid && !lf_ready) begin
                stalls++;
            end
            if (pw_start) begin
                rate_start_owed = 1'b1;
            end
            if (pw_valid && rate_start_owed) begin
                line_first_cycle = cycle;
                rate_start_owed = 1'b0;
            end
            if (pw_valid && pw_last && measure_rate) begin
                if (real'(pw_words) / real'(cycle - line_first_cycle + 1) < slowest_line) begin
                    slowest_line = real'(pw_words) / real'(cycle - line_first_cycle + 1);
                end
            end
            if (pw_drop && line_dropped_pulse) begin
                fail("pw_drop and line_dropped_pulse in one cycle");
            end
        end
    end

    // Bank rule and conflict coverage, by what the engine did in the cycle before
    int conflicts = 0;
    int conflicts_after[3] = '{0, 0, 0};
    int engine_did = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ((u_linebuf.u_group0.write_bank_q & u_linebuf.u_group0.read_enable) != 0 ||
                (u_linebuf.u_group1.write_bank_q & u_linebuf.u_group1.read_enable) != 0 ||
                (u_linebuf.u_group2.write_bank_q & u_linebuf.u_group2.read_enable) != 0) begin
                fail("bank written and read in one cycle");
            end
            if (u_linebuf.u_read.active && u_linebuf.u_read.conflict) begin
                conflicts++;
                conflicts_after[engine_did]++;
            end
            engine_did = u_linebuf.u_read.load ? 0 : (u_linebuf.u_read.issue ? 1 : 2);
        end
    end

    // Sequencing helpers
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain(input string phase);
        int guard;
        guard = 0;
        while ((entries.size() > 0 || lf_valid || expected.size() > 0) && guard < 200000) begin
            @(posedge clk);
            guard++;
        end
        wait_cycles(40);
        if (entries.size() > 0 || expected.size() > 0) begin
            fail($sformatf("%s: input did not drain, %0d entries and %0d expected events left",
                           phase, entries.size(), expected.size()));
            entries.delete();
            expected.delete();
        end
    endtask

    task automatic settle(input string phase);
        int guard;
        drain(phase);
        guard = 0;
        while ((head_valid || read_busy || seg_valid) && !pacer_hold && guard < 100000) begin
            @(posedge clk);
            guard++;
        end
        wait_cycles(10);
        if (!pacer_hold && (head_valid || read_busy)) begin
            fail($sformatf("%s: line buffer did not empty", phase));
        end
        $display("[corein] cycle %7d, words %6d, received %3d, dropped %2d, ignored %2d, aborted %2d, read %3d lines: %s",
                 cycle, words_seen, received, dropped, ignored, aborted, lines_read, phase);
    endtask

    task automatic set_slots(input int first, input int last);
        wait_cycles(5);
        slot_first = first[5:0];
        slot_last = last[5:0];
        wait_cycles(5);
    endtask

    function automatic bit all_accepted_read();
        foreach (line_accepted[number]) begin
            if (!line_finished.exists(number)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    int number = 1;

    // Test phases
    // A record goes under the range when it fits, else under all slots
    task automatic phase_slot_ranges();
        int firsts[6] = '{5, 17, 48, 3, 60, 13};
        int lasts[6] = '{40, 17, 63, 14, 61, 40};
        int widths[6] = '{64, 8, 1920, 4, 120, 256};
        for (int r = 0; r < 6; r++) begin
            set_slots(firsts[r], lasts[r]);
            if (capacity() < 20) begin
                set_slots(1, 63);
            end
            send_record(widths[r][15:0], 24'(r + 7), 24'(r + 70));
            drain("record");
            check_record(widths[r][15:0], 24'(r + 7), 24'(r + 70));
            set_slots(firsts[r], lasts[r]);
            for (int k = 0; k < 3; k++) begin
                send_line(number++, -1);
            end
            settle($sformatf("slots %0d to %0d, %0d pixels", firsts[r], lasts[r], widths[r]));
        end
        set_slots(1, 63);
    endtask

    task automatic phase_no_slots();
        logic [7:0] none[$];
        set_slots(0, 63);
        push_mtp(8'h01, 100, 16'd999, none);
        set_slots(9, 8);
        push_mtp(8'h01, 100, 16'd999, none);
        drain("no slots");
        set_slots(1, 63);
    endtask

    // Send the first part of a line, a new record, then the rest without LS
    task automatic phase_record_inside_line();
        logic [7:0] stream[$];
        logic [7:0] part[$];
        event_t     item;
        int         keep;
        int         base;
        send_record(16'd256, 24'h111111, 24'h222222);
        keep = number;
        send_line(number++, 150);
        send_record(16'd64, 24'h333333, 24'h444444);
        for (int k = 150; k < 64 * 15; k++) begin
            stream.push_back(line_word[(keep << 11) + k / 15][119 - 8*(k % 15) -: 8]);
        end
        while (stream.size() > 0) begin
            base = 64 * 15 - stream.size();
            part.delete();
            for (int k = 0; k < capacity() && stream.size() > 0; k++) begin
                part.push_back(stream.pop_front());
            end
            push_mtp(8'h00, part.size(), 16'd0, part);
            for (int k = base; k < base + part.size(); k++) begin
                if (k % 15 == 14) begin
                    item.kind = EVENT_WORD;
                    item.start = 1'b0;
                    item.last = (k == 64 * 15 - 1);
                    item.data = line_word[(keep << 11) + k / 15];
                    item.line = keep[15:0];
                    item.words = 11'd64;
                    item.mvid = 24'h111111;
                    item.nvid = 24'h222222;
                    expected.push_back(item);
                end
            end
        end
        model_receiving = 1'b0;
        send_line(number++, -1);
        settle("record inside a line");
    endtask

    // LS before the end, abort marker, marker with stray block sets
    task automatic phase_aborts();
        int aborted_before;
        aborted_before = aborted;
        send_record(16'd640, 24'h555555, 24'h666666);
        send_line(number++, 700);
        send_line(number++, 1200);
        send_abort(0);
        send_idle_mtp();
        send_line(number++, 10);
        send_abort(2);
        send_idle_mtp();
        send_line(number++, -1);
        send_abort(0);
        send_line(number++, -1);
        settle("aborts");
        if (aborted - aborted_before != 3) begin
            fail($sformatf("expected 3 aborted lines, counted %0d", aborted - aborted_before));
        end
        phase_abort_in_record();
    endtask

    // Lines cut before their first whole word: by the next LS, by an abort
    // marker after idle MTPs, and with both slots taken
    task automatic phase_short_lines();
        int received_before;
        int aborted_before;
        int dropped_before;
        int cuts[3] = '{3, 9, 14};
        logic [7:0] none[$];
        send_record(16'd512, 24'h135791, 24'h246802);
        drain("record");
        for (int k = 1; k <= 14; k++) begin
            received_before = received;
            aborted_before = aborted;
            send_line(number++, k);
            send_line(number++, -1);
            settle($sformatf("line cut by LS after %0d bytes", k));
            if (received - received_before != 2 || aborted - aborted_before != 1) begin
                fail($sformatf("line cut by LS after %0d bytes: received %0d aborted %0d, expected 2 and 1",
                               k, received - received_before, aborted - aborted_before));
            end
        end
        foreach (cuts[c]) begin
            received_before = received;
            aborted_before = aborted;
            send_line(number++, cuts[c]);
            for (int m = 0; m < 4; m++) begin
                push_mtp(8'h00, 0, 16'd0, none);
            end
            send_abort(0);
            settle($sformatf("line stalled after %0d bytes, then aborted", cuts[c]));
            if (received - received_before != 1 || aborted - aborted_before != 1) begin
                fail($sformatf("line stalled after %0d bytes: received %0d aborted %0d, expected 1 and 1",
                               cuts[c], received - received_before, aborted - aborted_before));
            end
        end
        pacer_hold = 1'b1;
        send_line(number++, -1);
        send_line(number++, -1);
        drain("two held lines");
        received_before = received;
        aborted_before = aborted;
        dropped_before = dropped;
        send_line(number++, 5);
        send_abort(0);
        drain("short line with both slots taken");
        pacer_hold = 1'b0;
        settle("slots released");
        if (received - received_before != 0 || dropped - dropped_before != 1 || aborted - aborted_before != 0) begin
            fail($sformatf("short line with both slots taken: received %0d dropped %0d aborted %0d, expected 0, 1 and 0",
                           received - received_before, dropped - dropped_before, aborted - aborted_before));
        end
    endtask

    // An abort cuts an ATTR MTP ahead of its record; the stray block sets
    // that follow carry no header and must not reach the record.
    task automatic phase_abort_in_record();
        logic [7:0] stream[$];
        for (int k = 0; k < 20; k++) begin
            stream.push_back(8'hee);
        end
        set_slots(33, 50);
        push_mtp(8'h02, 20, 16'hffff, stream, 2);
        send_abort(2);
        drain("abort in a record");
        check_record(16'd640, 24'h555555, 24'h666666);
        set_slots(1, 63);
    endtask

    task automatic phase_bad_widths();
        send_record(16'd7684, 24'd1, 24'd2);
        send_line(number++, -1);
        send_record(16'd66, 24'd1, 24'd2);
        send_line(number++, -1);
        send_record(16'd0, 24'd1, 24'd2);
        send_line(number++, -1);
        settle("bad widths");
        if (drops_seen != 4) begin
            fail($sformatf("expected 4 width drops in all, saw %0d", drops_seen));
        end
    endtask

    // Hold the pacer so that both slots fill; the third line is dropped whole
    task automatic phase_slots_full();
        int received_before;
        int dropped_before;
        int first_held;
        send_record(16'd128, 24'h777777, 24'h888888);
        pacer_hold = 1'b1;
        received_before = received;
        dropped_before = dropped;
        first_held = number;
        for (int k = 0; k < 3; k++) begin
            send_line(number++, -1);
        end
        settle("both slots full");
        if (received - received_before != 2 || dropped - dropped_before != 1) begin
            fail($sformatf("slot full: received %0d dropped %0d", received - received_before,
                           dropped - dropped_before));
        end
        if (!head_valid || head_line != first_held[15:0] || !head_complete) begin
            fail("slot full: head is not the first held line");
        end
        pacer_hold = 1'b0;
        settle("slots released");
        if (line_slot[first_held] != 1'b0 || line_slot[first_held + 1] != 1'b1) begin
            fail("lines did not take the lower free slot first");
        end
    endtask

    // A finished line keeps its slot until its reads have left, so a line
    // start in that time finds no slot while the other slot is held.
    task automatic phase_release_wait();
        int received_before;
        int dropped_before;
        int first_held;
        int guard;
        send_record(16'd1280, 24'h565656, 24'h787878);
        drain("record");
        pacer_hold = 1'b1;
        first_held = number;
        send_line(number++, -1);
        send_line(number++, -1);
        drain("two held lines");
        received_before = received;
        dropped_before = dropped;
        lf_hold = 1'b1;
        send_line(number++, -1);
        pacer_hold = 1'b0;
        guard = 0;
        while (last_done_line != first_held && guard < 10000) begin
            @(posedge clk);
            guard++;
        end
        lf_hold = 1'b0;
        settle("line start while a slot drains");
        if (received - received_before != 0 || dropped - dropped_before != 1) begin
            fail($sformatf("line start while a slot drains: received %0d dropped %0d",
                           received - received_before, dropped - dropped_before));
        end
    endtask

    task automatic phase_disabled();
        enable = 1'b0;
        send_line(number++, -1);
        drain("disabled");
        enable = 1'b1;
        send_line(number++, -1);
        settle("enabled again");
        if (ignored != 1) begin
            fail($sformatf("expected 1 ignored line, saw %0d", ignored));
        end
    endtask

    task automatic phase_injection();
        int words_list[4] = '{0, 5, 31, 17};
        int bits_list[4] = '{37, 124, 119, 127};
        bit double_list[4] = '{1'b0, 1'b0, 1'b1, 1'b1};
        for (int k = 0; k < 4; k++) begin
            inject_line_number = number;
            inject_word_index = words_list[k];
            inject_flip = 128'd1 << bits_list[k];
            if (double_list[k]) begin
                inject_flip = inject_flip | (128'd1 << ((bits_list[k] + 1) % 128));
            end
            inject_word = words_list[k][10:0];
            inject_bit = bits_list[k][6:0];
            inject_double = double_list[k];
            inject_arm = 1'b1;
            send_line(number++, -1);
            settle($sformatf("injection at word %0d bit %0d double %0d", words_list[k], bits_list[k],
                             double_list[k]));
            if (injections_done != k + 1 || inject_arm) begin
                fail($sformatf("injection %0d not done", k));
            end
        end
        if (corrected_seen != 2 || uncorrectable_seen != 2) begin
            fail($sformatf("ECC pulses: %0d corrected, %0d uncorrectable", corrected_seen, uncorrectable_seen));
        end
        inject_line_number = -1;
    endtask

    task automatic phase_one_entry_a_cycle();
        int stalls_before;
        set_slots(1, 63);
        send_record(16'd120, 24'h121212, 24'h343434);
        drain("record");
        set_slots(60, 61);
        stalls_before = stalls;
        for (int k = 0; k < 2; k++) begin
            send_line(number++, -1);
        end
        settle("slots 60 to 61, entries back to back");
        $display("[corein] %0d stalled cycles over 2 lines of 57 MTPs", stalls - stalls_before);
        if (stalls - stalls_before > 4) begin
            fail("entries with one chunk were not taken one a cycle");
        end
        set_slots(1, 63);
    endtask

    // Reset in the middle of a line, then lines again
    task automatic phase_reset();
        send_record(16'd400, 24'hbbbbbb, 24'hcccccc);
        send_line(number++, -1);
        send_line(number++, 800);
        drain("before reset");
        pacer_hold = 1'b1;
        while (read_busy || seg_valid) begin
            @(posedge clk);
        end
        @(negedge clk);
        rst_n = 1'b0;
        wait_cycles(3);
        @(negedge clk);
        rst_n = 1'b1;
        wait_cycles(2);
        foreach (line_accepted[n]) begin
            line_finished[n] = 1'b1;
        end
        model_receiving = 1'b0;
        expected.delete();
        start_line_queue.delete();
        start_enabled_queue.delete();
        read_line_queue.delete();
        read_word_queue.delete();
        pacer_hold = 1'b0;
        if (attr_hwidth != 16'd0 || head_valid) begin
            fail("reset left a record or a line behind");
        end
        // The rest of the broken line comes without LS and is discarded
        send_idle_mtp();
        send_idle_mtp();
        send_record(16'd400, 24'hdddddd, 24'heeeeee);
        for (int k = 0; k < 2; k++) begin
            send_line(number++, -1);
        end
        settle("after reset");
    endtask

    initial begin
        $display("[corein] start");
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);
        if ($isunknown({lf_ready, pw_valid, pw_start, pw_last, pw_abort, pw_drop, head_valid, head_fill,
                        head_complete, head_aborted, seg_ready, rd_valid, read_busy, line_received_pulse,
                        line_dropped_pulse, line_aborted_pulse, ecc_corrected_pulse, ecc_uncorrectable_pulse,
                        inject_done_pulse, attr_hwidth, attr_mvid, attr_nvid})) begin
            fail("control output unknown after reset");
        end
        repeat (3) @(posedge clk);

        // A line before any record has HWIDTH 0 and is dropped
        entry_gap = 0;
        send_line(number++, -1);
        drain("no record yet");
        if (drops_seen != 1) begin
            fail("line before the first record was not dropped");
        end

        // Short lines, entries back to back
        send_record(16'd64, 24'h123456, 24'h654321);
        for (int k = 0; k < 12; k++) begin
            send_line(number++, -1);
            send_idle_mtp();
        end
        settle("64 pixels, back to back");

        // Full-width lines at the link rate, COUNT often below capacity
        entry_gap = 6;
        short_count_percent = 30;
        pacer_idle_max = 40;
        send_record(16'd7680, 24'h0abcde, 24'h0fedcb);
        for (int k = 0; k < 6; k++) begin
            send_line(number++, -1);
        end
        settle("7680 pixels");
        pacer_idle_max = 0;
        short_count_percent = 10;

        phase_slot_ranges();
        phase_no_slots();
        phase_record_inside_line();
        phase_aborts();
        phase_short_lines();
        phase_bad_widths();
        phase_slots_full();
        phase_release_wait();
        phase_disabled();
        phase_injection();

        // Entries back to back and small segments give bank conflicts
        entry_gap = 0;
        short_count_percent = 0;
        pacer_segment_max = 3;
        send_record(16'd1024, 24'h999999, 24'haaaaaa);
        drain("record");
        measure_rate = 1'b1;
        for (int k = 0; k < 4; k++) begin
            send_line(number++, -1);
        end
        settle("small segments");
        measure_rate = 1'b0;
        $display("[corein] slowest line with entries back to back: %0.3f words per cycle", slowest_line);
        if (slowest_line < 0.9) begin
            fail("line rate below 0.9 words per cycle with the input saturated");
        end

        // A pacer with random idle time reads at every distance behind the writes
        entry_gap = 2;
        pacer_segment_max = 6;
        pacer_idle_max = 8;
        for (int k = 0; k < 8; k++) begin
            send_line(number++, -1);
        end
        settle("pacer with idle time");
        entry_gap = 0;
        pacer_segment_max = 80;
        pacer_idle_max = 0;

        // One chunk per block set: one entry a cycle, but for a line start
        phase_one_entry_a_cycle();

        entry_gap = 3;
        phase_reset();

        // Summary
        if (!all_accepted_read()) begin
            fail("a received line was never read");
        end
        $display("[corein] %0d words unpacked, %0d words read, %0d lines read", words_seen, words_read, lines_read);
        $display("[corein] bank conflicts: %0d after a load, %0d after a read, %0d after a wait",
                 conflicts_after[0], conflicts_after[1], conflicts_after[2]);
        // Two writes to one bank in consecutive cycles never come from the unpacker,
        // so a conflict right after a wait is not required here.
        if (conflicts_after[0] == 0 || conflicts_after[1] == 0) begin
            fail("a kind of bank conflict was not exercised");
        end
        if (errors != 0) begin
            $fatal(1, "[corein] FAIL with %0d errors", errors);
        end
        $display("[corein] PASS");
        $finish;
    end

    // Time-out
    initial begin
        #2000000;
        $fatal(1, "[corein] time-out");
    end

endmodule
