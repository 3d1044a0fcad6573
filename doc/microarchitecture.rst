PITON-DPRX units and internal interfaces
=======================================

The block is written as one module per file under ``rtl/``. Every module
name starts with ``dprx_``. This document fixes the units, their clocks and
the signals between them, so that each unit can be written and tested on its
own. Behaviour seen at the ports is in the interface document.

Conventions
-----------

- Clocks are used only as clocks. Every register is a rising-edge D
  flip-flop with a synchronous reset, or none. No flip-flop in the units has
  an asynchronous reset; the reset synchronizers in ``dprx_clocking`` are
  the only exception.
- Resets inside the units are the synchronized active-low resets
  ``link_rst_n``, ``core_rst_n`` and ``mac_rst_n``, one per domain. They
  assert asynchronously and release on the domain's clock, so a unit
  samples them as synchronous resets.
- A signal that crosses domains passes ``dprx_sync`` (a two-flop
  synchronizer wrapper, parameter ``WIDTH``), or is held data qualified by
  such a synchronizer. Multi-bit counts cross in Gray code.
- Kit cells are instantiated only inside the wrappers: ``dprx_clock_gate``
  (``ICGx1_ASAP7_75t_R``), ``dprx_reset_sync`` (``DFFASRHQNx1_ASAP7_75t_R``),
  ``dprx_clock_mux`` and ``dprx_test_mux`` (kit gates), ``dprx_bank``
  (``fakeram_256x128``) and ``dprx_regfile`` (``fakeregfile_64x64``).
- Large register arrays that are written under an enable (FIFO storage,
  side arrays, configuration) are clocked through ``dprx_clock_gate`` with
  the test enable tied to ``scan_en``.
- Every module of a domain takes ``scan_en`` if it holds a clock gate.

Wrappers
--------

.. code-block:: verilog

   module dprx_sync #(parameter WIDTH = 1) (
       input  wire             clk,
       input  wire [WIDTH-1:0] d,       // asynchronous
       output wire [WIDTH-1:0] q);      // two flops later, no reset

   module dprx_clock_gate (
       input  wire clk, input wire enable, input wire test_enable,
       output wire gated_clk);

   module dprx_bank (                   // 256 x 128, single port, 1-cycle read
       input  wire clk, input wire enable, input wire write,
       input  wire [7:0] address, input wire [127:0] write_data,
       output wire [127:0] read_data);  // valid the cycle after an enabled read

   module dprx_regfile (                // 64 x 64, write on wclk, read on rclk
       input  wire write_clk, input wire write_enable,
       input  wire [5:0] write_address, input wire [63:0] write_data,
       input  wire read_clk, input wire read_enable,
       input  wire [5:0] read_address,
       output wire [63:0] read_data);   // valid the read_clk cycle after read_enable

``dprx_regfile`` ties ``wmask_in`` to all ones.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Domain
     - Contents
   * - ``dprx_lane``
     - link
     - one lane: gearbox from 32-bit words to 132-bit blocks, block lock, descrambler
   * - ``dprx_deskew``
     - link
     - four lane FIFOs of ``DESKEW_DEPTH`` blocks, ALIGN matching, MTP position, abort marker
   * - ``dprx_link_fifo``
     - link, core
     - link-to-core FIFO, 4 entries, Gray pointers, two-sided reset handshake
   * - ``dprx_link``
     - link, core
     - the four lanes, deskew and link-to-core FIFO
   * - ``dprx_unpack``
     - core
     - time-slot demux, MTP header and attribute capture, repack to 120-bit words
   * - ``dprx_linebuf``
     - core
     - line slots, SEC-DED encode, error injection, 16 banks in 3 groups, read engine, two-level read mux, SEC-DED decode
   * - ``dprx_pacer``
     - core
     - segment issue, credits
   * - ``dprx_packetizer``
     - core
     - header beat, IPv4 checksum, payload beats
   * - ``dprx_egress``
     - core, MAC
     - 8 register files, side array, packet count crossing, output stage, reset handshake
   * - ``dprx_regs``
     - core
     - register port, registers, counters
   * - ``dprx_time_sync``
     - core
     - ``time_gray`` synchronizers and Gray to binary
   * - ``dprx_clocking``
     - all
     - test muxes, glitch-free muxes, reset synchronizers
   * - ``dprx``
     - all
     - the top

