# PITON-DPRX

PITON-DPRX receives one DisplayPort 2.1 input over four 128b/132b lanes,
extracts one video stream, buffers it by line in SRAM and sends it as
RTP/UDP/IPv4 packets to a 100GbE MAC over a 512-bit AXI4-Stream port. It is
one flat block, `dprx`, in the ASAP7 PDK at 1.125 GHz, with 16 line-buffer
SRAMs and 8 two-clock egress register files. It runs in two rate modes
(R1: UHBR20 link, 1.125 GHz core; R2: UHBR10 link, 750 MHz core) behind
glitch-free clock muxes, plus scan shift, on one layout. The chip takes it
as a hard macro, two copies per chip.

![Final layout: macros in grey, standard cells coloured by unit, pins in black](doc/layout.png)

The picture shows the final layout of run 22, release 1.2 (`make doc-picture`): the
link logic in the west strip, the 16 SRAMs in three rows of facing column
pairs, the register files and output stage in the east strip, and the
south band with the register block and the pins.

## Release 1.2

Release 1.2 is a new layout of release 1.1's RTL that removes the causes of
release 1.1's 5,670 hold buffers and takes power off the clock network,
with release 1.1's outline, pins and pin order. It has 2,314 hold buffers
(target at most 2,835) and its standard cells draw 18.55 mW on the
workload (target at most 19.0 mW, release 1.1 19.63 mW), with every
mission target still met. What changed, each in its own commit:

- The floorplan copies every pin of release 1.1's final layout, which
  `make release-1.1` rebuilds from its commit and checks against its
  recorded DEF, and the pin placer no longer runs.
- The scan chains are reordered after the clock trees, only where a hop
  would miss hold at FF: 280 hops, 768 flops moved, 1.8% more scan wire
  (31,027 to 31,572 um from flop to flop).
- Each macro clock pin hangs on an LVT tap of its own one level above its
  nearest leaf; larger sink clusters and smaller leaves in the core and
  MAC trees. The clock network draws 4.61 mW against 5.42 mW.
- Hold is repaired before routing only to the measured error of each
  stage's wire estimate (2.1 and 2.0 ps), and once to the sign-off margin
  of 9.0 ps on the extracted routed layout, after which a scripted stage
  removes every hold buffer that no end needs; cells with setup slack to
  spare go to RVT on the routed database.

Release 1.2 is commit `56023b9`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt release 1.0 and release 1.1
to their recorded final DEFs, built the new layout, wrote and read back
the views (156 checks), and gave SIGNOFF PASS at the release bars with
`lock`, `frozen`, `goals`, `faults` and `record` passing, and all 16 steps
passing: the own checks, the power-up test on the final netlist at SS and
at FF, and both job targets. The run record is "Release 1.2 sign-off"
(`runs/release_1_2.rst`); `runs/signoff.csv` holds its recorded figures
and `tb/pending` does not exist, since nothing stands open. The commits
after `56023b9` change documents and run records only.

The sign-off's `frozen` check holds pins, pin order and outline to
release 1.1's final layout, which `make release-1.1` rebuilds. It does not
hold placement and the clock trees, since every standard cell is placed
anew: the scan order follows the new trees, the macro clock pins hang on
new taps, and hold is repaired once on the routed layout, so no cell of
release 1.1's repair and trees could stand where it stood.

The run records are "Power split of release 1.1" (the baseline), "Hold
and power recovery" (the candidate layouts and what each step gained or
cost) and "Release 1.2 sign-off". `make signoff` gives the two job targets
as own steps (`target-hold-buffers`, `target-cell-power`). The recovery
cost setup slack: `r1` at SS keeps +37.5 ps (release 1.1 +110.8 ps), since
the threshold recovery spends slack down to 30 ps on the router's timer.

