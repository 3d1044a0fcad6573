PITON-DPRX timing constraints
=============================

The block is timed in three modes on one layout. Two are functional, one for
each rate, and the third is scan shift. Each mode has its own SDC file:

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Core clock
     - Link clock
     - MAC clock
     - ``test_mode``
     - ``scan_en``
   * - ``r1`` (main)
     - ``constraints/r1.sdc``
     - ``sys_hi``
     - ``lclk_lc``
     - ``mac_clk``
     - 0
     - 0
   * - ``r2``
     - ``constraints/r2.sdc``
     - ``sys_lo``
     - ``lclk_ro``
     - ``mac_clk``
     - 0
     - 0
   * - ``shift``
     - ``constraints/shift.sdc``
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``
     - 1
     - 1

``r1.sdc`` and ``r2.sdc`` only name the sources of their rate and then read
``constraints/functional.tcl``, which holds everything the two rates share.
All three modes read ``constraints/common.tcl`` for drivers, loads and
derates. Times are in ps and capacitances in fF, the units of the standard
cell Liberty files. You must read those before the macro views, whose files
are in ns and pF, or every number in the SDC is scaled wrongly.

Clocks
------

Every clock is created on the port of the same name. No clock is generated
inside the block. The rate muxes are resolved by case analysis instead, so the
registers behind a mux see exactly one source in each mode, and R2 is timed on
the trees built for R1.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Modes
   * - ``sys_hi``
     - 888.9
     - 26.7
     - 8
     - ``r1``, ``r2``
   * - ``sys_lo``
     - 1,333.34
     - 40.0
     - 8
     - ``r1``, ``r2``
   * - ``lclk_lc``
     - 1,600
     - 48.0
     - 8
     - ``r1``, ``r2``
   * - ``lclk_ro``
     - 3,200
     - 96.0
     - 8
     - ``r1``, ``r2``
   * - ``mac_clk``
     - 3,103.04
     - 93.1
     - 8
     - ``r1``, ``r2``
   * - ``scan_clk``
     - 10,000
     - 300
     - 8
     - ``shift``

Setup uncertainty is 3% of the period, rounded up to 0.1 ps. Both rates
define all five functional clocks. The idle source of each mux still clocks
its own side of the mux (two control flip-flops and a reset synchronizer), so
the handshake between the two sides is checked in both rates.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Object
     - Value
     - Modes
     - Reason
   * - ``test_mode``, ``scan_en``
     - 0
     - ``r1``, ``r2``
     - test logic is off, so the test muxes pass the functional clocks and the reset synchronizers drive their domains
   * - ``scan_clk``, ``scan_in``
     - 0
     - ``r1``, ``r2``
     - parked outside test
   * - ``u_clocking.u_core_mux.u_gate_b.u_icg/ENA``, ``u_clocking.u_link_mux.u_gate_b.u_icg/ENA``
     - 0
     - ``r1``
     - stops ``sys_lo`` and ``lclk_ro`` at their gates
   * - ``u_clocking.u_core_mux.u_gate_a.u_icg/ENA``, ``u_clocking.u_link_mux.u_gate_a.u_icg/ENA``
     - 0
     - ``r2``
     - stops ``sys_hi`` and ``lclk_lc`` at their gates
   * - ``test_mode``, ``scan_en``
     - 1
     - ``shift``
     - ``scan_clk`` reaches every register and the scan inputs are selected
   * - functional clock ports
     - 0
     - ``shift``
     - blocked at the test muxes
   * - ``phy_*``, ``m_axis_tready``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``time_gray``
     - 0
     - ``shift``
     - the tester holds them still while it shifts
   * - ``core_rst_n``, ``link_rst_n``, ``mac_rst_n``
     - 1
     - ``shift``
     - the tester holds every reset released while it shifts

The pin names are those of the flat netlist, in which synthesis joins the
instance path with dots. Placement and scan insertion must keep them. The case
analysis on a gate enable holds the gate's output at 0, which is enough for
the timer. The clock network that ``check_setup`` traces ignores case
analysis, however, so each idle gate also gets ``set_disable_timing -from CLK
-to GCLK``. Without it every register behind a mux is reported with two
clocks.

Port budgets
------------

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF,
clock ports included. Port delays count from the mean clock arrival at the
registers of the port's clock. ``common.tcl`` sources the port budget
procedures of sign-off (``/opt/signoff/sdc.tcl``) for this, and each budget
is given with ``at_mean_arrival``. Before the clock tree exists that is the
ideal clock edge, and afterwards it names the register nearest the mean as the
reference pin. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Maximum delay (ps)
     - Derivation
   * - ``phy_data``, ``phy_lock``
     - in
     - link clock
     - 640 in R1, 1,280 in R2
     - 40% of 1,600 ps and of 3,200 ps
   * - ``m_axis_tready``
     - in
     - ``mac_clk``
     - 1,551.52
     - 50% of 3,103.04 ps
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``mac_clk``
     - 1,400
     - 45% of 3,103.04 ps is 1,396.4 ps, and the stated 1,400 ps is the stricter
   * - ``scan_in``
     - in
     - ``scan_clk``
     - 3,000
     - tester drive 30% of 10,000 ps after the edge
   * - ``scan_out``
     - out
     - ``scan_clk``
     - 3,000
     - tester strobe 30% of 10,000 ps before the edge

