PITON-DPRX integration notes
============================

``dprx`` is placed on the chip as a hard macro, one copy for each of the
two DisplayPort inputs. Each copy takes four lanes from its PHY on the west
edge and sends RTP/UDP packets to its 100GbE MAC from the east edge. Its
clocks, resets, register port, time count and scan ports are on the south
edge, and its supplies are M8 straps across the whole block. Two functional
rates (R1 and R2) and scan shift are closed on one layout, so you integrate
one set of views for all three modes.

Several tables below are generated from the final layout by ``make
pin-table`` and ``make clock-insertion`` and are included here. Each names
the layout that it was measured on by the SHA-256 digest of its final DEF.
After a new layout you must run both targets again before you use these
tables.

Changes since release 1.5
-------------------------

Release 1.6 mends four faults at resets and line starts and reads
``0x00000106`` at ``REVISION`` (major 1, minor 6). It is laid out again by
release 1.5's flow on the same outline, pins, pin order, macro placement
and power grid, so the abstract's pins are byte-equal to release 1.5's and
the block drops into the same place. What you see at the ports changes
only where the interface document always said so:

- A core reset held while complete packets wait in the egress FIFO lets
  out at most the two packets that the MAC side had started. Release 1.5
  sent every waiting packet while the reset was held.
- A line cut after 1 to 14 stream bytes (by an early LS or an abort) is
  counted in ``LINES_RECEIVED`` and ``LINES_ABORTED``, or in
  ``LINES_DROPPED`` when no slot is free. ``CTRL.ENABLE`` and the free slot
  are judged at the line start, and an armed injection binds to the line
  that starts then.
- A link or core reset can no longer hand the core a stale link-to-core
  FIFO entry or show the link side a false full FIFO, and a link reset can
  no longer add a count to ``DESKEW_ERRORS`` or ``LINK_OVERFLOWS``.

Every standard cell is placed anew, so the netlist, the GDS, the SPEF, the
timing views and the spare cell view are new. Take every view again. The
chains hold 17,753 flip-flops, five more than in release 1.5, so generate
the test patterns again from the new netlist. Every spare is free and
tied. At SS the latest register of the core, link and MAC trees stands at
310.5 ps, 333.0 ps and 209.4 ps, with the macro clock pins counted, against
326.1 ps, 334.6 ps and 208.3 ps in release 1.5. The block drew 155.7 mW on
the workload at SS, against 155.9 mW (run 26, "Base-layer respin: release
1.6").

Changes since release 1.4
-------------------------

Release 1.5 has ``REVISION`` in the RTL. It reads ``0x00000105`` (major 1,
minor 5), and a write to it changes nothing, as in release 1.4. Its select
flip-flop is synthesized and stitched into scan chain 10 like every other
flip-flop, and the block is laid out again by the flow of release 1.3 on
the same outline, pins, pin order, macro placement and power grid:

- The abstract's pins are byte-equal to release 1.4's, so the block drops
  into the same place on the chip.
- Every standard cell is placed anew, so the netlist, the GDS, the SPEF,
  the timing views and the spare cell view are new. Take every view again.
- Every spare is free again and stands where release 1.3 placed it. The
  11 spares that release 1.4 used, and its two moved OR gate inputs, are
  gone with its layout.
- The chains hold 17,748 flip-flops, one more than in release 1.4, and
  their lengths are within one flip-flop of release 1.3's. Generate the
  test patterns again from the new netlist.

The clock trees are new. At SS the latest register of the core, link and
MAC trees stands at 326.1 ps, 334.6 ps and 208.3 ps against 324.3 ps,
336.9 ps and 215.0 ps in release 1.4, and skew fell on every tree. The
block drew 155.9 mW on the workload at SS, against 156.0 mW (run 25,
"Base-layer respin: release 1.5").

Changes since release 1.3
-------------------------

Release 1.4 adds the read-only register ``REVISION`` at ``0x0048``, which
reads ``0x00000104`` (major 1, minor 4). Releases 1.0 to 1.3 read 0 there,
as at any address not listed. The register is made in metal alone on
release 1.3's routed layout:

- 11 spare cells of groups g11 and g16 are used, and two OR gates of the
  read data take one new input each (see "Used spares"). No cell was
  added, removed, moved or resized, and the fill is unchanged.
- Wires changed only on M1 to M4 and vias only on V1 to V3. Every layer
  from V4 up is as in release 1.3.
- The added register is a spare scan flip-flop on no chain. No scan net is
  in the change, so the chains are those of release 1.3. The capture logic
  of read data bits 2 and 8 changed, so generate test patterns again from
  the new netlist.
- Pins, pin order, outline, macro placement, power grid and the abstract's
  pins are unchanged. The timing views change slightly, because the change
  loads a leaf of the core tree, the address nets that the decode taps and
  read data bits 2 and 8. Take the netlist, the SPEF, the timing views, the
  GDS and the spare cell view again.

The added flip-flop is one more sink of the core tree (6,121 with the
macros). The latest register of that tree is still reached at 314.0 ps at
SS, and skew and insertion of every tree are those of release 1.3. The
block drew 156.0 mW on the workload at SS, as in release 1.3 (run 24,
"Metal-only ECO: REVISION register").

Changes since release 1.2
-------------------------

Release 1.3 has the RTL, outline, pins, pin order, macro placement and
power grid of release 1.2, so the abstract's pins and the block's function
are unchanged. It adds 47 groups of spare cells (893 cells) for metal-only
changes after tape-out (see "Spare cells"), and every standard cell around
them is placed anew, so you must take every view again:

- The netlist, the GDS and the SPEF hold the spare cells, and a new view,
  ``dprx_spare_cells.tsv``, lists them with their sites and ties.
- The clock trees are new. The link tree's latest register stands at
  336.9 ps at SS against 330.7 ps in release 1.2, and the core and MAC
  trees' at 314.0 ps and 209.9 ps against 313.5 ps and 208.0 ps (see
  "Insertion delay").