Open in release 1.2: 13 of the 32 macro clock pins still see their clock
after the earliest register of their tree that launches into them, on the
estimated wires after the trees (by up to 49.3 ps; the median macro leads
by 3.5 ps), and moving their taps higher made the core tree later. Of the
2,314 hold buffers, 1,241 are needed by no mode at zero slack and serve the
9.0 ps sign-off margin, which the gap between the router's timer and
sign-off (up to 7.8 ps at one end) sets.

## Release 1.1

Release 1.1 closes design review C-9: the block now leaves reset from its
three functional resets alone, held low together for 32 `mac_clk` cycles
with the functional clocks running, whatever its flip-flops held and in
whatever order the resets are released. While a rate mux's reset is low,
only the side that is not selected is cleared, so the selected clock runs
and every domain is reset on its own edges; the register port serves a
request that it saw low during a core reset. The integration notes give
the new power-up sequence ("Power-up sequence") and what changed for the
chip ("Changes since release 1.0").

The change was made as a released block is changed:

- the power-up test first, on record failing on release 1.0's RTL and
  final netlist (run record "Power-up test", "Reset check and scan shift
  on the final netlist");
- the RTL change in the clock mux and the register port (commit
  `3c419c1`);
- release 1.0 rebuilt from its commit to its recorded final DEF
  (`make release-1.0`), and patched by a functional ECO on its routed
  database: 8 cells added, 3 removed, none moved or resized, 27 nets
  rerouted (run record "Functional ECO of release 1.0"); the sign-off's
  `frozen` check holds pins, pin order, outline, placement and the clock
  trees to release 1.0.

Release 1.1 is commit `7d36411`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt release 1.0 to its recorded
final DEF, patched it by the functional ECO, wrote and read back the views,
and gave SIGNOFF PASS at the release bars with `frozen`, `lock`, `goals`,
`faults` and `record` passing and every own step passing, among them the
power-up test on the RTL (27 runs) and on the final netlist with layout
delays (10 runs), the reset check and the scan shift on the final netlist,
and the switch test. The run record is "Release 1.1 sign-off"
(`runs/release_1_1.rst`); `runs/signoff.csv` holds its recorded figures.
The commits after `7d36411` change documents and run records only.

The views are those of release 1.0, written again from the patched layout
and read back (156 checks): `dprx.lef`, `dprx.gds`, `dprx.v`, `dprx.spef`,
the three SDC files and the eight timing views below. The abstract's 871
pins are the same as release 1.0's, byte for byte; its obstructions differ
where the patch's wires run. The r1 and r2 constraints are the same; in
the shift constraints the scan port budgets name another register clock
pin as their reference, with the same values.

Open in release 1.1, besides what stays open from release 1.0 (under
"Status"): the power-up test on the final netlist ran at SS only; coverage
of the sign-off's bench misses the clear of an unselected mux side with
its clock running (the clocking unit test covers it); and with `lclk_lc`
stopped, a core reset stops the link clock until software selects
`lclk_ro` again, as the integration notes say.

## Release 1.0

Release 1.0 is commit `5fd489b`. `make signoff` on a clean clone of it,
placed beside the project's checkout, built the block from the RTL to GDS,
wrote and read back the views, and gave SIGNOFF PASS at the release bars
with every own step passing. The run record is "Release 1.0 sign-off"
(`runs/release.rst`). The commits after `5fd489b` change documents and run
records only.

`make views` writes the hand-off views to `build/dprx/views` and reads
each one back:

| View | Files |
|---|---|
| abstract | `dprx.lef` |
| layout | `dprx.gds` (SRAMs and register files as empty cells) |
| netlist | `dprx.v` |
| parasitics | `dprx.spef` (one set of extraction rules serves every corner) |
| constraints | `dprx_r1.sdc`, `dprx_r2.sdc`, `dprx_shift.sdc`, port budgets as numbers |
| timing | `dprx_r1_SS.lib`, `dprx_r1_TT.lib`, `dprx_r1_FF.lib`, `dprx_r2_SS.lib`, `dprx_r2_TT.lib`, `dprx_r2_FF.lib`, `dprx_shift_SS.lib`, `dprx_shift_FF.lib` |

The integration notes (`doc/integration.rst`) give the pin order, the
insertion delays, the power-up sequence and what the chip must meet.

## Targets and results

Release 1.2's figures come from its record run, `signoff run --record` on
the layout of commit `c7eb375` (run 22 in `runs/README.rst`), and from
its release run ("Release 1.2 sign-off"), which rebuilt the same layout
on a clean clone and confirmed them; release 1.1's are from its release
run on commit `7d36411` (run 21). Timing, layout, deck, power and
function figures are from `signoff run`; clock tree, SLVT, scan and M7
figures from the own checks of `make signoff`; the hold buffers from the
census and the power split from `make power-split` on the sign-off's power
table; throughput from the testbench's workload run. Figures that depend
on the SRAM and register-file views are estimates, because those views are
typical only (10% derate at every corner).

| Target | Required | Release 1.2 | Release 1.1 |
|---|---|---|---|
| hold buffers (job target) | at most 2,835 | 2,314: 1,582 on scan inputs, 4 on scan outputs, 728 functional; 1,073 needed by a mode, 1,241 by the 9.0 ps margin alone | 5,670 |
| standard-cell power, workload at SS (job target) | at most 19.0 mW | 18.55 mW: clock 4.61, sequential 8.51, combinational 5.43 (hold buffers 0.19 of it) | 19.63 mW: 5.42, 8.62, 5.59 (0.49) |
| `sys_hi` 1.125 GHz, R1, setup at SS | slack at least 0 | +37.5 ps | +110.8 ps |
| R2 (`sys_lo`, `lclk_ro`) on the same trees | slack at least 0 | +269.8 ps | +388.6 ps |
| scan shift, `scan_clk` 100 MHz | slack at least 0 | +4,578.7 ps; all 16 chains shift with layout delays at SS and FF | +4,571.8 ps; the same |
| hold at SS, TT and FF, every mode | slack at least 0 | +4.7 ps (FF), +13.0 ps (TT), +19.5 ps (SS) | +8.6, +16.9, +27.5 ps |
| clock skew per domain, R1 and R2, macros counted | at most 80 ps | core 45.7, link 40.2, MAC 33.6 ps at SS (38.1, 28.3, 22.3 at FF) | registers alone: 26.8, 34.4, 8.6 ps at SS (26.8, 24.2, 11.0 at FF) |
| insertion from pin through mux, R1 and R2, macros counted | at most 350 ps | core 313.5, link 330.7, MAC 212.3 ps at SS (209.2, 216.7, 138.7 at FF) | registers alone: 304.8, 335.0, 184.9 ps at SS (209.8, 223.8, 122.7 at FF) |
| SLVT share | at most 32% | 3.0% (1,686 of 56,850 cells) | 4.4% (2,620 of 60,139) |
| outline, pins and pin order (`frozen` against release 1.1) | unchanged | 217.512 x 282.420 um, 871 pins, same shapes and order | fixed at RTL freeze |
| starting utilization | 53% | 53.1% (57.3% routed, before fill) | 53.1% (57.8%) |
| M7 reservation | one track in three free | 1,133 of 3,399 tracks, no block shape on them, open in the LEF | the same |
| scan chains | 16, at most 1,300 flops, one domain each | 9 link, 6 core, 1 MAC; longest 1,205; all 16 shift | the same |
| cells | about 50,000 | 46,684 synthesized (sign-off's count, macros aside), 56,850 placed | 46,684, 60,139 |
| power-up from the functional resets alone | every output known from the release, packets as the model's, no mux pulse under half the faster period | 27 of 27 RTL runs, 10 of 10 netlist runs at SS and 10 of 10 at FF; shortest pulses 0.452/0.437 ns core, 0.807/0.793 ns link at SS | 27 of 27 RTL runs, 10 of 10 netlist runs (SS) |
| video delivered, workload | at least 100% | 100% | 100% |
| egress beats per cycle, workload | at least 1.0 | 1.0 | 1.0 |
| video rate at egress, workload | reported | 75.3 Gb/s | 75.3 Gb/s |
| DRC, LVS, routing | no violation | 0 router violations; drc and lvs pass (macros as black boxes) | the same |
| coverage (lines, branches) | at least 90% | 98.9%, 98.3% | 98.9%, 98.3% |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| static IR drop | under 3% per rail | 2.22% (14.0 mV) at 155.8 mW, fed over the 27 M8 pin straps; an estimate, since the macros' power comes from their Liberty and `power.macro_mw` | 2.22% at 156.9 mW |

## Status

Closed in release 1.0:

- The whole block at full size: RTL, reference model and vectors, the
  self-checking testbench (twelve runs), constraints for `r1`, `r2` and
  `shift`, the flow from synthesis to GDS with a routed ECO stage, the
  views, and the integration notes.
- Sign-off at the release bars: every check passed or was not applicable
  with its reason (frozen: nothing is frozen; antenna: the kit has no
  antenna rules; rebuilt: no committed view; levels: no hardened
  sub-block). The lock check passed against the locked limits, the die
  area goal held, and the eight faults planted in the own checks each
  turned their check from pass to fail.
- Own checks: scan shift through all 16 chains of the final netlist, the
  four-state reset check, the floorplan check (outline, starting
  utilization, pin sides and south pin order, macros, keep-outs, routing
  layers, M7 reservation), the layout check (skew and insertion in `r1`
  and `r2` at SS and FF, SLVT share, M7 on the routed DEF and the LEF),
  the rate switch test on the RTL and on the final netlist with layout
  delays, and the view check.
- The review findings (`doc/design_review.rst`): DR-1 to DR-12, R-1 to
  R-5, and the closure review C-1 to C-8 (C-9 and C-10 in release 1.1).

Closed in release 1.1:

- Power-up from the functional resets alone (design review C-9), with the
  failing test first, the RTL change, release 1.0 rebuilt to its recorded
  DEF and the functional ECO on its database, signed off with `frozen`
  (see "Release 1.1").
- The bench run `reset_link` follows the interface document for a line
  whose attribute record was sent while the link was down (C-10).

Closed in release 1.2:

- Hold-buffer and power recovery on the release 1.1 RTL, in a new layout
  with release 1.1's outline, pins and pin order (see "Release 1.2"): the
  causes H-1 to H-4 and the plan review P2-1 to P2-5 in the design review.
- The power-up test on the final netlist runs at FF as well as at SS.
- The layout check counts the macro clock pins in each tree's skew and
  insertion.

Open:

- The power-up test on the final netlist runs from three random starting
  states besides the seven orders from unknown values, at each corner.
- 13 of the 32 macro clock pins see their clock after the earliest
  register of their tree that launches into them (by up to 49.3 ps on the
  estimated wires after the trees); 1,241 of the 2,314 hold buffers serve
  only the 9.0 ps sign-off margin, which the gap between the router's
  timer and sign-off sets ("Hold and power recovery").
- Coverage of the sign-off's bench misses the clear of an unselected mux
  side while its clock runs (`rtl/dprx_clock_mux.v` lines 60 to 62); the
  clocking unit test covers it.
- The link tree keeps 19.3 ps of margin to its 350 ps insertion target
  (330.7 ps in `r2` at SS), and the core tree 36.5 ps; every skew keeps
  34 ps or more. The run record "Fixed outline, pin order and clock cells"
  says where the link tree's delay goes.
- The drc check samples 128 of the die's 638 windows a run. With eight
  further seeds on the final layout, nine draws covered 327 windows
  together, with no judged marker ("DRC windows of the final layout"). The
  other 311 windows, 138 of them over cells, were not checked by the deck.
- The IR drop is fed over the block's M8 pin straps; the chip's M9 landing
  pattern that the figure assumes is given in the integration notes and is
  not modelled here.
- Mutants that survive are argued in the design review (MU-1 to MU-8): five
  change nothing at the ports, two only delay packets where the interface
  gives no bound, two need a backed-up link-to-core FIFO that no run
  reaches, and one needs a million events.
- The clock mux interlock and the reset gating of `m_axis_tvalid` and
  `reg_ack` are crossings of scheme `other`, which sign-off takes on their
  written reason; the clocking unit test and the switch tests cover them.

RTL freeze: the RTL was frozen at commit `27e7854` for release 1.0. Release
1.1 changed it once, in commit `3c419c1`, for design review C-9, with the
failing power-up test named in its commit message. Release 1.2 keeps
release 1.1's RTL. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Flat timing across a hierarchy does not apply: the block is one flat level,
so its sign-off timing is already flat.

## Tools

The flow needs the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in `tools/README.rst`, which also gives
the tool behind each make target, and OpenROAD, KLayout, Verilator, make,
Tcl and Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts
must be installed at `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command (version 1.6d); its configuration is
`signoff/dprx.toml`, which includes the locked limits
`signoff/dprx.limits.toml`. The lock check compares that file with the
locked copy of the limits that the command finds beside the checkout, so a
sign-off run is made in a checkout placed there.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the report scripts' tests, unit tests, the power-up test on the RTL, sign-off of the lock, design, bench, coverage and mutants, release 1.1 rebuilt for its pins, the flow through scan stitching with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off run on the placed DEF |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make unit`, `make bench`, `make switch-test` | the unit tests, the twelve testbench runs and the rate switch test in the simulator |
| `make powerup-test`, `make powerup-test-netlist`, `make powerup-test-netlist-ff` | the power-up test on the RTL (27 runs) and on the final netlist with layout delays at SS and at FF (10 runs each) |
| `make reset-check-netlist`, `make scan-shift-netlist` | the four-state reset check and the scan shift on the final netlist with layout delays |
| `make release-1.0`, `make release-1.1` | release 1.0 or 1.1 rebuilt from its commit in `build/release-1.0` or `build/release-1.1`, its final DEF compared with its record |
| `make gds` | the whole flow from synthesis to GDS, with release 1.1's pins: scan order after the clock trees, the routed hold repair, the hold buffer removal and the threshold recovery |
| `make views` | the hand-off views, read back by `make check-views` |
| `make signoff` | release 1.1 rebuilt, the flow, the views, the sign-off run at the release bars, the own checks and the two job targets; `RECORD=1` records `runs/signoff.csv` instead |
| `make pin-table`, `make clock-insertion`, `make hold-census` | the pin order and insertion tables of the integration notes, and the hold buffer census |
| `make power-split`, `make target-hold-buffers`, `make target-cell-power` | the sign-off's power of the final layout by class, and the job targets of release 1.2 |
| `make script-tests` | the power split and job target scripts on hand-written good and damaged inputs |
| `make reports`, `make picture`, `make doc-picture` | timing per mode and the layout pictures |

`build/` holds every result; it is not committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design plan: clocks, modes, resets, units, rates, sizes, floorplan, power grid, timing plan |
| `doc/interface.rst` | ports, link framing, packets, registers, resets and conflicts: the reference for verification |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/constraints.rst` | the three modes' constraints and every exception with its reason |
| `doc/layout.rst` | the layout flow: stages, outline and pins, clock cells, trees, routing, ECO |
| `doc/signoff.rst` | the sign-off run, the own checks, the faults and the hand-off views |
| `doc/integration.rst` | integration notes for the chip: views, pin order, clocks, power-up, test, port timing, physical data |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `tb/README.rst` | the testbench runs and figures |
| `runs/README.rst` | the table of runs and the records of the runs that decided something |
