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

The picture shows the final layout of run 20 (`make doc-picture`): the
link logic in the west strip, the 16 SRAMs in three rows of facing column
pairs, the register files and output stage in the east strip, and the
south band with the register block and the pins.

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

Figures come from the release run on commit `5fd489b` (layout of run 20
in `runs/README.rst`). Timing, layout, deck and function figures are from
`signoff run`; clock tree, SLVT, scan and M7 figures from the own checks
of `make signoff`; throughput from the testbench's workload run. Figures
that depend on the SRAM and register-file views are estimates, because
those views are typical only (10% derate at every corner).

| Target | Required | Measured |
|---|---|---|
| `sys_hi` 1.125 GHz, R1, setup at SS | slack at least 0 | +110.8 ps (r1, SS) |
| R2 (`sys_lo`, `lclk_ro`) on the same trees | slack at least 0 | +293.6 ps (r2, SS) |
| scan shift, `scan_clk` 100 MHz | slack at least 0 | +4,572 ps (shift, SS) |
| hold at SS, TT and FF, every mode | slack at least 0 | +8.6 ps (FF), +16.9 ps (TT), +27.5 ps (SS) |
| clock skew per domain, R1 and R2 | at most 80 ps | core 26.8, link 34.4, MAC 8.6 ps at SS (26.8, 24.2, 11.0 at FF) |
| insertion from pin through mux, R1 and R2 | at most 350 ps | core 304.8, link 335.0, MAC 184.9 ps at SS (209.8, 223.8, 122.7 at FF) |
| SLVT share | at most 32% | 4.4% (2,621 of 60,134 cells) |
| outline, fixed at RTL freeze | 60,800 to 62,050 um2 | 217.512 x 282.420 um, 61,430 um2 (1.298 tall to 1 wide) |
| starting utilization | 53% | 53.1% (57.8% routed, before fill) |
| M7 reservation | one track in three free | 1,133 of 3,399 tracks, no block shape on them, open in the LEF |
| scan chains | 16, at most 1,300 flops, one domain each | 9 link, 6 core, 1 MAC; longest 1,205; all 16 shift |
| cells | about 50,000 | 46,704 synthesized, 60,134 placed (5,670 of them hold buffers) |
| video delivered, workload | at least 100% | 100% |
| egress beats per cycle, workload | at least 1.0 | 1.0 |
| video rate at egress, workload | reported | 75.3 Gb/s |
| DRC, LVS, routing | no violation | 0 router violations; drc and lvs pass (macros as black boxes) |
| coverage (lines, branches) | at least 90% | 99.2%, 98.7% |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (seed 2: 28, 19; seed 3: 28, 18) |
| static IR drop | under 3% per rail | 2.21% (13.9 mV) at 156.7 mW, fed over the 27 M8 pin straps; an estimate, since the macros' power comes from their Liberty and `power.macro_mw` |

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
  R-5, and the closure review C-1 to C-8.

Open:

- Power-up (C-9): the core and link domains are reset only on their first
  clock edges after the release, so the chip must apply the power-up
  sequence of the integration notes (a reset in test mode, then
  `mac_rst_n` 8 `sys_hi` cycles after `core_rst_n`). From unknown
  flip-flops without it, the netlist does not leave reset cleanly. The RTL
  is unchanged; this is for its next revision.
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

RTL freeze: the RTL is frozen at commit `27e7854`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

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
`signoff/dprx.limits.toml`, and its locked copy must stand at
`../shared/lock` beside the checkout for the lock check to pass.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, sign-off of the lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off run on the placed DEF |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make unit`, `make bench`, `make switch-test` | the unit tests, the twelve testbench runs and the rate switch test in the simulator |
| `make gds` | the flow from synthesis to the routed database (with the ECO stage) and GDS |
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
