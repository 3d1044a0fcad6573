Layout flow
===========

The layout of ``dprx`` is built by ``make`` from the synthesized netlist to
a routed and filled database and its GDS. Each stage is a script in
``flow/`` that reads the database of the stage before it and writes its own
database and DEF to the build folder (``build/dprx`` unless you give
``BUILD``). The tools that run each stage are listed in ``tools/README.rst``.

Running the flow
----------------

Since release 1.1, ``make gds`` builds the final layout as a functional
ECO of release 1.0 (see "Functional ECO" below): ``FINAL_FROM=6_1_fill``
builds it from the whole flow instead, and the stages in the table below
are that flow. Name a stage to stop there. A stage is run again only when
the content of its inputs, scripts, settings or constraints changes. The
flow uses ``THREADS`` threads (8 by default).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
     - Time on 8 threads
   * - ``place``
     - ``global_place.tcl``
     - ``3_1_global_place``
     - 15 s
   * - ``stitch``
     - ``scan_stitch.tcl``
     - ``3_2_scan_stitch``, ``reports/scan_chains.txt``, ``reports/scan_order.txt``
     - 1 s
   * - ``repair``
     - ``repair.tcl``
     - ``3_3_repair``
     - 9 s
   * - ``detail``
     - ``detail_place.tcl``
     - ``3_4_detail_place``
     - 2 s
   * - ``cts``
     - ``cts.tcl``
     - ``4_1_cts``, clock and timing reports
     - 2 min
   * - ``global-route``
     - ``global_route.tcl``
     - ``5_1_global_route``, ``reports/5_1_congestion.rpt``
     - 1.5 min
   * - ``route``
     - ``detail_route.tcl``
     - ``5_2_detail_route``, ``reports/5_2_route_drc.rpt``
     - 1.5 min
   * - ``fill``
     - ``fill.tcl``
     - ``6_1_fill``, ``reports/6_1_fill_drc.rpt``
     - 30 s
   * - ``eco`` (or ``final``)
     - ``eco.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - 1 min with nothing to repair
   * - ``gds``
     - ``scripts/stream_gds.py``
     - ``6_final.gds``
     - 2 min

The stages before placement (synthesis, floorplan, power grid and the scan
flop swap) take about half a minute together. ``make check-scan`` traces the
scan chains in ``6_final.def`` (or in ``SCAN_DEF``) and holds them to the
chain report. ``make reports REPORT_STAGE=6_final`` gives the timing per
clock on the extracted wires of the final layout.

Outline and pins
----------------

The die is fixed at 217.512 x 282.420 um (``die_width`` and ``die_height``
in ``flow/settings.tcl``), the outline frozen with the RTL. The floorplan
prints the starting utilization of the netlist that it is given against
the planned 53%, and the floorplan check holds it there within one point.

The south edge is placed by ``place_south_pins`` in ``flow/settings.tcl``
from the table ``south_pin_groups``. Each group is centred at a share of
the width of a region that the floorplan script finds (the west strip, the
macro block or the east strip). Pins stand 0.192 um apart (four M5 tracks),
and clock and reset pins 1.92 um apart, so that no clock pin has a signal
pin on the next track. Buses run in bit order from west to east.

.. list-table::
   :header-rows: 1

   * - Group, west to east
     - Centre
     - Reason
   * - ``scan_in`` and ``scan_out`` 0 to 8
     - west strip, 30%
     - the link chains, whose flops fill the west strip
   * - ``lclk_lc``, ``link_rst_n``, ``lclk_ro``
     - west strip, 85%
     - under the link domain, and on the way to the link clock cells
   * - ``scan_in`` and ``scan_out`` 9 to 14
     - macro block, 12%
     - the core chains, between the link and core groups
   * - ``test_mode``, ``scan_en``
     - macro block, 38%
     - near the middle, since every scan flop and test mux takes them
   * - ``sys_hi``, ``core_rst_n``, ``sys_lo``
     - macro block, 50%
     - under the core clock cells and the centre of the macro block
   * - register port (``reg_*``)
     - macro block, 70%
     - under the register block and its request synchronizer
   * - ``time_gray``
     - macro block, 92%
     - under the time count synchronizer
   * - ``scan_clk``
     - east strip, 15%
     - nearest the MAC clock cells and furthest from the link ones (see below)
   * - ``mac_clk``, ``mac_rst_n``
     - east strip, 40%
     - under the MAC domain
   * - ``scan_in`` and ``scan_out`` 15
     - east strip, 80%
     - the MAC chain

