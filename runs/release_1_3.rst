Release 1.3 sign-off
====================

Release 1.3 is run 23: the flow of release 1.2 on the same RTL with the
spare stage added, release 1.1's pins read by the floorplan, and release
1.2's final layout as the ``frozen`` start ("Spare cells"). Its figures
were recorded first, then checked at the release bars by a whole run of
``make signoff`` on a clean clone.

Record run
----------

``signoff run signoff/dprx.toml --record -j 8`` on the layout that ``make
gds`` built in the project's checkout at commit ``2eaba9f`` (8 threads,
final DEF SHA-256
``a6294da5d08ac36a63778d2105cad29418b662107608e9d84655756d5bcaa765``)
gave SIGNOFF PASS with 30 checks passed, ``faults`` 12 of 12 and
``frozen`` 3 of 3, and wrote ``runs/signoff.csv`` (committed in
``0dfc1d8``). The own steps were not part of this run.

Release run
-----------

``make signoff`` on a clean clone of commit ``0dfc1d8``, placed beside the
project's checkout, with an empty build folder, passed every step in 86
minutes on 8 cores, at the release bars:

.. code-block:: text

   step           result    seconds  last line
   release-1.1    PASS          587  release-1.1: PASS the final DEF equals the recorded one, SHA
   release-1.2    PASS          520  release-1.2: PASS the final DEF equals the recorded one, SHA
   gds            PASS          496  6_final.gds: wrote build/dprx/6_final.gds
   views          PASS           73  169 passed, 0 failed
   signoff-run    PASS         1610  SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebui
   scan-shift     PASS            2  1 passed, 0 failed
   scan-shift-netlist PASS          279  2 passed, 0 failed
   check-layout   PASS           22  check-layout: all checks passed
   reset-check    PASS            1  1 passed, 0 failed
   reset-check-netlist PASS            3  1 passed, 0 failed
   switch-test    PASS            2  1 passed, 0 failed
   switch-test-netlist PASS          318  1 passed, 0 failed
   powerup-test   PASS           25  27 passed, 0 failed
   powerup-test-netlist PASS          627  10 passed, 0 failed
   powerup-test-netlist-ff PASS          526  10 passed, 0 failed
   target-hold-buffers PASS           29  job_targets: 1 passed, 0 failed
   target-cell-power PASS           10  job_targets: 1 passed, 0 failed
   check-spares   PASS            4  check_spares: 15 rules passed, 0 failed
   target-spare-reach PASS            3  check_spares: 4 rules passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 19 passed, 0 failed

``release-1.1`` rebuilt release 1.0 and then release 1.1 from their
commits, each to the final DEF of its record (SHA-256 ``9bb7a6b0ae67`` and
``b2c54e59bfda``), and ``release-1.2`` rebuilt release 1.2 from commit
``56023b9`` with release 1.1's final DEF as its pin source, to its
recorded final DEF (``ea8ac568d10f``). The final DEF of release 1.3 had
SHA-256 ``a6294da5d08a``, the same as in the record run. The targets:

.. code-block:: text

   PASS hold_buffers: 2616 (limit 2835), 1301 needed by no mode
   PASS cell_power_mw: 18.760 (limit 19.0), power 156.028 less macros 137.268
   check_spares: 15 rules passed, 0 failed
   PASS reach: largest 38.6 um at rebuffer2541 (group g11), 99th percentile 35.2 um, median 18.3 um, limit 40.0 um
   PASS share: 893 spares among 58763 placed cells (1.52 %), complete groups 47

