Functional ECO of release 1.0
=============================

Release 1.1 changes the clock mux and the register port for design review
C-9 (commit message of the RTL change), and the layout of release 1.0 takes
the change as a functional ECO. This record gives what ``make gds`` did from
the release's database to the final layout of release 1.1, and what changed.
The run was made at 8 threads on a build folder of its own; the release run
(run record "Release 1.1 sign-off") repeated it on a clean clone and got the
same final DEF (SHA-256 given there).

Start
-----

``make release-1.0`` wrote the files of commit ``5fd489b`` to
``build/release-1.0`` and built them at 8 threads in a clean environment.
Its final DEF has SHA-256
``9bb7a6b0ae67eb3173e2bca98b0034c8341dd0fe960e476050a5f51e98c383bc``, the
value that the run record "Release 1.0 sign-off" gives, so the start is the
signed-off layout of run 20. Stage ``6_2_eco_start`` copies it, with the
release's floorplan, chain report and M7 notes.

Patch
-----

Synthesis of the release 1.1 RTL with the release's script and settings
gave 46,708 cells (46,704 in release 1.0). ``scripts/eco_cones.py``
compared the 39,988 cone ends of the two synthesized netlists (register,
clock gate and macro inputs, and outputs) by the function of each cone over
1,024 random patterns of its leaves, and found these 16 ends changed:

.. list-table::
   :header-rows: 1

   * - Ends
     - RTL change
   * - ``a_sync``, ``a_on``, ``b_sync``, ``b_on`` of ``u_clocking.u_core_mux`` and ``u_clocking.u_link_mux`` (``D``)
     - a side is cleared only while its reset is low and the other input is selected
   * - ``u_gate_a.u_icg``, ``u_gate_b.u_icg`` of both muxes (``ENA``)
     - the same clear on the gate enables
   * - ``u_link_rate_sync.stage1``, ``u_regs.u_clock_status.stage1[0]`` and ``[1]`` (``D``)
     - ``b_active``, which reports the running side, follows the clear
   * - ``u_regs.u_port.request_low`` (``D``)
     - the register port's request tracking in reset

No register, clock gate, macro or port was added or removed, so no new
flip-flop needs a chain: the script stops on a register that only one
netlist has (seen to fail on a synthesized netlist with one register
renamed). The script copied the 16 new cones into the release's netlist
(46 gates) and swept the 67 gates left without loads, hold buffers among
them. The router's netlist update then kept every gate that still served,
so the layout changed much less than the netlist copy:

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - cells added
     - 8 (2 ``INVx1``, 2 ``OR2x2``, 2 ``AO221x1``, 1 ``AOI21x1``, 1 ``AND2x2``, all RVT)
   * - cells removed
     - 3 (``_051890_``, ``_078107_``, ``_078499_``, each an ``AO32x1``)
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets added
     - 5
   * - nets rerouted
     - 23 (27 by the sign-off's count, which takes the added nets with
       them)

The sign-off's ``frozen`` check of the record run (``make signoff
RECORD=1`` on a clean clone of commit ``276e24a``) gave the same cells,
``cells_added`` 8, ``cells_removed`` 3, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 27, and passed pins, pin order,
outline, placement and the clock trees with the three removed gates listed
under ``except``.

Every cell of the release but the fill was locked while the new cells were
placed, so the new cells took room from the fill, at x 133.8 to 136.8 um
and y 67.8 to 89.6 um, where the removed gates stood too
(``reports/6_3_functional_eco_cells.txt``). The changed nets were routed in detail with 0 violations, the
fill was put back, and the routing check found 0 violations. The routed ECO
stage found no failure in the six scenes and no hold end under its 10 ps
margin, and left the layout unchanged. ``scripts/eco_changes.py`` counted
the figures above from the start and final DEF files.

Timing before and after
-----------------------

The router's timer on extracted wires, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - ``r1_ss``
     - 100.4
     - 100.4
     - 28.4
     - 28.4
   * - ``r1_ff``
     - 386.2
     - 386.2
     - 10.1
     - 10.1
   * - ``r2_ss``
     - 278.4
     - 250.7
     - 28.4
     - 28.4
   * - ``r2_ff``
     - 563.9
     - 563.9
     - 10.1
     - 10.1
   * - ``shift_ss``
     - 4,560.7
     - 4,560.7
     - 28.4
     - 28.4
   * - ``shift_ff``
     - 4,639.5
     - 4,639.5
     - 10.1
     - 10.1

Worst paths through the patch (``reports/6_3_functional_eco_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup
     - Hold
   * - ``r1_ss``
     - +154.4 ps, ``u_core_rst.u_stage2`` to ``u_core_mux.a_sync``
     - +88.2 ps, ``request_low`` to itself
   * - ``r1_ff``
     - +476.9 ps, the same path
     - +38.6 ps, the same path
   * - ``r2_ss``
     - +250.7 ps, ``u_core_mux.u_rst_b.u_stage2`` to ``u_core_mux.a_sync``
     - +88.2 ps
   * - ``r2_ff``
     - +583.5 ps
     - +38.6 ps
   * - ``shift_ss``
     - +9,260.2 ps, ``u_req_sync.stage2`` to ``request_low``
     - +88.3 ps
   * - ``shift_ff``
     - +9,484.0 ps
     - +38.6 ps

The r2 setup figure of the block fell by 27.7 ps to the path from the
``sys_lo`` side's reset synchronizer through the interlock to the
``sys_hi`` side's first control flip-flop, which release 1.0 had too,
through one gate less.

Clock trees before and after
----------------------------

``make check-layout`` on both final layouts gave the same skew and
insertion in every domain, mode and corner, since no tree cell or sink
moved: core 26.8 ps skew and 304.8 ps insertion, link 34.4 and 335.0 ps,
MAC 8.6 and 184.9 ps, in ``r2`` at SS, and the SLVT share 4.4% (2,620 of
60,139 cells, one fewer than release 1.0).