- The scan chains keep their ports, domains, lengths, heads, tails, lockup
  latches and parity; the order of the flip-flops inside some chains
  changed with the new trees. Generate test patterns again from the new
  netlist. No spare flip-flop is on a chain.
- The block draws 156.0 mW on the workload at SS against 155.8 mW, 18.8 mW
  of it in the standard cells against 18.5 mW; the spares draw 0.02 mW.

Changes since release 1.1
-------------------------

Release 1.2 has the RTL, outline, pins, pin order, macro placement and
power grid of release 1.1, so the abstract's pins and the block's function
are unchanged. Every standard cell is placed anew, and you must take every
view again:

- The clock trees are new. The insertion table under "Clocks" is measured
  on the new layout, and the port budgets of the timing views count from
  its new mean arrivals. The link tree's latest register stands at
  330.7 ps at SS against 335.0 ps in release 1.1, and the core and MAC
  trees' at 313.5 ps and 208.0 ps against 304.8 ps and 184.9 ps.
- The scan chains keep their ports, domains, lengths, heads, tails,
  lockup latches and parity, but the order of the flip-flops inside some
  chains changed where a hop would have missed hold. Generate test
  patterns again from the new netlist.
- The block draws 155.8 mW on the workload at SS against 156.9 mW, 18.5 mW
  of it in the standard cells against 19.6 mW (see "Physical data").
- Setup slack inside the block is smaller at SS in R1 (cells with slack to
  spare were moved to the slower RVT flavour); the port budgets and the
  constraints are those of release 1.1.

Views
-----

``make views`` writes the views from the final layout into
``build/dprx/views``. They are described in the sign-off and hand-off
document.

.. list-table::
   :header-rows: 1

   * - File
     - Use at the top level
   * - ``dprx.lef``
     - placement, pins and blockages
   * - ``dprx_r1_SS.lib``, ``dprx_r1_TT.lib``, ``dprx_r1_FF.lib``
     - timing at R1, one corner each, on the built trees
   * - ``dprx_r2_SS.lib``, ``dprx_r2_TT.lib``, ``dprx_r2_FF.lib``
     - timing at R2
   * - ``dprx_shift_SS.lib``, ``dprx_shift_FF.lib``
     - timing of scan shift, setup at SS and hold at FF
   * - ``dprx_r1.sdc``, ``dprx_r2.sdc``, ``dprx_shift.sdc``
     - the constraints of each mode as the block was closed, with the port
       budgets as numbers
   * - ``dprx.v``
     - netlist for simulation and equivalence
   * - ``dprx.spef``
     - parasitics, which serve every corner because the PDK has one set of extraction rules
   * - ``dprx.gds``
     - layout, with the SRAM and register file macros as empty cells
   * - ``dprx_spare_cells.tsv``
     - every spare cell with its master, group, site and the net of each pin

``make views`` reads every view back before it ends: each Liberty file
with the LEF around a small wrapper, timing one path per clock through the
block's arcs, and each SDC on the netlist.

