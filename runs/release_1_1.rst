Release 1.1 sign-off
====================

Two whole runs of ``make signoff``, each on a clean clone placed beside the
project's checkout, signed off the layout of run 21: release 1.0's layout
with the functional ECO of design review C-9 ("Functional ECO of release
1.0"). The first recorded the figures, and the second checked them at the
release bars. Both rebuilt release 1.0 from its commit first.

Record run
----------

``make signoff RECORD=1`` on a clone of commit ``276e24a`` passed every
step in 86 minutes on 8 cores and wrote ``runs/signoff.csv`` (committed in
``7d36411``):

.. code-block:: text

   step           result    seconds  last line
   release-1.0    PASS          565  release-1.0: PASS the final DEF equals the recorded one, SHA
   gds            PASS          281  6_final.gds: wrote build/dprx/6_final.gds
   views          PASS           85  156 passed, 0 failed
   signoff-run    PASS         2509  SIGNOFF PASS dprx: 30 passed; not applicable: antenna, rebui
   scan-shift     PASS            2  1 passed, 0 failed
   scan-shift-netlist PASS          404  2 passed, 0 failed
   check-layout   PASS           30  check-layout: all checks passed
   reset-check    PASS            0  1 passed, 0 failed
   reset-check-netlist PASS            7  1 passed, 0 failed
   switch-test    PASS            1  1 passed, 0 failed
   switch-test-netlist PASS          326  1 passed, 0 failed
   powerup-test   PASS           40  27 passed, 0 failed
   powerup-test-netlist PASS          925  10 passed, 0 failed
   signoff: 13 passed, 0 failed

   SIGNOFF PASS dprx: 30 passed; not applicable: antenna, rebuilt, levels, record

The rebuilt release 1.0 had the final DEF of its record (SHA-256
``9bb7a6b0ae67eb3173e2bca98b0034c8341dd0fe960e476050a5f51e98c383bc``), and
the functional ECO gave the final DEF with SHA-256
``b2c54e59bfda1ab36771ccbb5d4001831e35bb32f62cb7e0a73e1098301c86a5``, the
same as the ECO run of the run record "Functional ECO of release 1.0".

Release run
-----------

``make signoff`` on a clean clone of commit ``7d36411``, placed beside the
project's checkout, with an empty build folder, passed every step in 85
minutes on 8 cores, at the release bars:

.. code-block:: text

   step           result    seconds  last line
   release-1.0    PASS          530  release-1.0: PASS the final DEF equals the recorded one, SHA
   gds            PASS          289  6_final.gds: wrote build/dprx/6_final.gds
   views          PASS           98  156 passed, 0 failed
   signoff-run    PASS         2419  SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebui
   scan-shift     PASS            3  1 passed, 0 failed
   scan-shift-netlist PASS          439  2 passed, 0 failed
   check-layout   PASS           30  check-layout: all checks passed
   reset-check    PASS            1  1 passed, 0 failed
   reset-check-netlist PASS            6  1 passed, 0 failed
   switch-test    PASS            2  1 passed, 0 failed
   switch-test-netlist PASS          351  1 passed, 0 failed
   powerup-test   PASS           37  27 passed, 0 failed
   powerup-test-netlist PASS          920  10 passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 13 passed, 0 failed

The summary lines of the sign-off report:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 103 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  crossings    16 of 16 items passed, 268 s
   PASS  frozen       6 of 6 items passed, 398 s
   PASS  lvs          7 of 7 items passed, 592 s
   PASS  grid         7 of 7 items passed, 763 s
   PASS  placement    4 of 4 items passed, 822 s
   PASS  rtl          7 of 7 items passed, 951 s
   PASS  parasitics   3 of 3 items passed, 1073 s
   PASS  electrical   19 of 19 items passed, 1073 s
   PASS  corners      14 of 14 items passed, 1080 s
   PASS  slack        60 of 60 items passed, 1081 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  power        7 of 7 items passed, 1117 s
   PASS  macros       11 of 11 items passed, 1230 s
   PASS  gatesim      24 of 24 items passed, 1837 s
   PASS  exceptions   3 of 3 items passed, 1848 s
   PASS  clocks       21 of 21 items passed, 1849 s
   PASS  sdc          34 of 34 items passed, 1851 s
   PASS  constrained  26 of 26 items passed, 1852 s
   PASS  ir           2 of 2 items passed, 1880 s
   PASS  routing      5 of 5 items passed, 2227 s
   PASS  mutants      2 of 2 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 2289 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 122 s
   PASS  record       18 of 18 items passed, 0 s

   SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebuilt, levels

The rebuilt release 1.0 again had its recorded final DEF, and the final DEF
of release 1.1 had SHA-256
``b2c54e59bfda1ab36771ccbb5d4001831e35bb32f62cb7e0a73e1098301c86a5``, the
same as in the record run. ``record`` compared the report's 16 figures with
``runs/signoff.csv``: each equal to its recorded value as the report
rounds it (setup slack 0.11083 ns, hold slack 0.008603 ns, power 156.9 mW,
wire length 779,754.7 um against the recorded 779,755 among them), none
unrecorded and none unmeasured.

Figures
-------

From the sign-off report of the record run, and of the own steps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, r1 / r2 / shift at SS
     - +110.8 / +293.6 / +4,572 ps
     - +110.8 / +388.6 / +4,571.8 ps
   * - hold at FF / TT / SS
     - +8.6 / +16.9 / +27.5 ps
     - +8.6 / +16.9 / +27.5 ps
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - (nothing frozen)
     - 8, 3, 0, 0; 27
   * - placed cells, SLVT share
     - 60,134, 4.4%
     - 60,139, 4.4% (2,620)
   * - power (workload, r1, SS), IR drop
     - 156.7 mW, 2.21%
     - 156.9 mW, 2.22% (14.0 mV)
   * - coverage, lines / branches
     - 99.2% / 98.7%
     - 98.9% / 98.3%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - skew and insertion, r2 at SS (core, link, MAC)
     - 26.8/304.8, 34.4/335.0, 8.6/184.9 ps
     - the same
   * - shortest mux pulse, power-up test on the netlist (core, link)
     - (no such test)
     - 0.452/0.437, 0.807/0.793 ns high/low, bounds 0.424 and 0.780 ns

The r2 setup figure rose because the path that bound it in release 1.0,
from ``u_clocking.u_core_mux.u_rst_b.u_stage2`` to the ``D`` pin of
``u_clocking.u_core_mux.a_sync``, ran through the cone that the patch
rewrote; in release 1.1 the worst r2 path at SS runs from
``u_clocking.u_core_rst.u_stage2`` to the same pin. Coverage fell by the
clear of a mux side that is not selected while its reset is low: no run of
the sign-off's bench resets the link with ``LINK_SEL`` at 1 while
``lclk_lc`` runs (``rtl/dprx_clock_mux.v`` lines 60 to 62). The clocking
unit test does, but the sign-off's coverage counts only the bench.
