Release 1.0 sign-off
====================

Two whole runs of ``make signoff``, each on a clean clone placed beside the
project's checkout, signed off the layout of run 20. The first recorded the
figures, and the second checked them at the release bars.

Record run
----------

``make signoff RECORD=1`` on a clone of commit ``ab1d36e`` built the layout
in 540 s (the final DEF equal to run 20's, byte for byte), wrote and read
back the views, and ran the sign-off with ``--record`` in 2,492 s on 8
cores. It wrote ``runs/signoff.csv`` (commit ``5fd489b``):

.. code-block:: text

   SIGNOFF FAIL dprx (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
   FAIL  faults       7 of 8 items passed, 153 s
         switch_mux_overlap: the command exited with 2 and did not print 'under the bound of 0.444 ns'

The one failure was the switch test's fault. At that commit the switch
bench did not yet print the bound that the fault expects; the bench of
commit ``479e543`` does, and ``signoff run --only faults`` then passed all
eight faults on the same layout. The step ``switch-test-netlist`` failed
in that run for the same reason. A sign-off of release runs cannot record,
so the record run comes first; its figures are the ones that the release
run compares.

Release run
-----------

``make signoff`` on a clone of commit ``5fd489b``, with the figures of the
record run committed, ran at the release bars and passed every step in
57.5 minutes on 8 cores. The layout was rebuilt in 571 s, and its final
DEF equals run 20's, byte for byte, with SHA-256
``9bb7a6b0ae67eb3173e2bca98b0034c8341dd0fe960e476050a5f51e98c383bc``.
``make release-1.0`` rebuilds this layout from the commit's files and
compares its final DEF with this value.

.. code-block:: text

   SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   step           result    seconds  last line
   gds            PASS          571  6_final.gds: wrote build/dprx/6_final.gds
   views          PASS           97  156 passed, 0 failed
   signoff-run    PASS         2434  SIGNOFF PASS dprx: 30 passed; not applicable: frozen, antenn
   scan-shift     PASS            3  1 passed, 0 failed
   check-layout   PASS           28  check-layout: all checks passed
   reset-check    PASS            0  1 passed, 0 failed
   switch-test    PASS            2  1 passed, 0 failed
   switch-test-netlist PASS          314  1 passed, 0 failed

The lock check found the locked limits beside the clone and passed, the
goals held the die area (61,430 um2 in 60,800 to 62,050), the eight faults
each turned their check from pass to fail, and the record check found all
18 figures within 2% of ``runs/signoff.csv``. The switch test on the final
netlist started from unknown flip-flops with the power-up sequence:

.. code-block:: text

   core_clk: 36106 edges, shortest high 0.452 ns, shortest low 0.437 ns, longest high 0.676 ns, bound 0.424 ns
   link_clk: 18679 edges, shortest high 0.807 ns, shortest low 0.793 ns, longest high 1.610 ns, bound 0.780 ns

Notes that the run printed, and what they leave out:

.. code-block:: text

   note: not a full proof: 48 of 57274 compare points rest on 20000 random cycles
   note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   note: the power of fakeram_256x128, fakeregfile_64x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   note: activity comes from a run without cell delays, so glitch power is left out
   note: listed with a reason, and not verified: other/core_rst_n, other/u_clocking.u_link_mux.a_on
   note: the deck ran on 128 of the die's 638 windows; --seed draws others

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off (run 15)
     - Release (run 20)
   * - setup WNS, r1 / r2 / shift at SS (ps)
     - +106.0 / +488 / +4,600
     - +110.8 / +293.6 / +4,571.8
   * - hold WNS, all modes (ps)
     - +7.2 (FF)
     - +8.6 (FF), +27.5 (SS)
   * - insertion core / link / MAC, SS (ps)
     - 319.8 / 344.9 / 213.9
     - 304.8 / 335.0 / 184.9
   * - skew core / link / MAC, SS (ps)
     - 33.6 / 28.6 / 13.1
     - 26.8 / 34.4 / 8.6
   * - placed cells, hold buffers
     - 59,069, 4,858
     - 60,134, 5,670
   * - utilization, routed before fill
     - 57.6%
     - 57.8%
   * - power at SS, of it in the macros (mW)
     - 156.3, 137.0
     - 156.7, 137.1
   * - static IR drop
     - 2.23% (14.0 mV)
     - 2.21% (13.9 mV)
   * - coverage, lines and branches
     - 99.2%, 98.7%
     - 99.2%, 98.7%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - drc, judged markers
     - 0 in 128 windows
     - 0 in 128 windows (0 in 327 with eight further seeds)

The worst path in ``r2`` is now the crossing from the core mux's ``sys_lo``
side into its ``sys_hi`` side (``u_rst_b.u_stage2`` to ``a_sync``), which a
``set_max_delay`` of one ``sys_hi`` period bounds; it keeps 294 ps.

Not applicable, and not run
---------------------------

- ``frozen``: the configuration freezes nothing, since the block is not an
  ECO of an earlier release.
- ``antenna``: the kit has no antenna rules.
- ``rebuilt``: no view is committed; the views are written by ``make
  views`` from the final layout.
- ``levels``: the block has no hardened sub-block.
- The drc check ran on the 128 windows of its default draw; the further
  seeds are in "DRC windows of the final layout".