The timing views carry none of the bounds that name their end points with
``-to``. You must give the top level its own exceptions for the paths to
``reg_ack``, ``reg_rdata`` and ``scan_out``, from ``mac_rst_n`` to
``m_axis_tvalid``, and from the reset pins into the reset synchronizers.

Pin order
---------

The pins follow the data flow. The PHY lanes enter on the west edge, where
the lane front ends and the PHY input registers sit in the west strip. The
egress stream leaves from the east edge, next to the register files and
the output registers of the east strip. Every other port is on the south
edge, below the domain that takes each group. The clock muxes of each
tree sit at the centre of that tree's registers, and the pin's own buffer
drives the wire up to them. The north edge has no pins. South pins are on
M5, and west and east pins on the horizontal layers below the reserved M7
(M4 and M6). The table gives the layer of each pin.

On the south edge the ports are placed in groups. From west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Why it sits there
   * - link scan
     - ``scan_in`` and ``scan_out`` of the link-domain chains
     - the link chains lie in the west strip and start and end at its bottom
   * - link clocks
     - ``lclk_lc``, ``link_rst_n``, ``lclk_ro``
     - under the west strip, near the link clock mux and the link tree
   * - core scan
     - ``scan_in`` and ``scan_out`` of the core-domain chains
     - the core domain begins east of the west strip, and its chains take the ports after the link chains
   * - test control
     - ``test_mode``, ``scan_en``
     - mid-way, since ``test_mode`` reaches all five test muxes and ``scan_en`` every scan flip-flop
   * - core clocks
     - ``sys_hi``, ``core_rst_n``, ``sys_lo``
     - under the core clock mux
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - beside the register port's synchronizer, which keeps the asynchronous paths short
   * - time count
     - ``time_gray``
     - beside its synchronizer
   * - scan clock
     - ``scan_clk``
     - beside the MAC tree, so that in shift the MAC tree is clocked first
       and the link tree last, in the order of the data flow, which keeps
       hold on the paths between domains
   * - MAC clock
     - ``mac_clk``, ``mac_rst_n``
     - toward the east strip, where the MAC tree and its registers are
   * - MAC scan
     - ``scan_in`` and ``scan_out`` of the MAC chain
     - under the east strip, where the MAC chain lies

The core and link resets stand between the two clock pins of their mux, and
clock and reset pins stand further apart than the other pins, which leaves
room to shield your clock wires. Buses are placed in bit order. Which chain
serves which domain is listed under "Scan chains" below.

The table that follows is generated from the final DEF. It gives every
port's edge, layer, position and order, and it states whether the layout
follows the group order above and whether each bus keeps its bits in
monotonic order. Where a bus is not monotonic, its bits are listed in
shorter runs or one by one, so that you can still find each of them.

.. include:: pin_order.rst
   :start-after: .. pins start
   :end-before: .. pins end

Clocks
------

Every clock enters on a port of its own name. The five functional clocks
each pass a test mux, which selects ``scan_clk`` in test mode. The core
clock is then a glitch-free mux of ``sys_hi`` and ``sys_lo``, and the link
clock one of ``lclk_lc`` and ``lclk_ro``. ``mac_clk`` passes its test mux
alone. One clock tree hangs on each mux output and serves both rates.

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - In ``r1``
     - In ``r2``
     - In ``shift``
   * - ``sys_hi``
     - 1.125 GHz
     - core clock
     - its own side of the core mux only
     - held low
   * - ``sys_lo``
     - 750 MHz
     - its own side of the core mux only
     - core clock
     - held low
   * - ``lclk_lc``
     - 625 MHz
     - link clock
     - its own side of the link mux only
     - held low
   * - ``lclk_ro``
     - 312.5 MHz
     - its own side of the link mux only
     - link clock
     - held low
   * - ``mac_clk``
     - 322.265625 MHz
     - MAC clock
     - MAC clock
     - held low
   * - ``scan_clk``
     - 100 MHz
     - held low
     - held low
     - every tree

The idle source of a mux clocks only two control flip-flops and a reset
synchronizer on its own side. It may stop, but it must stop low, and it must
run again before you switch to it. The block was closed with a setup
uncertainty of 3% of each period and a hold uncertainty of 8 ps, so the
jitter of your sources must fit in these. Every clock port was closed driven by ``BUFx4_ASAP7_75t_R``, like
the other inputs.

Insertion delay
~~~~~~~~~~~~~~~

Use the table below to balance your own trees against the block. The
earliest and latest registers bound the block's skew, and the reference
table gives the edge from which every port budget of that clock counts (see
"Port timing"). The figures are nominal, with no derates, so add your own
on-chip variation.

