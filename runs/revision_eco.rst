Metal-only ECO: REVISION register
=================================

Release 1.4 is run 24: release 1.3's routed layout (run 23, final DEF
SHA-256 ``a6294da5d08a``) with the read-only ``REVISION`` register at
``0x0048`` added in metal and vias alone. The RTL and test changes are the
patches ``eco/revision/rtl.patch`` and ``eco/revision/tb.patch``, the
gate-level change is ``eco/revision/changes.tsv``, and the stage
``7_revision`` (``make revision-eco``, scripts ``scripts/eco_def.py``,
``flow/metal_eco_route.tcl`` and ``flow/metal_eco.tcl``) writes the changed
layout to ``build/dprx_revision``. The figures below come from that stage
in the project's checkout at commit ``71a263f`` (8 threads), from
``scripts/eco_report.py`` on its output, and from a sign-off run of
``signoff/dprx_revision.toml`` on it.

The change
----------

The patch adds one select flip-flop for word ``0x12`` and one term of the
read data, ``0x00000104``, so only read data bits 8 and 2 change. The
gate-level change was derived by hand from the synthesized netlist of
release 1.3. The address register keeps each bit inverted on ``QN``, and
the decode of the other words already has inverters of bits 3, 4, 5 and 6,
so the decode takes those nets. Each read data bit is collected by an OR
gate in front of the load mux of ``rdata``, and one input of that gate
takes the new term.

.. list-table::
   :header-rows: 1
   :widths: 22 20 38 20

   * - Cell
     - Master
     - Function
     - Pins after the change
   * - ``spare_g11_nand3``
     - NAND3x1 LVT
     - ``!(in_map & a6 & !a7)``
     - A ``_049134_``, B ``_048432_``, C ``_017109_``, Y ``revision_high_n``
   * - ``spare_g11_nor2_1``
     - NOR2x1 SLVT
     - ``!a5 & !a4``
     - A ``_048428_``, B ``_048430_``, Y ``revision_middle``
   * - ``spare_g11_nand2_1``
     - NAND2x1 SLVT
     - ``!(a3 & !a2)``
     - A ``_048426_``, B ``_017104_``, Y ``revision_low_n``
   * - ``spare_g11_inv_1``
     - INVx2 SLVT
     - ``a3 & !a2``
     - A ``revision_low_n``, Y ``revision_low``
   * - ``spare_g11_nand2_2``
     - NAND2x1 SLVT
     - ``!(!a5 & !a4 & a3 & !a2)``
     - A ``revision_middle``, B ``revision_low``, Y ``revision_bits_n``
   * - ``spare_g11_nor2_2``
     - NOR2x1 SLVT
     - select of word ``0x12``
     - A ``revision_high_n``, B ``revision_bits_n``, Y ``revision_select_d``
   * - ``spare_g16_sdfh_1``
     - SDFHx1 RVT
     - ``select_revision``, QN inverted
     - CLK ``clknet_leaf_28__020308_``, D ``revision_select_d``, SE and SI
       ``spare_g16_lo``, QN ``revision_select_n``
   * - ``spare_g16_inv_1``
     - INVx2 SLVT
     - bit 2 term inverted
     - A ``_022052_``, Y ``revision_rest_2_n``
   * - ``spare_g16_nand2_1``
     - NAND2x1 SLVT
     - bit 2 term ``| select_revision``
     - A ``revision_rest_2_n``, B ``revision_select_n``, Y ``revision_read_2``
   * - ``spare_g16_inv_2``
     - INVx2 SLVT
     - bit 8 term inverted
     - A ``_022174_``, Y ``revision_rest_8_n``
   * - ``spare_g16_nand2_2``
     - NAND2x1 SLVT
     - bit 8 term ``| select_revision``
     - A ``revision_rest_8_n``, B ``revision_select_n``, Y ``revision_read_8``
   * - ``_051968_``
     - OR5x1 RVT
     - collects read data bit 2
     - E from ``_022052_`` to ``revision_read_2``
   * - ``_052090_``
     - OR4x1 RVT
     - collects read data bit 8
     - D from ``_022174_`` to ``revision_read_8``

