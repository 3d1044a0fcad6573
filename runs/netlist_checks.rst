Reset check and scan shift on the final netlist
===============================================

The four-state reset check and the scan shift run on the routed netlist as
well as on the RTL and on the netlist without delays. ``make
reset-check-netlist`` and ``make scan-shift-netlist`` simulate ``6_final.v``
with the kit's cell models, the macro models of ``tb/models`` and delays
from the final layout. Each target writes its own SDF from ``6_final.odb``
and ``6_final.spef`` and copies the timed cell models, with the same recipe
as the netlist switch test (see the run record "Rate switch test on the
final netlist"). The SDF holds typical values, midway between the early and
late delays of the corner. ``make signoff`` runs both targets, each after
its RTL or zero-delay counterpart. You can run them on another build
folder with ``BUILD``, and the reset check at another corner with
``RESET_CORNER``.

What each check runs
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``reset-check-netlist``
     - ``scan-shift-netlist``
   * - testbench
     - ``tb/dprx_reset_tb.sv`` with ``RESET_NETLIST`` defined
     - ``tests/scan/dprx_scan_tb.sv``, as in ``make scan-shift``
   * - corner
     - SS (``RESET_CORNER``)
     - SS for setup, then FF for hold
   * - start state
     - every flip-flop and latch unknown
     - every flip-flop and latch unknown
   * - clocks
     - ``sys_hi``, ``sys_lo``, ``lclk_lc``, ``lclk_ro`` and ``mac_clk`` run
       from time 0, and each reaches the netlist from its first falling
       edge on. ``scan_clk`` is held at 0.
     - ``scan_clk`` at 100 MHz, the functional clocks held at 0
   * - test inputs
     - ``test_mode``, ``scan_en`` and ``scan_in`` at 0
     - ``test_mode`` and ``scan_en`` at 1
   * - resets
     - all three low from time 0 for 110 ns, then released together
     - all three high
   * - pass
     - ``m_axis_tvalid`` and ``reg_ack`` known, and ``m_axis_tlast`` and
       ``m_axis_tkeep`` known while ``m_axis_tvalid`` is high, at the end
       of the reset and on each of the 645 ``mac_clk`` edges (2.0 us) from
       the release on. Then a read of ``ID`` must return ``0x44505258``.
       The run prints ``1 passed, 0 failed``.
     - every chain output equal to its input of as many cycles before as
       the chain has flip-flops, inverted where the chain inverts, at both
       corners, and no timing check violation. Each run prints
       ``SCAN PASS``.
   * - timing checks
     - listed in ``reset_netlist/timing_checks.txt``, not judged
     - listed in ``scan_netlist/timing_checks_SS.txt`` and
       ``timing_checks_FF.txt``. A violation fails the run, and so does a
       missing list.

The reset check starts each clock on its falling edge because every net of
the netlist is unknown at time 0 until its driver has switched. A first
rising edge in that window can meet unknown clock gate enables and leave
the flip-flops behind them unknown, and the netlist switch test starts its
clocks the same way. A run of release 1.1 with every clock reaching the
netlist from time 0, from a copy of the testbench that was not kept, also
passed, with 616 timing check violations at the first edges instead of 9.
The
late start costs the first ``mac_clk`` cycle, so the resets are held for
110 ns rather than the 100 ns of the RTL run. The integration notes
(under "Power-up sequence") ask for 32 ``mac_clk`` cycles (99.3 ns), and
100 ns would have given the netlist 31. The RTL run is unchanged. It holds
the resets for 100 ns with ``scan_clk`` running, and samples from 100 ns
after the release for 600 ``mac_clk`` edges.

The scan shift uses the chain list of ``reports/scan_chains.txt``, as the
zero-delay run does, and shifts 3,623 ``scan_clk`` cycles through all 16
chains. The timing checks of the cell models only report a violation and
never turn an output unknown, so a hold race that the typical delays still
win is caught by the violation list alone.

Results
-------

Release 1.0 is the layout of run 20 (final DEF SHA-256
``9bb7a6b0ae67``, netlist ``16528478c870``). Release 1.1 is its functional
ECO (final DEF ``b2c54e59bfda``, netlist ``584aff209683``). The ECO changed
16 register and clock gate inputs, and the scan input and output of each
of the 17,747 scan flip-flops are on the same nets as in 1.0. The scan
shift of 1.1 therefore used the chain report of release 1.0, because the
build of 1.1 had none.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - ``reset-check-netlist``, SS
     - fails: ``m_axis_tvalid`` unknown on 638 of 645 edges, from 21.9 ns
       after the release to the end. ``reg_ack`` known, ``ID`` read
       correct.
     - passes
   * - ``scan-shift-netlist``, SS
     - passes, 0 timing check violations
     - passes, 0 timing check violations
   * - ``scan-shift-netlist``, FF
     - passes, 0 timing check violations
     - passes, 0 timing check violations
   * - run time on 2 threads
     - 2.8 s for the reset check, 179 to 221 s for each scan shift run
     - 2.9 s for the reset check, 210 and 215 s for the scan shift runs

Release 1.0 fails the reset check. Its rate muxes stop the core and link
clocks while their resets are low, so those domains are not reset from an
unknown start, and their power-up values reach ``m_axis_tvalid`` through
the crossings after the release, as the run record "Rate switch test on
the final netlist" describes under "Power-up from unknown values". The run
printed:

.. code-block:: text

   reset_check: resets low for 110 ns with every functional clock running
   reset_check: resets released
   reset_check: m_axis_tvalid unknown at 131.920 ns
   reset_check: m_axis_tvalid unknown at 135.024 ns
   ...
   reset_check: m_axis_tvalid unknown at 2109.168 ns
   reset_check: register port answered
   0 passed, 1 failed
   ERROR: tb/dprx_reset_tb.sv:140: reset_check: 638 unknown control outputs

Release 1.1 keeps the selected clock running while a reset is low, and its
run printed:

.. code-block:: text

   reset_check: resets low for 110 ns with every functional clock running
   reset_check: resets released
   reset_check: register port answered
   1 passed, 0 failed
   [tchk] timing checks (report-only, unit 1ps): 9 violation(s) on 7 instance(s)

The timing check violations of the reset check are all at synchronizers.
In both releases the release reaches the core mux's reset synchronizer
27 ps after a ``sys_hi`` edge (hold short by 14 to 15 ps), which the
integration notes allow, since a reset may be released at any time. In 1.1
six setup violations at 6 ns, during the reset, are at the first stage of
the link status, link FIFO flag, overflow and deskew error synchronizers,
whose sources take their reset values on another clock. Metastability is
not modelled.

Each scan shift run printed, at both corners and on both releases:

.. code-block:: text

   scan_shift: chain 15, mac, 1205 flops, inverting: 2418 bits compared, 0 mismatches
   16 passed, 0 failed
   SCAN PASS
   [tchk] timing checks (report-only, unit 1ps): 0 violation(s) on 0 instance(s)

Checks seen to fail
-------------------

Each check was run on a damaged netlist or SDF, in a build folder of its
own that took the layout and the chain report of the release.

.. list-table::
   :header-rows: 1

   * - Input
     - Check
     - Result
   * - release 1.1 netlist, input of the ``reg_ack`` output buffer
       (``output8831``) tied to ``1'bx``
     - ``reset-check-netlist``
     - fails: ``reg_ack`` unknown at the end of the reset and on all 645
       edges, and the ``ID`` read never ends (time-out at 20 us)
   * - release 1.0 netlist, scan input of the 580th flip-flop of chain 5
       (``u_link.u_deskew.queue[0].u_fifo.entry[6].storage[62]``) tied to 0
     - ``scan-shift-netlist``
     - fails at SS and at FF: chain 5 has 1,236 mismatches of 2,463 bits,
       the other 15 chains none
   * - release 1.0 netlist, FF SDF with the six ``SI`` hold limits of the
       same flip-flop raised to 500 ps after it was written
     - ``scan-shift-netlist``
     - fails at FF with 2,911 hold violations on that flip-flop, the
       first at 5,785 ns, once the chain has filled up to it. The shift
       itself passes at both corners, because the timing checks never
       turn an output unknown.

The damaged ``reg_ack`` gave:

.. code-block:: text

   reset_check: reg_ack unknown during reset
   reset_check: resets released
   reset_check: reg_ack unknown at 110.192 ns
   ...
   ERROR: tb/dprx_reset_tb.sv:147: reset_check: time-out

The cut chain gave:

.. code-block:: text

   scan_shift: chain 5 at cycle 1160 reads 1, expected 0
   scan_shift: chain  5, link, 1160 flops: 2463 bits compared, 1236 mismatches
   15 passed, 1 failed
   SCAN FAIL

The raised hold limits gave the lines below. The first line is the
simulation's own result, and the timing check list then fails the run.

.. code-block:: text

   scan_shift_netlist_FF: PASS in 214378 ms, SCAN PASS
   scan_shift_netlist_FF: FAIL with 2911 timing check violations, list in .../scan_netlist/timing_checks_FF.txt
       5785280  dprx_scan_tb.dut.u_link.u_deskew.queue[0].u_fifo.entry[6].storage[62]$_DFF_P_  SDFHx1_ASAP7_75t_R  $hold  5785240  5785280  500  460
   scan-shift-netlist: 2 runs in 436 s
   1 passed, 1 failed

A missing violation list was tried with a stand-in simulator that prints
``SCAN PASS`` and writes no list, and the run failed with ``the simulator
wrote no .../timing_checks_SS.txt``. A build folder without ``6_final.v``
stops both targets with ``cannot run without``.

Not checked
-----------

- The reset check runs at the slow corner only, and only with the three
  resets released together. Release orders and random starting values are
  left to the power-up test.
- The SDF values are the typical values of each corner, not the early and
  late ones, so setup and hold of the shift are left to static timing in
  the ``shift`` views at SS and FF.
- Metastability at the synchronizers is not modelled.
- ``scan_out`` is not checked in the reset check, and the scan shift does
  not check the capture cycle.
