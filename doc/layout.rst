Layout flow
===========

The layout of ``dprx`` is built by ``make`` from the synthesized netlist to
a routed and filled database and its GDS. Each stage is a script in
``flow/`` that reads the database of the stage before it and writes its own
database and DEF to the build folder (``build/dprx`` unless you give
``BUILD``). The tools that run each stage are listed in ``tools/README.rst``.

Running the flow
----------------

``make gds`` builds the final layout through the stages in the table below.
Name a stage to stop there. A stage is run again only when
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
   * - ``spares``
     - ``spare_cells.tcl``
     - ``3_3_spare_cells``, ``reports/spare_cells.tsv``
     - 2 s
   * - ``repair``
     - ``repair.tcl``
     - ``3_4_repair``
     - 9 s
   * - ``detail``
     - ``detail_place.tcl``
     - ``3_5_detail_place``
     - 2 s
   * - ``cts``
     - ``cts.tcl``
     - ``4_1_cts``, clock and timing reports
     - 2 min
   * - ``scan-order``
     - ``scan_order.tcl``
     - ``4_2_scan_order``, the chain reports again
     - 1 min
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
   * - ``routed-eco``
     - ``eco.tcl``
     - ``6_2_routed_eco``
     - 2 min
   * - ``hold-trim``
     - ``hold_trim.tcl``
     - ``6_3_hold_trim``
     - 2 min
   * - ``final`` (or ``eco``)
     - ``final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``, ``6_final.spef``
     - 2 min
   * - ``gds``
     - ``scripts/stream_gds.py``
     - ``6_final.gds``
     - 2 min

The stages before placement (synthesis, floorplan, power grid and the scan
flop swap) take about half a minute together. The floorplan needs release
1.1's final layout for its pins (see below), which ``make release-1.1``
builds first, in about 13 minutes the first time. ``make check-scan`` traces the
scan chains in ``6_final.def`` (or in ``SCAN_DEF``) and holds them to the
chain report. It takes the spare flip-flops from the spare table, exempts
them from the chain and scan enable rules and requires their inputs tied,
so it judges only a DEF from the spare stage on. ``make reports REPORT_STAGE=6_final`` gives the timing per
clock on the extracted wires of the final layout.

Outline and pins
----------------

The die is fixed at 217.512 x 282.420 um (``die_width`` and ``die_height``
in ``flow/settings.tcl``), the outline frozen with the RTL. The floorplan
prints the starting utilization of the netlist that it is given against
the planned 53%, and the floorplan check holds it there within one point.

Every pin keeps the shape, layer and place that it has in release 1.1's
final layout. The floorplan reads them from that layout's DEF
(``PIN_DEF``, by default ``build/release-1.1/build/dprx/6_final.def``,
which ``make release-1.1`` rebuilds from its commit) and fixes them, and the
pin placer does not run, since a second pin placement after global
placement would move the west and east pins with the new netlist. The
floorplan stops if that DEF's SHA-256 is not the one that the release
recorded, or if a port of the netlist has no pin there.

In that layout the south edge was placed from the table
``south_pin_groups`` of ``flow/settings.tcl``, which the floorplan check
still holds the pins to. Each group is centred at a share of the width of
a region (the west strip, the macro block or the east strip). Pins stand 0.192 um apart (four M5 tracks),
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
``m_axis_*`` egress. Each bus there is one group in bit order, placed along
the edge by the pin placer of the first releases. The integration notes
give every pin's position, generated from the final layout.

Spare cells
-----------

The spare stage (``spare_cells.tcl``) places the spare groups that the
specification plans ("Spare cells"), after scan stitching, because the
stitcher finds each flip-flop's domain from its clock, and before repair
and the clock trees, so that every later stage works round them. It
chooses the sites by a greedy cover of sample points on the rows, creates
each group's cells in two rows where they clear the taps, ties their
inputs, fixes them in place and writes the spare table
``reports/spare_cells.tsv`` (instance, master, group, region, role, origin,
orientation and the net of each pin). It then runs the constraint check
again, which accepts the clock pins of the spare flip-flops as unclocked by
that table alone, since no constraint can name them.

The spare gates and the tie nets carry dont_touch. The spare flip-flops do
not, because the clock tree builder stops at a kept cell: each stage that
edits the netlist holds them by name (``keep_spares_out``) and lets them go
only while the trees are built. The threshold recovery leaves every spare
at its flavour, and the hold buffer census and removal count only the
cells that hold repair names.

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

Hold is repaired at the ends that miss the margin (with
``-hold_missed_only``), and the one margin of sign-off is taken on the
routed layout. Before routing, a stage repairs only to the error of its own
wire estimate, which ``scripts/hold_estimate_error.tcl`` measured end by
end on release 1.1's routed layout: it times that layout's netlist with
placement estimates, with global routes and with the extracted wires, and
compares the ends under 30 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold margin
     - Reason
   * - scan order, after the clock trees
     - 2.1 ps
     - 9 in 10 ends had a placement estimate at most this much above their
       extracted slack (fast corner, ends under 30 ps)
   * - global routing
     - 2.0 ps
     - the same for the estimate on global routes
   * - detailed routing
     - none
     - the routed ECO repairs the extracted wires
   * - routed ECO and hold buffer removal
     - 9.0 ps
     - on two candidate layouts, end by end, sign-off read hold up to 6.7
       and 7.8 ps lower than the router's timer (``scripts/hold_gap.py``),
       and 1.2 ps is kept for another layout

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

