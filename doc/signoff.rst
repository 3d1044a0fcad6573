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

Run ``make signoff`` from a clean checkout. It builds the layout with
``make gds``, runs the whole sign-off into ``build/signoff/dprx``, and then
runs the own checks and writes the views:

.. list-table::
   :header-rows: 1

   * - Step
     - Target
     - What passes
   * - layout
     - ``gds``
     - the flow reaches ``6_final.gds``
   * - sign-off
     - (``signoff run``)
     - the command exits with 0, so its verdict is PASS, OPEN or PARTIAL
   * - scan shift
     - ``scan-shift``
     - every chain of ``6_final.v`` shifts both patterns through unchanged
   * - final layout
     - ``check-layout``
     - the floorplan check on the floorplan and the final DEF, and the
       layout check below
   * - reset
     - ``reset-check``
     - ``tb/dprx_reset_tb.sv`` sees no unknown control output after reset
   * - rate switch
     - ``switch-test``
     - the rate switch test of ``tb/``
   * - views
     - ``views``
     - every view below is written

Every step runs even when an earlier one fails, and the target ends with a
table of the steps, their results and times, and exits with 1 if any step
failed. If the layout cannot be built, no other step runs, because the build
folder may still hold an older layout. Each step's output is kept in
``build/dprx/logs/signoff_STEP.log``. Flat timing across a hierarchy does not
apply to this block, which is flat.

You can run each own step on its own. They read the layout in ``BUILD``
(``build/dprx``) as it is and never start the flow.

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

``make views`` writes the views to ``build/dprx/views``. The abstract and
the constraints are written again only when the layout, the script or the
constraints are newer than the abstract (``make abstract``).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dprx.gds``
     - the final GDS, with the macros as empty cells
   * - ``dprx.lef``
     - abstract with pins on M4 to M6, supply pins on M8, and obstructions
   * - ``dprx_SS.lib``, ``dprx_TT.lib``, ``dprx_FF.lib``
     - timing views, one corner each
   * - ``dprx.v``
     - final netlist without taps and fill
   * - ``dprx_SS.spef``
     - parasitics of the final layout
   * - ``dprx.sdc``
     - the ``r1`` constraints as the timer holds them on the built trees

In the abstract, every layer up to M6 and M8 is obstructed where the block
has metal, with the shapes merged. M7 is obstructed only by the exact shapes
of the block's own M7 metal, so the reserved tracks stay open to the top.
The reservation obstructions of the database are removed before the abstract
is written, because they only serve the block's own router.

Each timing view is written in a session that has only its corner's Liberty
loaded, from a copy of the constraints without the ``set_driving_cell``
line. A driver on the clock ports would otherwise be counted into every arc.
The kit gives one set of extraction rules, so ``dprx_SS.spef`` serves the
other corners as well.

Known limits
------------

``scripts/check_floorplan.tcl`` cannot run on a routed DEF yet. Its check of
the routing layers asks a wire for its shapes with a call that the installed
OpenROAD does not have, so ``check-layout`` fails on the final DEF until
that script is changed.

The reset check runs on the RTL alone. A register without a reset that
clears itself within a few cycles after the release is not found.

``abstract_covers`` expects each M7 shape of the block to lie inside one
shape of the abstract. An abstract with merged M7 shapes can fail it
although it covers the metal.
