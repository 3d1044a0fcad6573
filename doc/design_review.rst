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

Closure review
--------------

The routed block was then reviewed as a production block is judged for
release. Each finding names the run or test that settles it. C-9 came from
the switch test on the final netlist, and C-10 from the bench on the RTL of
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Finding
     - Fix
     - Covered by
   * - C-1
     - The floorplan sized the core from the synthesized area on every run, so a netlist change moved the die, the macros and the M7 track phase.
     - The die is fixed at 217.512 x 282.420 um. The floorplan prints the starting utilization against 53%.
     - floorplan check items ``outline`` and ``start_utilization``; run record "Fixed outline, pin order and clock cells"
   * - C-2
     - The south pins were placed anywhere on the edge, and the link tree reached 345 ps against 350 ps.
     - South pins placed by group from the data flow, buses in bit order, clock cells at the centre of their trees, ``scan_clk`` buffered at each tree. Link insertion 335 ps, core 305 ps, MAC 185 ps.
     - floorplan check item ``south_order``; ``make check-layout`` at SS and FF; ``make pin-table``; runs 17 to 20
   * - C-3
     - Four mutants survived, and a second draw fell under the bar.
     - A twelfth bench run and stronger checks in four runs. The rest are argued below (MU-1 to MU-8).
     - run record "Testbench against the sign-off mutants"; three draws at 28 of 30
   * - C-4
     - The own checks were not shown to fail inside sign-off.
     - A ``[[fault]]`` for each own check, the view check and the switch test.
     - sign-off ``faults``
   * - C-5
     - The drc check draws a sample of the die's windows.
     - Further seeds on the final layout, with the windows that they covered together.
     - run record "DRC window coverage"
   * - C-6
     - The sign-off document said that the floorplan check cannot run on a routed DEF, and the specification gave a power and feed that no run measured.
     - Both texts now state what was run.
     - fault ``routing_layer_m8``; specification, "Power grid"
   * - C-7
     - The README picture showed routing, not the floorplan.
     - The picture shows the die, the macros, the cells by unit and the pins.
     - ``make doc-picture``
   * - C-8
     - 4,858 hold buffers, most on scan paths, with no breakdown.
     - Left as they are for this release. ``make hold-census`` counts them by class, mode and stage.
     - run record "Hold buffers of the final layout"
   * - C-9
     - From unknown flip-flops the netlist does not leave reset cleanly when the three resets are released together: the core and link domains are reset only on their first clock edges after the release, and the crossings sample each other's flags before then.
     - Release 1.0 required a test-mode reset at power-up. Closed in release 1.1: while a mux's reset is low only its unselected side is cleared, so the selected clock runs and every domain is reset on its own edges while its reset is held; the register port serves a request that falls and rises during a core reset. Applied to the release 1.0 layout as a functional ECO.
     - power-up test on the RTL and on the final netlist (``make powerup-test``, ``make powerup-test-netlist``, bench run ``powerup``), failing on release 1.0 and passing on release 1.1; run records "Power-up test", "Reset check and scan shift on the final netlist" and "Release 1.1 sign-off"
   * - C-10
     - With the core and link clocks running in reset, the link locks a few blocks sooner after a link reset, and the bench run ``reset_link`` then failed on a line whose attribute record the PHY had sent while the link was down. The interface document gives such a line the width of the last record received, so the bench expected more than the specification. Release 1.0 fails the same way with a 10 ns link reset.
     - The bench polls ``LINK_STATUS`` for the realignment and checks each line whose record may have been lost against its own width or an earlier record's, exactly; every other line must still arrive whole.
     - bench run ``reset_link`` with ``+link_reset_ns`` from 1 to 40 ns on both releases' RTL

Hold-buffer and power review
----------------------------

