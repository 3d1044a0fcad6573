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

The picture shows the final layout of run 21 (`make doc-picture`): the
link logic in the west strip, the 16 SRAMs in three rows of facing column
pairs, the register files and output stage in the east strip, and the
south band with the register block and the pins.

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

Figures come from the release runs of release 1.1 on commits `276e24a`
(record) and `7d36411` (release), on the layout of run 21 in
`runs/README.rst`. Timing, layout, deck and function figures are from
`signoff run`; clock tree, SLVT, scan and M7 figures from the own checks
of `make signoff`; throughput from the testbench's workload run. Figures
that depend on the SRAM and register-file views are estimates, because
those views are typical only (10% derate at every corner).

| Target | Required | Measured |
|---|---|---|
| `sys_hi` 1.125 GHz, R1, setup at SS | slack at least 0 | +110.8 ps (r1, SS) |
| R2 (`sys_lo`, `lclk_ro`) on the same trees | slack at least 0 | +388.6 ps (r2, SS) |
| scan shift, `scan_clk` 100 MHz | slack at least 0 | +4,571.8 ps (shift, SS); all 16 chains shift with layout delays at SS and FF |
| hold at SS, TT and FF, every mode | slack at least 0 | +8.6 ps (FF), +16.9 ps (TT), +27.5 ps (SS) |
| clock skew per domain, R1 and R2 | at most 80 ps | core 26.8, link 34.4, MAC 8.6 ps at SS (26.8, 24.2, 11.0 at FF) |
| insertion from pin through mux, R1 and R2 | at most 350 ps | core 304.8, link 335.0, MAC 184.9 ps at SS (209.8, 223.8, 122.7 at FF) |
| SLVT share | at most 32% | 4.4% (2,620 of 60,139 cells) |
| outline, fixed at RTL freeze | 60,800 to 62,050 um2 | 217.512 x 282.420 um, 61,430 um2 (1.298 tall to 1 wide) |
| starting utilization | 53% | 53.1% (57.8% routed, before fill) |
| M7 reservation | one track in three free | 1,133 of 3,399 tracks, no block shape on them, open in the LEF |
| scan chains | 16, at most 1,300 flops, one domain each | 9 link, 6 core, 1 MAC; longest 1,205; all 16 shift |
| cells | about 50,000 | 46,684 synthesized (sign-off's count, macros aside), 60,139 placed |
| power-up from the functional resets alone | every output known from the release, packets as the model's, no mux pulse under half the faster period | 27 of 27 RTL runs, 10 of 10 netlist runs (SS); shortest pulses 0.452/0.437 ns core, 0.807/0.793 ns link on the netlist |
| changes against release 1.0 (`frozen`) | pins, pin order, outline, placement, clock trees kept | 8 cells added, 3 removed and listed, 0 resized, 0 moved, 27 nets rerouted |
| video delivered, workload | at least 100% | 100% |
| egress beats per cycle, workload | at least 1.0 | 1.0 |
| video rate at egress, workload | reported | 75.3 Gb/s |
| DRC, LVS, routing | no violation | 0 router violations; drc and lvs pass (macros as black boxes) |
| coverage (lines, branches) | at least 90% | 98.9%, 98.3% |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (release 1.0 also drew seeds 2 and 3: 28, 19 and 28, 18) |
| static IR drop | under 3% per rail | 2.22% (14.0 mV) at 156.9 mW, fed over the 27 M8 pin straps; an estimate, since the macros' power comes from their Liberty and `power.macro_mw` |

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

Open:

- The power-up test on the final netlist runs at SS only, and from three
  random starting states besides the seven orders from unknown values.
- Coverage of the sign-off's bench misses the clear of an unselected mux
  side while its clock runs (`rtl/dprx_clock_mux.v` lines 60 to 62); the
  clocking unit test covers it.
- The link tree keeps 15 ps of margin to its 350 ps insertion target
  (335.0 ps in `r2` at SS); every other skew and insertion figure keeps
  45 ps or more. The run record "Fixed outline, pin order and clock cells"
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
- Hold buffers (5,670) are left as they are; `make hold-census` counts them
  by class, mode and stage for later recovery ("Hold buffers of the final
  layout").

RTL freeze: the RTL was frozen at commit `27e7854` for release 1.0. Release
1.1 changed it once, in commit `3c419c1`, for design review C-9, with the
failing power-up test named in its commit message. A later RTL change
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
| `make ci` | the test command: model tests, unit tests, the power-up test on the RTL, sign-off of the lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off run on the placed DEF |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make unit`, `make bench`, `make switch-test` | the unit tests, the twelve testbench runs and the rate switch test in the simulator |
| `make powerup-test`, `make powerup-test-netlist` | the power-up test on the RTL (27 runs) and on the final netlist with layout delays (10 runs) |
| `make reset-check-netlist`, `make scan-shift-netlist` | the four-state reset check and the scan shift on the final netlist with layout delays |
| `make release-1.0` | release 1.0 rebuilt from its commit in `build/release-1.0`, its final DEF compared with its record |
| `make gds` | release 1.1: the functional ECO of release 1.0's layout (`functional-eco`), the routed ECO stage and GDS; `FINAL_FROM=6_1_fill` runs the whole flow from synthesis instead |
| `make views` | the hand-off views, read back by `make check-views` |
| `make signoff` | the flow, the views, the sign-off run at the release bars and the own checks; `RECORD=1` records `runs/signoff.csv` instead |
| `make pin-table`, `make clock-insertion`, `make hold-census` | the pin order and insertion tables of the integration notes, and the hold buffer census |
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
