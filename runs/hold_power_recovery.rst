Hold and power recovery
=======================

Release 1.2 is a new layout of release 1.1's RTL with release 1.1's
outline, pins and pin order. It removes the causes of release 1.1's 5,670
hold buffers and takes power off the clock network. This record gives the
candidate layouts that led to it, each built by the whole flow at 8 threads
(6 for candidates B and C) from the pins of release 1.1's final layout, and
what each step gained or cost. The release layout's own figures are in
"Release 1.2 sign-off". Release 1.1's figures are from its release run,
and its power split is in "Power split of release 1.1".

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow
     - Hold buffers
     - Standard-cell power (mW)
     - Setup ``r1`` SS (ps)
     - Hold, worst scene (ps)
   * - release 1.1
     - functional ECO of release 1.0
     - 5,670
     - 19.626
     - +110.8
     - +8.6
   * - 0
     - release 1.1's flow and settings, whole flow, release 1.1's pins
     - 6,690
     - not measured
     - not measured
     - not measured
   * - A
     - scan order from the trees, macro taps one level up, hold margins 2.1,
       2.0 and 3.5 ps, hold buffer removal, RVT recovery
     - 1,244
     - 19.129
     - +24.3
     - +0.7 (FF)
   * - B
     - A with macro taps moved up the tree until each macro led its
       earliest launching register
     - 1,429
     - not measured
     - not measured
     - not measured
   * - C
     - A with clusters of 32 sinks within 30 um
     - 1,287
     - 18.714
     - +39.6
     - -0.016 (``r2``, FF): fails
   * - D
     - C with BUFx4f leaves in the core and MAC trees
     - 1,291
     - 18.523
     - +37.4
     - +1.4 (FF)
   * - E
     - C with the sign-off margin of 9.0 ps
     - 2,275
     - 18.739
     - +39.6
     - +3.1 (FF)
   * - 22, release 1.2
     - D with the sign-off margin of 9.0 ps
     - 2,314
     - 18.546
     - +37.5
     - +4.7 (FF)

Setup, hold and power are the sign-off's (``signoff run --only
power,slack``, each with its own output folder), hold buffers the census's
(``make hold-census``). The release flow is D with the margin of E, and
its layout is run 22.

Scan order from the trees
-------------------------

On candidate A's clock tree database, with the 2.1 ps margin of the scan
order stage, 306 hops were under the margin. The stage moved 752 flops in
windows round them, and the flop-to-flop scan wire grew from 31,028 um to
31,554 um (1.7%). The same stage with no reordering (windows of zero)
found 595 ends under the margin and placed 1,117 hold buffers; with the
reordering it found 413 and placed 944. The scan wire is part of the
scan-out net of each flop, so its power is in the registers' switching
power, which went from 0.815 mW (release 1.1) to 0.765 mW (A); the wire
that the reorder added is not separated there.

Macro clock taps
----------------

In release 1.1, 1,758 hold buffers fed macro inputs. With each macro clock
pin on a tap one level above its nearest leaf, at the macro, candidate A
had 139 and candidate C 213. The 32 taps (``BUFx6f`` LVT) draw 0.372 mW
against the 0.531 mW of the ``BUFx12f`` SLVT buffers before; the 0.296 mW
of switching in the wires and the macros' clock pins stays.

The clock tree stage reports how far each macro's clock leads the
earliest register of its tree that launches into it, at SS on the
estimated wires. On candidate A the least lead was -39.3 ps and the median
-1.5 ps, with 18 of 32 macro clock pins later than their earliest
launching register; on candidate D -49.3 ps and +3.5 ps, with 13 of 32
late. Candidate B moved each late tap one level further up, four rounds:
the least lead went from -50.8 to -10.5 ps, but the long wires from the
upper nets to the macros slowed the core tree, whose insertion grew from
317.9 to 345.8 ps, and the stage after the trees placed 1,535 hold buffers
and global routing 706 more, against 944 and 707 for A. The taps stay one
level up, and the macros that are still later than a launching register
are listed as open in the README.

Hold margins
------------

Release 1.1 repaired hold to 10 ps after the trees, 5 ps on global routes,
2 ps after detailed routing and 10 ps in the routed ECO. In release 1.2 a
stage before routing repairs only to the error of its own wire estimate.
``scripts/hold_estimate_error.tcl`` timed release 1.1's final netlist with
placement estimates, with global routes and with its extracted wires, end
by end, over the ends under 30 ps in any of the three:

