Power-up test
=============

The power-up test starts ``dprx`` with every flip-flop unknown, or at a
random value in two states, and with ``test_mode``, ``scan_en`` and
``scan_in`` at 0 and ``scan_clk`` held low throughout. Every functional clock
runs from time 0 at its R1 source, and ``sys_lo`` and ``lclk_ro`` run as
well. The three resets are low from time 0 and are held together for 32
``mac_clk`` cycles, then released together or one at a time in one of the
six orders. A read of ``ID`` is raised 0.2 ns after ``core_rst_n`` rises,
in the first ``sys_hi`` cycle, and the interface document ("Resets") requires
it to be served once the core has left reset. After that the test sends the
``workload`` case in R1, switches to R2 and back, resets all three domains
again in R2, sends the case again, and resets them a third time in the
middle of a switch to R2. Release 1.0 stops the core and link clocks while
their resets are low (design review, C-9), and the test was written to fail
on it.

Every run of the main testbench now starts with the same power-up sequence,
in a release order fixed for each run, in place of the earlier short reset
(resets high, then low for 40 ns, then released together). The separate
``powerup`` run of the main testbench was removed, so sign-off runs twelve
bench runs again.

The results below come from two sets of RTL. Release 1.0 is commit
``5fd489b``, whose ``rtl/`` equals the ``rtl/`` in which the runs were made.
The release 1.1 candidate was run in a copy of the checkout whose ``rtl/``
held the candidate's files, with the testbench, the Makefile and the cases
unchanged.

Test
----

The power-up test is ``tb/dprx_powerup_tb.sv`` on the testbench harness. It
holds the design's reset pins low from time 0 and ties its ``scan_clk`` pin
to 0. The main testbench holds the design's reset pins low from time 0 in
the same way, and there the harness parks ``scan_clk`` at 0.01 ns, before
the first clock edge at 0.1 ns, and starts it again only for the test mode
at the end of the ``reset_link`` run.

.. list-table::
   :header-rows: 1

   * - Step
     - What is checked
   * - power-up reset, released 0.3 ns after the 33rd ``mac_clk`` edge
       (100.266 ns), in order ``+order=N``
     - from the last release on, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tkeep``, ``reg_ack`` and ``reg_rdata`` known at every
       ``mac_clk`` edge, the register port also at every ``sys_hi`` edge,
       and ``m_axis_tdata`` known at every ``mac_clk`` edge with
       ``m_axis_tvalid`` high
   * - read of ``ID`` with ``reg_addr`` set at the rise of ``core_rst_n``
       and ``reg_req`` raised 0.2 ns later
     - ``reg_ack`` within 500 ns, ``reg_rdata`` reads ``0x44505258``
   * - registers of the case written 20 ``mac_clk`` cycles after the last
       release, case sent in R1
     - all 96 packets in order and equal to the model's, every line whole,
       ``LINK_STATUS`` aligned
   * - switch to R2 and back, each with ``CLK_CTRL`` written, the status
       polled and the link retrained
     - ``CLK_CTRL`` reports each selection, the link aligns at each rate
   * - switch to R2, then the three resets for 32 ``mac_clk`` cycles with
       all five sources running, released in the same order
     - ``CLK_CTRL`` reports R1 again after the registers are written, and a
       second pass of the case arrives in order and equal to the model's
   * - ``CLK_CTRL`` written to 3, the three resets asserted 3 ns later
       (the switches above took 8 to 12 ns to report), released in the same
       order
     - ``CLK_CTRL`` reports R1, the link aligns again
   * - all steps after the power-up release
     - every high and low pulse of the core and link mux outputs at least
       0.444 ns and 0.800 ns on the RTL, 0.424 ns and 0.780 ns on the
       netlist, and neither output unknown

The later resets of the test raise no such read.

The order is one of these. Releases one at a time are 20 ns apart.