The scan budgets leave 7 ns of the 10 ns shift cycle to the path between a
chain end and its pin, which is far more than it needs, because shift timing
is decided by hold. Hold is checked at both chain ends in ``shift``, against
the minimum delay of 0.

In a flow you must source the SDC once more after the clock tree is built,
with ``::clock_tree_built`` set to 1, so that the budgets follow the tree.

Exceptions
----------

In ``r1`` and ``r2`` every path exception bounds a path that no clock
relation can time. Each is a ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold`` on the same paths, so the bound covers data delay
alone and no hold check is made. No path is cut without a bound, no
multicycle path is used, and no clock group is declared.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound in R1 (ps)
     - Bound in R2 (ps)
     - Reason
   * - from ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``time_gray``
     - 888.9
     - 1,333.34
     - asynchronous inputs, each sampled by a two-flop synchronizer or held until a synchronized request has been seen (one core period)
   * - to ``reg_ack``, ``reg_rdata``, ``scan_out``
     - 888.9
     - 1,333.34
     - read by an asynchronous master after its own synchronizer, or idle outside test; ``reg_rdata`` is loaded a core cycle before ``reg_ack`` rises, so it settles at the pins first
   * - from ``core_rst_n``, ``link_rst_n``, ``mac_rst_n`` to ``u_clocking.*u_stage1/RESETN`` and ``u_clocking.*u_stage2/SETN``
     - 888.9
     - 1,333.34
     - the resets assert asynchronously, and the reset synchronizers resolve their release
   * - link clock to core clock and back
     - 888.9
     - 1,333.34
     - Gray pointers and reset handshake of the link-to-core FIFO, whose entries are held until the pointer has been synchronized
   * - core clock to ``mac_clk`` and back
     - 888.9
     - 1,333.34
     - Gray-coded packet count, credits and reset handshake of the egress FIFO
   * - core clock to the idle core source and back
     - 888.9
     - 888.9
     - select and interlock synchronizers of the core mux, and its status back to the registers
   * - link clock to the idle link source and back
     - 1,600
     - 1,600
     - interlock synchronizers between the two sides of the link mux
   * - core clock to the idle link source and back
     - 888.9
     - 1,333.34
     - link select into the idle side of the link mux, and its status back to the registers

A crossing between two clocks is bounded by the shorter of their periods. A
Gray-coded bus then changes at most one bit in any sampling window, and held
data is stable a full cycle before its flag is synchronized.

The reset pins also reach ``m_axis_tvalid`` and ``reg_ack`` through the set
arcs of the synchronizers, so that these outputs fall as soon as a reset is
asserted. That path is asynchronous and is not timed. The bound on the reset
pins therefore names the synchronizers' asynchronous pins, because a bound
from the pins alone would also hold the path to ``m_axis_tvalid`` against its
output budget in a timer that keeps the set arcs.

In ``shift`` the functional outputs still follow their registers, but the
tester masks them. They are bounded by one ``scan_clk`` period (10,000 ps) so
that no output is left unconstrained. The paths between the two sides of a
mux and between the domains are ordinary ``scan_clk`` paths in this mode.

Scan shift
----------

``scan_en`` is held at 1 for the whole mode and is not timed as a signal.
Note that the kit's scan flip-flop keeps a setup and hold check on ``D``
whatever ``SE`` is, so every functional path is also checked against
``scan_clk``. This covers the hold of a capture cycle. It also means that a
path from a mux control flip-flop, which is clocked ahead of the tree, into a
register on the tree shows a hold miss of about the insertion delay until the
flow repairs it.

The same default arcs keep the ``SI`` checks alive in ``r1`` and ``r2``, so a
chain step between two clocks is a crossing there. Each chain must stay in
one domain, and the control flip-flops of a rate mux must head a chain of the
domain behind that mux, where the bounds above already cover them.

OpenSTA reads the kit's clock gate so that a gate whose ``ENA`` or ``SE`` is
held at 1 passes no rising edge. In ``shift`` this holds for the first gate
of each rate mux and for every clock gate (``SE`` is ``scan_en``), and a plain
OpenSTA session then leaves those registers unclocked. Sign-off times them.
To time ``shift`` in your own session, remove the ``when`` condition of the
gate's ``combinational_fall`` arc in a run-time copy of the sequential
library.

Checking the constraints
------------------------

``signoff run signoff/dprx.toml --early`` on a placed DEF or a synthesized
netlist judges the constraints of all three modes. On a netlist without scan
chains the scan outputs are tied low, and only the register port outputs
then match their bound.

If you run ``check_setup`` yourself, note that the OpenSTA in the installed
OpenROAD still lists ports and endpoints that only a ``set_max_delay``
constrains (the asynchronous ports, ``scan_out`` in ``r1`` and ``r2`` and the
masked outputs in ``shift``) as missing a delay or unconstrained. Newer
OpenSTA and sign-off count them as constrained. Every other warning of
``check_setup`` is a fault.

Sign-off limits
---------------

The scan port budgets need limits of their own in ``signoff/dprx.toml``,
because the specification gives none for ``shift``:

.. code-block:: toml

   [[timing.port]]
   name = ["scan_in*"]
   modes = ["shift"]
   input_ns = [0.0, 3.0]

   [[timing.port]]
   name = ["scan_out*"]
   modes = ["shift"]
   output_ns = [0.0, 3.0]
