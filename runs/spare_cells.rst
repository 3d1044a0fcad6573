Spare cells
===========

Release 1.3 is a new layout of the unchanged RTL with spare cells in its
base layers, so that a logic fix after tape-out changes only metal and
vias. The plan is in the specification ("Spare cells"); this record gives
its figures, the reach of the groups, and what the spares cost against
release 1.2 (run 22). Run 23 is the layout of commit ``2eaba9f``, built in
the project's checkout at 8 threads; it is the only layout with spares,
since it met every target at the first build and nothing in the flow
changed after it.

Plan figures
------------

From the spare stage's log of run 23 (``3_3_spare_cells``):

.. code-block:: text

   Spare group: 19 cells in 2 rows, 5.292 um wide
   1833 candidate group sites
   10273 sample points on the rows
   47 group sites reach every sample point within 37.6 um
   Spares: 752 gates kept, 141 flops held
   Created 893 spare cells in 47 groups (south 4, west 11, east 11, channel 21), 1.69% of 52988 placed cells
   check_setup is clean (167 ports and endpoints bounded only by set_max_delay)
   check_setup lists 141 pins of spare flops as unclocked, which the spare table accepts

Each group adds 7 SLVT cells (329 in all) and 2.70 um2 of cells (127 um2
in all). The greedy cover needed 47 groups rather than the 30 or so that
the placed cells alone would need, because it covers every row of the
floorplan, the empty rows in the west strip and round the register files
included, so that the reach does not depend on where the placer puts the
cells.

Reach on the final layout
-------------------------

``make target-spare-reach`` on the final DEF of run 23:

.. code-block:: text

   PASS placed_cells: 58763 standard cells placed and sized
   PASS complete_groups: 47 of 47 groups complete in the DEF
   PASS reach: largest 38.6 um at rebuffer2541 (group g11), 99th percentile 35.2 um, median 18.3 um, limit 40.0 um
   PASS share: 893 spares among 58763 placed cells (1.52 %), complete groups 47

On the spare stage's own DEF the largest reach reads 51.3 um, with 17
cells over 40 um: there the other cells still stand where global placement
left them, some over macros and off the rows. From detailed placement on,
every cell is on a row and the largest reach is 38.6 um, so the target is
judged on the final DEF.

What the spares cost
--------------------

Both layouts have the same RTL, outline, pins, macros and flow; run 23 adds
the spare stage. Sign-off figures are from ``signoff run`` (run 22 from its
release run, run 23 from its record run), hold buffers from ``make
hold-census``, power from ``make power-split`` on the sign-off's power
table, and skew and insertion from ``make check-layout`` with the macro
clock pins counted.

.. list-table:: Setup and hold slack per scene in sign-off (ps)
   :header-rows: 1

   * - Scene
     - Setup, run 22
     - Setup, run 23
     - Hold, run 22
     - Hold, run 23
   * - ``r1`` SS
     - +37.5
     - +46.8
     - +19.5
     - +24.0
   * - ``r1`` TT
     - +224.1
     - +292.4
     - +13.0
     - +16.0
   * - ``r1`` FF
     - +327.7
     - +376.2
     - +4.8
     - +5.0
   * - ``r2`` SS
     - +269.8
     - +430.8
     - +19.5
     - +24.0
   * - ``r2`` TT
     - +471.7
     - +546.3
     - +13.0
     - +16.0
   * - ``r2`` FF
     - +571.3
     - +570.3
     - +4.7
     - +5.0
   * - ``shift`` SS
     - +4,578.7
     - +4,543.0
     - +19.5
     - +23.0
   * - ``shift`` TT
     - +4,623.9
     - +4,601.2
     - +13.0
     - +16.0
   * - ``shift`` FF
     - +4,647.4
     - +4,632.7
     - +4.8
     - +5.0

