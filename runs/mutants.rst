Testbench against the sign-off mutants
======================================

The first sign-off left four mutants alive in the default draw (27 of 30 and
19 of 20 caught). One of them, a width check that passes every attribute
record, changes which lines are dropped, and no run sent a record with an
invalid ``HWIDTH``. Two more draws, seeds 2 and 3, were run on the same
testbench to see how much of the design the runs leave unchecked. Seed 2
caught 23 of 30, below the bar of 26.

Each survivor was read against the RTL and the interface document. Where a
survivor changes something that the interface states at the ports, a check
went into ``tb/dprx_tb.sv`` and the harness. The others are argued in the
design review, section "Mutants that no test catches".

Changes to the testbench
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - New check
     - Survivors caught
   * - ``stream`` (new, twelfth)
     - built MTPs ahead of the short case: a line under no record and a record in slots 13 to 17, whose fields the attribute registers must show; lines under ``HWIDTH`` 0, 7,684, 30 and 25, each counted in ``LINES_DROPPED``; 260 lost alignments, so that ``DESKEW_ERRORS`` passes 255; a time count that steps once a microsecond, which checks time stamps to within two counts
     - default 16, seed 2 15 and 27, seed 3 105
   * - ``lock_loss``
     - lanes skewed by 5 blocks; ``LINES_ABORTED`` must read 1 within 500 ns of the loss of lock, before the retrain; ``DESKEW_ERRORS`` must stay 0
     - seed 2 14, seed 3 3
   * - ``reset_mac``
     - ``tready`` held low until the PHY has sent the second line, so that the MAC reset releases 64 credits onto complete segments, which the pacer issues back to back; every marker bit is checked as before
     - seed 2 104
   * - ``reset_link``
     - test mode at the end: ``LINK_STATUS`` reads 0 while ``link_rst_n`` is low and ``phy_lock`` high, and ``0x0FF`` after its release, with the lanes on ``scan_clk``
     - seed 2 8 and 26

The harness gained built blocks (MTPs, idle blocks and ALIGN on chosen
lanes), a PHY on ``scan_clk`` for test mode, and a settable time count step.
The switch test, which shares the harness, still passes in Verilator.

Each check was seen to fail on its mutant. The mutation was made by hand in
a copy of ``rtl/``, the bench built with Verilator as the testbench README
gives, and the run started with ``+test=NAME +period_ns=0.8889``:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation in the copy
     - Run
     - First error
   * - default 16
     - ``width_good`` term stuck at 1
     - ``stream``
     - packet of line 901 where line 474 was expected
   * - seed 3, 105
     - ``one_group`` stuck at 0
     - ``stream``
     - ``ATTR_START`` reads ``0x02142c16``, expected ``0x01f52c16``
   * - seed 2, 15
     - ``!rst_n`` inverted for ``middle`` of ``u_deskew_errors``
     - ``stream``
     - ``DESKEW_ERRORS`` reads 4, expected 260
   * - seed 2, 27
     - bit 2 of the synchronized time count stuck at 0
     - ``stream``
     - time stamp ``0x0001fe08`` outside ``0x0001fe0a`` to ``0x0001fe0c``
   * - seed 2, 14
     - abort marker never written by the deskew unit
     - ``lock_loss``
     - ``LINES_ABORTED`` 0 500 ns after the loss of lock
   * - seed 3, 3
     - lane 0 FIFO not flushed on an abort cause
     - ``lock_loss``
     - packet of line 477, header byte 17 wrong
   * - seed 2, 104
     - ``issue_last`` loaded in every cycle
     - ``reset_mac``
     - marker bit set on the second-last packet of line 475
   * - seed 2, 8
     - link domain reset inverted in test mode
     - ``reset_link``
     - ``LINK_STATUS`` reads ``0x00f`` with ``link_rst_n`` low
   * - seed 2, 26
     - ``phy_lock_q`` resets to ``4'b0001``
     - ``reset_link``
     - ``LINK_STATUS`` reads ``0x001`` with ``link_rst_n`` low

Results
-------

Every draw was run with
``signoff run signoff/dprx.toml --only mutants -j 4 --out DIR``, adding
``--seed 2`` or ``--seed 3``. The figures before are from the first sign-off
for the default draw, and from the committed testbench for seeds 2 and 3.

.. list-table::
   :header-rows: 1

   * - Draw
     - All, before
     - Control, before
     - All, after
     - Control, after
     - Time, after
   * - default
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
     - 361 s
   * - seed 2
     - 23 of 30
     - 18 of 20
     - 28 of 30
     - 19 of 20
     - 390 s
   * - seed 3
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 18 of 20
     - 361 s

The bars are 85% of 30 and 70% of 20, and every draw now passes both. Seed 3
set aside one control mutant by rule (number 102, which only keeps a line
buffer bank enabled while it is idle) and drew another.

``signoff run signoff/dprx.toml --only bench,coverage -j 4`` passed: twelve
runs, 12.1 s of simulation in all, ``video_delivered_pct`` 100,
``egress_beats_per_cycle`` 1.0 and ``video_gbps`` 75.286, with coverage of
99.17% of lines (1,071 of 1,080) and 98.70% of branches (455 of 461).
``make bench`` passed all twelve runs in the simulator in 17 s. The
``reset_link``, ``reset_mac``, ``lock_loss`` and ``stream`` runs also passed
with ``+seed=`` 2, 3, 4, 5 and 7.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Reason
   * - default 2
     - lane 0 ``fault_pulse`` not cleared in reset
     - no port change (design review MU-1)
   * - default 107
     - packetizer idle flag ignores issued packets
     - no port change (MU-2)
   * - default 18
     - bank-15 term of ``match_hold`` inverted
     - packets leave up to 15.5 ns later, which the interface does not bound (MU-6)
   * - seed 2, 16
     - pacer ``hold_count`` bit 0 in the abort branch
     - no port change (MU-3)
   * - seed 2, 29
     - link overflow event never synchronized
     - needs a backed-up link-to-core FIFO, reached by no run (MU-7)
   * - seed 2, 90
     - ``entry_last_slot`` reloaded in every cycle
     - needs a backed-up link-to-core FIFO, reached by no run (MU-7)
   * - seed 3, 6
     - bit 5 of the ``HWIDTH`` fallback byte
     - no port change for 20-byte records (MU-4)
   * - seed 3, 12
     - ``ECC_CORRECTED`` saturates at 2^20 - 1
     - needs 1,048,575 corrected errors (MU-8)
   * - seed 3, 96
     - ``drop_owed`` stuck at 0
     - no port change (MU-5)
   * - seed 3, 99
     - ``match_load`` stuck at 1
     - packets leave later, by at most a cycle per segment (MU-6)

The arguments rest on the RTL. Monitors in a copy of the testbench, which
watched internal signals in all twelve runs, backed their assumptions: every
cycle with an issued packet also had ``seg_valid``, ``read_busy`` or
``write_valid`` high, every functional link reset lasted exactly two
``link_clk`` edges, the link-to-core FIFO never presented a block set while
the unpacker held one, no burst of line buffer writes was longer than 5
words, and the two kinds of line drop never met in one cycle.

Not checked
-----------

The new checks ran on the RTL only. The gatesim check, which runs the bench
on the synthesized and final netlists, was not run, so the ``stream`` run
and the test mode part of ``reset_link`` have not been seen on a netlist.
``make ci`` was not run as a whole. Delay-only survivors (MU-6) are not
checked against any bound, since the interface gives none from ``phy_data``
to ``m_axis_tdata``.