Link side
---------

``dprx_link`` has the parameter ``DESKEW_DEPTH`` (default 8, 6 to 12).

.. code-block:: verilog

   module dprx_link #(parameter DESKEW_DEPTH = 8) (
       input  wire         link_clk, input wire link_rst_n,
       input  wire         core_clk, input wire core_rst_n,
       input  wire         scan_en,
       input  wire [127:0] phy_data, input wire [3:0] phy_lock,
       input  wire         link_abort_request, // link domain: abort and realign (rate switch)
       // core side of the link-to-core FIFO
       output wire         lf_valid,
       output wire [511:0] lf_data,     // lane l payload byte b in bits 128l+8b+7 : 128l+8b
       output wire [1:0]   lf_position, // block set index within the MTP
       output wire         lf_abort,    // entry is an abort marker; lf_data is not valid
       input  wire         lf_ready,
       // link domain status
       output wire [3:0]   block_lock,
       output wire         aligned,
       output wire         deskew_error_pulse,  // one link cycle per failure
       output wire         overflow_pulse);     // one link cycle per lost block set

An abort marker is written into the link-to-core FIFO as the first entry
after any event that aborts a line on the link side: a fall of any
``phy_lock`` bit, a loss of block lock, a failed or lost alignment, an
overflow, or ``link_abort_request``. The deskew FIFOs are flushed at the same
time. When the FIFO has been reset by the link side alone, the core side
presents one abort marker once the reset handshake ends.

The FIFO is reset when either domain is reset. Each side holds its pointer
at zero until it has seen, through a synchronizer, that the other side's
pointer is zero too. A side clears its pointer only while its own request or
acknowledge is set, so the flag has left its flip-flop at least one edge
before the pointer moves.

Core input side
---------------

.. code-block:: verilog

   module dprx_unpack (
       input  wire         clk, input wire rst_n,
       input  wire         lf_valid, input wire [511:0] lf_data,
       input  wire [1:0]   lf_position, input wire lf_abort,
       output wire         lf_ready,
       input  wire [5:0]   slot_first, input wire [5:0] slot_last,
       // pixel words to the line buffer, at most one a cycle
       output wire         pw_valid,
       output wire [119:0] pw_data,
       output wire         pw_start,     // line start, ahead of its first word; pw_line, pw_words valid
       output wire [15:0]  pw_line,
       output wire [10:0]  pw_words,     // words in this line, HWIDTH/4
       output wire         pw_last,      // last word of the line
       output wire         pw_abort,     // the line in progress is aborted (no word)
       output wire         pw_drop,      // a line start was discarded for a bad HWIDTH (no word)
       // attributes in force at pw_start, and the last record captured
       output wire [23:0]  line_mvid, output wire [23:0] line_nvid,
       output wire [15:0]  attr_hwidth, output wire [15:0] attr_vheight,
       output wire [15:0]  attr_htotal, output wire [15:0] attr_vtotal,
       output wire [15:0]  attr_hstart, output wire [15:0] attr_vstart,
       output wire [15:0]  attr_misc,
       output wire [23:0]  attr_mvid, output wire [23:0] attr_nvid);

