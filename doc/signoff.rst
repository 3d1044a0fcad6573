PITON-DPRX sign-off and hand-off
================================

The final layout of ``dprx`` is judged twice: by the sign-off command with
``signoff/dprx.toml``, and by the project's own checks of what that command
leaves out, such as the scan chains, the clock tree targets of the
specification and the M7 reservation. The hand-off views for the top level
are written from the same layout. The tools behind each target are listed in
``tools/README.rst``.

Running sign-off
----------------

Run ``make signoff`` from a clean checkout placed beside the project's
checkout, where the sign-off command finds the locked limits. It rebuilds
the layout of release 1.1 (and within it release 1.0) and release 1.5, and
compares each with its record, builds the layout of the present release
with ``make gds`` from release 1.1's pins, writes and reads back the views,
runs the whole sign-off at the release bars into ``build/signoff/dprx``,
and then runs the own checks and the job targets:

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - What passes
   * - release 1.1
     - ``release-1.1``
     - the layout of commit ``7d36411``, rebuilt, has the final DEF that
       its sign-off recorded, and so has release 1.0 (commit ``5fd489b``),
       which that build rebuilds first
   * - release 1.5
     - ``release-1.5``
     - the files of commit ``795772e`` build release 1.5's layout from
       release 1.1's rebuilt final DEF as pin source, to release 1.5's
       recorded final DEF (``47b5095c...``), and its abstract
   * - layout
     - ``gds``
     - the flow reaches ``6_final.gds``
   * - views
     - ``views``, ``lef-pins``
     - every view below is written and reads back (``check-views``), and
       the abstract's pins equal release 1.5's byte for byte
   * - sign-off
     - (``signoff run --release``)
     - the command exits with 0 and its verdict is SIGNOFF PASS
   * - testbench runs outside ``design.json``
     - ``bench-own``
     - ``reset_hold`` and ``short_line`` on the RTL end with ``BENCH PASS``
   * - scan shift
     - ``scan-shift``
     - every chain of ``6_final.v`` shifts both patterns through unchanged,
       and the ``REVISION`` select flip-flop is seen loaded from its chain's
       input and unloaded to its output
   * - scan shift with delays
     - ``scan-shift-netlist``
     - the same with the delays of the final layout at SS and at FF, and no
       timing check violated (run record "Reset check and scan shift on the
       final netlist")
   * - scan chains
     - ``check-scan``
     - the chains of ``6_final.def`` match the chain report, 16 chains,
       every flip-flop on a chain but the reset synchronizers and the
       spares, with the spare scan pins tied
   * - final layout
     - ``check-layout``
     - the floorplan check on the floorplan and the final DEF, and the
       layout check below
   * - reset
     - ``reset-check``
     - ``tb/dprx_reset_tb.sv`` sees no unknown control output after reset
   * - reset, final netlist
     - ``reset-check-netlist``
     - the same on ``6_final.v`` with the delays of the final layout, from
       unknown flip-flops, with ``scan_clk`` still
   * - rate switch
     - ``switch-test``
     - the rate switch test on the RTL
   * - rate switch, final netlist
     - ``switch-test-netlist``, ``switch-test-netlist-ff``
     - the same test on ``6_final.v`` with the delays of the final layout
       at SS and at FF, from unknown flip-flops. No mux pulse near a switch
       is shorter than the steady ones, and a mux pulse under half the
       faster period stands open under ``own:mux_pulse_netlist`` in
       ``signoff/pending`` ("Top-level testbench", "Mux pulse watch")
   * - power-up
     - ``powerup-test``
     - 27 runs of ``tb/dprx_powerup_tb.sv`` on the RTL: the resets released
       together and in each of the six orders in four states, and 20 seeds
       from random values (run record "Power-up test")
   * - power-up, final netlist
     - ``powerup-test-netlist``, ``powerup-test-netlist-ff``
     - 10 runs on ``6_final.v`` with the delays of the final layout at SS,
       and 10 at FF: the seven orders from unknown flip-flops and three
       seeds from random values, with the mux pulses judged as in the rate
       switch test
   * - hold buffers
     - ``target-hold-buffers``
     - the hold buffer census of the final layout counts at most 2,835
   * - standard-cell power
     - ``target-cell-power``
     - the sign-off run's ``power_mw`` less its ``macro_power_mw`` is at most
       19.0 mW; the power split by class is written beside it
       (``reports/power_split.txt``)
   * - spare cells
     - ``check-spares``
     - every spare of the spare stage's table is in ``6_final.def`` and
       ``6_final.v``, fixed at its site with its master, every input on its
       group's tie net, every output open, and none on a scan chain
   * - spare reach
     - ``target-spare-reach``
     - every placed standard cell (taps, fill and spares aside) has a whole
       spare group within 40 um, and the spares are at most 2% of the
       placed cells
   * - register read
     - ``revision-read-netlist``
     - on ``6_final.v`` with the layout's delays at SS and FF, ``REVISION``
       reads the release setting (``0x00000106``), ``ID`` reads as before,
       and a write to ``REVISION`` changes nothing

The sign-off configuration freezes the outside of release 1.5's layout
(``[frozen]``): its start is the rebuilt release's final DEF, and pins, pin
order and outline must be unchanged. Base layers, placement and the clock
trees are not kept, because the block is laid out anew from the RTL. ``files.synth``
is the synthesized netlist of the present RTL, so ``equiv`` proves the new
layout, spares included, equal to it. ``-D layout=FOLDER`` has the sign-off
read a layout in another build folder, with ``--out`` to a folder of its
own.

The views come before the sign-off run, because its faults damage copies
of them. A release run compares its figures with ``runs/signoff.csv``, and
only a run without the release bars can write that file: ``make signoff
RECORD=1`` runs the sign-off with ``--record`` instead of ``--release``.
After a change that moves the figures, make that run first and commit the
file.

Every step runs even when an earlier one fails, and the target ends with a
table of the steps, their results and times, and exits with 1 if any step
failed. If the layout cannot be built, no other step runs, because the build
folder may still hold an older layout. Each step's output is kept in
``build/dprx/logs/signoff_STEP.log``. Flat timing across a hierarchy does not
apply to this block, which is flat.

You can run each own step on its own. They read the layout in ``BUILD``
(``build/dprx``) as it is and never start the flow.

Faults for the own checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The faults check of the sign-off command plants each ``[[fault]]`` of
``signoff/dprx.toml`` in a copy of the project and its build. The own step
must pass on a clean copy and fail on the planted one with the message
given. The faults are made by the patch and the scripts in ``tests/faults/``.
Each script finds its object in the DEF, the netlist or the chain report
rather than by name, so the faults also hold for a rebuilt layout.

.. list-table::
   :header-rows: 1

   * - Fault
     - What is planted
     - Step
     - What fails
   * - ``reset_lost_in_packet``
     - the RTL loses the reset of ``in_packet`` on the egress read side
     - ``reset-check``
     - ``m_axis_tvalid`` stays unknown after the release
   * - ``scan_chain_broken``
     - the scan input of the first flop of the first chain in
       ``reports/scan_chains.txt`` is tied to 0 in ``6_final.v``
     - ``scan-shift``
     - that chain does not shift
   * - ``floorplan_macro_moved``
     - the first macro of ``2_1_floorplan.def`` is moved 10 um sideways
     - ``check-floorplan``
     - ``keep_outs``, because rows lie inside its halo, and
       ``macro_orientation``, because the channel is no longer 14 um wide
   * - ``floorplan_pin_side``
     - the first pin on the west edge of ``2_1_floorplan.def`` is mirrored
       onto the east edge
     - ``check-floorplan``
     - ``pin_sides``
   * - ``layout_reserved_track``
     - the first vertical M7 signal wire of ``6_final.def`` is moved onto
       the nearest reserved track
     - ``check-layout``
     - ``reservation_routed``, and ``abstract_covers`` because the abstract
       has no obstruction there
   * - ``routing_layer_m8``
     - the same wire is moved to M8
     - ``check-floorplan`` on ``6_final.def``
     - ``routing_layers``
   * - ``view_arc_dropped``
     - the arcs of ``phy_data[0]`` from ``lclk_lc`` are taken out of
       ``dprx_r1_SS.lib`` (``tests/faults/drop_view_arc.py``)
     - ``check-views``
     - both ``lclk_lc`` paths through ``phy_data[0]``
   * - ``switch_mux_overlap``
     - side a of each rate mux no longer waits for side b to stop
       (``tests/faults/switch_no_interlock.patch``)
     - ``switch-test``
     - a 46 ps pulse on the core clock, under the bound of 444 ps

   * - ``spare_moved``
     - the first spare gate of ``6_final.def`` is moved by a few sites
     - ``check-spares``
     - ``def_placement``
   * - ``spare_output_used``
     - the output of the first spare gate is put on a design net in
       ``6_final.def``
     - ``check-spares``
     - ``def_outputs``
   * - ``spare_scan_enable``
     - the scan enable of the first spare scan flip-flop is moved from its
       tie net to ``scan_en`` in ``6_final.def``
     - ``check-scan``
     - ``spare_flops``
   * - ``revision_constant_bit``
     - bit 1 of ``REVISION_VALUE`` is cleared, so ``REVISION`` reads
       ``0x00000104`` (``tests/faults/revision_constant_bit.patch``)
     - ``bench`` run ``regs`` with the release setting
     - the read of ``0x0048`` against ``0x00000106``

The layout faults call make with ``-o`` on the checked DEF, or on
``abstract`` for ``check-layout``, so that make takes the built files of
the copy as they are and rebuilds nothing, whatever their file dates. With
``-o abstract`` the abstract of the build is checked as it stands, and the
copy needs no final database.

Scan shift
----------

``make scan-shift`` simulates the routed netlist in shift mode:
``test_mode`` and ``scan_en`` at 1, ``scan_clk`` at 100 MHz, the functional
clocks low, the resets released and every other input at 0, as in
``constraints/shift.sdc``. The testbench ``tests/scan/dprx_scan_tb.sv``
shifts a 0011 pattern, then random bits (``+seed=N``), then 0011 again, each
long enough to fill the longest chain. It drives ``scan_in`` 3 ns after a
rising edge and strobes ``scan_out`` 1 ns before the next. Each output must
equal its input of as many cycles before as the chain has flip-flops,
inverted where the chain inverts. The lengths and parities come from
``reports/scan_chains.txt``, which ``scripts/scan_chains.py`` turns into
``build/dprx/scan/chains.txt`` for the testbench.

The flip-flops named in ``SCAN_WATCH`` (by default the ``REVISION`` select
flip-flop, ``u_regs.select_revision$_DFF_P_``) are also watched one by one.
``scripts/scan_watch.py`` finds each in ``reports/scan_order.txt`` and the
netlist, with its chain and position, and fails on a name that is on no
chain. The testbench then compares the flip-flop's QN with the bit shifted
in position + 1 cycles before, and its output with every value the
flip-flop held, so that it is seen loaded and unloaded with both values.
An empty ``SCAN_WATCH`` watches nothing, and the run says so.

Two chains start with the control flip-flops of the rate muxes. Random data
in those flip-flops must not stop ``core_clk`` or ``link_clk`` (review case
DR-5), and a stopped clock would break every chain behind that mux.

The netlist runs on copies of the kit's cell models that
``scripts/cell_models.py`` writes for each threshold flavour. The copies
have no timing checks and give every flip-flop and latch output 10 ps, so
the result does not depend on the order in which the simulator evaluates the
zero-delay clock trees.

Final layout check
------------------

``make check-layout`` runs ``scripts/check_floorplan.tcl`` on
``2_1_floorplan.def`` and ``6_final.def``, then ``scripts/check_layout.tcl``
on the final DEF with the router's extraction (``6_final.spef``) at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - ``clock_tree_DOMAIN_MODE``
     - skew and insertion of the core, link and MAC trees in ``r1`` and
       ``r2`` against the specification
   * - ``slvt_share``
     - SLVT cells among the cells without taps and fill, against the
       specification
   * - ``reservation_routed``
     - no signal or supply shape of the DEF on M7 touches a reserved track
   * - ``abstract_pins``
     - the abstract has the die size and a pin for every port
   * - ``reservation_abstract``
     - no M7 shape of the abstract touches a reserved track
   * - ``abstract_covers``
     - every M7 shape of the DEF lies inside an M7 shape of the abstract

The derates are taken off for the clock trees. A register's latency is the
late arrival of the rising clock edge at its clock pin, counted from the
clock port through the test mux and the rate mux. Skew is the spread of
these latencies over the registers of a tree, and insertion the largest. The
macro clock pins and the mux control flip-flops, which sit ahead of the
trees, are not counted. The macros are reported for information. The final
utilization is reported too, with the cells and taps but not the fill.

Hand-off views
--------------

``make views`` writes the views of the final layout to ``build/dprx/views``
and then reads them back with ``make check-views``. A view is written again
only when the content of the final database, the SPEF, the flow settings,
the constraints, its script or the view itself has changed, and a file that
is no longer a view is removed. Every Liberty library has the name of its
file (``dprx_r1_SS``), and its cell is ``dprx``.

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
     - Use at the top level
   * - ``dprx.lef``
     - all
     - all
     - placement, pins on M4 to M6, supply pins on M8, and obstructions
   * - ``dprx.gds``
     - all
     - all
     - layout, with the macros as empty cells
   * - ``dprx.v``
     - all
     - all
     - final netlist without taps and fill
   * - ``dprx.spef``
     - all
     - all
     - parasitics of the final layout
   * - ``dprx_r1.sdc``, ``dprx_r2.sdc``, ``dprx_shift.sdc``
     - ``r1``, ``r2``, ``shift``
     - all
     - the block's constraints, for timing it with ``dprx.v`` and
       ``dprx.spef``
   * - ``dprx_r1_SS.lib``, ``dprx_r1_TT.lib``, ``dprx_r1_FF.lib``
     - ``r1``
     - SS, TT, FF
     - timing of the block at R1
   * - ``dprx_r2_SS.lib``, ``dprx_r2_TT.lib``, ``dprx_r2_FF.lib``
     - ``r2``
     - SS, TT, FF
     - timing of the block at R2
   * - ``dprx_shift_SS.lib``, ``dprx_shift_FF.lib``
     - ``shift``
     - SS, FF
     - timing of the scan chains, setup at SS and hold at FF
   * - ``dprx_spare_cells.tsv``
     - all
     - all
     - every spare cell with its master, group, site, row and the net of
       each pin, for metal-only changes; read back against ``dprx.v`` and
       the spare stage's table

In the abstract, every layer up to M6 and M8 is obstructed where the block
has metal, with the shapes merged. M7 is obstructed only by the exact shapes
of the block's own M7 metal, so the reserved tracks stay open to the top.
The reservation obstructions of the database are removed before the abstract
is written, because they only serve the block's own router.

Each constraints view is written by the timer after it has read the mode's
committed constraints on the built trees, at the slow corner in a session
of its own. The port budgets appear in it as plain numbers against a
``-reference_pin``, the clock pin of the register nearest the mean clock
arrival. The file therefore needs none of the procedures that the committed
constraints source, and it names pins of ``dprx.v``.

Each timing view is written in a session that has only its own mode and
corner loaded. With several corners loaded, the fast view would take the
slow clock-to-output delay, which hides hold at the top. The view is written
from a copy of the constraints without the ``set_driving_cell`` line,
because a driver on the clock ports would otherwise be counted into every
arc. The timing views leave out the bounds that name their ends with
``-to``, so the top must give those paths exceptions of its own.

The kit gives one set of extraction rules, so ``dprx.spef`` serves every
corner.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` runs in the viewer, not in the router that wrote the
views. It checks each view as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - ``file_NAME``
     - the file is there and not empty, and the SPEF names ``dprx`` in its
       header
   * - ``netlist``
     - ``dprx.v`` links on the kit's slow libraries and the macro views
   * - ``sdc_MODE_sources``, ``sdc_MODE_read``
     - the constraints view has no ``source`` line, and it reads on the
       netlist without a warning and defines every clock that it creates
   * - ``clocks_MODE``
     - the clocks of the constraints view are the clocks of the paths
       below
   * - ``lef_VIEW``, ``liberty_VIEW``, ``library_VIEW``
     - the abstract and the timing view read without a warning, and the
       library has the file's name
   * - ``pins_VIEW``
     - the abstract and the timing view have the same pins
   * - ``link_VIEW``
     - a wrapper that connects every pin of the block to a port of the
       same name links with the block as ``u_block``
   * - ``path_CLOCK_PORT_SIDE``
     - the path below is found, starts and ends where expected, passes the
       block's pin, and gives the arc and a slack

Each timing view is read in a session of its own. Every clock of the
constraints view is created on the wrapper port of its name with its
period, and each port below gets a budget of 0 against its clock. An input
is timed from the wrapper port to the block's setup arc (``max``) and hold
arc (``min``). An output is timed from the block's clock pin through its
clock-to-output arc to the wrapper port. The slack is reported but not
judged, because a budget of 0 is no real budget. A hold arc therefore shows
as negative slack.

.. list-table::
   :header-rows: 1

   * - Clock in ``r1``
     - Clock in ``r2``
     - Input
     - Output
   * - ``sys_hi``
     - ``sys_lo``
     - ``reg_req`` (setup only)
     - ``reg_ack``
   * - ``sys_lo``
     - ``sys_hi``
     - ``core_rst_n``
     - none
   * - ``lclk_lc``
     - ``lclk_ro``
     - ``phy_data[0]``
     - none
   * - ``lclk_ro``
     - ``lclk_lc``
     - ``link_rst_n``
     - none
   * - ``mac_clk``
     - ``mac_clk``
     - ``m_axis_tready``
     - ``m_axis_tdata[0]``

In ``shift``, ``scan_clk`` is timed from ``scan_in[0]`` and to
``scan_out[0]``. The register port inputs have no hold arc, and in each
rate the idle clock reaches only the reset synchronizers of its mux side, so
those clocks are timed from a reset input.

A file that is missing, a view that does not read, a path that is not found
and a report that cannot be parsed each fail. The check was seen to fail on
a copy of the views in which ``tests/faults/drop_view_arc.py`` had removed
the arcs of ``phy_data[0]`` from ``lclk_lc`` in ``dprx_r1_SS.lib``. The
check of that view failed both paths of ``lclk_lc`` and passed its other
items. It also failed on a missing ``dprx_r2_FF.lib`` and on a
``dprx_shift_SS.lib`` that was cut short. You can check another folder of
views with ``CHECK_VIEW_DIR=FOLDER``.

The check times one port for each clock and side, so a view that has lost
the arcs of any other port still passes.

Known limits
------------

``scripts/check_floorplan.tcl`` reads the shapes of routed wires through
``odb::dbWireShapeItr``, which the router has and the installed OpenROAD
does not. Run it through ``make check-floorplan`` or ``make check-layout``,
which start it in the router. On the final DEF of run 20 every item passes,
and on a copy of that DEF with one M7 signal wire moved to M8,
``routing_layers`` fails and names the net (fault ``routing_layer_m8``).

The floorplan check's ``reservation_clear`` holds only supply shapes and
pins to the reserved M7 tracks. Signal wires on them are found by
``reservation_routed`` of the layout check.

The reset check runs on the RTL alone. A register without a reset that
clears itself within a few cycles after the release is not found.

``abstract_covers`` expects each M7 shape of the block to lie inside one
shape of the abstract. An abstract with merged M7 shapes can fail it
although it covers the metal.
