Fixed outline, pin order and clock cells
========================================

Runs 17 to 20 took the layout of run 16 to a fixed outline and a south
edge placed by design. Each ran the whole flow from the same netlist on 8
threads, in 8 to 9 minutes. Run 20 is the committed flow, and ``make gds``
in ``build/dprx`` gave the same final DEF as the run in a scratch folder,
byte for byte.

Outline
-------

The floorplan used to size the core from the synthesized area on every
run. The die is now fixed at 217.512 x 282.420 um (61,430 um2), the size
that the frozen netlist gave at 53% starting utilization. The floorplan
prints the starting utilization, and the floorplan check holds the die to
the settings and the start to 53%:

.. code-block:: text

   PASS outline: die 217.512 x 282.420 um at the origin, 61430 um2 (fixed at 217.512 x 282.420)
   PASS start_utilization: cells 8266 um2 and macros 24344 um2 over core 61430 um2: 53.1% (target 53%)

Run 17, south pins by group
---------------------------

The south pins were placed by group from the data flow (see "Outline and
pins" in the layout flow document), with the link clocks at the east edge
of the west strip. The clock cells were left to the placer. It put the
link rate mux at (104, 99) um, near the register block that drives its
select, and the link test mux at (53, 0) um, near the pin. The test mux, an
``AO22x2``, then drove 150 um of wire, and at the clock tree stage the link
tree reached 379 ps, against 347 ps in run 16. The run went no further.

Run 18, clock cells at the centre of their trees
------------------------------------------------

After global placement the flow now moves each tree's test muxes, rate
mux, control flops and reset synchronizers to the centre of the box round
the tree's registers and macros. The pin's buffer (``BUFx24``) drives the
long wire and the test mux a short one. The functional trees came out
shorter, but ``scan_clk``, with one ``BUFx4f`` at its pin in the middle of
the south edge, now reached the core test muxes 100 ps after the link ones.
In shift the core tree came 90 ps after the link tree, every path from the
link-to-core FIFO into the core needed hold buffers, and the layout took
10,992 of them.

Run 19, scan clock buffered at each tree
----------------------------------------

``scan_clk`` now has a ``BUFx24`` at its pin and a ``BUFx12f`` beside each
tree's test muxes, and its pin stands in the east strip. In shift the trees
are clocked in the order of the data flow, MAC first and link last, as
their own clocks are:

.. code-block:: text

   port     mode  tree   corner      pins    mux_out  earliest      mean    latest
   scan_clk shift core   SS          6096      173.9     303.0     325.4     346.5
   scan_clk shift link   SS         10442      175.5     325.3     347.1     374.5
   scan_clk shift mac    SS          1207      129.5     206.9     219.4     229.0

The hold buffers fell to 5,664, of which 2,083 are needed in every mode,
335 in ``r1`` and ``r2`` only and 142 in ``shift`` only, and 3,094 only
keep the margin (``make hold-census``).

Run 20, hold margin in the routed ECO
-------------------------------------

A sign-off run of the timing checks on run 19 passed, with setup +110.8 ps
(``r1``, SS) and hold +3.0 ps (``shift``, FF), 2.3 ps under the router's own
figure. The ECO stage now repairs every hold end under 10 ps of slack.
Its first try padded 2,659 ends that met the margin as well, and the
repair now buffers the missed ends only:

.. code-block:: text

   Before the ECO: 0 setup, 29 hold, 0 slew, 0 capacitance, 0 fanout
   [INFO RSZ-0046] Found 12 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO RCX-0911] Round 2 kept: setup slack 100.196, total 0.000, hold slack 10.118, pins at or over limits 0.
   After the ECO: 0 setup, 0 hold, 0 slew, 0 capacitance, 0 fanout

The clock figures are those of run 19.

Results
-------

Skew and insertion are from ``make check-layout`` (registers, nominal, no
derates), setup and hold from the flow's own timing of the final layout.
Run 16 had no fast-corner figures in the layout check; its FF figures are
from ``make clock-insertion`` on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
     - Run 20
     - Target
   * - insertion core, SS r1 / r2 (ps)
     - 319.8 / 317.8
     - 322.3 / 318.7
     - 303.7 / 304.8
     - 350
   * - insertion link, SS r1 / r2 (ps)
     - 344.9 / 343.4
     - 330.8 / 329.8
     - 333.9 / 335.0
     - 350
   * - insertion MAC, SS (ps)
     - 213.9
     - 191.8
     - 184.9
     - 350
   * - insertion core / link / MAC, FF r1 (ps)
     - 200.5 / 224.6 / 141.9
     - 214.8 / 221.8 / 125.9
     - 205.5 / 219.0 / 122.7
     - 350
   * - skew core / link / MAC, SS (ps)
     - 33.6 / 28.6 / 13.1
     - 36.8 / 35.3 / 8.4
     - 26.8 / 34.4 / 8.6
     - 80
   * - skew core / link / MAC, FF (ps)
     - not measured
     - 26.7 / 31.7 / 7.9
     - 26.8 / 24.2 / 11.0
     - 80
   * - setup WNS, r1 SS, flow (ps)
     - +93.5
     - +64.8
     - +100.4
     - 0
   * - hold WNS, all scenes, flow (ps)
     - +9.1
     - +5.4
     - +10.1
     - 0
   * - hold buffers
     - 4,858
     - 10,992
     - 5,670
     -
   * - cells without taps and fill
     - 59,069
     - 66,575
     - 60,134
     -

Every skew figure keeps more than 45 ps of margin and every insertion
figure but the link tree's keeps at least 45 ps. The link tree keeps 15 ps
at SS (335.0 ps in ``r2``). Its registers span 175 x 240 um, from the west
strip along the south band to the link-to-core FIFO, and from the tree's
root at their centre the farthest ones are six buffer levels away (182 ps
in the tree). The 135 ps ahead of the root are the input and the pin's
buffer (42 ps), the test mux with the 160 um of wire ahead of it (54 ps),
and the clock gate and the OR gate (39 ps). Moving the link pins from under
the west strip to under the root would save only the 34 um of that wire
that runs east, a few ps, and the rest is the cells of the mux.

The macros are not counted in the targets above. The core tree's 24 SRAMs
are clocked 295 to 311 ps after the pin at SS, and the MAC side of the 8
register files 178 to 210 ps.
