PITON-DPRX design review
========================

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below came with a failing case. The
table gives the fix that the design carries and the test or run that covers
it. A second reading of the plan added the cases R-1 to R-5.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The line buffer delivers one word (120 bits) per core cycle, 135 Gb/s in R1 and 90 Gb/s in R2, against the port's 165 Gb/s. A packet issued into a near-empty FIFO runs dry mid-packet.
     - high
     - The egress FIFO is store-and-forward by packet. Packets are at most 21 beats.
     - bench runs ``workload`` (``egress_beats_per_cycle``) and ``r2`` (tvalid never falls inside a packet)
   * - DR-2
     - A throughput figure taken after a stall could pass with DR-1 present and fail on a correct design in R2.
     - medium
     - ``egress_beats_per_cycle`` is the least, over all packets, of beats over cycles from first to last beat.
     - bench run ``workload``, locked goal
   * - DR-3
     - A reset of one side of a crossing FIFO makes its Gray pointer jump, so the other side sees a false count and overwrites or replays entries.
     - high
     - A crossing FIFO is reset when either side is reset, and each side waits for the other's pointer to read zero. Credits reload to 64.
     - bench runs ``reset_link``, ``reset_core``, ``reset_mac``
   * - DR-4
     - A retrain in mid-line leaves the line unfinished, so later lines are offset or the buffer overflows.
     - high
     - A line is aborted on loss of lock, retrain or rate switch. The FIFOs on the link side are flushed and reception restarts at the next line start.
     - bench run ``lock_loss``, switch test
   * - DR-5
     - In shift mode a mux control flip-flop on a chain can stop ``core_clk`` or ``link_clk`` while data shifts.
     - high
     - The gate enables are forced by ``test_mode`` at the gates.
     - clocking unit test (test mode), scan shift simulation
   * - DR-6
     - Without an asynchronous reset, beats still transfer after ``mac_rst_n`` falls, and a reset pulsed while ``link_clk`` is stopped is lost.
     - medium
     - Reset synchronizers of ``DFFASRHQNx1`` assert at once. ``m_axis_tvalid`` and ``reg_ack`` are ANDed with the synchronized reset.
     - bench runs ``reset_mac`` and ``reset_core``, four-state reset simulation
   * - DR-7
     - At a deskew depth of 12 the link chains need 1,275 flip-flops each, past a limit of 1,100.
     - medium
     - Chains are at most 1,300 flip-flops, split between domains from the counts after synthesis.
     - floorplan and scan check
   * - DR-8
     - A global-route derate alone does not keep the reserved M7 tracks free, and a LEF obstruction would close them to the top.
     - high
     - Routing obstructions on each reserved track in the database, power vias on unreserved tracks only, abstract LEF open on the reserved tracks.
     - floorplan check on the placed and routed DEF and on the LEF
   * - DR-9
     - The mux control flip-flops are clocked about 300 ps before the tree flip-flops, so a chain hop between them fails hold in shift.
     - medium
     - They stand at the head of a chain, followed by a lockup latch.
     - shift-mode timing at sign-off, scan shift simulation
   * - DR-10
     - The credit round trip was understated at about 7 beats.
     - low
     - Restated as 9 beats in R1 and 11 in R2. Two packets and the R2 round trip fit in 64 entries.
     - output unit test (credits never exceed 64), bench run ``stall``
   * - DR-11
     - 45% of ``mac_clk`` is 1,396 ps, while the requirements also state 1,400 ps.
     - low
     - Egress outputs are constrained at 1,400 ps, the stricter budget.
     - sign-off ``sdc`` check
   * - DR-12
     - Choosing ``DESKEW_DEPTH`` from the cell count could be read as adding logic to reach a size.
     - not adopted
     - None. The depth is a stated parameter with an accepted range, and the specification gives the skew that it tolerates.
     - bench runs ``skew_ok`` and ``skew_bad``
   * - R-1
     - A write pointer that jumps by a whole packet changes several Gray bits at once, so the MAC side can capture a count that was never written.
     - high
     - The MAC side learns of packets through a Gray count of completed packets, which moves by one, and reads until the stored last flag.
     - output unit test (assertion that each crossing count moves one Gray bit at a time), bench runs ``stall`` and ``r2``
   * - R-2
     - A MAC reset reloads 64 credits while an issued packet is still being written, so a headerless packet is published and the credits exceed 64.
     - high
     - The packet being written is discarded through its last beat, and the write side and credits are released only when the read pipeline and the packetizer are empty.
     - output unit test, bench run ``reset_mac``
   * - R-3
     - A core reset cuts a packet on the MAC port without ``tlast`` and joins it to the next.
     - high
     - The MAC side finishes the packet that it has started, through ``tlast``, before the FIFO reset completes.
     - output unit test, bench run ``reset_core``
   * - R-4
     - A mux control flip-flop that powers up at 1 on a stopped source can never clear, so the mux can never select the running source.
     - high
     - Each side's enable and interlock output are ANDed with that side's own asynchronously asserted reset.
     - clocking unit test (dead source)
   * - R-5
     - A line that starts while both line slots hold unsent data has no stated outcome.
     - medium
     - The new line is dropped whole and counted in ``LINES_DROPPED``. Unsent words are never overwritten.
     - line buffer unit test, bench run ``stall``
