Final layout
============

Runs 11 and 12 settled the flow on the netlist of run 5 with the working
copy of the constraints. Runs 13 and 14 are the committed flow in
``build/dprx`` on later RTL. The flow from the floorplan to the GDS took 7
to 10 minutes on 8 threads.

Run 11, hold repair at the missing ends
---------------------------------------

By default the router's hold repair also pads ends that already meet the
margin. In run 10 it put seven buffers on the packet counter of the
packetizer, a ``sys_hi`` path that the fast corner later showed 114 ps
above its hold margin:

.. code-block:: text

   Startpoint: u_output.u_packetizer.packet_number[3]$_DFFE_PP_
   Endpoint: u_output.u_packetizer.packet_number[15]$_DFFE_PP_
     1   32.95  455.09 ^ hold15582/Y (BUFx2_ASAP7_75t_R)
     ...
                 30.97   slack (MET)

Run 11 repairs hold only where it misses. On the global routes that took
175 buffers where run 10 took 2,287. A sign-off run on run 10 had also
found ``scan_clk`` without a buffer at its pin, which run 11 gives one.

Run 12, scan enable tree sized
------------------------------

A sign-off run on run 11 found the last nets of the ``scan_en`` tree over
the slew limit, while the router's timer showed no slew there at all:

.. code-block:: text

   fail slew/r1/SS: 19 pins over; worst rebuffer1178/A 0.3421 ns (at most 0.32)
   rebuffer1178/A ^ 13.57:17.56 v 13.46:17.55     (the router's timer)

Case analysis holds ``scan_en`` in every mode, so the router's timer gives
its nets no slew and its repairs leave them as they are. The driver was an
``INVx1`` with nine loads. The clock tree stage now gives every buffer and
inverter of the tree a drive of at least x4 (553 of 886 cells) and keeps
them from later resizing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
     - Run 12
   * - ``sys_hi`` WNS, r1 slow corner (ps)
     - +23.8
     - +55.0
     - +108.3
   * - worst ``sys_hi`` path between registers (ps)
     - +31.0
     - +127.8
     - not taken
   * - worst hold over six scenes (ps)
     - +10.8
     - +9.1
     - +9.8
   * - hold buffers from the tree on
     - 7,272
     - 6,005
     - 5,265
   * - sign-off slew misses
     - 19 pins
     - 19 pins
     - none
   * - cell area with macros (um2)
     - 34,578
     - 34,462
     - 34,423

The ``sys_hi`` WNS of runs 11 and 12 is still set by paths from
``core_rst_n`` ("Routed layout and GDS"), and how many hold buffers those
take moves it from run to run.

Run 13, current RTL of the time
-------------------------------

Run 13 took the RTL of that hour through the committed flow in
``build/dprx``, still with the working constraints. Every scene met hold
(+8.9 ps), ``sys_hi`` kept +119.6 ps, and only ``mac_rst_n`` to
``m_axis_tvalid`` missed setup (-658.7 ps in r1).

Run 14, the committed flow
--------------------------

Run 14 is the committed flow on the RTL with a deskew depth of 12 (17,761
flops) and the committed constraints, which now bound ``mac_rst_n`` to
``m_axis_tvalid`` and give the asynchronous ports no input delay. It took
7 minutes from synthesis to the GDS. Every scene meets setup and hold on
the router's extraction of the filled layout:

.. code-block:: text

   scene      setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   r1_ss          108.2          0.0        0       26.4          0.0        0
   r1_ff          396.2          0.0        0       10.1          0.0        0
   r2_ss          485.6          0.0        0       26.4          0.0        0
   r2_ff          582.1          0.0        0       10.1          0.0        0
   shift_ss      4596.1          0.0        0       26.4          0.0        0
   shift_ff      4653.0          0.0        0       10.1          0.0        0

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - WNS in r1 (ps)
     - WNS in r2 (ps)
   * - ``sys_hi``
     - 888.9
     - +108.2 (12.2%)
     - not the core clock
   * - ``sys_lo``
     - 1333.3
     - not the core clock
     - +533.8 (40.0%)
   * - ``lclk_lc``
     - 1600.0
     - +643.6 (40.2%)
     - not the link clock
   * - ``lclk_ro``
     - 3200.0
     - not the link clock
     - +1407.8 (44.0%)
   * - ``mac_clk``
     - 3103.0
     - +962.6 (31.0%)
     - +962.6 (31.0%)

The worst ``sys_hi`` paths are the SEC-DED syndrome after the read mux
(``u_linebuf.mux_code[117]`` to ``u_linebuf.u_decode.syndrome[5]``) and the
IPv4 header sum, as at placement. Without input delays on the reset pins,
the paths of "Routed layout and GDS" are no longer timed.

The trees, from ``reports/6_final_clocks.txt``, with skew and insertion
from the mean of early and late arrival at each register:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers
     - Skew r1 SS / FF (ps)
     - Insertion r1 SS / FF (ps)
     - Insertion r2 SS (ps)
     - Macros, mean after the registers (ps)
   * - core
     - 6,096
     - 30.2 / 22.5
     - 309.4 / 196.6
     - 309.4
     - 10
   * - link
     - 10,442
     - 27.2 / 23.6
     - 331.7 / 215.9
     - 333.4
     - none
   * - MAC
     - 1,207
     - 11.0 / 5.9
     - 213.0 / 138.7
     - 213.0
     - 3

Skew is the same in ``r2``, which runs on the same trees. The mux control
flops are clocked about 100 ps after the clock pins at the slow corner.

Hold took 3,220 buffers after the tree, 331 on the global routes and 871
in the routed repair. One end missing by 1.2 ps in ``shift`` set that
repair off, and it padded the ends near the margin as well.
Detailed routing closed at zero violations, and the router's check of the
filled layout finds none. The global route left 2 edges one track over the
adjusted capacity, with free tracks on both, and the tightest spot is beside
the register file column (118% of what detailed routing can fill). The cell
area with the macros is 35,350 um2, 58% of the core. The GDS holds every
standard cell's layout, with the two macros as empty cells.

The chains, from ``reports/scan_chains.txt``, are 9 link chains of 1,160
flops (one of 1,164 with the mux control flops), 6 core chains of 1,015 to
1,020 and one MAC chain of 1,205. ``make check-scan`` passes on the final
DEF: every scan flop on exactly one chain, one tree a chain, the mux
control flops ahead of one lockup latch, no chain over 1,300 or ending on a
synchronizer's first stage, the parity of each chain as reported, and
``scan_en`` reaching all 17,888 enable pins through 1,008 buffers and
inverters without inversion. The check was seen to fail on a copy of a
final DEF with one scan input moved to another chain and one enable
inverted, and on a report with one parity changed.

Sign-off
--------

Sign-off was run in parts on the layouts of runs 10 to 12, with the working
constraints:

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - placement, macros, grid
     - 11
     - pass
   * - routing
     - 10, 11
     - pass
   * - drc (124 of 616 windows), lvs
     - 11
     - pass
   * - electrical
     - 12
     - pass
   * - slack
     - 12
     - only ``mac_rst_n`` to ``m_axis_tvalid`` misses, in r1 and r2 at
       every corner; hold passes everywhere (+9.8 ps)
   * - clocks
     - 10, 11
     - the slew and tree items pass; port skew fails on the mux control
       flops

The port skew items fail because sign-off counts ``u_core_mux.a_sync``
(``r1``) and ``u_core_mux.b_on`` (``r2``) as registers on port paths. With
the working constraints, ``core_rst_n`` reaches them through the reset
synchronizer of their mux side, and they are clocked ahead of the trees by
design:

.. code-block:: text

   fail port_skew/r1/SS/sys_hi: 0.18002 ns (at most 0.044445),
        u_clocking.u_core_mux.a_sync$_DFF_P_/CLK at 0.09, mean 0.27

Listing the eight mux control flops as registers clocked apart, or an
exception on the reset pins, would settle it. Both are for the owners of
the sign-off configuration and the constraints.

Not checked
-----------

Sign-off was not run on run 13 itself, nor on the committed constraints,
which still stop the floorplan. Equivalence of the routed netlist with the
synthesized one, simulation of the final netlist, power and IR drop were
not run. The drc deck ran on a fifth of the die. Timing rests on the
typical-only macro views with their 10% derate.
