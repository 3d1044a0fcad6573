Release 1.6 sign-off
====================

Release 1.6 is run 26: release 1.5's RTL with four faults mended at resets
and line starts, laid out again by release 1.5's flow on release 1.5's
outline, pins and pin order ("Base-layer respin: release 1.6"). Its
figures were recorded first in the project's checkout, then checked at the
release bars by a whole run of ``make signoff`` on a clean clone.

Record run
----------

``make signoff RECORD=1`` in the project's checkout at commit ``f1217ec``,
on the layout of run 26 (final DEF SHA-256 ``7969dfbe5faf``), passed its
first six steps: release 1.1 and release 1.5 rebuilt to their recorded
final DEFs, the layout, 169 view checks, the LEF pins and the sign-off run,
which gave SIGNOFF PASS (30 passed; ``record`` not applicable while it
records) and wrote the 16 figures of ``dprx`` to ``runs/signoff.csv``. Its
own steps ``bench-own`` and ``scan-shift`` passed, and the run was stopped
in ``scan-shift-netlist`` (its SS run had passed), so that the netlist
pulse checks could join the checkout. Every own step ran in the release
run below.

Release run
-----------

``make signoff`` on a clean clone of commit ``9c9ab61``, placed beside the
project's checkout, with an empty build folder and an empty environment
but for the tool paths, ran every step in 84 minutes on 8 cores, at the
release bars. 23 of its 24 steps passed, and the job target on hold
buffers kept from release 1.2 failed:

.. code-block:: text

   step                   result    seconds  last line
   release-1.1            PASS          572  release-1.1: PASS the final DEF equals the recorded one, SHA
   release-1.5            PASS          507  release-1.5: views: Wrote /var/cache/dprx-rel16/release-1.5/
   gds                    PASS          465  6_final.gds: wrote build/dprx/6_final.gds
   views                  PASS           63  169 passed, 0 failed
   lef-pins               PASS            1  PASS lef_pins: 871 pins byte-equal to build/release-1.5/buil
   signoff-run            PASS         1548  SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebui
   bench-own              PASS            3  2 passed, 0 failed
   scan-shift             PASS            2  1 passed, 0 failed
   scan-shift-netlist     PASS          240  2 passed, 0 failed
   check-layout           PASS           21  check-layout: all checks passed
   check-scan             PASS           18  check_scan: all checks passed
   reset-check            PASS            0  1 passed, 0 failed
   reset-check-netlist    PASS            5  1 passed, 0 failed
   switch-test            PASS            1  1 passed, 0 failed
   switch-test-netlist    PASS          166  check_pulse_bound: 2 of 4 MISSED, open under own:mux_pulse_n
   switch-test-netlist-ff PASS          177  check_pulse_bound: 2 of 4 MISSED, open under own:mux_pulse_n
   powerup-test           PASS           25  27 passed, 0 failed
   powerup-test-netlist   PASS          473  check_pulse_bound: 2 of 4 MISSED, open under own:mux_pulse_n
   powerup-test-netlist-ff PASS          442  check_pulse_bound: 2 of 4 MISSED, open under own:mux_pulse_n
   target-hold-buffers    FAIL           28  job_targets: 0 passed, 1 failed
   target-cell-power      PASS            9  job_targets: 1 passed, 0 failed
   check-spares           PASS            4  check_spares: 15 rules passed, 0 failed
   target-spare-reach     PASS            2  check_spares: 4 rules passed, 0 failed
   revision-read-netlist  PASS            6  2 passed, 0 failed
   Flat timing across a hierarchy does not apply, because the block is flat.
   signoff: 23 passed, 1 failed

``release-1.1`` rebuilt release 1.0 and then release 1.1 from their
commits to the final DEFs of their records (SHA-256 ``9bb7a6b0ae67`` and
``b2c54e59bfda``). ``release-1.5`` built release 1.5 from commit
``795772e`` with release 1.1's rebuilt pins to its recorded final DEF
(``47b5095c290b``) and wrote its abstract. ``gds`` built the new layout to
the same final DEF as the record run
(``7969dfbe5faf784b332fd0e5f034cc250416eae1e82caff7bb500b070270cfa7``), and its
abstract's 871 pins are byte-equal to release 1.5's. The targets and the
own checks that print figures:

.. code-block:: text

   FAIL hold_buffers: 2932 (limit 2835), 1813 needed by no mode
   PASS cell_power_mw: 18.463 (limit 19.0), power 155.733 less macros 137.270
   check_spares: 15 rules passed, 0 failed
   PASS reach: largest 37.8 um at rebuffer10024 (group g35), 99th percentile 34.9 um, median 18.5 um, limit 40.0 um
   PASS share: 893 spares among 58016 placed cells (1.54 %), complete groups 47
   PASS lef_pins: 871 pins byte-equal to build/release-1.5/build/dprx/views/dprx.lef
   scan_shift: watched u_regs.select_revision$_DFF_P_ on chain 10 at position 739 of 1016: loaded 2883 bits (both values), unloaded 2607 bits, 0 mismatches
   core_clk low: shortest 0.436 ns in powerup_netlist_SS_order0 at 101.569 ns (steady), half the faster period 0.444 ns MISSED
   link_clk low: shortest 0.791 ns in powerup_netlist_SS_order0 at 101.311 ns (steady), half the faster period 0.800 ns MISSED
   core_clk low: shortest 0.442 ns in powerup_netlist_FF_order0 at 101.526 ns (steady), half the faster period 0.444 ns MISSED
   link_clk low: shortest 0.795 ns in powerup_netlist_FF_order0 at 101.262 ns (steady), half the faster period 0.800 ns MISSED