The west edge carries ``phy_data`` and ``phy_lock`` and the east edge the
``m_axis_*`` egress. Each bus there is one group in bit order, and the pin
placer chooses where along the edge each group goes. The integration notes
give every pin's position, generated from the final layout.

Clock cells
-----------

After global placement, ``place_clock_cells`` moves the clock cells of each
tree to the centre of the box round that tree's registers and macros (the
table ``clock_cell_groups``): the two test muxes, and the rate mux with its
clock gates, OR gate, control flops and reset synchronizers. Left to the
placer, the rate muxes sat near the register block that drives their
selects, and a test mux drove the 100 um to 150 um of wire between its pin
and the rate mux. Together, the clock pin's buffer drives the long wire and
each test mux a short one, and the tree starts at the middle of its sinks.

In shift, ``scan_clk`` drives all five test muxes. It has a ``BUFx24`` at
its pin and a ``BUFx12f`` beside each tree's test muxes (``cts.tcl``), and
its pin stands in the east strip, so it reaches the MAC tree first and the
link tree last. The trees are then clocked in shift in the order of the
data flow (MAC, core, link), like their functional clocks, and a path from
one domain into the next is captured no later than it is launched. With
``scan_clk`` in the middle of the south edge and a single buffer at its pin,
the core tree came 90 ps after the link tree in shift, and the layout had
5,300 more hold buffers, most of them on the link-to-core paths.

Timing from the clock trees on
------------------------------

From the clock tree stage on, every stage times the three modes of
``constraints/`` at two corners, so six scenes in all. The slow corner uses
the ``SS`` Liberty files and the fast corner the ``FF`` files of the same
flavours. The macros have a typical view only, which serves both corners
with the derate that the constraints give them.

.. list-table::
   :header-rows: 1

   * - Scene
     - Mode
     - Liberty
   * - ``r1_ss``, ``r1_ff``
     - ``r1``, the mode of ``SDC_FILE``
     - ``SS``, ``FF``
   * - ``r2_ss``, ``r2_ff``
     - ``r2``
     - ``SS``, ``FF``
   * - ``shift_ss``, ``shift_ff``
     - ``shift``
     - ``SS``, ``FF``

The port budgets count from the mean clock arrival at the registers, so
the constraints are read again once the trees are built, with
``::clock_tree_built`` set to 1. Repair works on all six scenes at once.

Hold is repaired at the ends that miss the margin, and the margin shrinks
as the wires become known:

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold margin
     - Reason
   * - clock trees
     - 10 ps
     - routed clock wires move arrivals by a few ps, and a repair after
       routing costs a new route of the changed nets
   * - global routing
     - 5 ps
     - global routes come within a few ps of the extracted wires
   * - detailed routing
     - 2 ps, only if some scene misses hold
     - the wires are extracted with the platform's rules, as at sign-off;
       this repair also pads ends near the margin

Scan chains
-----------

After the first global placement, ``scan_stitch.tcl`` links every scan
flop into one of 16 chains between ``scan_in[i]`` and ``scan_out[i]``. The
reset synchronizers (``DFFASRHQNx1``) stay off the chains.

Each chain lies inside one clock domain. A flop's domain is the tree that
reaches its clock pin: the core tree behind ``u_core_mux``, the link tree
behind ``u_link_mux`` or the MAC tree behind ``u_mac_test``. Each domain has a fixed
share of the chains, chosen so that the longest chain, and so the shift
time, is as short as it can be. With the deskew depth of 12 this gives:

.. list-table::
   :header-rows: 1

   * - Domain
     - Scan flops
     - Chains
     - Longest chain
   * - link
     - 10,444
     - 9
     - 1,164
   * - core
     - 6,098
     - 6
     - 1,020
   * - MAC
     - 1,205
     - 1
     - 1,205

The counts include the four mux control flops of the core and the link
domain. The shares are set in ``flow/settings.tcl`` (``scan_chain_shares``)
rather than found at each run, so that the scan ports can be placed at the
floorplan, before the flops are. The stage stops if a share would make a
chain longer than 1,300 flops. A load of 1,205 bits takes 12.1 us at the 100 MHz of ``scan_clk``.
A domain whose chains would pass 1,300 flops stops the stage.

The flops of a domain are cut into groups of equal size by halving the
longer side of their bounding box. Each group is ordered in upright columns,
up one column and down the next. The column width is about twice the mean
spacing of the flops, and the count of columns is even, so every chain
starts and ends at the bottom of its group, near the scan pins on the
south edge. Each domain's chains take consecutive ports (link 0 to 8, core
9 to 14, MAC 15), given from west to east by the centre of each chain's
group, and the ports of each domain sit on the south edge below it.

