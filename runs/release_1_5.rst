Release 1.5 sign-off
====================

Release 1.5 is run 25: the RTL with ``REVISION`` in it, laid out again by
release 1.3's flow on release 1.4's outline, pins and pin order
("Base-layer respin: release 1.5"). Its figures were recorded first in the
project's checkout, then checked at the release bars by a whole run of
``make signoff`` on a clean clone.

Record run
----------

``make signoff RECORD=1`` in the project's checkout at commit ``b1998a2``,
on the layout of run 25 (final DEF SHA-256 ``47b5095c290b``), passed 21 of
its 22 steps. Its sign-off run gave SIGNOFF FAIL on ``faults`` alone (11 of
13) and wrote the 16 figures of ``dprx`` to ``runs/signoff.csv``: the
fault on the scan shift looked for the bench's old failure message, and
the fault on the ``REVISION`` constant for a line that ``make bench`` does
not print. Commit ``795772e`` gave both faults their message, committed the
figures and removed the rows of release 1.4's configuration, and
``signoff run signoff/dprx.toml --only faults`` then passed 13 of 13. All
own steps passed, the register read on the final netlist among them.

Release run
-----------

``make signoff`` on a clean clone of commit ``795772e``, placed beside the
project's checkout, with an empty build folder and an empty environment
but for the tool paths, passed every step in 85 minutes on 8 cores,
at the release bars:

.. code-block:: text

   step                   result    seconds  last line
   release-1.1            PASS          521  release-1.1: PASS the final DEF equals the recorded one, SHA
   release-1.4            PASS          661  release-1.4: PASS the final DEF equals the recorded one, SHA
   gds                    PASS          484  6_final.gds: wrote build/dprx/6_final.gds
   views                  PASS           67  169 passed, 0 failed
   lef-pins               PASS            0  PASS lef_pins: 871 pins byte-equal to build/release-1.4/buil
   signoff-run            PASS         1577  SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebui
   scan-shift             PASS            3  1 passed, 0 failed
   scan-shift-netlist     PASS          266  2 passed, 0 failed
   check-layout           PASS           22  check-layout: all checks passed
   check-scan             PASS           19  check_scan: all checks passed
   reset-check            PASS            0  1 passed, 0 failed
   reset-check-netlist    PASS            6  1 passed, 0 failed
   switch-test            PASS            1  1 passed, 0 failed
   switch-test-netlist    PASS          372  1 passed, 0 failed
   powerup-test           PASS           25  27 passed, 0 failed
   powerup-test-netlist   PASS          529  10 passed, 0 failed
   powerup-test-netlist-ff PASS          491  10 passed, 0 failed
   target-hold-buffers    PASS           30  job_targets: 1 passed, 0 failed
   target-cell-power      PASS            9  job_targets: 1 passed, 0 failed
   check-spares           PASS            5  check_spares: 15 rules passed, 0 failed
   target-spare-reach     PASS            2  check_spares: 4 rules passed, 0 failed
   revision-read-netlist  PASS            7  2 passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 22 passed, 0 failed

``release-1.1`` rebuilt release 1.0 and then release 1.1 from their
commits to the final DEFs of their records (SHA-256 ``9bb7a6b0ae67`` and
``b2c54e59bfda``). ``release-1.4`` built release 1.3's layout from commit
``c671b9d`` with release 1.1's rebuilt pins to its recorded final DEF
(``a6294da5d08a``), then release 1.4's metal-only change to its recorded
final DEF (``f143683fb20c``), and wrote that layout's abstract. ``gds``
built the new layout to the same final DEF as the record run
(``47b5095c290bd4ab5c1ef0937365e65f641b80c3d335967b9c1316859b06f57f``),
and its abstract's 871 pins are byte-equal to release 1.4's. The targets:

.. code-block:: text

   PASS hold_buffers: 2451 (limit 2835), 1344 needed by no mode
   PASS cell_power_mw: 18.611 (limit 19.0), power 155.888 less macros 137.277
   check_spares: 15 rules passed, 0 failed
   PASS reach: largest 38.0 um at load_slew8980 (group g35), 99th percentile 35.0 um, median 18.4 um, limit 40.0 um
   PASS share: 893 spares among 57986 placed cells (1.54 %), complete groups 47
   PASS lef_pins: 871 pins byte-equal to build/release-1.4/build/dprx_revision/views/dprx.lef
   scan_shift: watched u_regs.select_revision$_DFF_P_ on chain 10 at position 958 of 1016: loaded 2664 bits (both values), unloaded 2607 bits, 0 mismatches

The scan shift with the layout's delays showed the ``REVISION`` flip-flop
loaded and unloaded in the same way at SS and at FF, with no timing check
violated. The register read on ``6_final.v`` passed at SS and FF:
``REVISION`` read ``0x00000105`` before and after a write of
``0xFFFFFFFF``, ``ID`` read ``0x44505258`` and ``RTP_SSRC`` kept its
value, with no timing check violation outside the first stages of the
crossing synchronizers.

