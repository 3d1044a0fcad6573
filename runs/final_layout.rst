Final layout
============

Runs 11 and 12 settled the flow on the netlist of run 5 with the working
copy of the constraints. Runs 13 to 15 are the committed flow in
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

Run 14, committed constraints
-----------------------------

Run 14 took the RTL with a deskew depth of 12 (17,761 flops) through the
committed flow with the committed constraints, which now bound
``mac_rst_n`` to ``m_axis_tvalid`` and give the asynchronous ports no input
delay. Every scene met setup and hold (``sys_hi`` +108.2 ps, hold +10.1 ps),
and sign-off passed every layout and timing check that was asked of it.

The equivalence check of the final netlist with the RTL
(``make equiv EQUIV_STAGE=6_final``) failed, though:

.. code-block:: text

   equiv: Found difference for PO: u_output.u_egress.g_slice[0].u_regfile.u_ram.rclk (index 0)
   equiv: Verdict: NOT-EQUIVALENT (exit 1)

The clock tree stage hangs each macro clock pin beside the nearest leaf
buffer of its tree, and its search for leaf buffers passed through the
clock gates. Nine of the 32 macro clock pins had so been put on gated
branches: the read clocks of all eight register files behind
``u_egress.u_read.u_tail_gate`` and one write clock behind a packetizer slot
gate. This was so in every routed run from run 8 on. The search now stops
at clock gates, so that every macro hangs on an ungated branch of its tree.

Run 15, the committed flow
--------------------------

Run 15 is run 14 with that fix, in ``build/dprx``. The stages from the clock
tree to the GDS took 7 minutes on 8 threads. The final netlist is proved
equal to the RTL in the functional mode, with ``scan_en`` and ``test_mode``
at 0:

.. code-block:: text

   equiv: Verdict: EQUIVALENT (exit 0): ... boxes, compared at their pins alone: 24
   equiv: PASS

Every scene meets setup and hold on the router's extraction of the filled
layout:

.. code-block:: text

   scene      setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   r1_ss           93.5          0.0        0       26.8          0.0        0
   r1_ff          384.6          0.0        0        9.1          0.0        0
   r2_ss          484.9          0.0        0       26.8          0.0        0
   r2_ff          582.2          0.0        0        9.1          0.0        0
   shift_ss      4596.0          0.0        0       26.8          0.0        0
   shift_ff      4652.9          0.0        0        9.1          0.0        0

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - WNS in r1 (ps)
     - WNS in r2 (ps)
   * - ``sys_hi``
     - 888.9
     - +93.5 (10.5%)
     - not the core clock
   * - ``sys_lo``
     - 1333.3
     - not the core clock
     - +524.7 (39.4%)
   * - ``lclk_lc``
     - 1600.0
     - +630.1 (39.4%)
     - not the link clock
   * - ``lclk_ro``
     - 3200.0
     - not the link clock
     - +1407.7 (44.0%)
   * - ``mac_clk``
     - 3103.0
     - +901.7 (29.1%)
     - +901.7 (29.1%)

The worst ``sys_hi`` paths are the IPv4 header sum
(``held_src_ip[16]`` to ``low_sum[9]``) and the SEC-DED syndrome after the
read mux, as at placement.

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
     - 34.2 / 22.4
     - 312.9 / 196.2
     - 311.2
     - 9
   * - link
     - 10,442
     - 27.5 / 24.8
     - 336.1 / 219.2
     - 334.9
     - none
   * - MAC
     - 1,207
     - 12.9 / 12.0
     - 207.7 / 138.5
     - 207.7
     - 12

Skew is the same in ``r2``, which runs on the same trees. The register
file read clocks, now on the ungated part of the MAC tree, spread over
25 ps among themselves. The mux control flops are clocked about 100 ps
after the clock pins at the slow corner.

Hold took 3,269 buffers after the tree, 545 on the global routes and 1,235
in the routed repair. Three ends in ``shift`` that missed by up to 11.7 ps
set that repair off, and it padded the ends near the margin as well.
Detailed routing closed at zero violations, and the router's check of the
filled layout finds none. The global route ended within the adjusted
capacity, and its tightest spot is beside the register file column (121% of
what detailed routing can fill). The cell area with the macros is
35,400 um2, 58% of the core. The GDS holds every standard cell's layout,
with the two macros as empty cells.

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

Sign-off was run in parts, on runs 10 to 12 with the working constraints
and on runs 14 and 15 with the committed ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Runs 10 to 12
     - Run 14
     - Run 15
   * - placement, macros, grid
     - pass (11)
     - pass
     - pass
   * - routing
     - pass (10, 11)
     - pass
     - pass
   * - drc (a fifth of the windows), lvs
     - pass (11)
     - pass
     - pass
   * - electrical
     - pass (12), after two fixes
     - pass
     - pass
   * - slack
     - only ``mac_rst_n`` to ``m_axis_tvalid``
     - pass, hold +8.4 ps
     - pass, setup +106.0 ps, hold +7.2 ps
   * - clocks
     - port skew of the mux control flops
     - pass
     - pass

With the working constraints, ``core_rst_n`` reached the mux control flops
through the reset synchronizer of their mux side, so sign-off counted them
as registers on port paths, and they are clocked ahead of the trees by
design:

.. code-block:: text

   fail port_skew/r1/SS/sys_hi: 0.18002 ns (at most 0.044445),
        u_clocking.u_core_mux.a_sync$_DFF_P_/CLK at 0.09, mean 0.27

The committed constraints time no such path. Should the reset pins get an
input delay again, the eight flops would need listing as registers clocked
apart.

Not checked
-----------

Simulation of the final netlist, the scan chains in simulation, power and
IR drop were not run. The equivalence check holds ``scan_en`` and
``test_mode`` at 0, so it covers the functional mode alone. The drc deck
ran on a fifth of the die. Timing rests on the typical-only macro views
with their 10% derate.