.. include:: clock_insertion.rst
   :start-after: .. clocks start
   :end-before: .. clocks end

Rate switch
~~~~~~~~~~~

``CLK_CTRL`` selects the rate. ``CORE_SEL`` (bit 0) and ``LINK_SEL`` (bit 1)
at 1 select ``sys_lo`` and ``lclk_ro``, and ``CORE_ON_LO`` (bit 8) and
``LINK_ON_RO`` (bit 9) report the source that each mux runs on. A mux first
stops the old clock on its low phase and then starts the new one. Both
sources of a mux must therefore run throughout a switch, and the old source
must keep running until ``CLK_CTRL`` reports the new selection. A switch of
the link mux aborts the line being received, so the link is retrained
around it.

.. list-table::
   :header-rows: 1

   * - Step
     - R1 to R2
     - R2 to R1
   * - 1. Start the new sources and keep the old ones running.
     - ``sys_lo``, ``lclk_ro``
     - ``sys_hi``, ``lclk_lc``
   * - 2. Have the PHY drop ``phy_lock`` on every lane.
     - the line being received is aborted and counted in ``LINES_ABORTED``
     - the same
   * - 3. Write ``CLK_CTRL``.
     - ``0x00000003``
     - ``0x00000000``
   * - 4. Read ``CLK_CTRL`` until it reports the new selection.
     - ``0x00000303``
     - ``0x00000000``
   * - 5. Stop the old sources if you wish, low.
     - ``sys_hi``, ``lclk_lc``
     - ``sys_lo``, ``lclk_ro``
   * - 6. Retrain the PHY on the new word clock.
     - UHBR10 on ``lclk_ro``
     - UHBR20 on ``lclk_lc``

After step 6 the lanes regain block lock, the link aligns on the next ALIGN
blocks (``LINK_STATUS`` bit 8), and reception restarts at the next line
start. Packets issued before the switch are still sent. The switch test runs
this sequence in the middle of a line, both ways, with both select bits in
one write and a pause of 20 link clock cycles between steps 4 and 6.

Resets and test
---------------

Each domain has its own active-low reset pin. A reset asserts at once,
whatever the clock is doing, and the domain leaves reset a few of its own
clock cycles after the pin rises, through synchronizers. You can therefore
release a reset without regard to any clock edge. The interface document
gives the full effect of each reset under "Resets".

.. list-table::
   :header-rows: 1

   * - Pin
     - Resets
     - While it is low
     - The clock that must run while it is low and when it rises
   * - ``core_rst_n``
     - registers, so both muxes select R1, and the core side of the block
     - the core clock runs on ``sys_hi`` and ``reg_ack`` is low
     - ``sys_hi``
   * - ``link_rst_n``
     - lanes, deskew, the link side of the link-to-core FIFO
     - the link clock keeps running on the selected source and the line being received is aborted
     - ``lclk_lc``, or ``lclk_ro`` if the core is out of reset with ``LINK_SEL`` at 1
   * - ``mac_rst_n``
     - the MAC side of the egress FIFO and the output stage
     - ``m_axis_tvalid`` is low and the packets in the egress FIFO are discarded
     - ``mac_clk``

Power-up sequence
~~~~~~~~~~~~~~~~~

The rate muxes keep the selected clock running while a reset is low, so
each domain is reset on its own clock edges while its reset is held, and
the crossings see reset values on both sides before any reset ends. A
chip-level reset is enough; no test-mode step is needed. At power-up, or
whenever the flip-flops may hold arbitrary values:

1. Hold ``core_rst_n``, ``link_rst_n`` and ``mac_rst_n`` low, with
   ``test_mode`` and ``scan_en`` at 0, and ``sys_hi``, ``lclk_lc`` and
   ``mac_clk`` running. ``scan_clk`` may stand still.
2. Keep all three low together for at least the longest of these:

   .. list-table::
      :header-rows: 1

      * - Clock
        - Minimum reset length
      * - ``sys_hi``
        - 32 cycles, 28.4 ns
      * - ``lclk_lc``
        - 32 cycles, 51.2 ns
      * - ``mac_clk``
        - 32 cycles, 99.3 ns

3. Release the three resets together or one after the other, in any order.

Every functional output is known from the release on, ``m_axis_tdata``
whenever ``m_axis_tvalid`` is high. ``scan_out`` follows the last
flip-flop of each chain, which may be a data register without reset, and
is known only once the chains have been shifted.