The four netlist pulse steps pass because the miss stands under
``own:mux_pulse_netlist`` in ``signoff/pending``; the switch's own check
(no pulse near a switch shorter than the steady ones) passed in every run,
and the high pulses met the bound (0.453 and 0.809 ns at SS, 0.447 and
0.805 ns at FF). The power-up runs on the netlist passed 10 of 10 at SS and
10 of 10 at FF. The hold buffer target has no such row in its check and
fails; ``own:hold_buffers`` lists it. The scan shift with the layout's
delays showed the ``REVISION`` flip-flop loaded and unloaded at SS and FF
with no timing check violated, and the register read on ``6_final.v``
passed at SS and FF with ``REVISION`` reading ``0x00000106`` before and
after a write of ``0xFFFFFFFF``.

The summary lines of the sign-off report:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    7 of 7 items passed, 33 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 102 s
   PASS  design       14 of 14 items passed, 149 s
   PASS  crossings    15 of 15 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  frozen       3 of 3 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 392 s
   PASS  grid         7 of 7 items passed, 442 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  placement    4 of 4 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  power        7 of 7 items passed, 657 s
   PASS  parasitics   3 of 3 items passed, 692 s
   PASS  electrical   19 of 19 items passed, 693 s
   PASS  slack        60 of 60 items passed, 695 s
   PASS  corners      14 of 14 items passed, 695 s
   PASS  macros       11 of 11 items passed, 824 s
   PASS  ir           2 of 2 items passed, 930 s
   PASS  gatesim      24 of 24 items passed, 1048 s
   PASS  clocks       21 of 21 items passed, 1182 s
   PASS  exceptions   3 of 3 items passed, 1183 s
   PASS  constrained  26 of 26 items passed, 1184 s
   PASS  sdc          34 of 34 items passed, 1184 s
   PASS  routing      5 of 5 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1416 s
   PASS  mutants      2 of 2 items passed, 1466 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       13 of 13 items passed, 77 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dprx: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` held pins, pin order and outline to release 1.5's rebuilt final
DEF. ``crossings`` passed 15 of 15 entries, with no waiver of the
synchronized link reset. ``record`` found each of the 16 figures equal to
its recorded value. ``faults`` turned each of the 13 own checks from pass
to fail. The sign-off command reads ``signoff/pending`` and leaves its two
rows, whose keys name no check of the configuration, to the project's own
steps, so its verdict at the release bars is SIGNOFF PASS with both rows
standing. No row needs a 'tool:' reason, and ``tb/pending`` does not
exist.

Worst paths
-----------

The worst setup paths of each mode at SS and the worst hold paths at FF,
one path to an end, from the timing tables of the release run's sign-off
(``timing/MODE/CORNER/sta.tsv`` of ``build/signoff/dprx``). The record
run's tables give the same paths and slacks.

.. code-block:: text

   setup r1    SS    +40.3  u_output.u_packetizer.u_header.held_src_ip[27] -> u_output.u_packetizer.u_header.high_sum[9]/D
   setup r1    SS    +41.5  u_link.u_fifo.read_select[2] -> u_unpack.u_slots.remaining[6]/D
   setup r1    SS    +43.3  u_output.u_packetizer.u_header.high_sum[0] -> u_output.u_packetizer.u_header.checksum[2]/D
   setup r2    SS   +400.7  u_clocking.u_core_mux.u_rst_a.u_stage2 -> u_clocking.u_core_mux.b_sync/D
   setup r2    SS   +402.8  u_clocking.u_core_rst.u_stage2 -> u_clocking.u_core_mux.a_sync/D
   setup r2    SS   +423.9  u_clocking.u_core_rst.u_stage2 -> u_clocking.u_core_mux.a_on/D
   setup shift SS +4,571.5  u_clocking.u_core_mux.b_on -> u_clocking.scan_lockup_core/D
   setup shift SS +4,577.8  u_clocking.u_link_mux.b_on -> u_clocking.scan_lockup_link/D
   hold  all   FF     +2.3  u_output.u_packetizer.write_data[36] -> u_output.u_egress.g_slice[0].u_regfile.u_ram/wdata_in[36]
   hold  all   FF     +5.6  u_linebuf.u_group2.write_code_q[30] -> u_linebuf.u_group2.g_bank[1].u_bank.u_ram/wd_in[30]

The worst hold path of each mode at FF is the same, into a register file's
write data pin, whose timing view is typical only (an estimate).

What stays open
---------------

- ``make target-hold-buffers`` fails: 2,932 hold buffers against at most
  2,835 (``own:hold_buffers``).
- The low pulses of both mux outputs on the netlist are under half the
  faster period (``own:mux_pulse_netlist``).

CI (``.ci/run`` on a clean clone of ``9c9ab61`` with an empty home folder)
passed in 19 minutes.
