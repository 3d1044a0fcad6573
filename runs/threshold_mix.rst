Threshold flavour mix
=====================

Synthesis reads the slow-corner Liberty of every flavour that it is given and
mixes them by cost, so the mix is chosen by the list of flavours. The
wrappers place RVT kit cells, so RVT is always in the list. Four lists were
run to detailed placement with the same settings:

.. list-table::
   :header-rows: 1

   * - Flavours
     - ``sys_hi`` WNS (ps)
     - ``lclk_lc`` WNS (ps)
     - RVT
     - LVT
     - SLVT
     - Area (um2)
   * - R
     - +79.1
     - +461.5
     - 100%
     - 0
     - 0
     - 33,765
   * - L R
     - +186.1
     - +499.3
     - 90.0%
     - 10.0%
     - 0
     - 33,787
   * - L SL R
     - +163.5
     - +543.7
     - 90.0%
     - 7.5%
     - 2.5%
     - 33,718
   * - R L SL
     - +162.8
     - +554.3
     - 90.9%
     - 6.6%
     - 2.5%
     - 33,756

Shares are of the cells without taps and macros. RVT alone already meets the
888.9 ps period at placement with 9% to spare, and every list that adds a
faster flavour leaves about 20%. Synthesis takes the faster cells only where
a path needs them, so SLVT stays near 2.5% against the limit of 32%.

The flow uses ``R L SL``. RVT comes first, so the taps and the bulk of the
cells are the low-leakage flavour, while LVT and SLVT stay free for the
clock tree, hold and the routed repair that come next. The last row is run 5
of the table, on later RTL.

Not checked
-----------

The figures are with ideal clocks. The margin that the clock tree, hold
buffers and routed wires take is not known yet. Leakage was not reported.