The first cycles of a reset from arbitrary values can carry a short pulse
on ``core_clk`` or ``link_clk``, until the mux's control flip-flops have
taken their reset values. Only flip-flops that are being reset see it,
and the 32 cycles leave room for it. Every reset after that keeps the
mux outputs free of short pulses, also when it meets a rate switch.

The power-up test runs this sequence from every flip-flop unknown and from
random values, releasing the resets together and in each of the six orders,
on the RTL and on the final netlist with delays from the layout. The run
record "Power-up test" gives the runs, and the record of release 1.0's
runs shows the same test failing on that release.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The test-mode reset and the 8-cycle lag of ``mac_rst_n`` that release 1.0
  needed at power-up are no longer needed. The sequence of release 1.0
  still works.
- The core and link clocks run while their resets are low, on ``sys_hi``
  and ``lclk_lc`` during a core reset, so these sources must run then.
- A register request that falls and rises again during a core reset is
  served after it.
- Pins, pin order, outline, macros, power grid and the placement of every
  cell that release 1.0 kept are unchanged. Three cells were removed and
  eight added, and the views were written again.

Resets after power-up
~~~~~~~~~~~~~~~~~~~~~

After the power-up sequence you may pulse any one reset alone, in any
order, because each crossing FIFO is reset from either side and waits for
the other side's pointer to read zero. The testbench runs ``reset_link``,
``reset_core`` and ``reset_mac`` pulse each reset alone, in R1, and the
switch test on the final netlist pulses the MAC, link and core resets in
turn.

Note that a core reset selects R1 on the link mux too. If you reset the core
in R2, both link clocks must run until the link mux has moved to
``lclk_lc``, and the link must then be retrained at UHBR20, or switched to
R2 again as under "Rate switch". Software must write the configuration again
after every core reset.

