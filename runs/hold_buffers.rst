Hold buffers of the final layout
================================

The final layout of run 20 (``build/dprx``, the flow of commit
``8095f0e``) holds 5,670 hold buffers, which take 438.7 um2 of cells.
``make hold-census`` counts them on ``6_final.def`` with its extracted
parasitics, prints the tables below and writes one line per buffer to
``reports/hold_buffers.csv``. It takes about a minute on one thread.

How a buffer is counted
-----------------------

Hold repair names its buffers ``hold<N>``, with one counter over the whole
flow. The census follows each buffer forward, through any other hold
buffers and logic, to the register, macro and port pins that it feeds, and
classes it by those pins:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint pin
   * - scan input
     - ``SI`` of a scan flop, or the ``D`` of a lockup latch
   * - scan output
     - a ``scan_out`` port
   * - functional
     - ``D`` of a flop, any input of a macro, or another output port
   * - reset
     - ``SETN`` or ``RESETN``, or any pin of a reset synchronizer flop

A buffer that feeds pins of more than one class (9 buffers) takes the
class of the end with the least slack.

The mode that needs a buffer is decided from the timing and not from the
class. For each endpoint the census takes the worst hold path in each of the
six scenes (``r1``, ``r2`` and ``shift``, at SS and FF), and takes the cell
delay of every hold buffer on that path off its slack. A mode needs the
buffer when that slack is negative at either corner. A buffer that no mode
needs so was added for a repair margin (10 ps after the clock trees, 5 ps
after global routing, 2 ps after detailed routing, 10 ps in the routed ECO)
and is counted as "margin only".

Census
------

.. code-block:: text

   Hold buffers of 6_final.def: 5670, 438.7 um2 of cells
   Buffers that feed more than one class of endpoint: 9
                   scan_input scan_output  functional       reset       other       total
   r1+r2+shift            488           0        1599           0           0        2087
   none                  2928           0         168           0           0        3096

.. list-table:: Hold buffers by the modes that need them and by class
   :header-rows: 1

   * - Needed by
     - Scan input
     - Scan output
     - Functional
     - Reset
     - Total
   * - ``r1``, ``r2`` and ``shift``
     - 488
     - 0
     - 1,599
     - 0
     - 2,087
   * - ``r1`` and ``r2``
     - 0
     - 0
     - 335
     - 0
     - 335
   * - ``r2`` and ``shift``
     - 0
     - 0
     - 10
     - 0
     - 10
   * - ``shift`` only
     - 44
     - 5
     - 93
     - 0
     - 142
   * - margin only
     - 2,928
     - 0
     - 168
     - 0
     - 3,096
   * - all
     - 3,460
     - 5
     - 2,205
     - 0
     - 5,670

.. list-table:: Hold buffers by the stage that added them
   :header-rows: 1

   * - Stage
     - Scan input
     - Scan output
     - Functional
     - Total
   * - clock trees
     - 2,442
     - 5
     - 1,652
     - 4,099
   * - global routing
     - 298
     - 0
     - 123
     - 421
   * - detailed routing
     - 718
     - 0
     - 426
     - 1,144
   * - routed ECO
     - 2
     - 0
     - 4
     - 6

Where they are
--------------

Most buffers sit on scan paths, where a flop's ``QN`` drives the ``SI`` of
its neighbour in the chain. The capture clock arrives later than the launch
clock on these paths by 32.7 ps (median, 27.4 to 38.1 ps for the middle
80%), which is the skew between two leaves of one tree. Note that the scan
input is timed in every mode. One of its Liberty hold checks has no
condition, so case analysis on ``scan_en`` does not switch it off. In
``r1`` and ``r2`` the check does not matter, since the flop takes ``D``,
but ``shift`` needs the same buffers because the trees and the 8 ps hold
uncertainty are the same in all three modes. The 44 scan input buffers of
``shift`` alone are on the paths from the ``scan_in`` ports, whose hold
budget exists only in ``shift``.

Of the functional buffers, 1,758 feed macro inputs (1,004 pins of the
SRAMs and register files). A macro clock pin hangs on its own buffer beside
a leaf buffer, so it sees its clock 37.9 ps (median) after the registers
that launch into it, and the macro views carry a 50 ps hold time. The 335
buffers of ``r1`` and ``r2`` alone are on the 132 input ports of
``phy_data`` and ``phy_lock``, between the port and its first register,
about 2.5 buffers per port. Their input delay is counted from the mean
clock arrival of the link registers with a minimum of 0, so the data must be
delayed by the register's hold time, its uncertainty and any lateness of
its clock. ``shift`` holds these inputs constant and does not time them.

The 93 functional buffers of ``shift`` alone are on crossings, for example
``u_output.u_egress.u_read.read_gray[5]`` into
``u_output.u_egress.u_write.u_mac_sync.stage1[7]``. In the functional
modes the two ends are in different clock domains and the crossing is not
timed. In ``shift`` both ends run on ``scan_clk``, from different trees,
and the capture end is the later one by 103 ps (median). The 10 buffers of
``r2`` and ``shift`` are on the mux control flops of the B side (``R2``)
into their status synchronizers.

No buffer is on a reset path.

Recovery
--------

Nothing below has been tried on the layout.

- The 3,096 margin-only buffers (227 um2) could come out on the routed
  layout where the path keeps enough slack without them. Their slack
  without buffers is 6.1 ps at the median and 9.1 ps at the 90th
  percentile. Sign-off reads hold up to 2.3 ps lower than the router's
  timer, so a removal must keep a margin: 2,694 keep 2.3 ps, 1,930 keep
  5 ps and 136 keep the ECO's 10 ps. The figures are estimates, since they
  take off the buffers' cell delay only, while the wire stays and the
  driver sees a lighter load. Each removal must be timed again on
  extracted wires.
- The scan input buffers come from the order of the chains. If the chains
  were stitched again after the clock trees, so that within a chain a flop
  never feeds one whose clock comes later, most of the 532 scan input
  buffers that ``shift`` needs would go, at the cost of longer scan wires.
- The macro input buffers would shrink if each macro clock pin were hung
  ahead of its leaf buffer (at the leaf's input) and not beside it, or if
  the SRAM and register file views gave their real hold times. The views
  are typical only and carry 50 ps.
- Each picosecond of minimum input delay that the PHY can promise would
  come straight off the ``phy_data`` and ``phy_lock`` paths, which the
  constraints now give 0.
- The crossing buffers of ``shift`` would not be needed if the crossings
  were declared false in ``shift``, as they are asynchronous in use. That
  needs a written reason that the scan capture does not rely on them.

Not checked
-----------

The census reads the router's extraction of the final layout and times only
the SS and FF corners, as the flow does. The slack without buffers is taken
from the worst path to each endpoint alone, and a chain of several buffers
is counted as needed, or not, as a whole. The stage of a buffer is read from
the stage layouts in the same build folder, and is not given when they are
missing or newer than the final layout.