Release 1.1 met every target but carried 5,670 hold buffers, 9.4% of its
placed cells, and its census ("Hold buffers of the final layout") showed
that most of them came from how the flow was set up. Release 1.2 removes
the causes on the unchanged RTL, in a new layout with release 1.1's
outline, pins and pin order. The plan was read once more before the work
(P2-1 to P2-5). Each row names the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Finding
     - Fix
     - Covered by
   * - H-1
     - 3,096 hold buffers were needed by no mode: repair margins of 10, 5, 2 and 10 ps were taken one on top of another at four stages.
     - Before routing, hold is repaired only to the error of the stage's wire estimate (2.1 ps after the clock trees, 2.0 ps on global routes); detailed routing repairs nothing; the one sign-off margin (9.0 ps) is taken on the extracted routed layout; a scripted stage then removes every hold buffer that no end needs at that margin.
     - run record "Hold and power recovery" (hold margins and removal); hold census and sign-off hold at SS, TT and FF, run record "Release 1.2 sign-off"
   * - H-2
     - 3,460 hold buffers sat on scan inputs, because the chains were stitched before the clock trees.
     - After the trees, a chain is reordered only where a hop misses the hold margin at FF; the column order stays elsewhere.
     - hold census by class; scan order stage log (280 hops reordered); scan shift of all 16 chains with layout delays at SS and FF (``make scan-shift-netlist``)
   * - H-3
     - 1,758 hold buffers fed macro inputs: each macro clock pin hung on a buffer of its own beside a leaf buffer and saw its clock 37.9 ps (median) after the registers that launch into it.
     - Each macro clock pin hangs on a tap of its own one level above the nearest leaf, placed at the macro.
     - run record "Hold and power recovery" (macro clock taps); layout check with the macros counted (``make check-layout``, fault ``layout_macro_clock_late``); 13 of 32 macros are still later than their earliest launching register, listed as open
   * - H-4
     - The clock network drew 5.4 mW of the standard cells' 19.6 mW, and no step acted on it.
     - Larger sink clusters (32 within 30 um), LVT macro taps, and RVT for every cell off the clock paths with setup slack to spare, on the routed database. The clock gates already stood ahead of their own subtrees.
     - power split before and after (run records "Power split of release 1.1" and "Hold and power recovery"); ``make target-cell-power`` in the release run
   * - P2-1
     - Standard cells drew 19.63 mW; the 19.0 mW target needs 0.63 mW off, but all the hold buffers drew 0.49 mW.
     - The clock network step of H-4, each part given in the power split.
     - power split of the candidates and of the release layout (18.55 mW); ``target-cell-power``
   * - P2-2
     - A job target missed and left open would make a release run fail, against SIGNOFF PASS with nothing open.
     - The two targets are own steps of ``make signoff`` (``target-hold-buffers``, ``target-cell-power``); a target missed after three attempts would stand open in ``tb/pending`` and the release run would be made without the release bars.
     - release record: both targets met, so nothing stands in ``tb/pending``
   * - P2-3
     - One margin measured between worst slacks and taken before routing: ends drifted by up to 16.7 ps after detailed routing, and sign-off read up to 2.3 ps under the router.
     - Pre-route margins are the estimate error measured end by end; the sign-off margin is taken on the routed layout from the largest end-by-end gap between the router and sign-off, measured on this release's candidate layouts (7.8 ps), with 1.2 ps more.
     - ``scripts/hold_estimate_error.tcl`` and ``scripts/hold_gap.py`` (run record "Hold and power recovery"); sign-off hold at FF +4.7 ps in the release run
   * - P2-4
     - The flow placed the pins a second time after global placement, so the west and east pins would move with a new netlist.
     - The floorplan reads every pin from release 1.1's final DEF and the pin placer does not run.
     - sign-off ``frozen`` (pins, pin order, outline)
   * - P2-5
     - Ordering every chain by clock arrival would replace short column hops with long scan wires, while 2,928 of the 3,460 scan-input buffers were on hops that met hold at FF without them.
     - Only hops under the margin are reordered, in windows of at most eight flops, with at most 12 um more wire per pair.
     - scan order stage log (280 hops, 768 flops moved, 1.8% more scan wire); hold census by class; scan shift at SS and FF

Spare cell review
-----------------