.. list-table:: Hold buffers, by the end that they feed
   :header-rows: 1

   * - End
     - Run 22
     - Run 23
   * - scan inputs, needed by a mode
     - 404
     - 480
   * - scan inputs, sign-off margin only
     - 1,178
     - 1,267
   * - macro data pins
     - 295
     - 421
   * - register data pins
     - 433
     - 445
   * - scan outputs
     - 4
     - 3
   * - all (at most 2,835)
     - 2,314
     - 2,616

.. list-table:: Standard-cell power on the workload at SS (mW)
   :header-rows: 1

   * - Class
     - Run 22
     - Run 23
   * - spares
     - none
     - 0.022 (leakage)
   * - hold buffers
     - 0.191
     - 0.219
   * - clock network
     - 4.611
     - 4.594
   * - registers
     - 8.507
     - 8.554
   * - combinational
     - 5.236
     - 5.370
   * - standard cells (at most 19.0)
     - 18.546
     - 18.760

.. list-table:: Skew and insertion at SS, macros counted (ps)
   :header-rows: 1

   * - Tree
     - Skew, run 22
     - Skew, run 23
     - Insertion, run 22
     - Insertion, run 23
   * - core
     - 45.7
     - 48.6
     - 313.5
     - 324.3
   * - link
     - 40.2
     - 40.6
     - 330.7
     - 336.9
   * - MAC
     - 33.6
     - 34.4
     - 212.3
     - 215.0

.. list-table:: Cells and area
   :header-rows: 1

   * - Figure
     - Run 22
     - Run 23
   * - placed cells (taps and fill aside)
     - 56,850
     - 58,763, of which 893 spares
   * - cell area (um2)
     - 10,526
     - 10,808
   * - utilization
     - 57.3%
     - 57.7%
   * - wire length (um)
     - 778,817
     - 787,450
   * - SLVT share
     - 3.0%
     - 3.3%

The spares draw 0.022 mW themselves, all leakage, since no input or
output of theirs switches. The rest of the 0.214 mW rise is in the cells
placed anew round them: 702 more combinational cells from repair (0.134
mW), 302 more hold buffers (0.028 mW) and the registers, mostly their
internal power (0.047 mW). The clock network draws a little less.

The clock trees are built round the new placement. After the trees, 19 of
the 32 macro clock pins see their clock after the earliest register that
launches into them, by up to 92.5 ps (run 22: 13, by up to 49.3 ps), and
the hold buffers at macro data pins rise from 295 to 421. The scan inputs
take 165 more, 89 of them for the sign-off margin alone. Both job figures
of release 1.2 still hold (2,616 of at most 2,835 hold buffers, 18.76 of
at most 19.0 mW), so the flow was not changed for them, and the macro
taps stay as release 1.2 places them. The link tree's insertion grew by
6.2 ps and keeps 13.1 ps to its 350 ps target.

Checks seen to fail
-------------------

Each check that the spares brought was run once on a damaged input and
failed:

- The constraint check at the end of the spare stage, given a spare table
  without ``spare_g05_sdfh_1``, listed ``spare_g05_sdfh_1/CLK`` and
  stopped with "check_setup reports 1 lines"; with the stage's own table
  it accepts the 141 clock pins.
- The scan check failed ``spare_flops`` with a spare's scan enable on
  ``scan_en``, a spare missing from the DEF, a table line it could not
  read, and ``SPARE_TABLE`` unset; before the change it failed
  ``coverage`` and ``scan_enable`` on every spare scan flip-flop of the
  spare stage's DEF.
- ``check_spares.py`` fails each rule on the damaged inputs of
  ``tests/cases/spare_cells`` (``make script-tests``), and the faults
  ``spare_moved``, ``spare_output_used`` and ``spare_scan_enable`` make
  ``check-spares`` and ``check-scan`` fail on copies of the final layout in
  the sign-off's ``faults`` check (12 of 12 passed in the record run).
- The spare cell view check failed on a dropped row, a changed master, a
  re-tied pin, an unreadable line and a spare moved after the spare stage.

Not run: a metal-only change that uses the spares. Whether the router can
reach every spare pin in metal alone was not tried.
