Release 1.2 sign-off
====================

Release 1.2 is run 22: the whole flow on release 1.1's RTL with release
1.1's pins, scan order from the clock trees, macro clock taps, larger
clusters with smaller core and MAC leaves, one hold margin on the routed
layout, hold buffer removal and threshold recovery ("Hold and power
recovery"). Its figures were recorded first, then checked at the release
bars by a whole run of ``make signoff`` on a clean clone.

Record run
----------

``signoff run signoff/dprx.toml --record -j 8`` on the layout that ``make
gds`` built in the project's checkout at commit ``c7eb375`` (8 threads,
final DEF SHA-256
``ea8ac568d10fcc55a5abb1dbebd53ee804dd3abd92d3bb71d38babba390ca0a4``)
gave SIGNOFF PASS with 30 checks passed and wrote ``runs/signoff.csv``
(committed in ``56023b9``). The own steps were not part of this run.

Release run
-----------

``make signoff`` on a clean clone of commit ``56023b9``, placed beside the
project's checkout, with an empty build folder, passed every step in 100
minutes on 8 cores, at the release bars:

.. code-block:: text

   step           result    seconds  last line
   release-1.1    PASS          727  release-1.1: PASS the final DEF equals the recorded one, SHA
   gds            PASS          722  6_final.gds: wrote build/dprx/6_final.gds
   views          PASS           95  156 passed, 0 failed
   signoff-run    PASS         2062  SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebui
   scan-shift     PASS            4  1 passed, 0 failed
   scan-shift-netlist PASS          426  2 passed, 0 failed
   check-layout   PASS           29  check-layout: all checks passed
   reset-check    PASS            1  1 passed, 0 failed
   reset-check-netlist PASS            6  1 passed, 0 failed
   switch-test    PASS            2  1 passed, 0 failed
   switch-test-netlist PASS          279  1 passed, 0 failed
   powerup-test   PASS           32  27 passed, 0 failed
   powerup-test-netlist PASS          849  10 passed, 0 failed
   powerup-test-netlist-ff PASS          702  10 passed, 0 failed
   target-hold-buffers PASS           38  job_targets: 1 passed, 0 failed
   target-cell-power PASS           16  job_targets: 1 passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 16 passed, 0 failed

``release-1.1`` rebuilt release 1.0 and then release 1.1 from their
commits, each to the final DEF of its record (SHA-256 ``9bb7a6b0ae67`` and
``b2c54e59bfda``). The final DEF of release 1.2 had SHA-256
``ea8ac568d10f``, the same as in the record run. The job targets:

.. code-block:: text

   PASS hold_buffers: 2314 (limit 2835), 1241 needed by no mode
   PASS cell_power_mw: 18.546 (limit 19.0), power 155.814 less macros 137.269

The summary lines of the sign-off report:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 54 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 152 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  coverage     3 of 3 items passed, 245 s
   PASS  crossings    16 of 16 items passed, 248 s
   PASS  frozen       3 of 3 items passed, 373 s
   PASS  lvs          7 of 7 items passed, 541 s
   PASS  placement    4 of 4 items passed, 550 s
   PASS  grid         7 of 7 items passed, 627 s
   PASS  power        7 of 7 items passed, 796 s
   PASS  parasitics   3 of 3 items passed, 804 s
   PASS  electrical   19 of 19 items passed, 805 s
   PASS  corners      14 of 14 items passed, 812 s
   PASS  slack        60 of 60 items passed, 814 s
   PASS  equiv        6 of 6 items passed, 939 s
   PASS  rtl          7 of 7 items passed, 960 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  exceptions   3 of 3 items passed, 1587 s
   PASS  clocks       21 of 21 items passed, 1588 s
   PASS  macros       11 of 11 items passed, 1590 s
   PASS  sdc          34 of 34 items passed, 1590 s
   PASS  constrained  26 of 26 items passed, 1590 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  routing      5 of 5 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 1882 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 155 s
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` held pins, pin order and outline to release 1.1's rebuilt final
DEF. ``record`` found each of the 16 figures equal to its recorded value
as the report rounds it (power 155.81 mW, setup slack 0.037451 ns, hold
slack 0.004733 ns among them). ``faults`` turned each of the nine own
checks from pass to fail, the new ``layout_macro_clock_late`` among them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - hold buffers (census)
     - 2,314
     - 5,670
   * - standard-cell power (mW)
     - 18.546
     - 19.626
   * - clock, sequential, combinational power (mW)
     - 4.61, 8.51, 5.43
     - 5.42, 8.62, 5.59
   * - setup ``r1``, ``r2``, ``shift`` at SS (ps)
     - +37.5, +269.8, +4,578.7
     - +110.8, +388.6, +4,571.8
   * - hold at FF, TT, SS (ps)
     - +4.7, +13.0, +19.5
     - +8.6, +16.9, +27.5
   * - insertion at SS, core, link, MAC, macros counted (ps)
     - 313.5, 330.7, 212.3
     - 304.8, 335.0, 184.9 (registers alone)
   * - placed cells
     - 56,850
     - 60,139
   * - SLVT share
     - 3.0%
     - 4.4%
   * - static IR drop
     - 2.22% (14.0 mV)
     - 2.22% (14.0 mV)
   * - power-up on the final netlist
     - 10 of 10 at SS, 10 of 10 at FF
     - 10 of 10 at SS

On the final netlist at SS the shortest clock pulses after the release were
0.452 ns high and 0.437 ns low on the core clock and 0.807 ns and 0.793 ns
on the link clock, and at FF 0.448, 0.441, 0.802 and 0.798 ns, against
the bounds of 0.424 and 0.780 ns.

Not checked
-----------

The power-up test on the final netlist ran from three random starting
states at each corner, beside the seven orders from unknown values. The
own steps ran in the release run only, not in the record run.