Once the trees stand, ``scan_order.tcl`` (``make scan-order``) reorders a
chain only where a hop would miss hold. It reads the hold slack of every
scan input at the fast corner before any hold buffer is placed, and the
clock arrival of every flop on a tree. Where a hop's slack is under the
stage's hold margin (2.1 ps), a window of flops round it, from two up to
eight, is sorted by falling clock arrival, so that inside the window every
flop feeds one that is clocked no later than itself. The window takes the
new order only if each of its hops and both of its ends meet the margin by
estimate and the flop-to-flop wire grows by at most 12 um per pair of flops.
The estimate of a new hop is the capture clock's lead over the launch clock
plus the lower decile of the hop delays of the domain. Elsewhere the column
order stays, since a longer scan wire is a data net that switches in every
functional cycle. The chain's ends, its head flops, its lockup latch and
any flop next to a hop through the buffers or inverter pairs of repair keep
their places, so the chain's length, domain and parity stay as stitched.
The stage writes both chain reports again, with the wire column of the new
order, and then repairs hold.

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
     - the sum of the flop-to-flop distances at global placement, in the
       order after the clock trees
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
on a tree of their own. Afterwards each gets a tap of its own, a
``BUFx6f`` LVT at the macro, whose input is on the net that feeds the
driver of the nearest leaf buffer of its tree that is not behind a clock
gate, one level above the leaves. A macro then sees its clock about one
stage ahead of the registers on that leaf, and the leaf's own net keeps
its load. The stage reports how far each macro's clock leads the earliest
register of its tree that launches into it. Taps moved further up the tree
until every macro led were tried: the long wires to the macros then loaded
the upper nets of the core tree, whose insertion grew by 28 ps, and the
layout needed more hold buffers.

The trees use SLVT buffers from ``BUFx6f`` at the register clusters to
``BUFx24`` at the root, with at most 32 sinks a cluster within 30 um. The
larger clusters of release 1.2 (24 sinks within 20 um before) give the
core tree about a quarter fewer leaf buffers, and each leaf buffer of the
core tree draws its own internal power at 1.125 GHz. Clock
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
``6_1_fill``. Three stages then work on the routed database:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
   * - ``6_2_routed_eco`` (``eco.tcl``)
     - extracts the filled layout and times all six scenes; where a setup
       or hold end fails, a hold end is under the sign-off margin of 9 ps,
       or a slew, capacitance or fanout limit is broken, it takes the fill
       out and repairs on the routed database, routing and extracting each
       round again, then fills the rows again and checks the routing
   * - ``6_3_hold_trim`` (``hold_trim.tcl``)
     - finds the hold buffers that no end needs: each end keeps a budget in
       each scene, its slack less the margin and 0.5 ps for the lighter
       load on its driver, and a buffer goes only if every end that it
       feeds can pay its delay in every scene, the shortest delays first;
       it removes them with every other cell locked, routes the joined
       nets, extracts and times again, and repairs any end that falls under
       the margin
   * - ``6_final`` (``final.tcl``)
     - swaps to RVT every LVT and SLVT cell off the clock paths whose worst
       path has 60 ps of setup slack in every scene, takes back any whose
       path then falls under 30 ps of setup or under the hold margin, any
       round an end that falls under the hold margin (a swap changes the
       load on the nets that it shares), and any that drives a net past its
       slew or load limit; the flavours have the same footprint and pins,
       so nothing is routed again

``6_final`` writes ``6_final.odb``, ``6_final.def``, ``6_final.v``
(without fillers and taps) and ``6_final.spef``, and stops if anything
still fails. Clock cells, registers, physical cells and the cells kept from
resizing keep their flavour; the clock paths are traced from the clock
ports of every mode through every cell but a register or macro.
``make hold-census`` counts the hold buffers of the final layout by class,
mode and stage ("Hold buffers of the final layout").

The GDS is streamed by KLayout from ``6_final.def``
with the platform's ``asap7.lyt`` and its layer map, and each standard cell
takes its layout from the platform's GDS of its flavour. The kit has no
layout for ``fakeram_256x128`` and ``fakeregfile_64x64``, so they stay
empty cells of their own name (``GDS_EMPTY_CELLS``), and any other cell
without a layout stops the stream.

Earlier releases
----------------

``make release-1.0`` and ``make release-1.1`` rebuild the layouts of
releases 1.0 and 1.1 from their commits, in ``build/release-1.0`` and
``build/release-1.1``. Each writes the release's files with ``git archive``
and builds them with their own Makefile at 8 threads, in an environment
that holds only the search path, the home folder and the platform and kit
roots, so that no setting of the present checkout reaches them, and stops
unless the final DEF has the SHA-256 that the release's sign-off record
gives. Release 1.1 is a functional ECO of release 1.0, so its build
rebuilds release 1.0 inside its own folder; its files are written there
first, since that folder holds no clone. The run records "Release 1.0
sign-off" and "Release 1.1 sign-off" give the figures of both.