Group g11 is the nearest group to the decode, and g16 to the two OR gates.
The flip-flop was chosen by its clock. ``clknet_leaf_28__020308_`` clocks
two select flip-flops of the register block, and its M2 to M4 wiring passes
7.3 um from ``spare_g16_sdfh_1``'s clock pin. From the other leaves of the
select flip-flops, the nearest wiring on M4 and below was 9.3 um away
(``clknet_leaf_31__020308_``, also to g16) and 16.3 um to group g11's
flip-flops (``clknet_leaf_34__020308_``). The flip-flop keeps SE and SI on
the tie net, so it is on no chain. That costs the test one flop that shift
neither loads nor unloads; in capture its ``QN`` reaches only read data
bits 2 and 8, through the two NAND2 spares, and its D is observed only
through those bits.

The farthest cell that each used spare reaches (``scripts/eco_report.py``):

.. code-block:: text

   spare_g11_nand3     54.1 um  _077886_ (the in_map gate at the die's south edge)
   spare_g11_nor2_1    24.9 um  _077900_
   spare_g11_nand2_1   32.0 um  _077919_
   spare_g11_inv_1      1.7 um  spare_g11_nand2_2
   spare_g11_nand2_2    1.7 um  spare_g11_inv_1
   spare_g11_nor2_2    58.2 um  spare_g16_sdfh_1
   spare_g16_sdfh_1    58.2 um  spare_g11_nor2_2
   spare_g16_inv_1      9.2 um  _051967_
   spare_g16_nand2_1   11.4 um  _051968_
   spare_g16_inv_2     14.4 um  _052089_
   spare_g16_nand2_2   15.6 um  _052090_

Tests across the patch
----------------------

``make revision-cross`` runs the register tests of each side on the RTL of
the other, and passes only when every expectation holds. An expected
failure counts only when the run prints its closing error count and every
ERROR line names ``0x0048``.

.. list-table::
   :header-rows: 1

   * - Tests
     - Release 1.3's RTL
     - Patched RTL
   * - patched bench run ``regs``
     - fails, 2 errors, the reset and read-only reads of ``0x0048``
     - passes
   * - patched unit test ``dprx_regs_tb``
     - fails, 7 errors, every read of ``0x0048`` in its walks
     - passes, 690 accesses
   * - locked bench run ``regs``
     - passes (``make bench``)
     - fails, 1 error, the unlisted read of ``0x0048``
   * - unpatched unit test
     - passes (``make unit``)
     - fails, 1 error, the walk's read of ``0x0048``

.. code-block:: text

   [1487.662 ns] ERROR unmapped address: register 0x0048 reads 0x00000104, expected 0x00000000
   ERROR at 2936.130 ns: unmapped: 0x0048 read 0x00000104, expected 0x00000000

The two lines above are the only failures of the locked bench and of the
unpatched unit test on the patched RTL, because the register map changed
there. On the patched copy all 7 unit tests and all 12 bench runs pass. A
copy of ``tb.patch`` with one context line changed still applied with
``patch -p1`` at fuzz 1, and ``make revision-sources`` refused it
(``error: patch failed: tb/dprx_tb_harness.sv:49``) and removed the copy.
The reference model's register map gains the ``REVISION`` entry in the test
patch, and ``make test-model`` in the copy passes; the vectors in
``tests/cases`` hold no access to ``0x0048`` and are unchanged.

Nets and layers
---------------

23 nets changed their wiring, the ``nets_rerouted`` of the ``frozen``
check. Eleven are new, eight gained a pin and kept every old wire with a
branch added, and four lost a pin and were routed again in full. Those four
(the tie nets of g11 and g16 and the two nets that left the OR inputs) had
all their wires on M1 to M3 before. Every added wire and via is on M1 to
M4 and V1 to V3.

.. code-block:: text

   net                      kind    old layers   added items  added wire (um)
   _049134_                 branch  M1-M3         8            53.2
   _048432_                 branch  M1-M3        20            18.2
   _017109_                 branch  M1-M3         9            17.2
   _048428_                 branch  M1-M4         4            19.2
   _048430_                 branch  M1-M4         8            19.1
   _048426_                 branch  M1-M3         6            17.9
   _017104_                 branch  M1-M4         5            17.6
   clknet_leaf_28__020308_  branch  M1-M4         8             7.6
   spare_g11_lo             full    M1-M3        40             6.2
   spare_g16_lo             full    M1-M3        63             6.6
   _022052_                 full    M1-M3        27             9.0
   _022174_                 full    M1-M2        15            14.4
   revision_select_d        new     -            37            58.8
   revision_read_2          new     -            24            12.5
   revision_read_8          new     -            23            15.8
   (eight more new nets, each under 2.1 um)

The clock leaf kept its 132 wire items and gained 8, so the branch needed
no M5 and M6 and above were not held apart. ``frozen`` alone on the first
ECO DEF passed all 18 items: cells added, removed, resized and moved 0,
netlist unchanged but for the 13 listed instances, and no change on V4, M5
and every layer above.

The stage's own checks on the joined layout found 0 routing and 0 antenna
violations, and its timer met every scene with the 9.0 ps hold margin. The
base flow places filler cells and draws no metal fill, so the change adds
no fill, and the filler cells stay where they were.

Paths through the used spares
-----------------------------

The worst path through an output of a used spare in each scene, from the
stage's timer on extracted wires (``reports/7_revision_spare_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup (ps)
     - Hold (ps)
   * - ``r1`` SS
     - +295.7 (``select_dst_mac_lo`` to ``rdata[2]``)
     - +165.4 (``address[7]`` to ``spare_g16_sdfh_1``)
   * - ``r1`` FF
     - +593.1
     - +77.7
   * - ``r2`` SS
     - +726.9
     - +165.4
   * - ``r2`` FF
     - +1,024.3
     - +77.7
   * - ``shift`` SS
     - +9,133.5
     - +165.4
   * - ``shift`` FF
     - +9,430.9
     - +77.7

The decode and the flop's D path take 58.8 um of wire from g11 to g16 and
keep over 320 ps at SS. No repair of setup or hold was needed, and no
buffer spare was used.

Before and after
----------------

Release 1.3 from its release run ("Release 1.3 sign-off"), release 1.4
from the record run on run 24 and the own checks on the changed layout
(``check-layout``, ``target-hold-buffers``, ``target-cell-power`` and
``check-spares-eco`` through ``make revision-own-STEP``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - setup ``r1``, ``r2``, ``shift`` at SS (ps)
     - +46.8, +430.6, +4,543.0
     - +46.8, +430.8, +4,543.0
   * - hold at FF, TT, SS (ps)
     - +5.0, +16.0, +23.1
     - +5.0, +16.0, +23.0
   * - insertion at SS, core, link, MAC (ps)
     - 324.3, 336.9, 215.0
     - 324.3, 336.9, 215.0
   * - skew at SS, core, link, MAC (ps)
     - 48.6, 40.6, 34.4
     - 48.6, 40.6, 34.4
   * - core tree sinks
     - 6,121
     - 6,120
   * - placed cells, SLVT share
     - 58,763, 3.3%
     - 58,763, 3.3%
   * - wire length (um)
     - 787,741
     - 787,450
   * - power on the workload (mW)
     - 156.03
     - 156.03
   * - static IR drop
     - 2.21% (14.0 mV)
     - 2.21% (14.0 mV)
   * - hold buffers (census)
     - 2,616
     - 2,616
   * - standard-cell power on the workload at SS (mW)
     - 18.762, of it spares 0.023
     - 18.760, of it spares 0.022
   * - free spares and their reach
     - 882; largest distance to a free spare of each kind 34.9 to 37.1 um,
       but 52.9 (inv), 58.9 (nand2), 57.4 (nor2) and 59.0 um (nand3)
     - 893; a whole group within 38.6 um

What failed on the way
----------------------

- The first decode took ``in_map`` after its buffer (``net4475``) and
  ``a3 & !a2`` from ``_049138_``. Both nets have wires on M5. With the
  router's top layer at M4, the router routed both anew, and with its top
  layer at M5 it also laid new wires on M5. The decode was changed to take
  ``in_map`` before the buffer (``_049134_``) and the two address bits
  from their own inverter and flop nets, all routed on M4 and below, at the
  cost of one INV and one NAND2 more.
- A branch from the nearest existing pin, with the net's old wires held
  as another net, stopped with DRT-0073: the held via on that pin left the
  router no access point.
- A net's old wires made special wires of the same net were taken as
  obstacles, not as the net's own, and the pin under them had no access
  point.
- Routed with the changed nets together, ``_048432_`` lost 12 of its wires
  to the branches around it. Routed one net at a time, it still moved 11
  of its own wires two M2 tracks up at router seed 0, and kept all of them
  at seed 1, which the stage now takes. ``_017104_`` at first showed one
  lost segment in every seed: the router had split the segment where its
  branch joins. The check now takes a segment as kept when the routed
  pieces cover it.
- Nothing failed in timing, DRC, the frozen check or the proofs.

Not checked: the branch points were not drawn on the layout for review
beyond the picture, and no test pattern was generated for the changed
capture logic.