The summary lines of the sign-off report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 38 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 81 s
   PASS  design       14 of 14 items passed, 129 s
   PASS  coverage     3 of 3 items passed, 178 s
   PASS  crossings    16 of 16 items passed, 186 s
   PASS  placement    4 of 4 items passed, 213 s
   PASS  frozen       3 of 3 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  grid         7 of 7 items passed, 489 s
   PASS  electrical   19 of 19 items passed, 704 s
   PASS  parasitics   3 of 3 items passed, 706 s
   PASS  slack        60 of 60 items passed, 709 s
   PASS  corners      14 of 14 items passed, 710 s
   PASS  rtl          7 of 7 items passed, 754 s
   PASS  power        7 of 7 items passed, 896 s
   PASS  macros       11 of 11 items passed, 1018 s
   PASS  clocks       21 of 21 items passed, 1184 s
   PASS  exceptions   3 of 3 items passed, 1184 s
   PASS  sdc          34 of 34 items passed, 1185 s
   PASS  constrained  26 of 26 items passed, 1185 s
   PASS  ir           2 of 2 items passed, 1190 s
   PASS  gatesim      24 of 24 items passed, 1238 s
   PASS  routing      5 of 5 items passed, 1402 s
   PASS  mutants      2 of 2 items passed, 1424 s
   PASS  drc          3 of 3 items passed, 1492 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 80 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` held pins, pin order and outline to release 1.4's rebuilt final
DEF. ``equiv`` and ``rtl`` proved the final netlist equal to the
synthesized netlist and the RTL with ``REVISION`` in it. ``record`` found
each of the 16 figures equal to its recorded value (power 155.89 mW, setup
slack 0.028759 ns, hold slack 0.004728 ns among them). ``faults`` turned
each of the 13 own checks from pass to fail, the new ``REVISION`` constant
fault among them. No item stands in ``signoff/pending`` or ``tb/pending``,
and no row needs a 'tool:' reason.

Worst paths
-----------

The worst three setup paths of each mode at SS and the worst three hold
paths at FF, one path to an end, from the timing reports of the release
run's sign-off (``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``
of ``build/signoff/dprx``). The cells column counts the cells that the
report lists from the clock port to the end, the launching clock tree
included. The record run's reports give the same paths.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 8 36 36 10 10

   * - Mode
     - Start
     - End
     - Slack (ps)
     - Cells
   * - ``r1``
     - ``u_unpack.u_slots.entry_first_slot[0]``
     - ``u_unpack.u_slots.chunk_data[18]/D``
     - +28.8
     - 22
   * - ``r1``
     - ``u_output.u_packetizer.payload_pointer[0]``
     - ``u_output.u_packetizer.write_data[181]/D``
     - +36.2
     - 24
   * - ``r1``
     - ``u_linebuf.u_group0.read_select[0]``
     - ``u_linebuf.u_group0.read_code[103]/D``
     - +36.5
     - 20
   * - ``r2``
     - ``u_clocking.u_core_mux.u_rst_a.u_stage2``
     - ``u_clocking.u_core_mux.a_on/D``
     - +191.9
     - 13
   * - ``r2``
     - ``u_clocking.u_core_mux.u_rst_a.u_stage2``
     - ``u_clocking.u_core_mux.b_sync/D``
     - +267.5
     - 8
   * - ``r2``
     - ``u_clocking.u_core_rst.u_stage2``
     - ``u_clocking.u_core_mux.a_sync/D``
     - +359.7
     - 9
   * - ``shift``
     - ``u_clocking.u_core_mux.b_on``
     - ``u_clocking.scan_lockup_core/D``
     - +4,578.9
     - 7
   * - ``shift``
     - ``u_clocking.u_link_mux.b_on``
     - ``u_clocking.scan_lockup_link/D``
     - +4,585.6
     - 7
   * - ``shift``
     - ``u_clocking.scan_lockup_link``
     - ``phy_data_q[97]/SI``
     - +4,689.8
     - 8

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 8 36 36 10 10

   * - Mode
     - Start
     - End
     - Slack (ps)
     - Cells
   * - ``r1``
     - ``u_output.u_packetizer.write_data[130]``
     - ``u_output.u_egress.g_slice[2].u_regfile.u_ram/wdata_in[2]``
     - +4.7
     - 14
   * - ``r1``
     - ``u_link.u_deskew.queue[0].u_fifo.entry[2].storage[0]``
     - ``u_link.u_fifo.entry[0].storage[55]/SI``
     - +5.3
     - 14
   * - ``r1``
     - ``u_link.u_deskew.queue[2].u_fifo.entry[10].storage[43]``
     - ``u_link.u_fifo.entry[3].storage[315]/SI``
     - +5.4
     - 13
   * - ``r2``
     - ``u_output.u_packetizer.write_data[130]``
     - ``u_output.u_egress.g_slice[2].u_regfile.u_ram/wdata_in[2]``
     - +4.7
     - 14
   * - ``r2``
     - ``u_link.u_deskew.queue[0].u_fifo.entry[2].storage[0]``
     - ``u_link.u_fifo.entry[0].storage[55]/SI``
     - +5.3
     - 14
   * - ``r2``
     - ``u_link.u_deskew.queue[2].u_fifo.entry[10].storage[43]``
     - ``u_link.u_fifo.entry[3].storage[315]/SI``
     - +5.4
     - 13
   * - ``shift``
     - ``u_output.u_packetizer.write_data[130]``
     - ``u_output.u_egress.g_slice[2].u_regfile.u_ram/wdata_in[2]``
     - +4.7
     - 15
   * - ``shift``
     - ``u_link.u_deskew.queue[0].u_fifo.entry[2].storage[0]``
     - ``u_link.u_fifo.entry[0].storage[55]/SI``
     - +5.3
     - 15
   * - ``shift``
     - ``u_link.u_deskew.queue[2].u_fifo.entry[10].storage[43]``
     - ``u_link.u_fifo.entry[3].storage[315]/SI``
     - +5.4
     - 14

In ``r1`` the unpacker's slot select leads, as in releases 1.3 and 1.4,
then the packetizer's write data and the line buffer's read code, and no
path through the ``REVISION`` decode comes near them. In ``r2`` the core clock
mux's control paths lead, and in ``shift`` the lockup latches. Hold at FF
is the sign-off margin left by the routed hold repair at a register file's
write data pin and at scan inputs of the link FIFO.
