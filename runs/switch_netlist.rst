Rate switch test on the final netlist
=====================================

The rate switch test runs on the routed netlist as well as on the RTL.
``make switch-test`` runs the RTL, and ``make switch-test-netlist`` runs the
same bench on ``6_final.v`` with the kit's cell models, the macro models of
``tb/models`` and delays from the final layout. The bench switches R1 to R2
and back under traffic with a link retrain, and measures every high and low
pulse of the two rate mux outputs. In the netlist these are the outputs of
``u_clocking.u_core_mux.u_or`` and ``u_clocking.u_link_mux.u_or``, the roots
of the core and link trees. After the switches it pulses the MAC, link and
core resets one at a time in a second pass and checks a third, clean pass.

The netlist run starts every flip-flop unknown and resets the block in the
power-up sequence of the integration notes (under "Resets and test"). The
first netlist runs, on the layout of run 15, could not start from unknown
values and started every flip-flop at a random value instead. The figures
below come from the layout of run 19 (final DEF sha256 ``543dfe2b89bb``)
unless a section names run 15.

What was modelled
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Netlist run
   * - cell and wire delays
     - SDF written by ``scripts/write_sdf.tcl`` from ``6_final.odb`` and
       ``6_final.spef`` at the slow or the fast corner, typical values
       (midway between the early and late delays that the timer gives),
       ports driven and loaded as in the constraints. All 59,621 cells of
       the SDF were matched, and 194,441 of its 195,068 wire delays were
       applied.
   * - macros
     - the behavioral models, with their clock-to-output delay from the SDF
       applied at their pins
   * - timing checks
     - listed in ``build/dprx/switch/timing_checks.txt``, but never turning
       an output unknown, so metastability is not modelled
   * - start state
     - every flip-flop and latch unknown, or random with ``SWITCH_SEED``.
       The resets are asserted from time 0 and each clock starts after them.
   * - power-up sequence
     - reset in test mode with four ``scan_clk`` edges, then ``core_rst_n``
       and ``link_rst_n`` released together, then ``mac_rst_n`` 8
       ``sys_hi`` cycles later. ``SWITCH_PLUSARGS="+no_test_reset"`` leaves
       out the test mode reset, and ``+mac_lag=N`` sets the lag.
   * - test inputs
     - ``test_mode``, ``scan_en`` and ``scan_in`` held at 0, and
       ``scan_clk`` parked at 0, except during the test mode reset

The kit's cell models were copied with their specify blocks, and with one
change to the flop tables described under "Start from a settled state".

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist, SS
     - Netlist, FF
   * - ``core_clk`` shortest high / low (ns)
     - 0.444 / 0.445
     - 0.452 / 0.437
     - 0.448 / 0.441
   * - ``core_clk`` bound (ns)
     - 0.444
     - 0.424
     - 0.424
   * - ``link_clk`` shortest high / low (ns)
     - 0.800 / 0.800
     - 0.807 / 0.793
     - 0.803 / 0.797
   * - ``link_clk`` bound (ns)
     - 0.800
     - 0.780
     - 0.780
   * - lines whole after the switch to R2 / to R1
     - 8 / 6
     - 8 / 6
     - 8 / 6
   * - ``LINES_ABORTED``, ``LINES_DROPPED``
     - 2, 0
     - 2, 0
     - 2, 0
   * - ``m_axis_tvalid`` fall after ``mac_rst_n``
     - at once
     - 0.377 ns
     - 0.185 ns
   * - lines whole in the pass after the single resets
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - functional outputs known after the power-up sequence, after the
       single resets and at the end
     - yes
     - yes
     - yes
   * - timing check violations
     - not modelled
     - 709 on 26 flip-flops
     - 335 on 72 flip-flops
   * - run time on one thread
     - 1.6 s
     - 378 s, and about 6 s for the SDF
     - 328 s

The slow-corner run printed:

.. code-block:: text

   [56.100 ns] reset in test mode with 4 scan_clk edges
   [56.100 ns] netlist core and link resets released
   [62.330 ns] netlist MAC reset released 8 sys_hi cycles later
   [106.172 ns] after the resets: every functional output known but m_axis_tdata
   [18462.760 ns] core_clk: 36106 edges, shortest high 0.452 ns, shortest low 0.437 ns, longest high 0.676 ns, bound 0.424 ns
   [18462.760 ns] link_clk: 18679 edges, shortest high 0.807 ns, shortest low 0.793 ns, longest high 1.610 ns, bound 0.780 ns
   [18462.760 ns] steady R1 before the first switch: core_clk high 0.452 ns, low 0.437 ns, link_clk high 0.807 ns, low 0.793 ns
   [20133.411 ns] m_axis_tvalid fell 0.377 ns after the netlist's mac_rst_n
   [22942.364 ns] after the single resets: every functional output known
   [34306.920 ns] pass after the single resets: 12 lines delivered whole
   [34315.420 ns] at the end: every functional output known

