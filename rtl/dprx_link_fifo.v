// Link-to-core FIFO
module dprx_link_fifo (
    input  wire         link_clk,
    input  wire         link_rst_n,
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         scan_en,
    input  wire         write_valid,
    input  wire         write_abort,
    input  wire [1:0]   write_position,
    input  wire [511:0] write_data,
    output wire         write_full,
    output reg          overflow_pulse,
    output reg          lf_valid,
    output wire [511:0] lf_data,
    output wire [1:0]   lf_position,
    output wire         lf_abort,
    input  wire         lf_ready
);

    // Link side state
    reg            link_request;
    reg            link_ack;
    reg  [2:0]     write_pointer;
    reg  [2:0]     write_gray;
    reg  [2:0]     read_gray_link;
    wire [1:0]     core_flags_link;
    wire [2:0]     read_gray_sync;
    wire [2059:0]  entries;

    // Core side state
    reg            core_request;
    reg            core_ack;
    reg            marker_owed;
    reg            marker_active;
    reg  [2:0]     read_pointer;
    reg  [2:0]     read_gray;
    reg  [3:0]     read_select;
    reg  [2:0]     write_gray_core;
    reg  [514:0]   head;
    wire [1:0]     link_flags_core;
    wire [2:0]     write_gray_sync;

    // Crossings. Each pointer takes one stage more than the handshake flags,
    // so that a side sees the other side's request or acknowledge no later
    // than the pointer jump that goes with it.
    dprx_sync #(
        .WIDTH (2)
    ) u_core_flags (
        .clk (link_clk),
        .d   ({core_ack, core_request}),
        .q   (core_flags_link)
    );

    dprx_sync #(
        .WIDTH (3)
    ) u_read_pointer (
        .clk (link_clk),
        .d   (read_gray),
        .q   (read_gray_sync)
    );

    dprx_sync #(
        .WIDTH (2)
    ) u_link_flags (
        .clk (core_clk),
        .d   ({link_ack, link_request}),
        .q   (link_flags_core)
    );

    dprx_sync #(
        .WIDTH (3)
    ) u_write_pointer (
        .clk (core_clk),
        .d   (write_gray),
        .q   (write_gray_sync)
    );

    always @(posedge link_clk) begin
        read_gray_link <= read_gray_sync;
    end

    always @(posedge core_clk) begin
        write_gray_core <= write_gray_sync;
    end

    // Link side handshake.
    // A side that is reset raises its request and keeps its pointer at zero.
    // The other side acknowledges and clears its own pointer. The request
    // falls once the acknowledge and a zero pointer are seen, and the
    // acknowledge falls once the request has fallen and a zero pointer is
    // seen. Both sides hold while any of the four flags is up.
    wire core_request_seen = core_flags_link[0];
    wire core_ack_seen     = core_flags_link[1];
    wire read_zero_link    = (read_gray_link == 3'd0);
    wire link_hold         = link_request | link_ack | core_request_seen | core_ack_seen;

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            link_request <= 1'b1;
        end else if (core_ack_seen && read_zero_link) begin
            link_request <= 1'b0;
        end
    end

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            link_ack <= 1'b0;
        end else if (core_request_seen) begin
            link_ack <= 1'b1;
        end else if (read_zero_link) begin
            link_ack <= 1'b0;
        end
    end

    // Write a set if there is room. The PHY cannot be stalled, so a set that
    // finds the FIFO full is lost.
    wire       full         = (write_gray == {~read_gray_link[2:1], read_gray_link[0]});
    wire       write_enable = write_valid & ~link_hold & ~full;
    wire [2:0] write_next   = write_pointer + 3'd1;

    assign write_full = ~link_hold & full;

    // Clear the pointer through the registered flags alone. The reset reaches
    // these flops at any phase, so a clear taken from it directly could move
    // the pointer an edge ahead of the request that the core side must see first.
    always @(posedge link_clk) begin
        if (link_request || link_ack) begin
            write_pointer <= 3'd0;
            write_gray <= 3'd0;
        end else if (write_enable) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[2:1]};
        end
    end

    always @(posedge link_clk) begin
        if (!link_rst_n) begin
            overflow_pulse <= 1'b0;
        end else begin
            overflow_pulse <= write_valid & ~write_abort & ~link_hold & full;
        end
    end

    // Store entries, each on its own gated link clock
    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : entry
            wire        gated_clk;
            reg [514:0] storage;

            dprx_clock_gate u_gate (
                .clk         (link_clk),
                .enable      (write_enable & (write_pointer[1:0] == i)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                storage <= {write_abort, write_position, write_data};
            end

            assign entries[515*i +: 515] = storage;
        end
    endgenerate

    // Core side handshake
    wire link_request_seen = link_flags_core[0];
    wire link_ack_seen     = link_flags_core[1];
    wire write_zero_core   = (write_gray_core == 3'd0);
    wire core_hold         = core_request | core_ack | link_request_seen | link_ack_seen;

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_request <= 1'b1;
        end else if (link_ack_seen && write_zero_core) begin
            core_request <= 1'b0;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_ack <= 1'b0;
        end else if (link_request_seen) begin
            core_ack <= 1'b1;
        end else if (write_zero_core) begin
            core_ack <= 1'b0;
        end
    end

    // Read side
    wire       take           = lf_valid & lf_ready;
    wire       take_entry     = take & ~marker_active;
    wire       take_marker    = take & marker_active;
    wire [2:0] read_next      = read_pointer + {2'd0, take_entry};
    wire [2:0] read_gray_next = read_next ^ {1'b0, read_next[2:1]};
    wire       entry_ready    = (read_gray_next != write_gray_core);

    // A reset of the link side alone owes the core one abort marker
    reg marker_owed_next;
    always @(*) begin
        if (core_request) begin
            marker_owed_next = 1'b0;
        end else if (link_request_seen && !core_ack) begin
            marker_owed_next = 1'b1;
        end else if (take_marker) begin
            marker_owed_next = 1'b0;
        end else begin
            marker_owed_next = marker_owed;
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            marker_owed <= 1'b0;
        end else begin
            marker_owed <= marker_owed_next;
        end
    end

    // Clear the pointer through the registered flags alone, for the same reason
    always @(posedge core_clk) begin
        if (core_request || core_ack) begin
            read_pointer <= 3'd0;
            read_gray <= 3'd0;
            read_select <= 4'b0001;
        end else if (take_entry) begin
            read_pointer <= read_next;
            read_gray <= read_gray_next;
            read_select <= {read_select[2:0], read_select[3]};
        end
    end

    always @(posedge core_clk) begin
        if (!core_rst_n || core_hold) begin
            lf_valid <= 1'b0;
            marker_active <= 1'b0;
        end else begin
            lf_valid <= marker_owed_next | entry_ready;
            marker_active <= marker_owed_next;
        end
    end

    // Select the head entry
    integer k;
    always @(*) begin
        head = 515'd0;
        for (k = 0; k < 4; k = k + 1) begin
            head = head | ({515{read_select[k]}} & entries[515*k +: 515]);
        end
    end

    // Keep the tags known while no entry is presented, because the entries have no reset
    assign lf_abort    = marker_active | (lf_valid & head[514]);
    assign lf_position = head[513:512] & {2{lf_valid}};
    assign lf_data     = head[511:0];

endmodule
