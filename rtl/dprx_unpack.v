// Stream unpacker
module dprx_unpack (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         lf_valid,
    input  wire [511:0] lf_data,
    input  wire [1:0]   lf_position,
    input  wire         lf_abort,
    output wire         lf_ready,
    input  wire [5:0]   slot_first,
    input  wire [5:0]   slot_last,
    output wire         pw_valid,
    output wire [119:0] pw_data,
    output wire         pw_start,
    output wire [15:0]  pw_line,
    output wire [10:0]  pw_words,
    output wire         pw_last,
    output wire         pw_abort,
    output wire         pw_drop,
    output wire [23:0]  line_mvid,
    output wire [23:0]  line_nvid,
    output wire [15:0]  attr_hwidth,
    output wire [15:0]  attr_vheight,
    output wire [15:0]  attr_htotal,
    output wire [15:0]  attr_vtotal,
    output wire [15:0]  attr_hstart,
    output wire [15:0]  attr_vstart,
    output wire [15:0]  attr_misc,
    output wire [23:0]  attr_mvid,
    output wire [23:0]  attr_nvid
);

    localparam KIND_ATTR = 2'd2;

    wire         chunk_valid;
    wire [1:0]   chunk_kind;
    wire [127:0] chunk_data;
    wire [4:0]   chunk_count;
    wire [15:0]  chunk_mask;
    wire [5:0]   chunk_record_slot;
    wire [15:0]  chunk_line;
    wire         chunk_ready;
    wire         hwidth_ok;

    dprx_unpack_slots u_slots (
        .clk               (clk),
        .rst_n             (rst_n),
        .lf_valid          (lf_valid),
        .lf_data           (lf_data),
        .lf_position       (lf_position),
        .lf_abort          (lf_abort),
        .lf_ready          (lf_ready),
        .slot_first        (slot_first),
        .slot_last         (slot_last),
        .chunk_valid       (chunk_valid),
        .chunk_kind        (chunk_kind),
        .chunk_data        (chunk_data),
        .chunk_count       (chunk_count),
        .chunk_mask        (chunk_mask),
        .chunk_record_slot (chunk_record_slot),
        .chunk_line        (chunk_line),
        .chunk_ready       (chunk_ready)
    );

    // Records are taken in every cycle, in stream order with the line starts
    wire attr_write = chunk_valid && (chunk_kind == KIND_ATTR);

    dprx_unpack_attr u_attr (
        .clk               (clk),
        .rst_n             (rst_n),
        .write             (attr_write),
        .chunk_data        (chunk_data),
        .chunk_mask        (chunk_mask),
        .chunk_record_slot (chunk_record_slot),
        .attr_mvid         (attr_mvid),
        .attr_nvid         (attr_nvid),
        .attr_htotal       (attr_htotal),
        .attr_vtotal       (attr_vtotal),
        .attr_hstart       (attr_hstart),
        .attr_vstart       (attr_vstart),
        .attr_hwidth       (attr_hwidth),
        .attr_vheight      (attr_vheight),
        .attr_misc         (attr_misc),
        .hwidth_ok         (hwidth_ok)
    );

    dprx_unpack_repack u_repack (
        .clk         (clk),
        .rst_n       (rst_n),
        .chunk_valid (chunk_valid),
        .chunk_kind  (chunk_kind),
        .chunk_data  (chunk_data),
        .chunk_count (chunk_count),
        .chunk_mask  (chunk_mask),
        .chunk_line  (chunk_line),
        .chunk_ready (chunk_ready),
        .attr_words  (attr_hwidth[12:2]),
        .hwidth_ok   (hwidth_ok),
        .attr_mvid   (attr_mvid),
        .attr_nvid   (attr_nvid),
        .pw_valid    (pw_valid),
        .pw_data     (pw_data),
        .pw_start    (pw_start),
        .pw_line     (pw_line),
        .pw_words    (pw_words),
        .pw_last     (pw_last),
        .pw_abort    (pw_abort),
        .pw_drop     (pw_drop),
        .line_mvid   (line_mvid),
        .line_nvid   (line_nvid)
    );

endmodule
