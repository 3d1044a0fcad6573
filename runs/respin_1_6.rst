Base-layer respin: release 1.6
==============================

Release 1.6 is run 26: release 1.5's RTL with four faults mended at resets
and line starts and ``REVISION`` raised to ``0x00000106``, laid out again
by the flow, settings, floorplan and stages of release 1.5, at 8 threads,
on release 1.5's outline, pins and pin order. The figures below come from
the flow in the project's checkout at commit ``b3f331f`` (RTL, constraints
and flow as in the released commit), from ``make signoff RECORD=1`` on that layout at
commit ``f1217ec`` (sign-off into ``build/signoff/dprx``), and from release
1.5 rebuilt by ``make release-1.5`` beside it, which gave its recorded
final DEF (SHA-256 ``47b5095c290b``). The record run was stopped after its
sign-off step and its first own steps, once the sign-off figures were
written, so that the netlist pulse checks could join the checkout. The
release run on a clean clone ran every step (release record "Release 1.6
sign-off").

The four faults
---------------

**Egress FIFO at a held core reset.** The write side held
``write_request`` at 0 for the whole core reset and raised it only after
the reset had ended and the core had drained, and the MAC side starts a
packet whenever the core's packet count is ahead and no request is seen.
A core reset held while complete packets waited with ``m_axis_tready``
high let every waiting packet out under its old header. The request now
rises at the first core edge in reset (``rtl/dprx_egress_write.v``), so
the MAC side stops starting packets within its synchronizer delay. The
egress MAC side already raised its own request in reset, and so did both
sides of the link-to-core FIFO.

**Lines cut before their first word.** The unpacker told the line buffer
of a line start only with the line's first whole word, and the line buffer
accepted, dropped and counted a line only there. A line cut after 1 to 14
stream bytes was counted nowhere, and ``CTRL.ENABLE`` and the free slot
were judged at the first word. ``pw_start`` is now a pulse of its own at
the line start, a few cycles ahead of the first word
(``rtl/dprx_unpack_repack.v``), and the line buffer takes the slot,
``LINES_RECEIVED`` or ``LINES_DROPPED`` and the error injection binding
there (``rtl/dprx_linebuf.v``). The time stamp is still taken in the cycle
of the first word's write, through a clock gate of its own in each slot
(``rtl/dprx_linebuf_slots.v``). An aborted line with no word reaches the
pacer as an aborted head line with nothing to issue, which the pacer
already finishes at once.

**Link-to-core FIFO pointers at a reset.** Both sides cleared their
pointers with the same synchronous reset term that raised their request.
The synchronized reset asserts asynchronously and can reach the two flops
on different edges, so a pointer could clear one edge before its flag, and
the other side then took a stale entry as data (link reset) or saw a false
full FIFO (core reset). Each side now clears its pointer only through its
registered request and acknowledge (``rtl/dprx_link_fifo.v``).

**Event counts at a link reset.** ``dprx_event_sync`` cleared its toggle
with the source reset and sent the raw reset across beside it, so the order
in which the asserted reset reached the toggle and the destination
synchronizer decided whether a false ``DESKEW_ERRORS`` or
``LINK_OVERFLOWS`` count was made. A registered flag now crosses in place
of the reset. It falls at the first source edge in reset, two edges before
the toggle clears, and rises one edge after the last clear
(``rtl/dprx_event_sync.v``). Both bits leave source flip-flops and are
bounded as a crossing by the shorter period of the two clocks:

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - source and destination period (ns)
     - 1.6 and 0.8889
     - 3.2 and 1.3333
   * - crossing bound (ns)
     - 0.889
     - 1.333
   * - lead of the flag's fall over the toggle's clear, less the bound (ns)
     - 2.311
     - 5.067
   * - lead of the last clear over the flag's rise, less the bound (ns)
     - 0.711
     - 1.867

The first lead exceeds one destination period, so the destination captures
the flag no later than the toggle. The second is positive, so the toggle is
never captured after the flag. The flag adds three flip-flops to each of
the two crossings.

The sign-off's waiver of the synchronized link reset (``reset`` scheme from
``u_clocking.u_link_rst.u_stage2``, no ``to``) took exactly these two
crossings on release 1.5, in both modes, as its crossing table shows::

   r1  u_clocking.u_link_rst.u_stage2  lclk_lc  u_regs.u_deskew_error.u_sync.stage1[1]  sys_hi  reset/u_clocking.u_link_rst.u_stage2
   r1  u_clocking.u_link_rst.u_stage2  lclk_lc  u_regs.u_overflow.u_sync.stage1[1]      sys_hi  reset/u_clocking.u_link_rst.u_stage2

