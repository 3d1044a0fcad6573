Release 1.4 sign-off
====================

Release 1.4 is run 24: release 1.3's routed layout with the ``REVISION``
register added in metal and vias alone ("Metal-only ECO: REVISION
register"). Its figures were recorded first, then checked at the release
bars by a whole run of ``make signoff`` on a clean clone.

Record run
----------

``signoff run signoff/dprx_revision.toml --record -j 8`` on the changed
layout that ``make revision-gds`` built in the project's checkout at commit
``71a263f`` (base final DEF SHA-256 ``a6294da5d08a``, changed final DEF
``f143683fb20c``) gave SIGNOFF PASS with 30 checks passed, ``frozen`` 18 of
18 and ``faults`` 12 of 12, and added the rows of ``dprx_revision`` to
``runs/signoff.csv`` (committed in ``5d98243``). The own steps were run on
the same layout by ``make revision-own-STEP`` and all passed.

Release run
-----------

``make signoff`` on a clean clone of commit ``c671b9d``, placed beside the
project's checkout, with an empty build folder, passed every step in 91
minutes on 8 cores, at the release bars:

.. code-block:: text

   step                   result    seconds  last line
   release-1.1            PASS          619  release-1.1: PASS the final DEF equals the recorded one, SHA
   gds                    PASS          562  6_final.gds: wrote build/dprx/6_final.gds
   revision-base          PASS            0  revision-base: PASS build/dprx/6_final.def equals release 1.
   revision-unit          PASS            3  7 passed, 0 failed
   revision-cross         PASS            5  6 passed, 0 failed
   revision-synth         PASS            5  1_synth: done in 5 s
   revision-eco           PASS          315  7_revision.gds: wrote build/dprx_revision/7_revision.gds
   views                  PASS           87  170 passed, 0 failed
   lef-pins               PASS           14  PASS lef_pins: 871 pins byte-equal to build/dprx/views/dprx.
   signoff-run            PASS         1827  SIGNOFF PASS dprx_revision: 31 passed; not applicable: anten
   scan-shift             PASS            2  1 passed, 0 failed
   scan-shift-netlist     PASS          314  2 passed, 0 failed
   check-layout           PASS           25  check-layout: all checks passed
   check-scan             PASS           17  check_scan: all checks passed
   reset-check            PASS            1  1 passed, 0 failed
   reset-check-netlist    PASS            6  1 passed, 0 failed
   switch-test            PASS            1  1 passed, 0 failed
   switch-test-netlist    PASS          362  1 passed, 0 failed
   powerup-test           PASS           29  27 passed, 0 failed
   powerup-test-netlist   PASS          650  10 passed, 0 failed
   powerup-test-netlist-ff PASS          555  10 passed, 0 failed
   target-hold-buffers    PASS           35  job_targets: 1 passed, 0 failed
   target-cell-power      PASS           11  job_targets: 1 passed, 0 failed
   check-spares-eco       PASS            5  check_spares: 20 rules passed, 0 failed
   target-frozen          PASS            1  frozen_figures: 2 passed, 0 failed
   revision-read-netlist  PASS            6  2 passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 26 passed, 0 failed

``release-1.1`` rebuilt release 1.0 and then release 1.1 from their
commits to the final DEFs of their records (SHA-256 ``9bb7a6b0ae67`` and
``b2c54e59bfda``). ``gds`` built release 1.3's layout again to its recorded
final DEF (``a6294da5d08a``), and the ECO stage wrote the same changed DEF
as in the record run (``f143683fb20cca82bf14025280965bcd88d3c81878ca56d015edfa4b9b0f31de``).
The targets:

.. code-block:: text

   PASS hold_buffers: 2616 (limit 2835), 1301 needed by no mode
   PASS cell_power_mw: 18.762 (limit 19.0), power 156.030 less macros 137.268
   check_spares: 20 rules passed, 0 failed
   PASS cells: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
   PASS nets_rerouted: 23, as many as the change routes
   PASS lef_pins: 871 pins byte-equal to build/dprx/views/dprx.lef

The register read passed at SS and FF with no timing check violation
outside the synchronizers' first stages. The summary lines of the sign-off
report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 50 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 104 s
   PASS  crossings    16 of 16 items passed, 240 s
   PASS  design       14 of 14 items passed, 246 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  grid         7 of 7 items passed, 327 s
   PASS  placement    4 of 4 items passed, 341 s
   PASS  frozen       18 of 18 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 662 s
   PASS  parasitics   3 of 3 items passed, 755 s
   PASS  electrical   19 of 19 items passed, 756 s
   PASS  slack        60 of 60 items passed, 760 s
   PASS  corners      14 of 14 items passed, 760 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  power        7 of 7 items passed, 888 s
   PASS  macros       11 of 11 items passed, 1116 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  gatesim      24 of 24 items passed, 1439 s
   PASS  clocks       21 of 21 items passed, 1544 s
   PASS  exceptions   3 of 3 items passed, 1544 s
   PASS  constrained  26 of 26 items passed, 1546 s
   PASS  sdc          34 of 34 items passed, 1546 s
   PASS  routing      5 of 5 items passed, 1564 s
   PASS  mutants      2 of 2 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1717 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 104 s
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS dprx_revision: 31 passed; not applicable: antenna, rebuilt, levels

``equiv`` proved the changed netlist equal to the patched RTL's synthesis,
and ``rtl`` to the patched RTL (49 of 57,277 points rest on random
cycles, as in release 1.3). ``record`` found every figure equal to the
record run's. No item stands in ``tb/pending``, and no row needs a 'tool:'
reason.

The first release run, on commit ``29a8988``, passed 25 of its 26 steps
but ended SIGNOFF FAIL on ``faults`` (10 of 12). In the sign-off's copies
of the project, two faults (``routing_layer_m8`` and ``spare_scan_enable``)
called a check whose target depends on ``7_revision.def``, and make, seeing
the copied stamp newer than the database, started the ECO stage again,
which stopped on a base file that the copy lacks. Commit ``c671b9d`` gives
those commands ``-o`` on the damaged DEF; ``signoff run --only faults``
then passed 12 of 12 in the checkout with the stamp made newer on purpose,
and the second release run above passed.

Worst paths
-----------

The worst three setup paths of each mode at SS and the worst three hold
paths at FF, one path to an end, from the timing reports of the release
run's sign-off (``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``
of ``build/signoff/dprx_revision``). They are the paths of release 1.3: no
path through the change comes within 290 ps of them at SS or 70 ps at FF.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 8 36 36 10 10

   * - Mode
     - Start
     - End
     - Slack (ps)
     - Cells
   * - ``r1``
     - ``u_unpack.u_slots.entry_group[0]``
     - ``u_unpack.u_slots.chunk_data[49]/D``
     - +46.8
     - 32
   * - ``r1``
     - ``u_output.u_packetizer.u_header.held_ip_length[3]``
     - ``u_output.u_packetizer.u_header.low_sum[9]/D``
     - +47.4
     - 29
   * - ``r1``
     - ``u_output.u_packetizer.u_header.low_sum[9]``
     - ``u_output.u_packetizer.u_header.checksum[2]/D``
     - +49.4
     - 43
   * - ``r2``
     - ``u_clocking.u_core_rst.u_stage2``
     - ``u_clocking.u_core_mux.a_sync/D``
     - +430.6
     - 11
   * - ``r2``
     - ``u_clocking.u_core_rst.u_stage2``
     - ``u_clocking.u_core_mux.a_on/D``
     - +438.5
     - 12
   * - ``r2``
     - ``u_clocking.u_core_mux.u_rst_a.u_stage2``
     - ``u_clocking.u_core_mux.b_sync/D``
     - +465.2
     - 8
   * - ``shift``
     - ``u_clocking.u_link_mux.b_on``
     - ``u_clocking.scan_lockup_link/D``
     - +4,543.0
     - 12
   * - ``shift``
     - ``u_clocking.u_core_mux.b_on``
     - ``u_clocking.scan_lockup_core/D``
     - +4,579.1
     - 12
   * - ``shift``
     - ``u_clocking.scan_lockup_link``
     - ``u_link.u_deskew.queue[3].u_fifo.entry[4].storage[38]/SI``
     - +4,708.2
     - 20

The cells column counts the cells that the report lists on the path, clock
tree included. The limits are those of release 1.3's record: the unpacker's
slot select and the IP header checksum in ``r1``, the ``set_max_delay`` on
the core reset into the rate mux in ``r2``, and the lockup latches in
``shift``.

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 8 36 36 10 10

   * - Mode
     - Start
     - End
     - Slack (ps)
     - Cells
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_deskew.queue[2].u_fifo.entry[9].storage[10]``
     - ``u_link.u_fifo.entry[0].storage[309]/SI``
     - +5.0
     - 23
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_fifo.entry[3].storage[216]``
     - ``u_link.u_fifo.entry[0].storage[216]/SI``
     - +5.2
     - 24
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_fifo.entry[3].storage[303]``
     - ``u_link.u_fifo.entry[0].storage[303]/SI``
     - +5.3
     - 24

In ``r2`` the same three ends are the worst; the rate mux's own reset
synchronizer comes next at +20.4 ps. Each is a scan hop from ``QN``
straight to ``SI`` in the link domain, as in release 1.3.
