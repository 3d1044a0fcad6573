Rate switch test on the final netlist
=====================================

The rate switch test runs on the routed netlist as well as on the RTL.
``make switch-test`` runs the RTL, and ``make switch-test-netlist`` (SS) and
``make switch-test-netlist-ff`` (FF) run the same bench on ``6_final.v``
with the kit's cell models, the macro models of ``tb/models`` and delays
from the final layout. The bench switches R1 to R2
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
unless a section names another layout. The pulse bounds of the results
below are those of the bench at the time, and "Duty cycle on the netlist"
gives the current ones.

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
     - listed in ``build/dprx/switch/timing_checks_SS.txt`` (``_FF`` at
       the fast corner), but never turning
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

The requirements ask that no mux output pulse is shorter than half the
faster source's period, 0.444 ns on ``core_clk`` (``sys_hi``) and 0.800 ns
on ``link_clk`` (``lclk_lc``). On the netlist the low pulses miss this at
both corners, by 7 and 11 ps at SS and by 1 and 3 ps at FF. The miss comes
from the clock path between the pin and the mux output, which falls slower
than it rises, and not from the switch. It stands open under the row
``own:mux_pulse_netlist`` in ``signoff/pending``.

The figures of this section come from the layout of run 25 (release 1.5),
built again from this checkout with the same final DEF (SHA-256
``47b5095c290b``). ``make switch-test-netlist`` and ``make
switch-test-netlist-ff`` ran the switch test at SS and FF, and ``make
powerup-test-netlist`` and ``make powerup-test-netlist-ff`` ran the ten
power-up runs of each corner (orders 0 to 6 from unknown values, seeds 1
to 3 from random ones).

The benches judge each mux output as the document "Top-level testbench"
describes under "Mux pulse watch". A pulse is steady when exactly one gate
enable of its mux is high for the whole pulse and neither enable has
changed in the 10 ns before it starts, and every other pulse is near a
switch. The steady
pulses of a run measure the clock path's own distortion, so a pulse near a
switch must be no shorter than the shortest steady pulse of its output and
level, within the 1 ps resolution. The shortest pulse of each output and
level is printed against half the faster period as ``met`` or ``MISSED``,
and ``scripts/check_pulse_bound.py`` then holds a miss to the row.

Figures
^^^^^^^

The shortest pulses over every run of a corner, in ns. Every run of a
corner gave the same figures, the switch test and the ten power-up runs
alike.

.. list-table::
   :header-rows: 1

   * - Output, level
     - Corner
     - Shortest steady
     - Shortest near a switch
     - Half the faster period
     - Result
   * - ``core_clk`` high
     - SS
     - 0.452
     - 0.452
     - 0.444
     - met
   * - ``core_clk`` low
     - SS
     - 0.437
     - 0.437
     - 0.444
     - MISSED
   * - ``link_clk`` high
     - SS
     - 0.811
     - 0.810
     - 0.800
     - met
   * - ``link_clk`` low
     - SS
     - 0.789
     - 0.789
     - 0.800
     - MISSED
   * - ``core_clk`` high
     - FF
     - 0.446
     - 0.446
     - 0.444
     - met
   * - ``core_clk`` low
     - FF
     - 0.443
     - 0.443
     - 0.444
     - MISSED
   * - ``link_clk`` high
     - FF
     - 0.803
     - 0.803
     - 0.800
     - met
   * - ``link_clk`` low
     - FF
     - 0.797
     - 0.797
     - 0.800
     - MISSED

The switch test at SS printed:

.. code-block:: text

   [34310.020 ns] pulse core_clk high: shortest 0.452 ns at 211.371 ns (steady), longest 0.677 ns, steady 0.452 ns over 35859, near a switch 0.452 ns over 20 at 5123.985 ns, half the faster period 0.444 ns met
   [34310.020 ns] pulse core_clk high: switch check passed, 0.452 ns near a switch against 0.452 ns steady
   [34310.020 ns] pulse core_clk low: shortest 0.437 ns at 211.808 ns (steady), longest 3.091 ns, steady 0.437 ns over 35858, near a switch 0.437 ns over 20 at 11731.470 ns, half the faster period 0.444 ns MISSED
   [34310.020 ns] pulse core_clk low: switch check passed, 0.437 ns near a switch against 0.437 ns steady
   [34310.020 ns] pulse link_clk high: shortest 0.810 ns at 5126.112 ns (near a switch), longest 1.608 ns, steady 0.811 ns over 19232, near a switch 0.810 ns over 11 at 5126.112 ns, half the faster period 0.800 ns met
   [34310.020 ns] pulse link_clk high: switch check passed, 0.810 ns near a switch against 0.811 ns steady
   [34310.020 ns] pulse link_clk low: shortest 0.789 ns at 211.702 ns (steady), longest 7.334 ns, steady 0.789 ns over 19235, near a switch 0.789 ns over 9 at 11738.102 ns, half the faster period 0.800 ns MISSED
   [34310.020 ns] pulse link_clk low: switch check passed, 0.789 ns near a switch against 0.789 ns steady