Its reason, the link-to-core FIFO's handshake, covered neither. On run 26
the reset crosses nowhere, the flags fall under the synchronizer entry,
and the waiver is gone. The waiver of the clock mux interlock now gives the
reason that holds for a select that changes during a switch.

Tests
-----

Each test below failed on release 1.5's RTL and passes on release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Test
     - What it does
     - Release 1.5's RTL
   * - output unit test, held core reset
     - three complete 21-beat packets wait, ``tready`` rises as the core reset falls, and the reset is held 340, 510 and 680 core cycles (30 for comparison); at most two waiting packets may be sent
     - 3 waiting packets sent at each held reset; now 1
   * - bench run ``reset_hold``
     - the same at the ports, with resets of 300, 450, 600 and a random 300 to 600 ns and 30 ns, then a line with packet numbers from 0
     - 3 packets finished after each held reset; now 1
   * - input-side unit test
     - the line start as an event of its own, lines cut by LS after 1 to 14 bytes, lines stalled after 3, 9 and 14 bytes then aborted, a short line with both slots taken
     - fails at the first line start (a start with a word); the earlier abort phase had counted 2 aborted lines where there were 3
   * - bench run ``short_line``
     - 19 cases of lines cut after 1 to 252 bytes by LS or by a ``phy_lock[0]`` fall, each counted against the three counts
     - 15 of 19 cases counted wrongly (received +1, aborted +0)
   * - link-to-core FIFO unit test (new)
     - every pointer sent across moves by one step under its enable, or to zero behind a flag set at the edge before, over 32 link and 32 core resets at random phases with traffic
     - 32 breaks at 32 link resets and 32 at 32 core resets; now 0
   * - event crossing unit test (new)
     - pulse counts across source resets at random phases with the toggle at 0 and 1, and the flag's order against the toggle at the synchronizer input, at R1 and R2 periods
     - R1: 333 destination pulses for 336 and 17 order misses; R2: 308 for 309 and 25 misses; now equal counts and 0 misses

``reset_hold`` and ``short_line`` run in ``make bench``, CI and ``make
signoff``. ``design.json`` keeps its twelve runs, the most that the
sign-off's design check allows (``bench/runs: 14 runs (at most 12)`` when
the two were added there).

On the RTL, the unit tests passed 9 of 9, the bench 14 of 14, the model
tests 26 of 26, the reset check, the switch test and 27 of 27 power-up
runs. The sign-off's coverage reached 98.89% of lines and 98.05% of
branches, and mutants 28 of 30 and 19 of 20, with the survivors of release
1.5 (design review MU-1, MU-2 and MU-6).

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 25)
     - Release 1.6 (run 26)
   * - synthesis cells, registers
     - 47,216, 17,762
     - 46,530, 17,767
   * - synthesis cells as the sign-off counts them
     - 47,192
     - 46,506
   * - placed cells (taps and fill aside)
     - 57,986
     - 58,016
   * - scan flip-flops on the chains
     - 17,748
     - 17,753
   * - standard-cell area (um2)
     - 10,683.7
     - 10,671.5
   * - SLVT share of cells
     - 3.7%
     - 3.5%
   * - wire length (um)
     - 770,704
     - 778,760
   * - spares, groups, share of placed cells
     - 893, 47, 1.54%, none used
     - 893, 47, 1.54%, none used

The event flags add six flip-flops and ``first_word`` of the unpacker goes,
so the chains hold five more. The 16 chains keep release 1.5's lengths
within one flip-flop. The ``REVISION`` flip-flop is on chain 10 at
position 739 of 1,016.