Test mode and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` at 1 puts ``scan_clk`` on every tree, forces the clock mux
gates so that no scan flip-flop can stop a clock, and hands each domain
reset straight to its pin. It is static. Change it only while all three
resets are low. The test muxes are plain gates and can pass a short pulse
to every tree while ``test_mode`` changes, which is harmless only while the
domains are in reset. A shift leaves scan data in every register, the mux
control flip-flops included, so assert all three resets again before you
return to functional mode. Outside test mode each ``scan_out`` bit follows
the last flip-flop of its chain, a data register without reset, so a
four-state simulation of the chip can show it unknown.

``scan_en`` at 1 shifts the chains and at 0 captures. It also drives the
test enable of every clock gate. The shift constraints hold it at 1, so it
is never timed as a signal. Change it with ``scan_in``, after a rising
``scan_clk`` edge, and let it settle at its last pin before the next rising
edge, with the flip-flops' setup to spare. The delay measured on the final
layout is:

.. include:: clock_insertion.rst
   :start-after: .. scan enable start
   :end-before: .. scan enable end

Capture cycles run on ``scan_clk`` at 100 MHz. The shift constraints check
every functional path against ``scan_clk``, because the scan flip-flops keep
their data checks in both states of ``SE``. No mode times a capture cycle
with ``scan_en`` at 0, so the clock gate enables and ``scan_en`` itself are
not checked for capture.

Scan chains
~~~~~~~~~~~

Each of the 16 chains lies in one clock domain. Two chains start with the
control flip-flops of a rate mux, followed by a lockup latch. The scan
flip-flops have only an inverted output, so a chain with an odd number of
flip-flops gives its data at ``scan_out`` inverted.

.. include:: pin_order.rst
   :start-after: .. chains start
   :end-before: .. chains end

Tester timing
~~~~~~~~~~~~~

The ``shift`` constraints assume the tester below. Port times count from
the ``scan_clk`` edge at the block's registers, given for ``shift`` in the
reference table under "Insertion delay".

.. list-table::
   :header-rows: 1

   * - Item
     - Assumed
   * - ``scan_clk``
     - 10,000 ps period, 300 ps setup uncertainty, 8 ps hold uncertainty
   * - ``test_mode``, ``scan_en``
     - held at 1 while shifting
   * - ``scan_in``
     - changes from 0 to 3,000 ps after the edge
   * - ``scan_out``
     - strobed in the last 3,000 ps before the next edge, and stable until that edge
   * - ``core_rst_n``, ``link_rst_n``, ``mac_rst_n``
     - held at 1
   * - functional clocks
     - held at 0
   * - ``phy_*``, ``m_axis_tready``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``time_gray``
     - held at 0
   * - functional outputs
     - masked, and bounded at one ``scan_clk`` period

The sign-off configuration holds the scan port budgets to these figures:
the minimum delay of ``scan_in`` and ``scan_out`` must be at most 0 and the
maximum at least 3.0 ns.

Port timing
-----------

Every port budget of a synchronous port counts from the edge of its clock at
the block's registers, that is the mean latency in the reference table under
"Insertion delay". Balance your launching and capturing registers to that
edge, and the budgets below are yours. Every minimum delay is 0, so an input
must not change before that edge, and an output does not change before it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Block closed to
     - You must give
   * - ``phy_data``, ``phy_lock``
     - west
     - ``lclk_lc`` in R1, ``lclk_ro`` in R2
     - input delay at most 640 ps in R1 and 1,280 ps in R2, 40% of the period (sign-off limit 40%)
     - each change at the pin between 0 and 640 ps (R1) or 1,280 ps (R2) after the edge
   * - ``m_axis_tready``
     - east
     - ``mac_clk``
     - input delay at most 1,551.52 ps, 50% of the period (sign-off limit 50%)
     - each change at the pin between 0 and 1,551.52 ps after the edge
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - east
     - ``mac_clk``
     - output delay at most 1,400 ps (sign-off limit 1.4 ns)
     - a capture that needs at most 1,400 ps before the next edge and no hold past it
   * - ``scan_in``, ``scan_out``
     - south
     - ``scan_clk``
     - 3,000 ps each way
     - the tester timing above

The outputs were closed against a load of 5 fF, and every input against a
``BUFx4_ASAP7_75t_R`` driver, which the sign-off limits also fix. Put a
buffer next to each output pin, and drive each input at least as strongly
from near its pin.

``m_axis_tvalid`` is also gated by the MAC reset. It falls within one
``mac_clk`` period (3,103.04 ps) of ``mac_rst_n`` falling at the pin, so
your MAC sees it by its next edge if your own reset wiring adds little.

Asynchronous ports
~~~~~~~~~~~~~~~~~~

The register port, the time count and the resets have no clock at the
boundary. Inside the block each of their paths is bounded by one core
period (888.9 ps in R1, 1,333.34 ps in R2) from the pin to its first
register, or from the last register to the pin, with no hold check.

.. list-table::
   :header-rows: 1

   * - Ports
     - What you must keep
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - stable at the pins before ``reg_req`` rises there, and until ``reg_ack`` has risen
   * - ``reg_req``
     - the four-phase handshake of the interface document, driven from a register
   * - ``reg_ack``, ``reg_rdata``
     - sample ``reg_ack`` through your own two-flop synchronizer, and ``reg_rdata`` only after it has seen ``reg_ack`` high; keep the wiring skew between them below one period of that synchronizer's clock
   * - ``time_gray``
     - Gray code driven from a register, one bit changing per step, at most one step in 8 ns as seen at the pins
   * - ``core_rst_n``, ``link_rst_n``, ``mac_rst_n``
     - free of glitches; assertion and release need no timing to any clock
   * - ``test_mode``
     - static, as under "Test mode and scan enable"

``reg_rdata`` is loaded one core cycle before ``reg_ack`` rises, so it has
settled at the pins by the time ``reg_ack`` starts to rise.

Physical data
-------------

The macro is a rectangle with its origin at the lower left corner. Its size
is given below, from the final DEF.

.. include:: pin_order.rst
   :start-after: .. outline start
   :end-before: .. outline end

Layers and blockages
~~~~~~~~~~~~~~~~~~~~

The block routes its signals on M2 to M7 and has only its supply straps on
M8. The abstract LEF blocks the layers as follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - In the abstract
     - Free for the top level
   * - M1 to M6
     - obstructed wherever the block has metal, with the shapes merged
     - none planned
   * - M7
     - obstructed by the exact shapes of the block's own M7 metal
     - every reserved track, over the full height of the block
   * - M8
     - the supply pin straps, each VDD and VSS pair merged into one obstruction
     - the space between the strap pairs
   * - M9 and above
     - nothing
     - everything, and your M9 supply straps must land on the M8 straps

M7 is vertical. One M7 track in three across the whole block is kept free
of the block's metal, signal and supply alike, for your clock spine and for
the 100GbE bus of a neighbouring block. The flow keeps its router off these
tracks with obstructions that are not written to the abstract, and the
block's M6 to M8 supply vias land only on the other tracks. The tracks are:

.. include:: pin_order.rst
   :start-after: .. m7 start
   :end-before: .. m7 end

The positions are from the block's origin, unmirrored. Place each copy so
that these tracks fall on your own M7 tracks, or the reserved tracks cannot
be used at the top. A mirrored copy has its tracks at the block's width less
these positions.

Supplies
~~~~~~~~

``VDD`` and ``VSS`` are pins on M8, one strap of each net over every second
M6 strap of that net, across the full width of the block. Connect your supply
on these straps only. The M1, M2 and M6 pin shapes at the west and east
edges are the ends of the block's own rails and straps, and the drop
analysis below did not feed them.

.. include:: pin_order.rst
   :start-after: .. supply start
   :end-before: .. supply end

The static drop comes from the sign-off of run 26, release 1.6 (run
record "Base-layer respin: release 1.6"). At the slow corner (0.63 V) the
block drew 155.7 mW, of which 137.3 mW is in the macros (their Liberty power plus the
3.0 mW stated for each SRAM and 0.8 mW for each register file). Each net
was fed over its M8 pin straps, with every strap held at the supply along
its whole length. The drop came to 2.21% (13.9 mV), against a limit of 3%.

That figure holds only for a landing along the whole length of every M8
strap. Your M9 grid must therefore cross the block with straps of both nets
that land on every M8 pin strap of their own net, with V8 vias at each
crossing and at a pitch that keeps the drop along the M8 between two
landings small. That drop, and the drop in your own grid, are not in the
figure, so your analysis of the chip must include them. If the block's 3%
limit is to hold with them included, they have 0.78% (about 4.9 mV) left.

Spare cells
-----------

The block holds groups of spare cells for changes after tape-out that are
made in the metal and via layers alone, with the base layers unchanged.
Such a change can only connect cells that are already placed, so the spares
are placed with the layout, after scan stitching and before repair and the
clock trees. They are fixed in place, and no later step of the flow moves,
resizes, removes or rewires them. The netlist view holds them as
instances, and the GDS holds their layout.

Every group holds the same 19 cells:

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Count
     - Use in a change
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives the group's low tie net, and gives a constant 0
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - drives the group's high tie net, and gives a constant 1
   * - ``inv``
     - ``INVx2_ASAP7_75t_SL``
     - 2
     - a polarity fix
   * - ``buf``
     - ``BUFx4f_ASAP7_75t_SL``
     - 1
     - setup, by buffering a long or heavily loaded net
   * - ``dly``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - hold, as delay on a short path
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_SL``
     - 2
     - gating a signal, small logic fixes
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_SL``
     - 2
     - gating a signal, small logic fixes
   * - ``aoi22``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
     - an AND-OR term, or a 2:1 mux with an inverter
   * - ``oai22``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
     - an OR-AND term
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
     - a controlled inversion or a parity bit
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - an equality compare
   * - ``nand3``
     - ``NAND3x1_ASAP7_75t_L``
     - 1
     - a three-input decode or enable
   * - ``sdfh``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - an added register or pipeline stage, with a scan input
   * - ``dffasr``
     - ``DFFASRHQNx1_ASAP7_75t_R``
     - 1
     - a register with asynchronous reset and set, such as a reset synchronizer stage

A spare is named ``spare_gNN_<kind>`` after its group number ``NN`` and its
kind, with ``_1`` or ``_2`` added where a group has two of a kind (for
example ``spare_g07_tielo`` and ``spare_g07_nand2_2``). The tie nets of a
group are ``spare_gNN_lo``, driven by the output ``L`` of its ``tielo``
cell, and ``spare_gNN_hi``, driven by the output ``H`` of its ``tiehi``
cell.

Placement
~~~~~~~~~

The groups stand in four regions of the floorplan: the west link strip,
the macro block, the east output strip and the south band under the
macros. In the macro block they use the channels between the two SRAM
columns of each pair and the free rows around the SRAMs, that is below the
easternmost pair, whose columns hold two SRAMs each, and along the north
edge. The tables call all of these ``channel``. The groups are placed so
that every standard cell of the block lies within 40 um (Manhattan
distance) of a complete group. The region, box and cell count of each group are listed
in "Spare cell groups", which ``make spare-groups`` generates from the
final layout.

Ties
~~~~

Every input of a spare is on a tie net of its own group, and every output
is left open, with no net. All inputs are tied low, except ``SETN`` of the
``dffasr`` cell, which is tied high, so that this flip-flop is held cleared
by its ``RESETN`` at 0. Each tie net reaches only the spares of its own
group, so you can free a spare input by cutting its tie wire without
affecting another group. In release 1.6 every spare is free and tied.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops have their clock pins tied low. They are on no clock
tree and in no scan chain, and the chain lengths under "Scan chains" do not
count them. A change that uses a spare
flip-flop connects its ``CLK`` to the nearest leaf buffer net of its clock
domain (the nets named ``clknet_leaf_*`` in the netlist), and its ``D``,
``SI`` and ``SE`` to what the change needs. A flip-flop that joins a scan
chain must keep the chain rules: a chain holds the flip-flops of one clock
domain only, and no chain may exceed 1,300 flip-flops. Test patterns must
then be generated again from the changed netlist.

Spare cell view
~~~~~~~~~~~~~~~

``make views`` also writes ``dprx_spare_cells.tsv``, which lists every
spare of the final layout with its site and ties. It is read back against
the netlist view and against the table that the spare stage wrote, so
``make views`` fails on a spare that was moved, changed or rewired after
that stage. The file is tab-separated, with comment lines starting with
``#`` that name the layout, then a header line and one line per spare:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``
     - name of the spare
   * - ``master``
     - cell master
   * - ``group``
     - ``gNN``
   * - ``region``
     - ``west``, ``channel``, ``east`` or ``south``
   * - ``x_um``, ``y_um``
     - placement origin as DEF gives it, in um from the block's origin
   * - ``orient``
     - orientation as DEF gives it
   * - ``row``
     - name of the row that the spare sits in
   * - ``pins``
     - every signal pin in order of name, as ``PIN=NET``, or ``PIN=open``
       for an output without a net

A change that uses spares alters the netlist, the parasitics and the
timing of the block. After such a change the views must be written again
from the changed layout, and you must run the chip's timing again with the
new views.

Raising REVISION
~~~~~~~~~~~~~~~~

In release 1.6 ``REVISION`` is part of the RTL. The select flip-flop
``u_regs.select_revision`` is a scan flip-flop on chain 10, and its QN
reaches the read data only at the bits that are 1 in ``0x0106`` (bits 8, 2
and 1), through the gates ``_051822_``, ``_051731_`` and ``_051716_`` of
the netlist view. A later release made in metal on this layout raises the
value on the same flip-flop. A bit that turns on needs a new term, made of
the nearest free spares as release 1.4 made its terms: an INV spare
inverts the read data net on a chosen input of the gate that collects the
bit, and a NAND2 spare takes the INV's output and the select's QN and
drives that input. A bit that turns off needs its term held inactive,
which means moving the select's input of that bit's gate to a tie net of
the nearest group. Trace the gate's function in the netlist view before
you choose the tie, because the wrong tie holds the bit at 1 for every
read. Only nets routed on M4 and below can take a branch or lose a pin in
the metal-only stage (see the specification, "Metal-only changes").

The spares of every change are marked in "Spare cell groups".
``scripts/spare_groups.py`` takes each change table with ``--changes``, and
it fails if the spare cell view does not show the change.

Estimates and what was not run
------------------------------

- The SRAM and register file macros have typical timing views only. Their
  timing carries a 10% derate at every corner, and every figure that rests
  on them (paths to and from the macros, and power) is an estimate.
- The power of the macros is their typical Liberty power plus a stated
  figure per instance, not a measurement.
- The drop analysis feeds each M8 strap along its whole length, and
  current density is not judged. The chip's M9 landing points are not
  modelled.
- The drc check samples 128 of the die's 638 windows on each run. Nine
  draws on the final layout covered 327 windows together with no judged
  marker (run record "DRC windows of the final layout"); 138 windows over
  cells were never drawn. The macros have no layout, so drc and lvs treat
  them as black boxes.
- One set of extraction rules serves every corner, so the parasitics of the
  fast and typical corners are those of the slow corner.
- The insertion delays are nominal, with no derates.
- Not simulated: a capture cycle of the routed netlist. The power-up
  sequence was simulated on the final netlist at SS only, from unknown
  flip-flops in each release order and from three random starting states;
  the RTL from 20 random starting states. The reset in R2 was simulated
  with both link sources running; with ``lclk_lc`` stopped, a core reset
  stops the link clock until software selects ``lclk_ro`` again.
- The clock mux interlock and the reset gating of ``m_axis_tvalid`` and
  ``reg_ack`` are accepted by sign-off on their written reason, and are
  covered by the clocking unit test and the switch test.
- The project generates no test patterns. The scan shift test shows every
  chain loaded and unloaded, and the select flip-flop of ``REVISION`` on
  chain 10 among them, but no capture cycle of the routed netlist was
  simulated.