The summary lines of the sign-off report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 62 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 99 s
   PASS  design       14 of 14 items passed, 162 s
   PASS  coverage     3 of 3 items passed, 191 s
   PASS  frozen       3 of 3 items passed, 286 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  placement    4 of 4 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 429 s
   PASS  crossings    16 of 16 items passed, 465 s
   PASS  grid         7 of 7 items passed, 488 s
   PASS  power        7 of 7 items passed, 695 s
   PASS  macros       11 of 11 items passed, 764 s
   PASS  rtl          7 of 7 items passed, 889 s
   PASS  parasitics   3 of 3 items passed, 1029 s
   PASS  electrical   19 of 19 items passed, 1030 s
   PASS  slack        60 of 60 items passed, 1033 s
   PASS  corners      14 of 14 items passed, 1033 s
   PASS  ir           2 of 2 items passed, 1159 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  mutants      2 of 2 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  routing      5 of 5 items passed, 1470 s
   PASS  clocks       21 of 21 items passed, 1511 s
   PASS  exceptions   3 of 3 items passed, 1511 s
   PASS  sdc          34 of 34 items passed, 1512 s
   PASS  constrained  26 of 26 items passed, 1513 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       12 of 12 items passed, 82 s
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` held pins, pin order and outline to release 1.2's rebuilt final
DEF. ``equiv`` and ``rtl`` proved the final netlist, spares included, equal
to the synthesized netlist and the RTL. ``record`` found each of the 16
figures equal to its recorded value (power 156.03 mW, setup slack
0.046819 ns, hold slack 0.005043 ns among them). ``faults`` turned each of
the twelve own checks from pass to fail, the three new spare faults among
them. No item stands in ``tb/pending``, and no row needs a 'tool:' reason.

On the final netlist the shortest clock pulses after the release were, at
SS, 0.452 ns high and 0.437 ns low on the core clock and 0.809 ns and
0.791 ns on the link clock, and at FF 0.446, 0.443, 0.804 and 0.796 ns,
against the bounds of 0.424 and 0.780 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - spares, groups, share of placed cells
     - 893, 47, 1.52%
     - none
   * - largest reach to a whole group (um)
     - 38.6 (99th percentile 35.2)
     - none
   * - hold buffers (census)
     - 2,616
     - 2,314
   * - standard-cell power (mW)
     - 18.760, of it spares 0.022
     - 18.546
   * - setup ``r1``, ``r2``, ``shift`` at SS (ps)
     - +46.8, +430.8, +4,543.0
     - +37.5, +269.8, +4,578.7
   * - hold at FF, TT, SS (ps)
     - +5.0, +16.0, +23.0
     - +4.7, +13.0, +19.5
   * - insertion at SS, core, link, MAC, macros counted (ps)
     - 324.3, 336.9, 215.0
     - 313.5, 330.7, 212.3
   * - placed cells
     - 58,763
     - 56,850
   * - SLVT share
     - 3.3%
     - 3.0%
   * - static IR drop
     - 2.21% (14.0 mV)
     - 2.22% (14.0 mV)
   * - power-up on the final netlist
     - 10 of 10 at SS, 10 of 10 at FF
     - 10 of 10 at SS, 10 of 10 at FF


Worst paths
-----------

The worst three setup paths of each mode at SS and the worst three hold
paths at FF, one path to an end, from the timing reports of the release
run's sign-off (``timing/MODE/SS/setup.rpt`` and ``timing/MODE/FF/hold.rpt``
of its output folder). Cells count the data path from the launching
register to the end.

.. list-table:: Setup at SS
   :header-rows: 1
   :widths: 6 28 28 8 30

   * - Mode
     - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``r1``
     - ``u_unpack.u_slots.entry_group[0]``
     - ``u_unpack.u_slots.chunk_data[49]/D``
     - +46.8
     - the unpacker's slot select, which fans out through ``OR2x6``,
       ``BUFx6f`` and ``BUFx2`` to the chunk data muxes (10 gates)
   * - ``r1``
     - ``u_output.u_packetizer.u_header.held_ip_length[3]``
     - ``u_output.u_packetizer.u_header.low_sum[9]/D``
     - +47.5
     - the IP header checksum's first adder: five full adders and two
       carry gates in a ripple (7 gates)
   * - ``r1``
     - ``u_output.u_packetizer.u_header.low_sum[9]``
     - ``u_output.u_packetizer.u_header.checksum[2]/D``
     - +49.4
     - the checksum's end-around carry and fold (21 gates)
   * - ``r2``
     - ``u_clocking.u_core_rst.u_stage2`` (``sys_lo``)
     - ``u_clocking.u_core_mux.a_sync/D`` (``sys_hi``)
     - +430.8
     - the ``set_max_delay`` of one ``sys_hi`` period on the core reset
       into the rate mux's control flops (8 gates)
   * - ``r2``
     - ``u_clocking.u_core_rst.u_stage2`` (``sys_lo``)
     - ``u_clocking.u_core_mux.a_on/D`` (``sys_hi``)
     - +438.5
     - the same bound (9 gates)
   * - ``r2``
     - ``u_clocking.u_core_mux.u_rst_a.u_stage2`` (``sys_hi``)
     - ``u_clocking.u_core_mux.b_sync/D`` (``sys_lo``)
     - +465.3
     - the same bound, on side a's reset into side b (5 gates)
   * - ``shift``
     - ``u_clocking.u_link_mux.b_on``
     - ``u_clocking.scan_lockup_link/D``
     - +4,543.0
     - the lockup latch, open in the low half of ``scan_clk``, and the
       300 ps clock uncertainty of shift
   * - ``shift``
     - ``u_clocking.u_core_mux.b_on``
     - ``u_clocking.scan_lockup_core/D``
     - +4,579.1
     - the same, on the core chain's lockup latch
   * - ``shift``
     - ``u_clocking.scan_lockup_link``
     - ``u_link.u_deskew.queue[3].u_fifo.entry[4].storage[38]/SI``
     - +4,708.2
     - the latch's half period to the first flop of the link chain

.. list-table:: Hold at FF
   :header-rows: 1
   :widths: 6 28 28 8 30

   * - Mode
     - Start
     - End
     - Slack (ps)
     - What limits it
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_deskew.queue[2].u_fifo.entry[9].storage[10]``
     - ``u_link.u_fifo.entry[0].storage[309]/SI``
     - +5.0
     - a scan hop from ``QN`` straight to ``SI`` in the link domain; the
       router's timer read every hold end at 9.1 ps or more at FF, so no
       hold buffer went there; sign-off reads it at 5.0 ps
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_fifo.entry[3].storage[216]``
     - ``u_link.u_fifo.entry[0].storage[216]/SI``
     - +5.2
     - the same kind of hop
   * - ``r1``, ``r2``, ``shift``
     - ``u_link.u_fifo.entry[3].storage[303]``
     - ``u_link.u_fifo.entry[0].storage[303]/SI``
     - +5.3
     - the same kind of hop

The three hold ends are the same in every mode, because scan hops are
timed in each mode on the clock that the flops have there.