Timing, power and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup ``r1``, ``r2``, ``shift`` at SS (ps)
     - +28.8, +191.9, +4,578.9
     - +40.3, +400.7, +4,571.5
   * - hold at FF, TT, SS (ps)
     - +4.7, +14.5, +24.4
     - +2.3, +15.3, +27.1
   * - hold buffers (census)
     - 2,451
     - 2,932
   * - power on the workload at SS (mW)
     - 155.89
     - 155.73
   * - standard-cell power (mW)
     - 18.611
     - 18.463
   * - static IR drop
     - 2.22% (14.0 mV)
     - 2.21% (13.9 mV)
   * - skew at SS, core, link, MAC, macros counted (ps)
     - 37.1, 36.2, 28.1
     - 31.5, 32.2, 30.6
   * - insertion at SS, core, link, MAC, macros counted (ps)
     - 326.1, 334.6, 208.3
     - 310.5, 333.0, 209.4
   * - largest spare reach to a whole group (um)
     - 38.0
     - 37.8

Setup in ``r1`` gained 11.5 ps: the unpacker's slot select, release 1.5's
worst path, is no longer among the worst, and the worst path is now the
packetizer's header checksum. ``r2`` rose to +400.7 ps on the core mux's
control path. Hold at FF fell to +2.3 ps, at the egress register
file's write data pin, under the 8 ps hold uncertainty that the sign-off
adds.

Hold buffers rose by 481 to 2,932, over the target of at most 2,835 that
release 1.2 set. 1,813 are needed by no mode without margin, and 1,781 of
those feed scan inputs of the link-to-core FIFO and deskew entries, which
are clocked through their own gates: the chains, stitched again by
location, join more flip-flops of different gates than in release 1.5
(1,129 such buffers there). The routed repair holds every end at the flow's
9 ps margin, which covers sign-off reading hold up to 7.8 ps lower than
the router's timer at scan inputs (flow settings, "Routed ECO"), and the
trim stage could take out 82 of 3,014. On run 26 the sign-off read its
lowest scan-input hold at FF as +5.9 ps, 3.1 ps under the flow's margin.
No flow setting was changed: a lower margin for scan inputs alone would
rest on one layout's reading. The target stands missed under
``own:hold_buffers`` in ``signoff/pending``.

.. code-block:: text

   Hold buffers of 6_final.def: 2932
   By the modes whose paths would miss hold without them (none: margin only)
                   scan_input scan_output  functional   total
   r1+r2+shift            478           0         185     663
   none                  1781           0          32    1813
   all                   2296           3         633    2932
   By the stage that added them
   placement              207           3         482     692
   global_route           788           0          23     811
   routed_eco            1301           0         128    1429

The netlist pulse check on run 26 gave the same picture as on release 1.5:
the low pulses of both mux outputs are under half the faster period at SS
and FF, and no pulse near a switch is shorter than the steady ones (run
record "Rate switch test on the final netlist").

Worst paths
-----------

From the record run's sign-off, one path to an end.

.. code-block:: text

   setup r1 SS  +40.3  u_output.u_packetizer.u_header.held_src_ip[27] -> u_output.u_packetizer.u_header.high_sum[9]/D
   setup r1 SS  +41.5  u_link.u_fifo.read_select[2] -> u_unpack.u_slots.remaining[6]/D
   setup r1 SS  +43.3  u_output.u_packetizer.u_header.high_sum[0] -> u_output.u_packetizer.u_header.checksum[2]/D
   setup r2 SS +400.7  u_clocking.u_core_mux.u_rst_a.u_stage2 -> u_clocking.u_core_mux.b_sync/D
   hold  r1 FF   +2.3  u_output.u_packetizer.write_data[36] -> u_output.u_egress.g_slice[0].u_regfile.u_ram/wdata_in[36]
   hold  r1 FF   +5.6  u_linebuf.u_group2.write_code_q[30] -> u_linebuf.u_group2.g_bank[1].u_bank.u_ram/wd_in[30]
   hold  r1 FF   +5.8  u_linebuf.u_group2.write_code_q[18] -> u_linebuf.u_group2.g_bank[1].u_bank.u_ram/wd_in[18]

What failed on the way
----------------------

- The sign-off's design check failed with the two new bench runs in
  ``design.json`` (14 runs, at most 12). They moved to ``make bench``, CI
  and ``make signoff``.
- The first crossing run on run 26 failed on the link reset waiver, which
  matched no crossing once the event crossing was mended. The waiver was
  removed, and the crossing check passed 15 of 15.
- ``make target-hold-buffers`` fails on run 26 (2,932 against 2,835), as
  above.

Not run: test pattern generation for the new layout, and a capture cycle
of the routed netlist.
