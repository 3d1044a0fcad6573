Placed timing of the full design
================================

Run 5 took the full RTL through detailed placement with the flavours
``R L SL`` and the working copy of the constraints ("Committed constraints
stop the floorplan"). The stages from synthesis to detailed placement took
about 30 s on 8 threads.

Floorplan as built
------------------

Synthesis gave 7,532 um2 of standard cells and 24,344 um2 of macros. At 53%
and a height of 1.3 times the width, the core is 215.082 x 279.180 um
(60,047 um2), die and core alike.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
   * - West strip
     - 0 to 34.344
     - full height
   * - Macro block, 16 banks
     - 34.344 to 180.718
     - 21.600 to 278.400
   * - Register file column
     - 182.736 to 191.096
     - 28.080 to 267.760
   * - South band
     - full width
     - 0 to 21.600

The banks stand in three rows on a 2.16 um step in y, with 2.4 um between
rows. Each pair of columns faces a 14.0 um channel (14.006 um once the
columns are put on the site grid). M7 has 3,361 tracks at 0.064 um from
0.016 um, and 1,121 of them (every third from the first) carry an
obstruction over the full height. The pins are 132 west, 579 east and 158
south. Taps are 999 in the rows and 9,684 at row ends.

Timing per clock
----------------

Worst setup slack at the slow corner, in ps, after detailed placement:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - R1 WNS
     - R2 WNS
     - Worst path
   * - ``sys_hi``
     - 888.9
     - +162.8 (18.3%)
     - not the core clock
     - ``u_output.u_packetizer.u_header.held_src_ip[8]`` to ``high_sum[9]``
   * - ``sys_lo``
     - 1333.3
     - not the core clock
     - +593.9 (44.5%)
     - the same path
   * - ``lclk_lc``
     - 1600.0
     - +554.3 (34.6%)
     - not the link clock
     - ``u_link.lanes[1].u_lane.scrambler[19]`` to ``scrambler[1]``
   * - ``lclk_ro``
     - 3200.0
     - not the link clock
     - +1657.3 (51.8%)
     - ``phy_lock[0]`` to ``phy_lock_q[0]``
   * - ``mac_clk``
     - 3103.0
     - +960.5 (31.0%)
     - +960.5 (31.0%)
     - ``m_axis_tready`` to ``u_output.u_egress.u_read.tail_keep[26]``

Every clock is well inside the target of 5% of its period. The worst
``sys_hi`` path is the carry chain of the IPv4 header sum, 19 cells of which
nine are full adders:

.. code-block:: text

   3  123.8  123.8 ^ u_output.u_packetizer.u_header.held_src_ip[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   1   40.3  164.0 v _068045_/CON (FAx1_ASAP7_75t_L)
   ...
   1   19.5  650.7 ^ _068132_/SN (FAx1_ASAP7_75t_SL)
                 162.8   slack (MET)

The next ``sys_hi`` paths are the SEC-DED syndrome after the read mux
(``u_linebuf.mux_code[9]`` to ``u_linebuf.u_decode.syndrome[3]``, +168.4) and
the other half of the header sum (+172.8).

The only failing endpoint is ``m_axis_tvalid`` from ``mac_rst_n`` (-707.8 ps
in R1, -263.4 ps in R2), a constraint question described in "Committed
constraints stop the floorplan".

Cells
-----

After repair there are 48,799 cells without taps and macros, 15,665 of them
flops: 15,651 scan flops and the 14 reset synchronizer flops, which stay off
the chains. The flavours are 90.9% RVT, 6.6% LVT and 2.5% SLVT. By unit, from
a synthesis that keeps the units apart (macro area included):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Area (um2)
     - Flops
   * - ``dprx_link``
     - 21,276
     - 3,877.6
     - 8,233
   * - ``dprx_output``
     - 8,441
     - 3,233.3
     - 3,282
   * - ``dprx_unpack``
     - 6,137
     - 860.0
     - 1,363
   * - ``dprx_linebuf``
     - 5,704
     - 22,952.2
     - 1,774
   * - ``dprx_regs``
     - 2,991
     - 416.1
     - 726
   * - ``dprx_time_sync``
     - 257
     - 49.0
     - 128
   * - top and ``dprx_clocking``
     - 376
     - 60.9
     - 159

Keeping the units apart costs about 4% more cells than the flat netlist that
the flow uses (45,182 against 43,594), so the table gives proportions, not
the flow's own count.

Not checked
-----------

Timing is with ideal clocks and placement parasitics, so clock skew, hold and
routed wires are not in these figures. The placer's estimate puts the busiest
1% of the die at 1.19 times the routing target, and 5% at 1.12 times in the
vertical direction, but nothing was routed. Macro timing rests on the
typical-only views with a 10% derate, so every path into or out of a bank or
register file is an estimate.