Release 1.2 held no spare cells, so any logic fix after tape-out would have
needed new base masks. Release 1.3 places groups of spare cells for
metal-only changes in a new layout of the same RTL, with release 1.2's
outline, pins and pin order. The plan was read once more before the work
(P3-1 to P3-5).

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - ID
     - Finding
     - Fix
     - Covered by
   * - P3-1
     - A spare scan flip-flop with D, SI and SE tied fails the scan check's scan enable rule, a rule that failed every flop off a chain would also fail the 14 reset synchronizers, and a spare stage before scan stitching stops the stitcher, which finds each flop's domain from its clock.
     - The spare stage runs after scan stitching and before the clock trees. The scan check takes the spare flops from the spare table, exempts them from chain coverage and the scan enable rule, requires their inputs tied and keeps every other rule.
     - ``make check-scan`` in CI on the spare stage's DEF and in the release run on the final DEF; fault ``spare_scan_enable``; a damaged spare table fails the check (run record "Spare cells")
   * - P3-2
     - The constraint check ran only before the spares exist, so an unclocked spare pin could never fail it, and an SDC rule naming the spares would stop the floorplan or fail the sign-off's ``exceptions`` check.
     - The spare clocks are tied, no spare rule is in the SDC, and the constraint check runs again at the end of the spare stage, accepting the 141 unclocked spare clock pins by the spare table alone.
     - spare stage log; a table without one spare flop fails the check (run record "Spare cells"); sign-off ``exceptions`` and ``constrained`` in CI's early run and in the release run
   * - P3-3
     - Reading the pins from release 1.2's final DEF would make CI rebuild release 1.2 on top of releases 1.1 and 1.0, about 24 minutes, for pin shapes that release 1.2's ``frozen`` check already held equal to release 1.1's.
     - The flow and CI keep reading the pins from release 1.1's final DEF; only ``make signoff`` rebuilds release 1.2 (``make release-1.2``) for the ``frozen`` start.
     - CI time; sign-off ``frozen`` (pins, pin order, outline against release 1.2)
   * - P3-4
     - A spare flop clocked from a tree root is rewired and its leaf resized by the tree builder, a dont_touch flop stops the tree builder, and without dont_touch the threshold recovery would swap every spare to RVT, since an open output has no slack limit.
     - Spare flop clocks are tied. Spare gates and tie nets carry dont_touch; spare flops are held by name in every editing stage and let go only while the trees are built; the threshold recovery skips the spares.
     - ``make check-spares`` on the final DEF and netlist (site, master, ties, open outputs); the view check against the spare stage's table; faults ``spare_moved`` and ``spare_output_used``
   * - P3-5
     - The plan asked for SIGNOFF PASS while allowing SIGNOFF OPEN for a target missed three times or a 'tool:' row, so the job could never end on such a row.
     - The release run may end SIGNOFF OPEN on such a row alone, without the release bars, and the README then says at what release 1.3 is not signed off.
     - release record "Release 1.3 sign-off"

Revision register review
------------------------

Releases 1.0 to 1.3 hold no register that tells them apart (V-1). Release
1.4 adds one as a metal-only change on release 1.3's routed layout, which
keeps that layout's cells, fill, pins and outline. The plan was read once
more before the work (P4-1 to P4-5).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V-1
     - A driver cannot tell the releases apart, although the power-up sequence changed in release 1.1 (C-9). A read of ``0x0048`` returns 0 on releases 1.0 to 1.3, as at every address that is not listed.
     - medium
     - Closed in release 1.4: the read-only register ``REVISION`` at ``0x0048`` holds the major release in bits 15 to 8 and the minor in bits 7 to 0, and reads ``0x00000104``. A read of 0 means release 1.3 or earlier.
     - register unit test and bench run ``regs`` on the patched sources (``make revision-unit``, ``make revision-bench``), ``make revision-cross``; ``make revision-read-netlist`` on the changed netlist at SS and FF
   * - P4-1
     - Clock nets are routed on M4 to M7, with their trunks on M5. A clock leaf routed again from scratch to reach a spare flip-flop gains M5 wires, and ``frozen`` fails.
     - high
     - A changed net keeps its wiring and gains only branches on M4 and below. The spare flip-flop is chosen by whether such a branch reaches it. ``frozen`` runs alone on the first changed DEF. A clock branch that needed M5 would hold M6 and above and list its M5 shapes.
     - ``frozen`` layer items and ``nets_rerouted``: the first ``frozen`` run on the changed DEF passed 18 of 18 items, with 0 cells added, removed, resized or moved and 23 nets rerouted. ``clknet_leaf_28__020308_`` kept its 132 wire items and gained 8 on M1 to M4, so M5 was not needed.
   * - P4-2
     - The lock held only ``dprx.limits.toml``, so the change's sign-off configuration could never pass ``lock``.
     - high
     - The block's limits are copied to ``signoff/dprx_revision.limits.toml``, which is locked before any other file of the change.
     - ``lock`` in CI
   * - P4-3
     - The register unit test expects 0 at ``0x0048`` and fails on the patched RTL, and no step ran the unit tests on the patched copy.
     - medium
     - The test patch updates the unit test, and the unit tests run on the patched copy in CI and in ``make signoff``.
     - ``make revision-unit``, ``make revision-cross``
   * - P4-4
     - The hold census and the power split read the base layout and ``build/signoff/dprx/``, so they would report release 1.3's figures for the change.
     - medium
     - Every own step reads the changed layout's DEF, SPEF and netlist and ``build/signoff/dprx_revision/``. ``build/signoff/dprx/`` is emptied before the release run.
     - the release run's own steps
   * - P4-5
     - A sign-off configuration has no key for a netlist or for parasitics, so the changed layout's netlist and SPEF cannot be given to it.
     - medium
     - ``files.def`` and ``files.gds`` are the changed layout's, and ``files.synth`` is the patched RTL's synthesis. The changed netlist and SPEF go to the own steps only.
     - sign-off ``validate`` in CI, ``equiv`` and ``rtl``