The targets took the following times, the SDF included, with one thread
for each simulation and the power-up runs three at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - Corner
     - Simulations
     - Time (s)
   * - ``switch-test-netlist``
     - SS
     - 1
     - 377
   * - ``switch-test-netlist-ff``
     - FF
     - 1
     - 209
   * - ``powerup-test-netlist``
     - SS
     - 10, 254 to 346 s each
     - 1,084
   * - ``powerup-test-netlist-ff``
     - FF
     - 10, 258 to 315 s each
     - 1,134

Cause
^^^^^

In every run the shortest pulse near a switch was as long as the shortest
steady pulse of its output and level, except the ``link_clk`` high pulse at
SS, which was 1 ps shorter. So the switch shortens no pulse beyond the
path's own distortion. That one pulse is the last high pulse of
``lclk_lc`` before the switch to R2 (at 5126.112 ns in the switch test),
whose falling edge came 142 ps after the pin's, against 143 ps for the
steady pulses (the steady low pulse at 211.702 ns in the switch test falls
143 ps and rises 132 ps after the pin). It ends through the clock gate's
fall arc with ``ENA`` low, which the SDF gives 0.09 ps faster than with
``ENA`` high (19.484 against 19.577 ps), 19 against 20 ps in whole ps.

The steady pulses are the source's own pulses, high 0.444 ns and low
0.445 ns on ``sys_hi``, 0.800 ns each on ``lclk_lc``, with each high
pulse longer and each low pulse shorter by the difference between the fall
and the rise delay of the path from the pin to the mux output. Every cell
on that path falls slower than it rises. The SDF of the slow corner gives,
for the ``sys_hi`` path (typical values in ps, the test mux with
``test_mode`` and ``scan_clk`` at 0):

.. code-block:: text

   (INSTANCE clkbuf_0_sys_hi)
     (IOPATH A Y (26.1624:26.3726:26.5828) (28.8011:28.9831:29.1652))
   (INSTANCE u_clocking\.u_core_test_a\.u_ao)
     (COND (~A1 & ~A2 & B1)
      (IOPATH B2 Y (30.2505:31.3789:32.5073) (31.1362:32.1700:33.2038)))
   (INSTANCE u_clocking\.u_core_mux\.u_gate_a\.u_icg)
     (IOPATH CLK GCLK (17.4751:18.5829:19.6908) (17.9168:19.6275:21.3381))
   (INSTANCE u_clocking\.u_core_mux\.u_or)
     (IOPATH A Y (18.3624:18.8191:19.2758) (22.9295:23.4204:23.9114))

Summed with the wires, the path from each pin to its mux output rises and
falls as follows (typical values in ps):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Rise
     - Fall
     - Fall less rise, SDF
     - Fall less rise, simulated
   * - ``sys_hi`` to ``core_clk``
     - SS
     - 126.47
     - 134.72
     - 8.25
     - 8
   * - ``lclk_lc`` to ``link_clk``
     - SS
     - 134.48
     - 143.29
     - 8.81
     - 11
   * - ``sys_hi`` to ``core_clk``
     - FF
     - 83.42
     - 86.17
     - 2.75
     - 2
   * - ``lclk_lc`` to ``link_clk``
     - FF
     - 89.28
     - 92.67
     - 3.39
     - 3

At SS the mux OR gate (``OR2x6``) gives 4.6 to 4.7 ps of the difference, the
clock pin's buffer (``BUFx24``) 2.6 to 2.7 ps, the clock gate about 1 ps
and the test mux 0.8 to 1.2 ps. Each simulated difference equals the sum
of the arcs each rounded to whole ps, the resolution of the simulation, so
it differs from the SDF's own sum by up to 2.2 ps. From the SDF's own values and the exact half periods
(0.44445 and 0.800 ns) the low pulses would be 0.436 and 0.791 ns at SS,
and 0.442 and 0.797 ns at FF, so the miss does not come from the
rounding. The ``sys_lo`` and ``lclk_ro`` paths differ by 9.2 and 9.0 ps at
SS, but their pulses are longer than the bound.

The bound leaves no room for such a path. The bench's ``sys_hi`` is high
for 0.444 ns and low for 0.445 ns, and ``lclk_lc`` 0.800 ns each. On the
core path the fall may therefore be at most 1 ps slower than the rise and
never faster, and on the link path the two must be equal. Meeting the
bound on the netlist would take such a path at both corners, which is a
change of the mux cells and their clock path in the layout. This release
makes no such change, so the miss is reported as it is measured.

Checks
^^^^^^

Before this change the netlist benches took half the faster period less
20 ps as their bound (0.424 and 0.780 ns), judged every pulse against it,
and passed. The old switch bench, run once more on this layout at SS,
printed the same widths:

.. code-block:: text

   [18462.760 ns] core_clk: 36106 edges, shortest high 0.452 ns, shortest low 0.437 ns, longest high 0.677 ns, bound 0.424 ns
   [18462.760 ns] link_clk: 18679 edges, shortest high 0.810 ns, shortest low 0.789 ns, longest high 1.608 ns, bound 0.780 ns
   [18462.760 ns] steady R1 before the first switch: core_clk high 0.452 ns, low 0.437 ns, link_clk high 0.811 ns, low 0.789 ns
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - bound on the netlist
     - half the faster period less 20 ps (0.424, 0.780 ns)
     - half the faster period (0.444, 0.800 ns), printed as met or missed
   * - bound on the RTL
     - 0.444, 0.800 ns, every pulse
     - the same, every pulse
   * - shortest low pulses at SS, ``core_clk`` and ``link_clk`` (ns)
     - 0.437 and 0.789 against 0.424 and 0.780, passed
     - 0.437 and 0.789 against 0.444 and 0.800, missed
   * - shortest low pulses at FF (ns)
     - not run on this layout (run 19: 0.441 and 0.797 against 0.424 and 0.780, passed)
     - 0.443 and 0.797 against 0.444 and 0.800, missed
   * - the switch's own effect
     - the steady R1 window before the first switch printed beside the whole run, compared by reading
     - pulses near a switch held to the steady ones of the same run in every run, within 1 ps
   * - a netlist target with a missed bound
     - passes
     - fails unless ``own:mux_pulse_netlist`` stands in ``signoff/pending``, and fails when that row stands with every bound met

Each new check was seen to fail once. The first netlist runs at SS were
made before the row existed, with an earlier form of the watch that took
only the 10 ns after an enable change as near a switch. They measured the
same widths, and both targets failed on the missing row:

.. code-block:: text

   check_pulse_bound: FAIL, 2 of 4 MISSED and no row own:mux_pulse_netlist in signoff/pending
   make: *** [Makefile:619: switch-test-netlist] Error 1
   check_pulse_bound: FAIL, 2 of 4 MISSED and no row own:mux_pulse_netlist in signoff/pending
   make: *** [Makefile:689: powerup-test-netlist] Error 1

The script's own cases (``tests/cases/pulse_bound``, in ``make
script-tests``) also fail a row that stands with every bound met, a row
without its reason, a log without its four pulse lines and a missing log.
The switch check failed on the RTL under the interlock fault, together
with the bound (section "Fault" below). On the netlist at SS, a copy of the
switch bench, not kept, forced side a's gate enable of the core mux high
for 40 ns at the start of the switch back to R1, while side b still ran:

.. code-block:: text

   [11715.860 ns] demo: core mux side a gate enable forced high for 40 ns
   [34310.020 ns] ERROR pulse core_clk low: switch check failed, 0.030 ns near a switch at 11718.135 ns against 0.437 ns steady

With the earlier form of the watch the same copy counted the overlap after
its first 10 ns as steady, and its steady low pulse fell to 0.033 ns, so
the check failed only by chance. A pulse is therefore steady only while
exactly one enable is high.

The first netlist runs of the older bench, on run 15, left ``scan_clk``
running at 100 MHz. The fall delay of each test mux (``AO22x2``) depends
on the level of ``scan_clk`` at its other input, and the core low pulse
then moved between 0.433 and 0.440 ns. The netlist runs park ``scan_clk``
low outside the test mode reset, as the constraints assume for the
functional modes.

On release 1.6's layout
^^^^^^^^^^^^^^^^^^^^^^^

On run 26 (release 1.6, final DEF ``7969dfbe5faf``) ``make
switch-test-netlist`` and ``make switch-test-netlist-ff`` in the checkout
gave the figures below, in ns, with no pulse near a switch shorter than the
steady ones. The clock paths from the pins to the mux outputs are placed
and routed anew, and fall 8.5 and 9 ps slower than they rise at SS, 2.5
and 5 ps at FF, as the widths show. The ten power-up runs of each corner on the
same layout, in the release run of ``make signoff``, gave the same figures
(release record "Release 1.6 sign-off").

.. list-table::
   :header-rows: 1

   * - Output, level
     - SS
     - FF
     - Half the faster period
     - Result
   * - ``core_clk`` high
     - 0.453
     - 0.447
     - 0.444
     - met
   * - ``core_clk`` low
     - 0.436
     - 0.442
     - 0.444
     - MISSED
   * - ``link_clk`` high
     - 0.809
     - 0.805
     - 0.800
     - met
   * - ``link_clk`` low
     - 0.791
     - 0.795
     - 0.800
     - MISSED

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
the current bench, reset pass and pulse watch included, and failed on the
same pulse, once against the bound and once in the switch check:

.. code-block:: text

   [11728.677 ns] ERROR core_clk low pulse of 0.046 ns, under the bound of 0.444 ns
   [33476.520 ns] ERROR pulse core_clk low: switch check failed, 0.046 ns near a switch at 11728.677 ns against 0.445 ns steady

Not checked
-----------

- Only the slow and the fast corner were simulated, each at the typical
  value of its SDF. Setup and hold at the corners are left to static
  timing.
- No run measures the mux pulses with ``scan_clk`` running, and no clock
  path with balanced rise and fall delays was tried.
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
