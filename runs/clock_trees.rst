Clock trees on the mux outputs
==============================

Runs 6 and 7 built the clock trees on the placed design of run 5 with the
scan chains stitched. Both were judged at the tree stage and went no
further.

Run 6, trees on the mux outputs alone
-------------------------------------

The tree builder was given the three mux output nets (``-clk_nets``). It
builds trees only on the nets that it is given, and leaves the nets behind
the clock gates as they are, so the gates of the register arrays drove
their 129 and 515 flops with no buffer at all:

.. code-block:: text

   Fanout distribution for the current clock = 1:7, 4:2, 5:1, 18:7, ... 129:32, 515:4..
   Latency 2631.3 - 3291.7 ps, skew 660.4 ps, largest slew at a register 6929.7 ps

Hold repair then added 11,751 buffers and still missed by 1,825 ps. The
fix is to build the trees from the clock ports, as the tree builder does by
default, so that every gated net gets its own tree, balanced to the rest.

Run 7, trees from the clock ports
---------------------------------

Built from the ports, the trees were balanced within 22 ps, but the tree
builder did three things that the design does not want:

- It made four copies of the MAC test mux (``u_mac_test.u_ao``) to share
  out the MAC tree.
- It balanced the control flops of the glitch-free muxes to the trees, on
  chains of 13 ``BUFx8`` behind each test mux, where the design wants them
  clocked ahead of the trees.
- The test muxes (``AO22x1``), the clock gates (``ICGx1``) and the mux ORs
  that the wrappers place are the smallest RVT cells. An ``AO22x1`` took
  125 ps to drive its side's loads with a 245 ps edge, and the link tree
  reached 369 ps.

The tree builder now runs without copies of gates, and the clock cells of
the wrappers are sized up before it runs (``AO22x2``, ``ICGx4``, ``OR2x6``,
all SLVT). Each test mux drives only its clock gate, and its other loads
hang on a buffer of their own. Both nets are kept out of the tree build.

.. list-table::
   :header-rows: 1

   * - Figure (r1, slow corner, placement wires)
     - Run 6
     - Run 7
     - Flow as kept
   * - latest core register (ps)
     - 1,907
     - 298
     - 312
   * - latest link register (ps)
     - 3,292
     - 363
     - 349
   * - latest MAC register (ps)
     - 2,487
     - 244
     - 234
   * - mux control flops (ps)
     - not built
     - 284, on delay chains
     - about 110
   * - hold buffers after the tree
     - 11,751
     - 4,203
     - 4,699
   * - hold WNS, all modes (ps)
     - -1,825
     - -134 (``shift``)
     - +9.8

The latencies are the tree builder's own (``CTS-0901``). The ``shift`` miss of run 7 was at the head of a chain,
from ``scan_in`` into a mux control flop that the delay chain had put
200 ps later than the mean arrival that the port budget counts from.

Most hold buffers after the tree are on the scan paths, where one flop's
output drives the next one's scan input directly. The functional modes time
those paths as well, since the scan input's checks do not depend on
``scan_en``.

Not checked
-----------

These runs were judged on placement wires only. The slew at the clock pins
at the typical corner, which sign-off limits to 60 ps, was not measured
here.
