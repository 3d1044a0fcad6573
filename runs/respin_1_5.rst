Base-layer respin: release 1.5
==============================

Release 1.5 is run 25: the RTL with ``REVISION`` at ``0x0048`` reading
``0x00000105``, laid out again by the base flow with the settings,
floorplan and stages of release 1.3, at 8 threads, on release 1.4's
outline, pins and pin order. The figures below come from the flow in the
project's checkout, with the RTL, constraints and flow of commit
``795772e``, from ``make signoff RECORD=1`` on that layout at commit
``b1998a2`` (sign-off into ``build/signoff/dprx``), and from release 1.4
rebuilt by ``make release-1.4`` beside it. The release run on a clean
clone gave the same final DEF (release record "Release 1.5 sign-off").

The RTL change
--------------

``dprx_regs`` gains the parameter ``REVISION_VALUE`` (``16'h0105``), the
word ``0x12`` of the map, the select flip-flop ``select_revision`` and one
term of the read data, ``{16'd0, REVISION_VALUE}`` while the flip-flop is
set. These are release 1.4's RTL patch with the constant made a parameter
and raised to ``0x0105``. Nothing else in the RTL changed.

In the final netlist the flip-flop is ``u_regs.select_revision$_DFF_P_``
(``SDFHx1_ASAP7_75t_R``), clocked from a leaf of the core tree. Its QN
reaches the read data at bits 0, 2 and 8 through one gate each
(``_052346_``, ``_052386_`` and ``_052490_``, ahead of ``rdata[0]``,
``rdata[2]`` and ``rdata[8]``). It is on scan chain 10 at position 958 of
1,016, counted from ``scan_in[10]``, so a bit shifted in reaches it after
959 cycles and leaves ``scan_out[10]`` 57 cycles later.

The tests against release 1.4's
-------------------------------

The expected ``REVISION`` is no longer a constant of the tests. The
benches, the register unit test and the model take it from the release
setting ``+revision=00000105`` (``RELEASE_REVISION`` in the Makefile), and
every run without it fails. Release 1.4's patched copies are the files of
commit ``c671b9d`` with its ``eco/revision/tb.patch`` applied, as ``make
rollin-test`` lays them out. Every other file of ``tb/``, ``tests/unit/``
and ``model/`` equals release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 24 42 34

   * - File
     - Difference from release 1.4's patched copy
     - Reason
   * - ``tb/dprx_tb_harness.sv``
     - reads ``+revision=HEX`` at time 0 into ``revision_value``, prints the value that the run holds the RTL to, and ends the run with ``BENCH FAIL`` without it or with a value that is not 1 to 8 hex digits; ``reset_value(REVISION)`` returns ``revision_value`` instead of ``0x00000104``
     - the expected value comes from the release setting at run time, and no run can pass on a default
   * - ``tb/dprx_tb.sv``
     - a localparam ``REVISION``; the run ``regs`` reads ``REVISION`` against the setting, writes its complement and reads it again
     - the register is checked by name, and a write of every bit must change nothing
   * - ``tests/unit/dprx_regs_tb.sv``
     - ``REVISION`` last in the map with a placeholder reset value that the setting replaces, a check of the setting's text, a failure without it, and a walk over words ``0x00`` to ``0xFC`` that reads every mapped word against the model instead of skipping it
     - the unit test holds the RTL to the setting, and the walk now expects ``REVISION`` at ``0x48``
   * - ``model/dprx_model.py``
     - ``REVISION`` has no reset value of its own; the model reads it from ``RELEASE_REVISION`` or a given setting and raises without one or on a value above ``0xFFFF``
     - the model follows the same setting, and bits 31 to 16 read 0
   * - ``tests/model/conftest.py`` (new), ``tests/model/test_model.py``
     - an option ``--revision`` that ``make test-model`` fills, and six tests of the setting
     - the model tests fail without the setting

``make revision-faults`` shows the tests failing as they must: the bench
run ``regs`` and the unit test on the RTL with bit 0 of the constant
cleared (``register 0x0048 reads 0x00000104, expected 0x00000105``), and
the bench runs ``regs`` and ``workload`` and the unit test without the
setting (``BENCH FAIL: no +revision=HEX release setting``), 5 of 5 cases.
``make rollin-test`` runs release 1.4's patched bench run ``regs`` and
register unit test on this RTL with ``REVISION_VALUE`` set to ``0x0104``
by a configuration: both pass, and both fail without the override (4 of 4
cases). The 12 vector files of ``tests/cases`` equal release 1.4's.

On the RTL, the unit tests passed 7 of 7, the bench 12 of 12, the model
tests 26 of 26, the reset, switch and power-up tests as before (27 of 27
power-up runs). The sign-off's coverage reached 98.89% of lines and
98.27% of branches with nothing in ``rtl/dprx_regs.v`` uncovered, and
mutants 28 of 30 and 19 of 20, with no survivor in the register block.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 23 layout)
     - Release 1.5 (run 25)
   * - synthesis cells, registers
     - 46,708, 17,761
     - 47,216, 17,762
   * - synthesis cells as the sign-off counts them
     - 46,684
     - 47,192
   * - placed cells (taps and fill aside)
     - 58,763
     - 57,986
   * - scan flip-flops on the chains
     - 17,747
     - 17,748
   * - standard-cell area (um2)
     - 10,808.1
     - 10,683.7
   * - SLVT share of cells
     - 3.3%
     - 3.7%
   * - wire length (um)
     - 787,450
     - 770,704
   * - spares, groups, share of placed cells
     - 893, 47, 1.52%, 11 used
     - 893, 47, 1.54%, none used

Synthesis gave 508 more cells for one more register, because its mapping
of the whole block moved with the changed netlist (its own estimate of the
``sys_hi`` miss went from 36 ps to 13 ps). Repair then added fewer cells,
and the placed total fell by 777. The spare table equals release 1.3's
byte for byte, so every group stands at its site with its ties.

The 16 chains keep release 1.3's lengths within one flip-flop: nine link
chains of 1,160 to 1,164, seven core chains of 1,015 to 1,020 and one MAC
chain of 1,205 flip-flops. Chain 13 holds one more flip-flop than in
release 1.3, since the chains are stitched again by location.

Timing, power and clocks
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup ``r1``, ``r2``, ``shift`` at SS (ps)
     - +46.8, +430.6, +4,543.0
     - +28.8, +191.9, +4,578.9
   * - hold at FF, TT, SS (ps)
     - +5.0, +16.0, +23.0
     - +4.7, +14.5, +24.4
   * - hold buffers (census)
     - 2,616
     - 2,451
   * - power on the workload at SS (mW)
     - 156.03
     - 155.89
   * - standard-cell power (mW)
     - 18.762
     - 18.611, of it spares 0.022
   * - static IR drop
     - 2.21% (14.0 mV)
     - 2.22% (14.0 mV)
   * - skew at SS, core, link, MAC, macros counted (ps)
     - 48.6, 40.6, 34.4
     - 37.1, 36.2, 28.1
   * - insertion at SS, core, link, MAC, macros counted (ps)
     - 324.3, 336.9, 215.0
     - 326.1, 334.6, 208.3
   * - largest spare reach to a whole group (um)
     - 38.6 (53 to 59 for the free INV, NAND2, NOR2 and NAND3 round g11 and g16)
     - 38.0 (99th percentile 35.0)

Setup in ``r1`` fell by 18.0 ps. The worst path is the unpacker's slot
select, the same family as release 1.4's worst path (``entry_group[0]`` to
``chunk_data[49]``, +46.8 ps), and the register block is nowhere near it.
In the new layout ``entry_first_slot[0]`` drives an ``OR2x6`` with 17 loads
and a ``BUFx3`` with 12, and repair put a ``BUFx2`` of 109 ps between two
``OA33x`` gates of the select. The launching register is also 39 ps later
on the core tree than the capturing one (CRPR gives back 23 ps). These
come from the new placement and repair of logic that the change does not
touch, and the flow, its settings and its thread count are those of
release 1.3, so no flow setting was changed to recover them. The slack
stays positive at every corner, and the flow's own estimate at the final
stage had shown the same loss (+30.6 ps against +38.8 ps).