The shortest pulses up to the end of the switch pass are those of the
steady R1 window before the first switch, to within the 1 ps resolution of
the simulation, so neither switch shortened a pulse. The summary is printed
before the reset pass, so the pulses of that pass and of the clean pass
were checked against the bound only. The timing check
violations are at the first stage of a synchronizer (the link FIFO
pointers, the egress counts, the time count, the link status bits, the
link mux select and the reset synchronizers of the MAC and the core mux),
except for ``phy_data_q`` flip-flops (2 at the slow corner, 49 at the fast)
at 21 ns, during the test mode reset, where the PHY data is not timed to
``scan_clk``. The core and link resets are
released on a ``sys_hi`` edge in this bench, which gives the removal
violation at the core mux's reset synchronizer at the fast corner.

``m_axis_tdata`` has no reset and stays unknown until the first beat, as
in the RTL. ``scan_out`` is not checked, because on the netlist each bit
follows the last flip-flop of its chain, a data register without reset (a
deskew or link FIFO entry, for example) that the vectors need never write.
In a 1.5 us run from unknown values, 13 of its 16 bits were still unknown
at the end.

Power-up from unknown values
----------------------------

The flip-flops of the core and link domains have synchronous resets, and
the rate muxes stop the core and link clocks while their resets are low. A
released domain is therefore reset only on its own first clock edges, and
until then the other domains sample its power-up values across the
crossings. The short runs in this section (400 ns, 140 ns, 44 ns and
1.5 us) used a copy of the bench, not kept, that releases each reset on a
chosen ``sys_hi`` edge, stops early and dumps waveforms. Released together,
the domains start in this order at the slow corner (times after the
release, from the 400 ns run):

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 3.06 ns
     - first MAC edge. The MAC side's synchronizer takes the core side's
       ``u_egress.u_write.write_request``, still unknown.
   * - 4.06 ns
     - first core edge, on the fifth ``sys_hi`` edge (two through the
       mux's reset synchronizer, two through its enable synchronizer).
       ``write_request`` is cleared, and the core side of the link FIFO is
       reset.
   * - 5.84 ns
     - third core edge, the first out of reset. ``u_fifo.core_request`` and
       ``u_fifo.core_ack`` turn unknown, because the core side has taken
       the link side's ``link_request``, ``link_ack`` and write pointer
       before the link was clocked.
   * - 7.55 ns
     - first link edge
   * - 9.27 ns
     - third MAC edge. ``u_read.mac_ack``, ``mac_request`` and the MAC
       side's state turn unknown from the request sampled at 3.06 ns.

The MAC side takes nothing else from the core before its handshake has
cleared the pointers, and the core side of the egress FIFO samples only
MAC flags, which the running ``mac_clk`` resets during the reset. The link
side takes the core side's ``core_request``, ``core_ack`` and read pointer on
its first edges, after they have turned unknown. Whichever of the core and
link resets is released first, that side samples the other before the
other's reset, so no release order keeps the link FIFO known. Releasing the
core 20 ``sys_hi`` cycles before the link, or the link 20 cycles before the
core, with the MAC 40 cycles after the first, left the link FIFO flags
unknown and ``m_axis_tvalid`` unknown from 233.395 ns, as with the MAC lag
alone below. On silicon the values are arbitrary rather than
unknown. The four-phase handshake holds both sides while any of its four
flags is up, and the runs from random values below pass, but they try only
three states.

The test mode reset of the power-up sequence resets every domain on
``scan_clk`` while the resets are low, and its next three edges fill the
synchronizers with the other side's reset values. The deepest is the link
FIFO pointer, with two synchronizer stages and a register. With one edge,
that pointer's synchronizers still held unknown values at the release (a
44 ns run). With four edges, only data registers without reset and the
synchronizers of the egress count and read pointer were unknown at the
release, and both sides of the egress FIFO use those only after the
handshake has cleared them. Fewer than four edges were not run
through the whole test.

The lag of the MAC reset was tried alone, without the test mode reset, in
140 ns runs. With the MAC released on the second, third or fourth
``sys_hi`` edge after the core and link, the egress handshake flags were
unknown at the end of the run, and on the fifth, sixth or seventh they
were known. The fifth edge is the core's first, so five cycles is the
structural minimum. A release that meets the synchronizer's first edge
costs one more, and the delays from the pins to the flip-flops less than
one, which makes seven. The integration notes require 8.

.. list-table::
   :header-rows: 1

   * - Start
     - Sequence (``SWITCH_PLUSARGS``)
     - Corner
     - Result
   * - unknown
     - three resets together (``+no_test_reset +mac_lag=0``)
     - SS
     - fails: ``m_axis_tvalid`` unknown from 68.936 ns, 24.5 ns after the
       release
   * - unknown
     - MAC reset 8 cycles later, no test mode reset (``+no_test_reset``)
     - SS
     - fails: ``m_axis_tvalid`` unknown from 233.395 ns, 189 ns after the
       release
   * - unknown
     - test mode reset, three resets together (``+mac_lag=0``)
     - SS
     - passes
   * - unknown
     - test mode reset, MAC reset 8 cycles later (default)
     - SS and FF
     - passes
   * - random, seeds 1, 2 and 3
     - test mode reset, MAC reset 8 cycles later (default)
     - SS
     - passes
   * - random, seeds 1, 2 and 3
     - MAC reset 8 cycles later, no test mode reset (``+no_test_reset``)
     - SS
     - passes