.. code-block:: text

   Hold slack of the estimate less that of the extracted wires, ps, for ends under 30.0 ps
   scene      estimate        ends      min   median      p90      p99      max
   r1_ff      global_route   16095   -28.19    -0.27     1.96     8.85    18.78
   r1_ff      placement      16095   -46.41    -0.22     2.10     9.25    47.97
   shift_ff   global_route   16406   -28.19    -0.29     1.93     8.80    18.78
   shift_ff   placement      16406   -46.41    -0.26     2.07     9.29    47.97

The margins are the 90th percentile at FF: 2.1 ps after the trees and
2.0 ps on global routes. The tenth of the ends that the estimate reads
too high, and every end under the sign-off margin, are repaired on the
extracted routed layout, by the routed ECO.

The sign-off margin was first taken as 3.5 ps (release 1.1's 2.3 ps gap
between the router and sign-off, and 1.2 ps more). Candidate A then met
hold at sign-off by 0.7 ps and candidate C failed by 0.016 ps on a scan
input. ``scripts/hold_slacks.tcl`` and ``scripts/hold_gap.py`` compared the
router's hold slack of every end with the sign-off's, end by end:

.. code-block:: text

   candidate C, router less sign-off, ends under 30 ps
   scene        ends   median      p99      max  end of the largest gap
   r1_ss          31     0.21     4.26     5.31  u_link.u_fifo.entry[1].storage[87]$_DFF_P_/SI
   r1_ff       16387     0.46     4.72     7.79  u_linebuf.u_group1.g_bank[5].u_bank.u_ram/wd_in[123]
   shift_ff    16430     0.46     4.75     7.79  u_linebuf.u_group1.g_bank[5].u_bank.u_ram/wd_in[123]

On candidate A the largest gap was 6.70 ps, at a register file's data
input. The sign-off times its fast corner with minimum RC and its slow
corner with maximum RC, while the router times both on one extraction, so
the gap is largest where the capture clock has more wire than the launch
path. The margin is 9.0 ps: the largest gap, 7.8 ps, and 1.2 ps more for
another layout. Candidate E, C with that margin, needed 868 more buffers
in the routed ECO, on 2,653 ends under 9 ps.

Hold buffer removal
-------------------

After the routed ECO, ``6_3_hold_trim`` removed the buffers that no end
needed at the margin in any scene: 528 of 1,772 on candidate A (3.5 ps),
521 of 1,808 on C, 409 of 1,700 on D and 363 of 2,634 on E (9.0 ps). On
each, no end fell under the margin after the joined nets were routed and
extracted again.

Clock network and threshold recovery
------------------------------------

.. list-table:: Power of the clock network (mW), from the power split
   :header-rows: 1

   * - Part
     - Release 1.1
     - A
     - C
     - D
   * - core tree
     - 3.240
     - 3.175
     - 2.859
     - 2.695
   * - link tree
     - 1.286
     - 1.264
     - 1.177
     - 1.177
   * - MAC tree
     - 0.092
     - 0.101
     - 0.098
     - 0.095
   * - macro clock buffers
     - 0.531
     - 0.372
     - 0.372
     - 0.372
   * - clock network
     - 5.422
     - 5.187
     - 4.774
     - 4.611
   * - standard cells
     - 19.626
     - 19.129
     - 18.714
     - 18.523

The clock gates already stood ahead of their own subtrees in release 1.1:
each of the 141 functional gates drives leaf buffers of its own, so a
gated branch stops with its gate. The clusters of 32 sinks within 30 um
cut the core tree from 474 to 322 cells and the link tree from 1,238 to
966; the BUFx4f leaves of D took 0.16 mW more off the core tree. The
link tree keeps BUFx6f SLVT leaves: with every link tree buffer in LVT
its insertion grew by 30 ps at SS on candidate A's trees, beyond its
15 ps margin.

The threshold recovery swapped 1,847 cells to RVT on A and 1,074 on C;
leakage of the standard cells went from 0.667 mW (release 1.1) to
0.619 mW (A) and 0.503 mW (C). It takes setup slack: ``r1`` at SS fell
from about 100 ps to the floor of 30 ps on the router's timer, 24.3 to
39.6 ps at sign-off.

Not checked
-----------

Candidates 0 and B were not signed off, and their power was not measured.
B's figures are from its stage logs before its build folder was reused.
The gap between the router and sign-off was measured on candidates A and
C only. The scan wire's own power is not separated from the registers'.