``r2`` fell from +430.6 to +191.9 ps on the core clock mux's control path
from ``u_rst_a.u_stage2`` to ``a_on``, where repair left two pairs of
``INVx1`` cells (about 180 ps each pair). The path keeps 191.9 ps and does
not limit the block.

Hold buffers fell by 165 and the skew of every tree by 4 to 11 ps. Power
moved by 0.1 mW and the drop by 0.01 point.

Worst paths
-----------

From the record run's sign-off, one path to an end. The release record
lists the same paths from the release run.

.. code-block:: text

   setup r1 SS  +28.8  u_unpack.u_slots.entry_first_slot[0] -> u_unpack.u_slots.chunk_data[18]/D
   setup r1 SS  +36.2  u_output.u_packetizer.payload_pointer[0] -> u_output.u_packetizer.write_data[181]/D
   setup r1 SS  +36.5  u_linebuf.u_group0.read_select[0] -> u_linebuf.u_group0.read_code[103]/D
   hold  r1 FF   +4.7  u_output.u_packetizer.write_data[130] -> u_output.u_egress.g_slice[2].u_regfile.u_ram/wdata_in[2]
   hold  r1 FF   +5.3  u_link.u_deskew.queue[0].u_fifo.entry[2].storage[0] -> u_link.u_fifo.entry[0].storage[55]/SI
   hold  r1 FF   +5.4  u_link.u_deskew.queue[2].u_fifo.entry[10].storage[43] -> u_link.u_fifo.entry[3].storage[315]/SI

What failed on the way
----------------------

- The first build of the layout stopped at the floorplan. Its floorplan
  stage calls ``make release-1.1`` for the pins, and a ``make release-1.4``
  started at the same time ran the same target, so both wrote release
  1.0's stage stamps at once. The build was started again with the pin
  source given, and ``make signoff`` runs the two steps one after the
  other.
- A path report of release 1.3's layout was started with ``make reports
  BUILD=build/release-1.4/build/dprx``, which made this checkout's flow
  synthesize in that folder and start a release 1.1 rebuild under it. It
  was stopped, and ``make release-1.4`` then synthesized the same netlist
  again there, found every later stage's inputs unchanged and gave
  release 1.4's recorded final DEF. The report was then run with the flow
  script alone.
- The record run's ``faults`` passed 11 of 13. The scan bench now ends with
  ``chains or watched flops do not shift``, and ``make bench`` prints only
  the end of a failing log, where the ``REVISION`` read is not. The two
  faults were given the new message and a command that prints the failing
  read, and ``signoff run --only faults`` then passed 13 of 13
  (commit ``795772e``).
- The register read on the final netlist stopped at once, because its
  make include took the stage's name from ``FINAL``, which is itself made
  from the stage's name. It takes ``FINAL_STAGE`` now (same commit), and it
  passed at SS and FF on run 25 before the record run reached it.

Not run: test pattern generation for the new layout, and a capture cycle
of the routed netlist.