The run with the three resets released together printed:

.. code-block:: text

   [44.412 ns] netlist core and link resets released
   [44.412 ns] netlist MAC reset released 0 sys_hi cycles later
   [68.936 ns] ERROR m_axis_tvalid unknown
   [106.172 ns] ERROR after the resets: unknown m_axis_tkeep m_axis_tlast m_axis_tvalid

With the MAC lag alone the egress handshake stays known, and
``m_axis_tvalid`` turns unknown only once the registers have enabled the
stream. The unknown link FIFO flags then reach the line buffer slots
through ``lf_valid`` and the unpacker, and from there the pacer and the
egress FIFO. The RTL takes an unknown condition as false, so the RTL bench
cannot show either failure.

Resets after power-up
---------------------

In the second pass the bench pulses ``mac_rst_n`` for 8 ``mac_clk`` cycles
in mid-packet, then ``link_rst_n`` for 30 ns, then ``core_rst_n`` for 30 ns
in mid-packet, each while the other domains run. The core reset comes last
and ends the pass, because the core then waits for the next attribute
record, which the vectors carry only at their start. A domain in reset
keeps the known values of its last clock edge, so every functional output
stayed known through each reset, at both corners and from every start, and
the third pass delivered all 12 lines whole.

The harness checks that ``m_axis_tvalid`` is low 10 ps after its own
``mac_rst_n`` falls, which suits the RTL only. On the netlist the pin falls
first, just after a ``mac_clk`` edge, and the harness asserts its reset
once ``m_axis_tvalid`` has fallen, or 2.9 ns later, before the next edge.
The integration notes bound the fall by one ``mac_clk`` period. Without
this lead the harness check failed on the netlist:

.. code-block:: text

   [20130.041 ns] ERROR m_axis_tvalid did not fall when mac_rst_n was asserted

Duty cycle on the netlist
-------------------------

On the netlist the low pulses are shorter than half the source period,
because the falling edge of each clock takes longer from the pin to the mux
output than the rising edge, by about 6 ps on the core clock and 5 ps on
the link clock at the slow corner (run 15). The netlist bound is therefore
half the faster period less 20 ps. Without that allowance the netlist run
of run 15 fails at its first watched pulses:

.. code-block:: text

   [211.709 ns] ERROR link_clk pulse of 0.795 ns ending at level 1, under the bound of 0.800 ns
   [211.803 ns] ERROR core_clk pulse of 0.439 ns ending at level 1, under the bound of 0.444 ns

The first netlist runs left ``scan_clk`` running at 100 MHz, as the
testbench drives it. The fall delay of each test mux (``AO22x2``) depends
on the level of ``scan_clk`` at its other input, and the core low pulse
then moved between 0.433 and 0.440 ns. The netlist run parks ``scan_clk``
low outside the test mode reset, as the constraints assume for the
functional modes.

Start from a settled state
--------------------------

At time 0 every net is unknown until its driver has switched. The testbench
asserts the netlist's resets from time 0 and starts each clock on a falling
edge after the harness has asserted its resets, so that no clock edge meets
an unknown clock gate enable. The copied flop tables also keep their state
when the data changes while the clock is unknown, because a flop samples
only on an edge. The kit's tables leave that case out and turned every flop
unknown while the clock trees settled.

Fault
-----

``tests/faults/switch_no_interlock.patch`` takes the interlock off side a of
each mux, so the fast source comes on before the slow one has stopped. On
the switch back to R1 the RTL run then fails:

.. code-block:: text

   [11728.677 ns] ERROR core_clk pulse of 0.046 ns ending at level 1, under the bound of 0.444 ns

The link mux shows no short pulse under this fault, only a high pulse of
2.26 ns where both sources overlap. The fault was run again on the RTL with
the current bench, reset pass included, and failed the same way.

Not checked
-----------

- Only the slow and the fast corner were simulated, each at the typical
  value of its SDF. Setup and hold at the corners are left to static
  timing.
- A pulse narrower than a cell's delay is swallowed by that cell in
  simulation, so a runt at the mux output that the cells would pass in
  silicon can be missed.
- Metastability at the synchronizers is not modelled, so the release on a
  ``sys_hi`` edge does not try the extra cycle that the lag of 8 allows
  for.
- The lag of 8 cycles was not tried at its limit. The shortest lag that
  kept the egress handshake known was 5 edges, in a short run at the slow
  corner only.
- Without the test mode reset, recovery of the link FIFO and egress
  handshakes from power-up values was seen only for the three seeds run.
- The random-start runs were run at the slow corner only.
- ``scan_out`` is not checked for unknown values in the functional modes.