.. list-table::
   :header-rows: 1

   * - Order
     - Release
   * - 0
     - all three together
   * - 1, 2
     - ``core_rst_n`` first, then ``link_rst_n`` and ``mac_rst_n``, or ``mac_rst_n`` and ``link_rst_n``
   * - 3, 4
     - ``link_rst_n`` first, then ``core_rst_n`` and ``mac_rst_n``, or ``mac_rst_n`` and ``core_rst_n``
   * - 5, 6
     - ``mac_rst_n`` first, then ``core_rst_n`` and ``link_rst_n``, or ``link_rst_n`` and ``core_rst_n``

You run the test with::

    make powerup-test BUILD=<build folder>
    make powerup-test-netlist BUILD=<release 1.0 build folder> LOGS=<folder>/logs POWERUP_DIR=<folder>

``powerup-test`` runs orders 0 to 6 in four states, then seeds 1 to 20 in
two states from random values, seed ``k`` with order ``k mod 7``.
``powerup-test-netlist`` writes the SDF of the final layout at the slow
corner and the timed cell models into ``POWERUP_DIR``, as the netlist switch
test does, then runs orders 0 to 6 from unknown flip-flops and seeds 1, 2
and 3 from random flip-flops. Both run four simulations at a time
(``POWERUP_JOBS``) on one thread each. ``LOGS`` and ``POWERUP_DIR`` kept
every file out of the release folder, which was only read.

Main testbench
--------------

Every run of ``dprx_tb`` starts with the power-up sequence above, without
the read at release, and watches the functional outputs from the last
release on. Each run has its own order, and ``+order=N`` replaces it. The
bench was run with ``make bench`` (the simulator, four states, one thread)
and with the Verilator build of the testbench description (two states).

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Release 1.0, four states
     - Release 1.1 candidate, four states
   * - ``workload``
     - 0
     - FAIL, unknown ``reg_rdata`` at 100.266 ns
     - PASS
   * - ``r2``
     - 1
     - PASS
     - PASS
   * - ``stall``
     - 2
     - PASS
     - PASS
   * - ``reset_link``
     - 3
     - PASS
     - PASS
   * - ``reset_core``
     - 4
     - FAIL, unknown ``reg_rdata`` at 140.266 ns
     - PASS
   * - ``reset_mac``
     - 5
     - PASS
     - PASS
   * - ``ecc``
     - 6
     - FAIL, unknown ``reg_rdata`` at 140.266 ns
     - PASS
   * - ``skew_ok``
     - 0
     - FAIL, unknown ``reg_rdata`` at 100.266 ns
     - PASS
   * - ``skew_bad``
     - 1
     - PASS
     - PASS
   * - ``lock_loss``
     - 2
     - PASS
     - PASS
   * - ``regs``
     - 3
     - PASS
     - PASS
   * - ``stream``
     - 4
     - FAIL, unknown ``reg_rdata`` at 140.266 ns
     - PASS

On release 1.0 ``make bench`` ended with ``12 runs in 18 s`` and ``7 passed,
5 failed``. The five failing runs are exactly those whose order releases
``core_rst_n`` last or with the others (orders 0, 4 and 6), and each had one
error, the same line as the power-up test's first line for its order. Every
packet, count and register check of these runs still passed. The runs of
order 0 printed:

.. code-block:: text

   [100.266 ns] core_rst_n, link_rst_n and mac_rst_n released together
   [100.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release
   [105.002 ns] every functional output known again

and the runs of orders 4 and 6:

.. code-block:: text

   [140.266 ns] core_rst_n released
   [140.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release
   [145.007 ns] every functional output known again

In Verilator all twelve runs passed on both sets of RTL, in 0.6 to 1.8 s
each on release 1.0 and 0.7 to 2.0 s on the 1.1 candidate, against the
40 s budget. The Verilator build gave 206 warnings (200 ignored specify
blocks and one duplicate module in the kit's cell models, and five
variable delays in the harness), none of them from a line of the power-up
start. ``make switch-test``
still passed on release 1.0, with the harness's short reset.

Release 1.0 with the read at release
------------------------------------

.. list-table::
   :header-rows: 1

   * - Design, start
     - Runs
     - Passed
     - Failed
   * - RTL, unknown (orders 0 to 6)
     - 7
     - 0
     - 7
   * - RTL, random in two states (seeds 1 to 20)
     - 20
     - 8 (seeds 3, 5, 6, 9, 10, 11, 12, 16)
     - 12 (seeds 1, 2, 4, 7, 8, 13, 14, 15, 17, 18, 19, 20)
   * - final netlist at SS, unknown (orders 0 to 6)
     - 7
     - 0
     - 7
   * - final netlist at SS, random (seeds 1, 2, 3)
     - 3
     - 0
     - 3

``make powerup-test`` ended with ``27 runs in 63 s`` and ``8 passed, 19
failed``, and ``make powerup-test-netlist`` with ``10 runs in 8 s`` and ``0
passed, 10 failed``.

On the RTL in four states the read raised at the release is never
acknowledged in any order, and every access after it times out too, so
each run stops at the limit of 20 errors. Orders 0, 4 and 6 print the
unknown ``reg_rdata`` at the release first, as before. Order 1 printed, and
the other orders printed the same two lines 500.2 ns after their own
release of ``core_rst_n`` (620.466 ns for orders 3 and 5, 640.466 ns for
orders 4 and 6):

.. code-block:: text

   [600.466 ns] ERROR register access 0x0000 (write 0): no reg_ack within 500 ns
   [600.466 ns] ERROR read of ID raised at the power-up release: register 0x0000 reads 0x00000000, expected 0x44505258
   [1100.666 ns] ERROR register access 0x000c (write 1): no reg_ack within 500 ns

In two states the outcome depends on the random start. In the 12 failing
seeds the read was not acknowledged, with the same lines as above, and in
10 of them the next access (the write of ``SLOT_CFG``) timed out as well.
After that the port served every access, and both passes of the case
matched packet for packet. In the 8 passing seeds the read returned the ID,
with the handshake over 11.2 to 11.7 ns after ``core_rst_n`` rose.

On the 1.0 netlist every run now fails at or just after the release of
``core_rst_n``, with ``reg_ack`` or ``reg_rdata`` unknown. In every run but
seeds 2 and 3, which stopped at the error limit 16.3 ns after the release,
a mux output then went unknown, which no run of the first version showed.
Seed 1, which passed without the read, failed. This record does not trace
how the read reaches the mux outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - First errors
   * - order 0
     - ``reg_rdata`` unknown at the release (100.266 ns), ``reg_ack`` from
       109.275 ns, ``core_clk`` from 110.465 ns, ``link_clk`` from
       112.502 ns
   * - orders 1, 3
     - ``reg_ack`` and ``reg_rdata`` unknown at the last release
       (140.266 ns), ``link_clk`` at once, ``core_clk`` from 140.324 ns
   * - order 2
     - ``reg_ack`` and ``reg_rdata`` at the last release, ``core_clk`` from
       140.324 ns, ``link_clk`` from 147.702 ns
   * - orders 4, 6
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep`` and
       ``reg_rdata`` unknown at the release, as before, then ``core_clk``
       from 150.470 ns and ``link_clk`` from 152.502 ns
   * - order 5
     - the stream outputs, ``reg_ack`` and ``reg_rdata`` at the release,
       ``core_clk`` from 140.324 ns
   * - seed 1 (order 1)
     - ``reg_ack`` and ``reg_rdata`` at the last release, ``core_clk`` from
       140.324 ns
   * - seeds 2 and 3 (orders 2 and 3)
     - ``reg_ack`` and ``reg_rdata`` at the last release, ``reg_ack``
       unknown again at each ``sys_hi`` edge up to the stop

Order 1 printed:

.. code-block:: text

   [140.266 ns] ERROR unknown reg_ack reg_rdata, 0.000 ns after the power-up release
   [140.266 ns] ERROR link_clk unknown, 0.000 ns after the power-up release
   [140.324 ns] ERROR core_clk unknown, 0.058 ns after the power-up release

Release 1.1 candidate
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Runs
     - Passed
     - Failed
   * - ``make bench``, four states
     - 12
     - 12
     - 0
   * - main testbench in Verilator, two states
     - 12
     - 12
     - 0
   * - ``make powerup-test``, orders 0 to 6, four states
     - 7
     - 7
     - 0
   * - ``make powerup-test``, seeds 1 to 20, two states
     - 20
     - 20
     - 0

``make bench`` ended with ``12 runs in 19 s`` and ``12 passed, 0 failed``,
and ``make powerup-test`` with ``27 runs in 73 s`` and ``27 passed, 0
failed``. In every power-up run the read raised at the release returned the
ID, with the handshake over 7.7 ns after ``core_rst_n`` rose (8.1 ns in
orders 3 and 5), and no functional output was unknown at any sampled edge
(``mac_clk and sys_hi edges with an unknown functional output: 0``). Every
run reported the shortest pulses ``core_clk`` 0.444 ns high and 0.445 ns
low, ``link_clk`` 0.800 ns high and low, against the bounds of 0.444 ns and
0.800 ns, over the whole test of about 37 us with both later resets. The
candidate has no netlist yet, so the netlist test was not run on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - 1.0, first version
     - 1.0, bench start and read at release
     - 1.1 candidate
   * - ``make bench``
     - 13 runs, 12 passed, ``powerup`` failed
     - 12 runs, 7 passed, 5 failed
     - 12 runs, 12 passed
   * - ``make powerup-test``
     - 27 runs, 24 passed, 3 failed
     - 27 runs, 8 passed, 19 failed
     - 27 runs, 27 passed
   * - ``make powerup-test-netlist``
     - 10 runs, 1 passed, 9 failed
     - 10 runs, 0 passed, 10 failed
     - not run, no netlist

Release 1.0 before the read at release
--------------------------------------

These are the results of the first version of the test, which had no read
at the release, on release 1.0.

.. list-table::
   :header-rows: 1

   * - Design, start
     - Runs
     - Passed
     - Failed
   * - RTL, unknown (orders 0 to 6)
     - 7
     - 4 (orders 1, 2, 3, 5)
     - 3 (orders 0, 4, 6)
   * - RTL, random in two states (seeds 1 to 20)
     - 20
     - 20
     - 0
   * - final netlist at SS, unknown (orders 0 to 6)
     - 7
     - 0
     - 7
   * - final netlist at SS, random (seeds 1, 2, 3)
     - 3
     - 1 (seed 1)
     - 2 (seeds 2, 3)

``make powerup-test`` ended with ``27 runs in 64 s`` and ``24 passed, 3
failed``, and ``make powerup-test-netlist`` with ``10 runs in 359 s`` and
``1 passed, 9 failed``. Seed 1 took 6 minutes on one thread, and each run
that failed took 2 to 4 s.

RTL before the read at release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In four states the RTL fails only where ``core_rst_n`` is released last or
with the others. ``reg_rdata`` is unknown at that release and known again
4.7 ns later. Nothing else failed in these runs, and every packet matched.
Orders 0, 4 and 6 printed:

.. code-block:: text

   [100.266 ns] core_rst_n, link_rst_n and mac_rst_n released together
   [100.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release
   [105.002 ns] every functional output known again

   [140.266 ns] core_rst_n released
   [140.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release
   [145.007 ns] every functional output known again

Orders 1, 2, 3 and 5, which release the core 20 or 40 ns before the last
reset, passed in four states. The run record "Rate switch test on the final
netlist" notes that the RTL takes an unknown condition as false, and no
stream output went unknown in any RTL run. In two states no output can be
unknown, and all 20 seeds delivered both passes whole and passed. No RTL run
failed on the traffic, the switches or the pulse widths.

Final netlist before the read at release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every run from unknown flip-flops failed within 250 ns of the release, with
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tkeep`` unknown. The runs
stopped at the harness's limit of 20 errors, so the traffic, the switches
and the later resets were not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Last release (ns)
     - First unknown output after the release
   * - order 0
     - 100.266
     - ``reg_rdata`` at the release, then ``m_axis_tvalid``, ``m_axis_tlast``
       and ``m_axis_tkeep`` from 124.790 ns (24.5 ns after it)
   * - orders 1, 2, 3
     - 140.266
     - ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tkeep`` from
       323.382 ns (183.1 ns after it)
   * - orders 4, 6
     - 140.266
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tkeep`` and
       ``reg_rdata`` at the release
   * - order 5
     - 140.266
     - ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tkeep`` at the
       release
   * - seeds 2 and 3 (orders 2 and 3)
     - 140.266
     - as orders 2 and 3, from 323.382 ns
   * - seed 1 (order 1)
     - 140.266
     - none, the whole test passed

Order 0 printed:

.. code-block:: text

   [100.266 ns] core_rst_n, link_rst_n and mac_rst_n released together
   [100.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release
   [105.002 ns] every functional output known again
   [124.790 ns] ERROR m_axis_tvalid unknown
   [124.790 ns] ERROR unknown m_axis_tvalid m_axis_tlast m_axis_tkeep, 24.524 ns after the power-up release

Order 1 printed, and orders 2 and 3 and seeds 2 and 3 printed the same lines
after their own releases:

.. code-block:: text

   [100.266 ns] core_rst_n released
   [120.266 ns] link_rst_n released
   [140.266 ns] mac_rst_n released
   [323.382 ns] ERROR m_axis_tvalid unknown
   [323.382 ns] ERROR unknown m_axis_tvalid m_axis_tlast m_axis_tkeep, 183.116 ns after the power-up release

Orders 4 and 6 printed:

.. code-block:: text

   [140.266 ns] core_rst_n released
   [140.266 ns] ERROR unknown m_axis_tvalid m_axis_tlast m_axis_tkeep reg_rdata, 0.000 ns after the power-up release
   [140.305 ns] ERROR m_axis_tvalid unknown

Order 5 printed:

.. code-block:: text

   [140.266 ns] link_rst_n released
   [140.266 ns] ERROR unknown m_axis_tvalid m_axis_tlast m_axis_tkeep, 0.000 ns after the power-up release
   [140.305 ns] ERROR m_axis_tvalid unknown

The random-start runs of seeds 2 and 3 failed at the same time and on the
same outputs as the unknown-start runs of their orders, although the timing
check reports differ (2,139 and 2,172 violations against 2,365 and 2,368).
This record does not trace why the random values left those outputs
unknown.

Seed 1 (order 1 from random values) passed the whole test on the 1.0
netlist. Both passes matched the model packet for packet, and no functional
output was unknown at any sampled edge.

Shortest pulses before the read at release
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the first version no run found a pulse under its bound or an unknown
mux output after the power-up release. The netlist figures cover only the
time up to the stop of each failing run.

.. list-table::
   :header-rows: 1

   * - Runs
     - Span after the release
     - ``core_clk`` high / low (ns)
     - ``link_clk`` high / low (ns)
     - Bounds (ns)
   * - RTL, every run
     - the whole test, about 37 us, with both later resets
     - 0.444 / 0.445
     - 0.800 / 0.800
     - 0.444, 0.800
   * - netlist, orders 0, 4, 5, 6
     - 53 to 77 ns
     - 0.452 / 0.437
     - 0.807 / 0.793
     - 0.424, 0.780
   * - netlist, orders 1, 2, 3, seeds 2, 3
     - 239 ns
     - 0.452 / 0.437
     - 0.807 / 0.793
     - 0.424, 0.780
   * - netlist, seed 1
     - the whole test, about 37 us, with both later resets
     - 0.452 / 0.437
     - 0.807 / 0.793
     - 0.424, 0.780

The RTL runs took the resets in R2 and in mid-switch without a pulse under
the bound. On the netlist only seed 1 reached those resets.

The ``powerup`` run of the main testbench (order 0), which is no longer in
the bench, failed on the RTL with the same line as the four-state order 0
above, after the twelve other runs had passed.

Checks seen to fail
-------------------

Each check of the first version was made to fail on purpose once on the
RTL of release 1.0. The forced inputs and the raised bound were put into a
copy of the test with order 1, which otherwise passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - functional outputs known
     - release 1.0 itself (orders 0, 4, 6 above), and bit 7 of
       ``m_axis_tdata`` forced unknown for 4 ns on a valid beat
     - ``[5043.045 ns] ERROR unknown m_axis_tdata, 4902.779 ns after the power-up release``
   * - pulse width
     - core bound raised from 0.444 to 0.460 ns
     - ``[141.006 ns] ERROR core_clk pulse of 0.444 ns ending at level 0, under the bound of 0.460 ns``
   * - mux output unknown
     - the watched ``core_clk`` forced unknown for 2 ns
     - ``[8043.942 ns] ERROR core_clk unknown, 7903.676 ns after the power-up release``
   * - release order
     - ``+order=7``
     - ``[0.010 ns] ERROR release order 7, expected 0 to 6``

The packet, count and link checks are the harness's own.

To see that the netlist failures come from the power-up and not from the
test, a copy of the test added the reset in test mode of the integration
notes ("Power-up sequence"): ``test_mode`` and four ``scan_clk`` edges
between 5 and 50 ns, inside the power-up reset. On the same 1.0 netlist
both order 0 and order 1 then passed the whole test, with all 96 packets
in each pass and the shortest pulses of the table above. The later resets
in these runs had no test mode reset, as in the test itself.

The checks added with the read at release and the power-up start of the
bench were made to fail as follows. The forced input and the late start
were put into copies of the testbenches.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - read of ``ID`` at the release
     - release 1.0 itself (every run above), and on the 1.1 candidate, order
       1, ``reg_rdata`` forced to 0 for 50 ns from the release of
       ``core_rst_n``
     - ``[107.966 ns] ERROR read of ID raised at the power-up release: register 0x0000 reads 0x00000000, expected 0x44505258``
   * - power-up in every bench run, functional outputs known
     - release 1.0 itself (runs of orders 0, 4 and 6 above)
     - ``[100.266 ns] ERROR unknown reg_rdata, 0.000 ns after the power-up release``
   * - bench release order
     - ``+test=skew_bad +order=7`` on the 1.1 candidate
     - ``[0.010 ns] ERROR release order 7, expected 0 to 6``
   * - power-up before the first clock edge
     - the bench's start moved from 0.01 ns to 0.2 ns, ``+test=skew_bad`` on
       the 1.1 candidate
     - ``[0.200 ns] ERROR power-up started at 0.200 ns, after the first clock edge at 0.100 ns``

Each of these runs ended with ``BENCH FAIL``. ``+order`` also replaces the
order of a run: ``+test=workload +order=1`` passed on release 1.0, where the
run's own order 0 fails.

Notes
-----

The first version of the test also sampled the stream outputs at every
``sys_hi`` edge. On the 1.0 netlist, seed 1 then failed on an unknown
``m_axis_tdata``, seen at a ``sys_hi`` edge 0.433 ns after a
``mac_clk`` edge and gone at the next ``sys_hi`` edge, before the next
``mac_clk`` edge, while every packet of both passes matched:

.. code-block:: text

   [3125.824 ns] ERROR unknown m_axis_tdata, 2985.558 ns after the power-up release
   [3126.713 ns] every functional output known again

No receiver samples the stream between ``mac_clk`` edges, so the stream
outputs are now sampled at ``mac_clk`` edges only, and the register port at
``mac_clk`` and ``sys_hi`` edges. Every other run passed or failed as it
did in the first version, and the first version saw the first unknown stream output of the
netlist runs up to 2.4 ns earlier, at a ``sys_hi`` edge.

In an early version the registers were written from the last release on.
In the four-state RTL a request raised 0.2 ns after the release was then
never acknowledged, and every access after it timed out. The test now
raises that read on purpose and keeps the 20 ``mac_clk`` cycles before the
register writes.

Not checked
-----------

- The netlist was run at the slow corner only, and only for release 1.0.
- On the 1.0 netlist the traffic, the switches and both later resets were
  reached only by seed 1 of the first version, because every other run
  stopped at the first errors.
- Metastability is not modelled, and the timing check violations are
  reported, not acted on.
- No netlist has passed the test from unknown flip-flops yet.
- The sign-off mutants were not run against the bench with the power-up
  start. On release 1.0 the sign-off design check passed with twelve bench
  runs, and its bench check passed (``20 of 20 items passed, 74 s``).