.. code-block:: verilog

   module dprx_linebuf (
       input  wire         clk, input wire rst_n, input wire scan_en,
       input  wire         enable,                 // CTRL.ENABLE
       input  wire [31:0]  time_now,               // binary time count
       // pixel words from dprx_unpack
       input  wire         pw_valid, input wire [119:0] pw_data,
       input  wire         pw_start, input wire [15:0] pw_line,
       input  wire [10:0]  pw_words, input wire pw_last, input wire pw_abort,
       input  wire [23:0]  line_mvid, input wire [23:0] line_nvid,
       // error injection from dprx_regs
       input  wire         inject_arm, input wire [10:0] inject_word,
       input  wire [6:0]   inject_bit, input wire inject_double,
       output wire         inject_done_pulse,
       // head line: the oldest line that the pacer has not finished
       output wire         head_valid,
       output wire         head_slot,
       output wire [10:0]  head_fill,      // words of the head line written so far
       output wire [10:0]  head_words,
       output wire         head_complete,  // head_fill == head_words
       output wire         head_aborted,
       output wire [15:0]  head_line,
       output wire [31:0]  head_time,
       output wire [23:0]  head_mvid, output wire [23:0] head_nvid,
       input  wire         head_done,      // pulse: the pacer has issued all it will of the head line
       // segment reads
       input  wire         seg_valid,
       input  wire         seg_slot,
       input  wire [10:0]  seg_offset,     // first word within the line
       input  wire [6:0]   seg_words,      // 1 to 80
       output wire         seg_ready,
       output wire         rd_valid,       // words in request order, no back-pressure
       output wire [119:0] rd_data,        // corrected
       output wire         read_busy,      // a request or word is still in the read pipeline
       // event pulses for the counters
       output wire         line_received_pulse, output wire line_dropped_pulse,
       output wire         line_aborted_pulse,
       output wire         ecc_corrected_pulse, output wire ecc_uncorrectable_pulse);

``head_fill`` only grows while the head line is written. A segment request
is accepted when ``seg_valid`` and ``seg_ready`` are both high. The pacer
only asks for words that are already written. A slot is freed when the pacer
has marked its line done and its last segment read has left the read
pipeline. ``pw_drop`` lines are counted as dropped.

Core output side
----------------

.. code-block:: verilog

   module dprx_output (
       input  wire         core_clk, input wire core_rst_n,
       input  wire         mac_clk, input wire mac_rst_n, input wire scan_en,
       // configuration from dprx_regs
       input  wire [4:0]   seg_beats,
       input  wire [47:0]  dst_mac, input wire [47:0] src_mac,
       input  wire [31:0]  src_ip, input wire [31:0] dst_ip,
       input  wire [15:0]  udp_src_port, input wire [15:0] udp_dst_port,
       input  wire [7:0]   ip_ttl, input wire [7:0] ip_tos,
       input  wire [6:0]   rtp_pt, input wire [31:0] rtp_ssrc,
       // head line, segment reads and read data from dprx_linebuf
       input  wire         head_valid, ..., output wire head_done,
       output wire         seg_valid, ..., input wire seg_ready,
       input  wire         rd_valid, input wire [119:0] rd_data, input wire read_busy,
       // AXI4-Stream master on mac_clk
       output wire [511:0] m_axis_tdata, output wire [63:0] m_axis_tkeep,
       output wire         m_axis_tlast, output wire m_axis_tvalid,
       input  wire         m_axis_tready,
       output wire         packet_sent_pulse);

It contains ``dprx_pacer``, ``dprx_packetizer`` and ``dprx_egress``.

The output side is one design unit. Its inner interfaces are its own, but it
meets these rules: the egress FIFO is store-and-forward by packet; the MAC
side learns of complete packets through a Gray-coded count of completed
packets, which advances by one per packet; the MAC side then reads until the
stored last flag without testing for empty. A MAC reset alone discards the
packet being written through its last beat, and the write side and credits
are released only when ``read_busy`` is low and the packetizer is empty. A
core reset alone lets the MAC side finish the packet that it has started,
through ``tlast``, before the FIFO is reset.

Registers, time count and clocking
----------------------------------

.. code-block:: verilog

   module dprx_regs (
       input  wire clk, input wire rst_n,     // core
       input  wire reg_req, input wire reg_we, input wire [15:0] reg_addr,
       input  wire [31:0] reg_wdata,
       output wire reg_ack, output wire [31:0] reg_rdata,
       // configuration, status and count events (see the interface document)
       ... );

   module dprx_time_sync (input wire clk, input wire [31:0] time_gray,
                          output wire [31:0] time_now);

   module dprx_clocking (
       input  wire sys_hi, sys_lo, lclk_lc, lclk_ro, mac_clk, scan_clk,
       input  wire test_mode,
       input  wire core_rst_pin_n, link_rst_pin_n, mac_rst_pin_n,
       input  wire core_select,      // from CLK_CTRL, core domain
       input  wire link_select,
       output wire core_clk, link_clk, mac_clk_tree,
       output wire core_rst_n, link_rst_n, mac_rst_n,
       output wire core_on_lo, link_on_ro);   // current selection, not synchronized