Base-layer respin review
------------------------

Release 1.5 puts ``REVISION`` into the RTL, at ``0x00000105``, and lays the
block out again on release 1.4's outline, pins and pin order. It closes V-1
in the RTL and three items that release 1.4 left open. The plan was read
once more before the work (P5-1 to P5-6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Release 1.4 made ``REVISION`` in metal on spare cells, so the RTL of the checkout did not hold it, and a later base-layer release would have lost it.
     - medium
     - Closed in release 1.5: ``dprx_regs`` decodes word ``0x12`` into ``select_revision``, and the read data takes the parameter ``REVISION_VALUE`` (``16'h0105``) while it is set.
     - bench run ``regs``, register unit test and model tests with the release setting; ``make revision-read-netlist`` on the final netlist at SS and FF (``REVISION`` reads ``0x00000105``); sign-off ``equiv`` and ``rtl``
   * - R4-1
     - Release 1.4's select flip-flop was on no scan chain, so shift neither loaded nor unloaded it.
     - medium
     - Closed: synthesis maps the flip-flop like every other, and the flow stitches it into chain 10 at position 958 of 1,016.
     - ``make check-scan`` (17,748 of 17,748 scan flip-flops on the chains); ``make scan-shift`` and ``make scan-shift-netlist`` show it loaded and unloaded at zero delay, SS and FF
   * - R4-2
     - No test patterns were generated for release 1.4's changed capture logic of read data bits 2 and 8.
     - medium
     - Partly closed: the logic is now synthesized and on the chains like the rest of the register block, so the chip's pattern generation covers it. The project itself generates no patterns.
     - ``make check-scan``; no pattern run (see the integration notes, "Estimates and what was not run")
   * - R4-3
     - Release 1.4 used 11 spares round groups g11 and g16, so free inverters, NAND2, NOR2 and NAND3 there reached 53 to 59 um instead of about 37 um.
     - low
     - Closed: every spare is free and tied as release 1.3 placed it, and the spare table equals release 1.3's.
     - ``make check-spares`` (15 rules), ``make target-spare-reach`` (largest reach 38.0 um, limit 40 um), spare view check
   * - P5-1
     - If the bench took a default for the expected ``REVISION``, the sign-off's bench runs and the mutants on the constant would pass on that default, and a locked copy of the bench would check nothing for a later release.
     - medium
     - The benches, the unit test and the model take the value from the release setting ``+revision=HEX`` (``RELEASE_REVISION`` in the Makefile), and every run without it fails. Every bench run of ``design.json`` carries it.
     - ``make check-release-setting``; ``make revision-faults`` (bench and unit test fail on the RTL with bit 0 of the constant cleared and without the setting); fault ``revision_constant_bit``; sign-off ``bench`` and ``mutants``
   * - P5-2
     - ``make release-1.4`` run from its own commit would build release 1.1 again for its pins, and would not write release 1.4's LEF for the pin comparison.
     - low
     - ``make release-1.4`` gives release 1.4's flow the final DEF of this checkout's release 1.1 rebuild as its pin source, and writes the changed layout's abstract.
     - ``release-1.4`` step of the release run; ``make lef-pins`` (871 pins byte-equal to release 1.4's)
   * - P5-3
     - The roll-in check sets the constant by a parameter override, which the sign-off's bench cannot do.
     - medium
     - ``make rollin-test`` runs release 1.4's patched bench run ``regs`` and register unit test, from its commit unchanged, on this RTL with ``REVISION_VALUE`` set to ``0x0104`` through a configuration, in CI. Both fail without the override.
     - ``make rollin-test`` in CI (4 of 4 cases)
   * - P5-4
     - At the release bars an open item fails, so a pending row could never give SIGNOFF OPEN in a release run.
     - high
     - A release with a standing miss would run without the release bars and not be signed off, with the rows in ``signoff/pending``. No item stood open, so the release run used the release bars.
     - release record "Release 1.5 sign-off"
   * - P5-5
     - The command refuses ``--record`` with ``--release``, and a clean clone compares with the committed record.
     - high
     - ``make signoff RECORD=1`` in the checkout wrote ``runs/signoff.csv``, which was committed, and the release run on a clean clone of that commit compared with it.
     - ``record`` in the release run
   * - P5-6
     - Reading the CI list alone would drop coverage, mutants and the flow checks that ``make ci`` runs.
     - medium
     - Every step of ``make ci`` stays, and only the revision steps change.
     - CI log

Mutants that no test catches
----------------------------

The sign-off mutants check plants one change at a time in the RTL and runs
the testbench against it. Ten changes from the default draw and from seeds 2
and 3 survive the testbench, and each was read against the RTL. Five change
nothing at the ports in any sequence that the interface document allows, two
change only the time at which a packet leaves, two need a backed-up
link-to-core FIFO that no run reaches, and one needs over a million events.
Survivors are named by their draw and number in the check's list.

.. list-table::
   :header-rows: 1
   :widths: 6 14 38 20

   * - ID
     - Survivor
     - Change
     - Effect at the ports
   * - MU-1
     - default 2
     - ``fault_pulse`` of lane 0 is computed on during reset instead of cleared
     - none
   * - MU-2
     - default 108
     - the packetizer's idle flag ignores issued packets
     - none
   * - MU-3
     - seed 2, 16
     - bit 0 of the pacer's ``hold_count`` is cleared when a line is aborted
     - none
   * - MU-4
     - seed 3, 6
     - bit 5 of the stored ``HWIDTH`` high byte reads 0 in the width check
     - none for 20-byte records
   * - MU-5
     - seed 3, 96
     - a second line drop in the same cycle is never counted
     - none
   * - MU-6
     - default 18, seed 3, 99
     - a read waits while writes continue, or at every segment load that meets a write
     - packets leave later
   * - MU-7
     - seed 2, 29 and 90
     - link overflows are never counted, or a block set's last slot is taken from the next block set
     - none unless the link-to-core FIFO backs up
   * - MU-8
     - seed 3, 12
     - ``ECC_CORRECTED`` saturates at 2^20 - 1
     - none below 1,048,575 corrected errors

MU-1, lane fault pulse in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In functional mode the link mux keeps the selected link clock running while
``link_rst_n`` is low, so the lane is reset on every ``link_clk`` edge of the
pulse, and the link domain's synchronizer holds the reset for two more edges
after the pin rises. The lane is therefore reset on at least two edges, even
if the selected source is stopped during the pulse. The first of them clears
``phy_lock_q``, ``phy_lock_prev`` and ``block_lock``, while the mutant loads
``fault_pulse`` from the state before the reset. At the second these inputs
are all 0, so ``fault_pulse`` becomes 0, as in the design, and it stays 0 at
every later edge of the reset. The value held between the first two edges
reaches only the deskew unit, which is itself in reset at the second edge.
Every deskew register that depends on it has the reset as its first
condition, the lane FIFO entries are written only under ``block_valid``,
which the first edge cleared, and the link-to-core FIFO takes no entry while
its reset handshake holds ``link_request`` high. After the second edge, every
register holds the same value with or without the mutant.

In test mode the synchronizer is bypassed and the clock runs on, so a pin
pulse that spans a single ``scan_clk`` edge lets the held value reach the
deskew unit once. It flushes lane FIFOs that the reset has just emptied and
raises one abort marker. The link-to-core FIFO drops that marker while its
reset handshake holds. A marker that does get through reaches the core
beside the one that the link reset already owes it, and before any new line,
because the lanes must lock and align again first, so the line in progress
is still aborted and counted once. No port changes in either mode.

MU-2, packetizer idle flag
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag feeds only the egress write side, which leaves its drain state
once the pacer, the packetizer and the read pipeline are all idle
(``drained``). The mutant drops the packetizer's issued entries from that
condition, which changes nothing if every cycle with an issued entry also has
``seg_valid``, ``read_busy`` or the packetizer's ``write_valid`` high:

- A packet is issued in the cycle in which its segment enters the read
  unit's request register, so ``read_busy`` is high from the next cycle, the
  first in which the entry is valid. It stays high while the request waits,
  while the engine reads and until the last word leaves the decoder.
- The header is captured at issue and is ready three cycles later, and it
  stays ready until it is written. The first payload word reaches the
  packetizer at least eight cycles after issue.
- In the cycle after the last word, ``write_valid`` is high for its beat.
  If the header has not yet been written, ``write_valid`` stays high in every
  later cycle until the header is written, which publishes the packet and
  clears the entry.

So ``drained`` is the same with or without the mutant, and so is every
register.

MU-3, pacer hold count on an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The changed value is the next ``hold_count`` in the branch that moves the
pacer from ``LINE_ACTIVE`` to ``LINE_FINISH`` on an abort. Nothing reads
``hold_count`` in ``LINE_FINISH``, since a commit needs ``LINE_ACTIVE`` and
a line load needs ``LINE_WAIT``. The state is left only through the branch
that sets ``hold_count`` to 3, which overrides the countdown. The changed
value is therefore never read.

MU-4, width check fallback
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hwidth_ok`` is loaded from every record chunk that starts at record slot 0
to 3, and it checks the chunk slot that holds record slot 3 (bytes 12 to 15).
Where that chunk slot is missing or its bytes are past ``COUNT``, the check
falls back on the stored bytes 14 and 15, and the mutant changes that
fallback only. The chunks of a record arrive in order within one MTP, so the
last chunk that loads ``hwidth_ok`` is the one that holds record slot 3. For
a 20-byte record, bytes 14 and 15 are valid in that chunk, and the value
that stands never comes from the fallback. No line can start between two
chunks of one record, because a line start needs an MTP of its own. The
mutant could only matter for a record cut short by ``COUNT`` or by a stream
of fewer than five slots, which the interface does not allow.

MU-5, second drop in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``LINES_DROPPED`` counts a line that finds no free slot, signalled when its
first word reaches the line buffer, and a line under an invalid ``HWIDTH``,
signalled at its start. ``drop_owed`` carries the second of the two when
both come in one cycle. A line is dropped in one way only, so the two
signals come from different lines. The bytes of a line within an MTP are
always the first valid bytes of that MTP, so a line's first word is
complete within the first four stream slots of some MTP, and any other line
starts at the first stream slot of a different MTP. The two events are
therefore at least three block sets apart (about 22 core cycles in R1, more
in R2), while their paths to the count differ by a cycle or two, and
``drop_owed`` is never set.

MU-6, read waits
~~~~~~~~~~~~~~~~

The interface document gives the outcome of a line buffer write and read of
one bank in one cycle: the write goes first and the read waits one cycle.
Both mutants make the read wait longer, one by keeping it waiting while
writes continue in consecutive cycles, the other by a cycle at each segment
load that meets any write. Neither changes data, order or counts, and a
packet leaves a little later. The interface bounds no delay from
``phy_data`` to ``m_axis_tdata``, so this cannot be checked at the ports
from the interface alone. In the testbench, packets left up to 12.4 ns later
in the ``workload`` run and up to 15.5 ns later in the ``r2`` run (default
18, measured against the design in a copy of the RTL).

Default 18 also misses a true conflict when the engine waits at bank 15 and
the next write goes to bank 15, which would return a wrong word. That takes
16 writes in consecutive cycles while the read waits. The unpacker writes at
most one block set's bytes and the few bytes left in its ring in one burst,
so a burst of 16 words needs block sets waiting in the link-to-core FIFO
(MU-7). The longest burst in any run was 5 words.

MU-7, link-to-core FIFO backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both mutants act only when a second block set waits in the link-to-core
FIFO while the unpacker holds one. Seed 2, 29 loses the count of a set that
finds the FIFO full. Seed 2, 90 reloads the last slot of a block set's final
group from the head of the FIFO in every cycle. With the FIFO empty the
head reads position 0, which can only widen that group past the stream's
last slot, into bytes beyond ``COUNT``, so only a waiting block set can
narrow it and lose bytes.

Block sets leave the deskew unit once per lane block, every 4.125 link
cycles on average and never closer than 4 (6.4 ns in R1, 12.8 ns in R2).
The unpacker takes a set in one cycle per group of four slots, at most four,
with a cycle more at a line start and while its ring is full. In no run did
the FIFO present a second block set while the unpacker held one. The rates
leave little margin in R1 when a line start meets a full ring, so the two
mutants are listed as not reached rather than as equivalent.

MU-8, long count
~~~~~~~~~~~~~~~~

The mutant makes the top part of ``ECC_CORRECTED`` read as full, so the count
saturates when its low 20 bits are all ones. A run would need 1,048,575
corrected errors to see it, one injection per line.
