First sign-off of the routed layout
===================================

The layout of run 15 (``build/dprx``, from commit ``dd1faad``) went through
every check of ``signoff run signoff/dprx.toml``, in three runs on the same
files: the layout and timing groups (26 minutes on 8 cores), the function,
logic and project groups (37 minutes on 6 cores), and equivalence with the
synthesized netlist and the RTL once the inserted scan was listed (7
minutes on 4 cores).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack
     - pass, 60 of 60
     - setup +106 ps (r1 SS), +488 ps (r2 SS), +4,600 ps (shift SS); hold +7.2 ps (FF)
   * - clocks, electrical, corners, parasitics
     - pass
     - clock slew 25.5 ps at TT
   * - placement, macros, grid, routing
     - pass
     - 59,069 placed cells, 57.6% utilization, 0 router violations
   * - drc, lvs
     - pass
     - 0 judged markers (58,729 in rules that stock blocks break); macros as black boxes
   * - power, ir
     - pass
     - 156.3 mW, of which 137.0 mW in the macros; 2.23% (14.0 mV) drop
   * - bench, gatesim, coverage, mutants
     - pass
     - 11 runs on RTL and both netlists; 27 of 30 and 19 of 20 mutants caught
   * - equiv, rtl, structure, crossings
     - pass after the configuration fix below
     - 48 of 57,274 compare points of rtl rest on 20,000 random cycles
   * - sdc, constrained, exceptions, goals
     - pass
     - 40 exceptions, 3,659 excepted endpoints
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet

Configuration fix
-----------------

The function and logic run first failed four checks, all for entries that
the configuration lacked and none for a fault of the layout:

.. code-block:: text

   FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch":
                      u_clocking.scan_lockup_core, u_clocking.scan_lockup_link
   FAIL  crossings    fail unlisted/r1: 6934 crossings with no [[crossing]] entry
   FAIL  equiv        fail outputs: 16 of 627 outputs differ from the synthesised netlist:
                      scan_out[0], scan_out[1], ...
   FAIL  rtl          fail registers: 17746 of 17765 registers' next states differ from the RTL

The lockup latches were listed under ``[[allow]]``, the scan ports and enable
under ``[[inserted]]``, and every crossing under ``[[crossing]]`` with its
scheme and reason. Structure and crossings then passed on their own run, and
equiv and rtl on theirs:

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed

Not checked
-----------

The clock mux interlock and the reset gating of ``m_axis_tvalid`` and
``reg_ack`` are listed as crossings of scheme ``other``, which sign-off
takes on the written reason alone. The drc deck ran on 128 of the die's 638
windows. The macros' timing and power rest on their typical views, so
those figures are estimates.

Whole run
---------

``make signoff`` then ran on a clean checkout of commit ``20ce387``, with
``--record``. It rebuilt the layout in 526 s (identical figures to run 15),
and the whole sign-off took 2,031 s on 8 cores:

.. code-block:: text

   SIGNOFF PASS dprx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   step           result    seconds
   gds            PASS          526
   signoff-run    PASS         2031
   scan-shift     PASS            3
   check-layout   PASS           35
   reset-check    PASS            0
   switch-test    PASS            1
   views          PASS           22

The lock check was not applicable because that checkout stood outside the
project's folder, where the locked limits are found; it passes in the
project's folder. The run wrote ``runs/signoff.csv``. The picture of this
layout is ``doc/layout.png`` (``make doc-picture``), shown in the README.
