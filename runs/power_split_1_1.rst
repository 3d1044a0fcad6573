Power split of release 1.1
==========================

Release 1.1's final layout draws 156.9 mW on the workload at the signed-off
period, of which the macros take 137.3 mW and the standard cells 19.6 mW.
``make power-split`` divides the sign-off's power table of the final
netlist (``power/instances.tsv`` of the release run, in the sign-off's
output folder) by class of cell. The table below is its output on the
release 1.1 layout of the release run ("Release 1.1 sign-off"), with the
hold buffers classed by the census of that layout (``make hold-census``).
Every later power figure is held against it.

How the cells are classed
-------------------------

``scripts/power_split.py`` reads the power table, the final netlist and the
census list. It traces the clock network from the six clock ports through
buffers, inverters, the rate and test muxes and the clock gates (from
``CLK`` to ``GCLK``), and stops at register and macro pins. Each cell falls
in the first class that fits: macros, hold buffers (by census class, and
again by the modes that need them), clock network (tree buffers by the tree
below which they hang, the buffers between the clock ports and the tree
roots, the macro clock buffers, clock gates and muxes), registers,
combinational cells, and physical cells (fill, taps and ties). The script
stops with an error on any line or instance that it cannot place, and the
class totals must add up to the whole table. The tests on hand-written
inputs are in ``tests/cases/power_split`` (``make script-tests``).

A register's clock pin draws inside the register's own internal power, and
a per-instance table cannot separate it, so it stays under registers. The
switching power of a net is given to the cell that drives it, so a tree
buffer carries the power of the wire and the clock pins that it drives.

Split
-----

.. code-block:: text

   Power split by class: release 1.1 final layout
   class                              count   internal_mw  switching_mw    leakage_mw      total_mw
   macros                                24        79.613         0.166         3.094        82.872
   hold buffers                        5670         0.218         0.267         0.007         0.492
     scan_input                        3460         0.019         0.006         0.003         0.029
     scan_output                          5         0.000         0.000         0.000         0.000
     functional                        2205         0.199         0.261         0.003         0.463
     margin only                       3096         0.025         0.018         0.003         0.046
   clock network                       2030         2.316         2.610         0.496         5.422
     tree core                          492         1.453         1.701         0.086         3.240
     tree link                         1274         0.431         0.517         0.337         1.286
     tree mac                            67         0.036         0.040         0.017         0.092
     clock inputs                        13         0.060         0.025         0.005         0.090
     macro clock buffers                 32         0.208         0.316         0.008         0.531
     mux gates                            4         0.004         0.001         0.001         0.006
     functional gates                   141         0.110         0.002         0.041         0.153
     rate and test muxes                  7         0.014         0.009         0.001         0.023
   registers                          17763         7.720         0.815         0.080         8.615
   combinational                      34144         1.132         3.881         0.084         5.097
   standard cells                    827801        11.386         7.573         0.667        19.626
     flavour L                        23828         0.164         0.156         0.012         0.331
     flavour R                       787831         8.796         4.669         0.116        13.581
     flavour SL                       16142         2.426         2.748         0.540         5.714
   whole table                       827825        90.998         7.739         3.761       102.498

The sign-off adds the macros' own power from the specification to its
``macro_power_mw`` (137.3 mW), which is why the macros' row here is lower
than that figure. The standard cells' total, 19.626 mW, equals the
sign-off's ``power_mw`` less its ``macro_power_mw``. Its clock, sequential
and combinational figures (5.42, 8.62 and 5.59 mW) are the clock network,
the registers, and the combinational cells with the hold buffers.

What it shows
-------------

- The clock network draws 5.42 mW, and the core tree alone 3.24 mW, since
  it runs at 1.125 GHz. The link tree draws little switching power, because
  most of its branches stand behind clock gates, but 0.34 mW of leakage,
  since all of its buffers are SLVT.
- The 32 macro clock buffers (``BUFx12f`` SLVT beside a leaf buffer) draw
  0.53 mW.
- The 5,670 hold buffers draw 0.49 mW, 0.46 mW of it in the 2,205 on
  functional paths (1,758 of them at macro inputs). The 3,460 buffers on
  scan inputs draw 0.03 mW, since most scan inputs follow flops that change
  seldom in the workload.
- Leakage is 0.67 mW, and 0.54 mW of it is in SLVT cells, 0.44 mW of that in
  the clock trees.

Not checked
-----------

The split rests on the sign-off's own power figures, which were not checked
here. The workload is the one that the sign-off runs; another workload
would weigh the gated branches and the data paths otherwise.
