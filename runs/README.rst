Runs
====

Each row is one run of the flow on the full design at the slow corner. The
stage is the last one that completed. Timing is placed timing with ideal
clocks, scan flops, clock gates, 5% OCV and the setup uncertainty in. WNS and
TNS are over all path groups, and the ``sys_hi`` column gives that clock's
own worst slack against its 888.9 ps period. Hold, overflow and DRC count
are not measured before clock tree synthesis and routing. Area is the cell
area including the macros, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - ``sys_hi`` WNS (ps)
     - Hold
     - Overflow
     - DRC count
     - Area (um2)
     - Record
   * - 1, committed constraints
     - synthesis (floorplan stopped)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 31,382
     - Committed constraints stop the floorplan
   * - 2, flavours R
     - detailed placement
     - -786.1
     - -786.1
     - +79.1
     - not run
     - not run
     - not run
     - 33,765
     - Threshold flavour mix
   * - 3, flavours L R
     - detailed placement
     - -697.0
     - -697.0
     - +186.1
     - not run
     - not run
     - not run
     - 33,787
     - Threshold flavour mix
   * - 4, flavours L SL R
     - detailed placement
     - -718.8
     - -718.8
     - +163.5
     - not run
     - not run
     - not run
     - 33,718
     - Threshold flavour mix
   * - 5, flavours R L SL
     - detailed placement
     - -707.8
     - -707.8
     - +162.8
     - not run
     - not run
     - not run
     - 33,756
     - Placed timing of the full design
   * - 6, trees on the mux outputs
     - clock trees
     - -1,705.7
     - -18,072.8
     - not timed
     - -1,824.8
     - not run
     - not run
     - not kept
     - Clock trees on the mux outputs
   * - 7, trees from the clock ports
     - clock trees
     - -704.8
     - -704.8
     - not timed
     - -134.3 (``shift``)
     - not run
     - not run
     - 34,350
     - Clock trees on the mux outputs
   * - 8, first routed layout
     - GDS
     - -659.4
     - -659.4
     - +82.1
     - -14.1 (``shift``)
     - 28 edges
     - 0
     - 34,565
     - Routed layout and GDS
   * - 9, scan inputs buffered
     - GDS
     - -659.4
     - -659.4
     - +39.7
     - -0.4 (``shift``)
     - 23 edges
     - 0
     - 34,564
     - Routed layout and GDS
   * - 10, routed hold repair
     - GDS
     - -656.9
     - -656.9
     - +23.8
     - +10.8
     - 3 edges
     - 0
     - 34,578
     - Routed layout and GDS
   * - 11, hold repair at missing ends
     - GDS
     - -660.5
     - -660.5
     - +55.0
     - +9.1
     - 2 edges
     - 0
     - 34,462
     - Final layout
   * - 12, scan enable tree sized
     - GDS
     - -660.3
     - -660.3
     - +108.3
     - +9.8
     - 1 edge
     - 0
     - 34,423
     - Final layout
   * - 13, current RTL, ``build/dprx``
     - GDS
     - -658.7
     - -658.7
     - +119.6
     - +8.9
     - 3 edges
     - 0
     - 34,502
     - Final layout
   * - 14, committed constraints
     - GDS
     - +108.2
     - 0
     - +108.2
     - +10.1
     - 2 edges
     - 0
     - 35,350
     - Final layout
   * - 15, macro clocks ungated, ``build/dprx``
     - GDS
     - +93.5
     - 0
     - +93.5
     - +9.1
     - 0
     - 0
     - 35,400
     - Final layout
   * - 15, sign-off of the same layout
     - sign-off
     - +106.0
     - 0
     - +106.0
     - +7.2
     - 0
     - 0
     - 35,400
     - First sign-off of the routed layout
   * - 16, ``make signoff`` on a clean checkout
     - SIGNOFF PASS
     - +106.0
     - 0
     - +106.0
     - +7.2
     - 0
     - 0
     - 35,400
     - First sign-off of the routed layout
   * - 17, south pins by group
     - clock trees
     - not kept
     - not kept
     - not kept
     - not kept
     - not run
     - not run
     - not measured
     - Fixed outline, pin order and clock cells
   * - 18, clock cells at the tree centres
     - GDS
     - +64.8
     - 0
     - +64.8
     - +5.4
     - not kept
     - 0
     - 36,027
     - Fixed outline, pin order and clock cells
   * - 19, scan clock buffered at each tree
     - GDS
     - +100.4
     - 0
     - +100.4
     - +5.3
     - 1 edge
     - 0
     - 35,479
     - Fixed outline, pin order and clock cells
   * - 20, hold margin in the routed ECO, ``build/dprx``
     - GDS
     - +100.4
     - 0
     - +100.4
     - +10.1
     - 1 edge
     - 0
     - 35,479
     - Fixed outline, pin order and clock cells
   * - 20, ``make signoff RECORD=1`` on a clean clone
     - SIGNOFF FAIL (faults, 7 of 8)
     - +110.8
     - 0
     - +110.8
     - +8.6
     - 1 edge
     - 0
     - 35,479
     - Release 1.0 sign-off
   * - 20, ``make signoff`` at the release bars, release 1.0
     - SIGNOFF PASS
     - +110.8
     - 0
     - +110.8
     - +8.6
     - 1 edge
     - 0
     - 35,479
     - Release 1.0 sign-off
   * - 21, functional ECO of run 20 for release 1.1, own build folder
     - GDS
     - +100.4
     - 0
     - +100.4
     - +10.1
     - 1 edge (run 20's)
     - 0
     - 35,480
     - Functional ECO of release 1.0
   * - 21, ``make signoff RECORD=1`` on a clean clone
     - SIGNOFF PASS
     - +110.8
     - 0
     - +110.8
     - +8.6
     - 1 edge (run 20's)
     - 0
     - 35,480
     - Release 1.1 sign-off
   * - 21, ``make signoff`` at the release bars, release 1.1
     - SIGNOFF PASS
     - +110.8
     - 0
     - +110.8
     - +8.6
     - 1 edge (run 20's)
     - 0
     - 35,480
     - Release 1.1 sign-off
   * - A to E, candidates of release 1.2
     - final layout, sign-off of power and slack
     - +24.3 to +39.6
     - 0
     - +24.3 to +39.6
     - -0.02 to +3.1
     - not recorded
     - 0
     - not recorded
     - Hold and power recovery
   * - 22, ``signoff run --record``, release 1.2
     - SIGNOFF PASS
     - +37.5
     - 0
     - +37.5
     - +4.7
     - 3 edges
     - 0
     - 34,870
     - Release 1.2 sign-off
   * - 22, ``make signoff`` at the release bars, release 1.2
     - SIGNOFF PASS
     - +37.5
     - 0
     - +37.5
     - +4.7
     - 3 edges
     - 0
     - 34,870
     - Release 1.2 sign-off

   * - 23, ``signoff run --record``, release 1.3 with spare cells
     - SIGNOFF PASS
     - +46.8
     - 0
     - +46.8
     - +5.0
     - 1 edge
     - 0
     - 35,152
     - Spare cells
   * - 23, ``make signoff`` at the release bars, release 1.3
     - SIGNOFF PASS
     - +46.8
     - 0
     - +46.8
     - +5.0
     - 1 edge
     - 0
     - 35,152
     - Release 1.3 sign-off
   * - 24, metal-only ECO of run 23 for release 1.4, ``signoff run --record``
     - SIGNOFF PASS
     - +46.8
     - 0
     - +46.8
     - +5.0
     - 1 edge
     - 0
     - 35,152
     - Metal-only ECO: REVISION register
   * - 24, ``make signoff`` at the release bars, release 1.4
     - SIGNOFF PASS
     - +46.8
     - 0
     - +46.8
     - +5.0
     - 1 edge
     - 0
     - 35,152
     - Release 1.4 sign-off
   * - 25, ``make signoff RECORD=1``, release 1.5 respin with ``REVISION`` in the RTL
     - SIGNOFF FAIL (``faults`` 11 of 13, then 13 of 13 alone)
     - +28.8
     - 0
     - +28.8
     - +4.7
     - 2 edges
     - 0
     - 35,028
     - Base-layer respin: release 1.5
   * - 25, ``make signoff`` at the release bars, release 1.5
     - SIGNOFF PASS
     - +28.8
     - 0
     - +28.8
     - +4.7
     - 2 edges
     - 0
     - 35,028
     - Release 1.5 sign-off
   * - 26, ``make signoff RECORD=1``, release 1.6 respin with the four reset and line-start mends
     - SIGNOFF PASS (stopped after the sign-off step and two own steps)
     - +40.3
     - 0
     - +40.3
     - +2.3
     - 1 edge
     - 0
     - 35,016
     - Base-layer respin: release 1.6
   * - 26, ``make signoff`` at the release bars, release 1.6
     - SIGNOFF PASS (``make signoff`` 23 of 24 steps, ``target-hold-buffers`` failed)
     - +40.3
     - 0
     - +40.3
     - +2.3
     - 1 edge
     - 0
     - 35,016
     - Release 1.6 sign-off

From run 6 on, timing is taken with the clock trees propagated, over the
modes ``r1``, ``r2`` and ``shift`` at the slow and the fast corner. WNS and
TNS are the setup figures of ``r1`` at the slow corner, and hold is the
worst hold slack over all six scenes. From run 8 on, the figures are on the
extracted wires of the final layout. Overflow counts the gcell edges that
the last global route left over their adjusted capacity, all with free
tracks. The DRC count is the router's own check of the filled layout.

Runs 2 to 13 use a working copy of the constraints that adds input and
output delays to the asynchronous ports (see "Committed constraints stop the
floorplan"), and runs 14 and 15 the committed constraints. Runs 6 to 12
start from the netlist of run 5, and runs 13 to 15 from a synthesis of the
RTL as it stood when they ran. Runs 8 to 14 hung nine macro clock pins on
gated branches of their trees, which run 15 corrects ("Final layout"). In runs 2 to 13 the one failing endpoint is
``m_axis_tvalid``, reached combinationally from ``mac_rst_n``, which is a
constraint question and not a long path. The RTL changed between runs 2 to 4 and run 5, so their figures differ by a few
hundred cells. The grid is described in "Power grid through the M7
reservation".

Run 26 is release 1.6, the RTL with the four mends and ``REVISION`` at
``0x00000106`` laid out again by release 1.5's flow on release 1.5's
outline, pins and pin order, built in the project's checkout from the
RTL, constraints and flow of commit ``b3f331f`` and recorded by ``make
signoff RECORD=1`` at commit ``f1217ec`` (first row), then built again on
a clean clone of commit ``9c9ab61`` and signed off at the release bars
(second row); its overflow is that of its last global route.

Run 25 is release 1.5, the RTL with ``REVISION`` in it laid out again by
release 1.3's flow on release 1.4's outline, pins and pin order, built in
the project's checkout from the RTL, constraints and flow of commit
``795772e`` and recorded by ``make signoff RECORD=1`` at commit
``b1998a2`` (first row; its ``faults`` check failed on two fault messages,
fixed in ``795772e`` and then passed alone), then built again
on a clean clone of the same commit to the same final DEF and signed off at
the release bars (second row); its overflow is that of its last global
route.

Run 24 is release 1.4, the layout of run 23 with the ``REVISION``
register added in metal and vias alone by the stage ``7_revision`` in the
project's checkout at commit ``71a263f`` ("Metal-only ECO: REVISION
register"), recorded by the sign-off (first row), then built again on a
clean clone of commit ``c671b9d`` to the same final DEF and signed off at
the release bars (second row). No cell of run 23 moved, so its global
route's overflow and its area stand; its timing is the sign-off's.

Run 23 is release 1.3, the flow of release 1.2 with the spare stage
added, built in the project's checkout at commit ``2eaba9f`` and recorded
by the sign-off (first row, "Spare cells"), then built again on a clean
clone of commit ``0dfc1d8`` to the same final DEF and signed off at the
release bars (second row); its overflow is that of its last global route.

Run 22 is release 1.2, the whole flow on release 1.1's RTL with release
1.1's pins, built in the project's checkout at commit ``c7eb375`` and
recorded by the sign-off (first row), then built again on a clean clone of
commit ``56023b9`` to the same final DEF and signed off at the release bars
(second row); its overflow is that of its last global route.
The candidates A to E are described in "Hold and power recovery".

Run 21 is the layout of run 20 with the functional ECO of release 1.1
("Functional ECO of release 1.0"): no cell of run 20 moved, so its global
route's overflow and its area stand, and timing comes from the routed ECO
stage's timer on extracted wires (first row) and from the sign-off (the
other two).

Runs 17 to 20 start from the netlist of the frozen RTL on the fixed
outline, with the south pins placed by group ("Fixed outline, pin order and
clock cells"). Run 17 stopped at the clock trees, where the link tree was
judged. Run 18 was routed with the clock cells at the centres of their
trees; its first routing left 158 violations on south pins placed off the
M5 tracks, and it was routed again with the pins on track.