The four control flops of each glitch-free mux are clocked ahead of the
trees. They stand at the head of the chain of their domain that lies
nearest them, followed by a lockup latch (``DLLx1``) on the clock of the
last of them, so that the first flop on the tree takes their last bit half
a cycle later. No chain ends on the first stage of a synchronizer: where
one would, the nearest other flop is moved to the end.

``SDFHx1`` has only an inverted output, so each flop inverts the data that
passes it. A chain whose flop count is odd gives its data at ``scan_out``
inverted. Inverter pairs that repair adds on a chain leave its parity as
it is.

``reports/scan_chains.txt`` has one line per chain:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``
     - the index of ``scan_in`` and ``scan_out``
   * - ``domain``
     - ``core``, ``link`` or ``mac``
   * - ``length``
     - scan flops on the chain, mux control flops included
   * - ``parity``
     - ``true`` if ``scan_out`` gives the bit that ``scan_in`` took,
       ``invert`` if it gives its complement
   * - ``wire_um``
     - the sum of the flop-to-flop distances at global placement
   * - ``lockup``
     - the lockup latch, or ``none``
   * - ``head``, ``tail``
     - the first and the last flop

``reports/scan_order.txt`` lists every element of each chain from its
``scan_in`` on. Each ``scan_in`` gets a buffer at its pin, and ``scan_clk``
one in the clock tree stage, since port repair passes over inputs under
case analysis. ``scan_en`` gets its buffer tree in the repair stage. Case
analysis holds it in every mode, so the timer gives its nets no slew and
the later repairs would not see a slow edge there. The clock tree stage
therefore gives every buffer and inverter of the tree a drive of at least
x4 and keeps them from later resizing.

Clock trees
-----------

One tree is built on each mux output and serves both rates, so ``r2`` is
timed on the trees that were built for ``r1``.

.. list-table::
   :header-rows: 1

   * - Tree
     - Root
     - Registers
     - Macro clock pins
   * - core
     - ``u_clocking.u_core_mux.u_or``
     - 6,096
     - 16 banks and 8 register file write clocks
   * - link
     - ``u_clocking.u_link_mux.u_or``
     - 10,442
     - none
   * - MAC
     - ``u_clocking.u_mac_test.u_ao``
     - 1,207
     - 8 register file read clocks

Before the trees are built, the clock cells that the wrappers place are
sized up: the test muxes to ``AO22x2``, every clock gate to ``ICGx4`` and
the mux ORs to ``OR2x6``, all SLVT. The tree builder balances every branch
to the slowest clock gate, and the smallest RVT cells would put the link
tree about 25 ps over its insertion target.

Each test mux ahead of a glitch-free mux drives only its clock gate. Its
other loads (the control flops, the side's reset synchronizer and the
lockup latch) hang on a buffer of their own, and neither net gets a tree.
The control flops are then clocked about 100 ps after the clock pin and
about 200 ps before the registers on the trees. Left to itself, the tree
builder would put them on chains of a dozen buffers to the trees' latency.

The macro clock pins are taken off their nets while the trees are built,
since the tree builder would balance them to their Liberty insertion delay
on a tree of their own. Afterwards each gets a ``BUFx12f`` beside the
nearest leaf buffer of its tree that is not behind a clock gate, on that
buffer's input.

The trees use SLVT buffers from ``BUFx6f`` at the register clusters to
``BUFx24`` at the root, with at most 24 sinks a cluster within 20 um. Clock
wires are estimated with the values of M5, where the trunks run, because
the platform's default for clock wires (51 ohm/um) is nearly three times
that layer's.

A pin's latency is the mean of its early and late arrival, which takes the
5% derates out. Skew is the spread of these latencies over a tree's
registers, and insertion the largest of them, from the clock pin through
the mux. The targets are a skew of at most 80 ps and an insertion of at most
350 ps in ``r1`` and ``r2`` at both corners. ``reports/6_final_clocks.txt``
gives both per tree and scene.

Routing
-------

Signals are routed on M2 to M7. The clock nets above the register
clusters are kept to M4 to M7, and the nets that reach the clock pins take
the signal layers. The M7 reservation obstructions of the floorplan stay
in the database and keep the router off every third M7 track. The global router keeps back a share
of each layer's tracks for the detailed router:

.. list-table::
   :header-rows: 1

   * - Layer
     - Kept back
     - Reason
   * - M2
     - 40%
     - rails and pin access
   * - M3
     - 25%
     - vias down to the cell pins
   * - M4 to M6
     - 10%
     - straps are already taken off as blockages, and the detailed router
       clears what is left on them within a few iterations
   * - M7
     - 33%
     - the reserved tracks and the pads of the strap via stacks leave the
       free tracks in short pieces

