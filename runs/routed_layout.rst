Routed layout and GDS
=====================

Runs 8 to 10 took the netlist of run 5 through the whole flow, from the
floorplan to ``6_final.gds``, with the working copy of the constraints
("Committed constraints stop the floorplan"). Each run took about 8 minutes
on 8 threads. The clock trees are those described in "Clock trees on the mux
outputs".

Run 8, first routed layout
--------------------------

Global routing converged, with 30 gcell edges over their adjusted capacity
by one track each and free tracks left on all of them. Detailed routing
reached zero violations in five iterations. On the extracted wires every
mode met hold except ``shift``:

.. code-block:: text

   scene      setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   shift_ss      4595.1          0.0        0      -14.1        -14.1        1
   shift_ff      4651.4          0.0        0       -7.2        -17.3        5

Every failing end was the first flop of a chain, fed straight from its
``scan_in`` pin over a long wire (15 fF on ``scan_in[7]``). Port repair passes over inputs
under case analysis, and ``scan_in`` is held low in the functional modes,
so nothing stood between the pin and the flop. The scan stitching now puts
a buffer at each ``scan_in`` pin.

Run 9, scan inputs buffered
---------------------------

The miss fell to one end (-0.4 ps at ``shift_ff``), again the first flop of
a chain, on the link tree, which is later than the mean clock arrival that
the ``scan_in`` budget counts from. A repair on the global routes cannot
foresee a miss that small. The detailed routing stage now repairs hold on
the extracted wires when some scene misses, and routes the changes.

The global router still left 23 to 38 edges over their adjusted capacity.
These lay at the mouths of the bank channels and beside the register file
column. Its share kept back on M4 to M6 went from 20% to 10%, since those
layers' straps are already taken off as blockages.

Run 10, layer adjustments and routed hold repair
------------------------------------------------

The first global route ended without overflow, and the incremental route
after repair left 3 edges one track over the adjusted capacity, with free
tracks on each. The tightest spot moved to the register file column
(119% of what detailed routing can fill, over 1.3% of the die), and
detailed routing still closed in eight iterations. The routed repair added
286 hold buffers and the router closed again to zero violations:

.. code-block:: text

   Timing shift_ff      4651.2          0.0        0      -11.7        -25.4        5
   [INFO RSZ-0032] Inserted 286 hold buffers.
   Routing after the repair has 0 violations
   Timing shift_ff      4651.2          0.0        0       10.8          0.0        0

.. list-table::
   :header-rows: 1

   * - Figure (final layout, extracted)
     - Run 8
     - Run 9
     - Run 10
   * - worst hold over six scenes (ps)
     - -14.1
     - -0.4
     - +10.8
   * - ``sys_hi`` WNS, r1 slow corner (ps)
     - +82.1
     - +39.7
     - +23.8
   * - edges over adjusted capacity, last global route
     - 28
     - 23
     - 3
   * - routing violations after fill
     - 0
     - 0
     - 0
   * - cell area with macros (um2)
     - 34,565
     - 34,564
     - 34,578

The one setup miss in every run is ``mac_rst_n`` to ``m_axis_tvalid``
(-657 ps in r1, -213 ps in r2), the constraint question of run 1.

Reset pins and the core clock
-----------------------------

``sys_hi`` lost its margin in these runs to the reset pins and not to the
clock trees. The working constraints give ``core_rst_n`` an input delay of 0
on the core clock, and the pin reaches the synchronous resets of the core
through the gate that synthesis made of the reset synchronizer's test-mode
bypass (``_047279_``, an ``OA222``). That path gets a hold check from the
pin, which counts from the mean clock arrival, about 270 ps before the
capturing flops see their edge. Hold repair puts about 14 buffers on it,
and setup then keeps only what they leave:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by sys_hi)
   Endpoint: u_unpack.u_attr.record[2][7]$_DFFE_PP_
     1   63.3  111.2 v hold9204/Y (BUFx4_ASAP7_75t_R)
     ...
     1   39.9  414.4 v _047279_/Y (OA222x2_ASAP7_75t_SL)
                23.8   slack (MET)

How many buffers that takes varies from run to run, which is why the
``sys_hi`` margin falls from run 8 to run 10. In run 10 the hold repair
also padded paths between registers that met hold, which left the worst
of them at +31 ps ("Final layout"). A hold exception from the reset pins,
like the one that the constraints give the synchronizers' own pins, would
remove these buffers. The constraints are for their owners to change.

Not checked
-----------

Timing uses the router's extraction with the platform's rules, and
sign-off extracts again with its own. The clock slew at the typical corner
is not timed by the flow. IR drop, power and the deck checks were not run
by the flow.