Timing is repaired on the global routes. The detailed route must end with
no violation, and ``fill.tcl`` checks the routing again after the rows are
filled. The kit has no antenna rules and no diode cell, so
``check_antennas`` is run only to show that nothing is found.

Final layout and GDS
--------------------

``fill.tcl`` fills every gap in the rows with the filler cells of the
flavours in use, keeps the taps, connects the supplies and writes
``6_1_fill``. ``eco.tcl`` (``make eco``) then extracts the filled layout and
times all six scenes. It counts the failing setup and hold ends and the
slew, capacitance and fanout violations. If any fails, it takes the fill
out, repairs on the routed database (sizing, buffering and hold buffers),
routes and extracts each round again, fills the rows again and checks the
routing. If nothing fails it says so and leaves the layout as it is. Either
way it writes ``6_final.odb``, ``6_final.def``, ``6_final.v`` (without
fillers and taps) and ``6_final.spef``, and stops if anything still fails.
The GDS is streamed by KLayout from ``6_final.def``
with the platform's ``asap7.lyt`` and its layer map, and each standard cell
takes its layout from the platform's GDS of its flavour. The kit has no
layout for ``fakeram_256x128`` and ``fakeregfile_64x64``, so they stay
empty cells of their own name (``GDS_EMPTY_CELLS``), and any other cell
without a layout stops the stream.

Functional ECO
--------------

Release 1.1 changed the RTL of the clock mux and the register port after
release 1.0 was signed off, and its layout is release 1.0's with that change
patched in, as a released block is changed. ``make gds`` runs these stages:

.. list-table::
   :header-rows: 1

   * - Target or stage
     - Script
     - Writes
     - Time on 8 threads
   * - ``release-1.0``
     - the Makefile
     - ``build/release-1.0``: the files of commit ``5fd489b`` and their
       layout in ``build/release-1.0/build/dprx``
     - 10 min, seconds once built
   * - ``6_2_eco_start``
     - the Makefile
     - a copy of the release's final layout, synthesized netlist, floorplan
       DEF, chain report and M7 notes
     - 1 s
   * - ``synth``
     - ``tools/synth.tcl``
     - ``1_synth.v`` of the present RTL, with the release's script and
       settings
     - 10 s
   * - ``functional-eco``
     - ``scripts/eco_cones.py``, ``functional_eco.tcl``
     - ``6_3_functional_eco``, ``6_3_functional_eco_patch.v``,
       ``reports/6_3_eco_cones.txt``, ``reports/6_3_functional_eco_*``
     - 1.5 min
   * - ``eco`` (or ``final``)
     - ``eco.tcl``
     - ``6_final``, as in the whole flow
     - 1 min with nothing to repair

``release-1.0`` writes the release's files with ``git archive`` and builds
them with their own Makefile at 8 threads, in an environment that holds
only the search path, the home folder and the platform and kit roots, so
that no setting of the present checkout reaches them. It stops unless the
final DEF has the SHA-256 that the run record "Release 1.0 sign-off" gives.

``scripts/eco_cones.py`` finds the ends whose logic changed: the inputs of
every register, clock gate and macro, and the outputs, in the release's
synthesized netlist and in the present one. It evaluates the cone of each
end over 1,024 random patterns of its leaves (ports, constants and the
outputs of registers, gates and macros, matched by name), from the
functions in the cells' Liberty, so that synthesis may restructure
unchanged logic without the end counting as changed. It copies the new
netlist's cone of each changed end into the release's routed netlist, with
the layout's own nets as leaves, and sweeps the gates that are left without
loads. It stops on a register, gate or macro that only one netlist has,
since a new flip-flop would need a chain. A change that the patterns miss
would reach the layout unpatched; the sign-off's ``equiv`` check proves the
final netlist equal to the present synthesized netlist, and would fail on
it.

``functional_eco.tcl`` has the routed database take on the patched netlist
through the router's netlist update, which keeps every cell that still
serves. It locks every cell of the release but the fill, places the new
cells in room that the fill gives up, routes the changed nets in detail,
fills the rows again, checks placement, supplies and routing, extracts,
times the six scenes and writes the worst setup and hold path through the
patch in each scene. ``eco.tcl`` then starts from ``6_3_functional_eco``
with every cell locked (``ECO_LOCK_CELLS``), so that a repair could only add
buffers. ``scripts/eco_changes.py START.def FINAL.def`` counts the cells
added, removed, resized and moved and the nets that changed. The run record
"Functional ECO of release 1.0" gives the figures of release 1.1.
