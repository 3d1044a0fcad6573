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

The picture shows the final layout of run 26, release 1.6 (`make
doc-picture`): the link logic in the west strip, the 16 SRAMs in three rows
of facing column pairs, the register files and output stage in the east
strip, the south band with the register block and the pins, and the 47
spare cell groups, all free.

## Release 1.6

Release 1.6 is a respin of the base layers that mends four faults of
release 1.5's RTL against the interface document and the specification,
on release 1.5's outline, pins and pin order, by release 1.5's flow.
`REVISION` reads `0x00000106`.

- A core reset held while complete packets wait lets out at most the two
  packets that the MAC side had started: the egress write side raises its
  reset request for the whole core reset (`rtl/dprx_egress_write.v`).
- A line starts, is accepted or dropped and is counted at its LS, so a
  line cut after 1 to 14 stream bytes is counted: the unpacker's
  `pw_start` comes ahead of the first word (`rtl/dprx_unpack_repack.v`,
  `rtl/dprx_linebuf.v`, `rtl/dprx_linebuf_slots.v`).
- The link-to-core FIFO clears each pointer only through its registered
  handshake flags, so the other side never sees a pointer move before the
  flag that announces it (`rtl/dprx_link_fifo.v`).
- The event crossings of `DESKEW_ERRORS` and `LINK_OVERFLOWS` send a
  registered copy of the link reset that falls two link cycles before the
  toggle clears, so a reset is never counted (`rtl/dprx_event_sync.v`).
- Each fault has a test that fails on release 1.5's RTL and passes now:
  the output and input-side unit tests, two new unit tests of the
  link-to-core FIFO and the event crossing, and the bench runs
  `reset_hold` and `short_line`, which run in `make bench`, CI and `make
  signoff` beside the twelve runs of `design.json`.
- The sign-off's waiver of the synchronized link reset, whose reason
  covered none of the crossings that it took, is gone; the clock mux
  interlock's waiver gives the reason that holds for a select that
  changes during a switch.
- The switch and power-up tests judge the netlist's mux pulses against
  half the faster period with no allowance, and the low pulses miss it
  (see "Targets and results").
- `make signoff` rebuilds release 1.5 from commit `795772e` to its
  recorded final DEF (`make release-1.5`) as the start of the `frozen`
  check and the reference of the LEF pins. Release 1.4's rebuild (`make
  release-1.4`), the metal-only stage (`eco/metal_eco.mk`) and its script
  cases (`make eco-script-tests`) stay in the tree but run in neither
  `make signoff` nor CI. They last ran in `make signoff` at commit
  `795772e` and in CI at commit `11a256c`.

Release 1.6 is commit `9c9ab61`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt releases 1.0 and 1.1 to
their recorded final DEFs, rebuilt release 1.5 to its own (SHA-256
`47b5095c290b`), built the new layout to the same final DEF as the record
run (SHA-256 `7969dfbe5faf`), wrote and read back its views (169 checks,
LEF pins byte-equal to release 1.5's), and gave SIGNOFF PASS at the release
bars with `lock`, `frozen`, `crossings` (15 of 15), `goals`, `faults` (13
of 13) and `record` (18 of 18) passing. 23 of its 24 steps passed in 84
minutes. The job target on hold buffers kept from release 1.2 failed
(2,932 against at most 2,835). The four netlist pulse steps pass with their
miss listed. Both misses stand as project rows in `signoff/pending`, which
the sign-off command leaves to the project's own steps; `tb/pending` does
not exist. The figures had been recorded first by `make signoff RECORD=1`
in the checkout. The commits after `9c9ab61` change documents and run
records only. CI (`.ci/run` on a clean clone of `9c9ab61` with an empty
home folder) passed in 19 minutes.

The run records are "Base-layer respin: release 1.6"
(`runs/respin_1_6.rst`: the faults, their mends and tests, cells, timing,
power and clocks, the worst paths and what failed on the way), "Release
1.6 sign-off" (`runs/release_1_6.rst`) and, for the mux pulses, "Rate
switch test on the final netlist" (`runs/switch_netlist.rst`).

## Release 1.5

Release 1.5 is a respin of the base layers that puts `REVISION` into the
RTL. The register at `0x0048` reads `0x00000105` (bits 15 to 8 the major,
7 to 0 the minor release), a write changes nothing, and `0x004C` stays
unmapped. Release 1.4 had made the register in metal on spare cells, with
its flip-flop on no scan chain; release 1.5 lays the block out again by
release 1.3's flow on release 1.4's outline, pins and pin order.

- `rtl/dprx_regs.v` decodes word `0x12` into the flip-flop
  `select_revision`, and the read data takes the parameter
  `REVISION_VALUE` (`16'h0105`) while it is set. Nothing else in the RTL
  changed. The flip-flop is synthesized and stitched like every other and
  stands on scan chain 10 at position 958 of 1,016.
- The register tests (bench run `regs`, register unit test, reference
  model) take the expected value from the release setting
  `RELEASE_REVISION` in the Makefile, given to every run as
  `+revision=00000105`; each sign-off bench run in `design.json` carries it
  (`make check-release-setting`), and a run without it fails. `make
  revision-faults` shows the tests failing on the RTL with bit 0 of the
  constant cleared and without the setting. `make rollin-test` runs
  release 1.4's patched bench run `regs` and unit test, from its commit
  unchanged, on this RTL with `REVISION_VALUE` set to `0x0104` through a
  SystemVerilog configuration: both pass, and both fail without it.
- The layout is new, so base layers, placement and clock trees are not
  held; the sign-off's `frozen` check holds pins, pin order and outline to
  release 1.4's final DEF, which `make release-1.4` rebuilds from commit
  `c671b9d` (release 1.3's layout from this checkout's release 1.1 pins,
  then the metal-only change, checked against release 1.4's recorded
  SHA-256 `f143683fb20c`), and the abstract's pins are byte-equal to
  release 1.4's (`make lef-pins`). Every spare is free and tied as release
  1.3 placed it.
- The scan shift test watches the `REVISION` flip-flop and shows it loaded
  from `scan_in[10]` and unloaded to `scan_out[10]` with both values, at
  zero delay and with layout delays at SS and FF (`SCAN_WATCH`).
- Release 1.4's patches, change table and sign-off configuration
  (`eco/revision/`, `signoff/dprx_revision.toml`) live in its commit
  `c671b9d`, and `make release-1.4` rebuilds it. The metal-only stage and
  its checks were kept for a later change, as `make eco-stage
  METAL_ECO=eco/NAME` (specification, "Metal-only changes"), with their
  tests on hand-written cases in CI; the stage itself was not run on
  release 1.5's layout.

Release 1.5 is commit `795772e`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt releases 1.0 and 1.1 to
their recorded final DEFs, rebuilt release 1.3's layout and release 1.4's
metal-only change to theirs, built the new layout to the same final DEF as
the record run (SHA-256 `47b5095c290b`), wrote and read back its views
(169 checks, LEF pins byte-equal to release 1.4's), and gave SIGNOFF PASS
at the release bars with `lock`, `frozen`, `goals`, `faults` (13 of 13)
and `record` (18 of 18) passing, and all 22 steps passing in 85 minutes:
the scan shift with the `REVISION` flip-flop watched, the register read on
the final netlist at SS and FF, the spare checks and the targets kept from
releases 1.2 and 1.3 among them. The figures had been recorded first by
`make signoff RECORD=1` in the checkout. `signoff/pending` and
`tb/pending` did not exist then. The netlist's mux pulses were judged
against half the faster period less 20 ps, which release 1.6 no longer
allows.
The commits after `795772e` change documents and run records only. CI
(`.ci/run` on a clean clone of `795772e` with an empty home folder) passed
in 18 minutes.

The run records are "Base-layer respin: release 1.5"
(`runs/respin_1_5.rst`: the RTL change, the tests' differences from
release 1.4's, cells, the flip-flop's chain, what the respin changed in
timing, power and clocks, and what failed on the way) and "Release 1.5
sign-off" (`runs/release_1_5.rst`).

The respin cost setup slack: `r1` at SS keeps +28.8 ps against +46.8 ps in
release 1.4. The worst path is the unpacker's slot select, the family of
release 1.4's worst path, which the change does not touch; the new
placement and repair gave its high-fanout select a slower buffering, and
the flow's settings stayed those of release 1.3 (run record, "Timing,
power and clocks").

## Release 1.4

The files that this section names (`eco/revision/`,
`signoff/dprx_revision.toml` and the `revision-*` targets) are those of
release 1.4's commit `c671b9d`; release 1.5 replaced them (see "Release
1.5"). Release 1.4 adds the read-only register `REVISION` at `0x0048`, which
reads `0x00000104` (bits 15 to 8 the major, 7 to 0 the minor release), so
that a driver can tell the releases apart; releases 1.0 to 1.3 read 0
there. It is made in metal and vias alone on release 1.3's routed layout,
with the spare cells that release 1.3 placed.

- Main's `rtl/` is release 1.3's RTL. Release 1.4 is `rtl/` with
  `eco/revision/rtl.patch` applied, and its tests are `tb/` and
  `tests/unit/` with `eco/revision/tb.patch` applied. make applies both to a
  copy in `build/revision` and never to the checkout (`make
  revision-sources`, `revision-unit`, `revision-bench`, `revision-cross`).
- The gate-level change is `eco/revision/changes.tsv`: six spares of group
  g11 decode word `0x12`, the scan flip-flop `spare_g16_sdfh_1` holds
  `select_revision`, and two INV and two NAND2 spares of g16 add it to read
  data bits 2 and 8 on one input each of the two OR gates that collect
  them. No cell was added, removed, moved, resized or swapped.
- The stage `7_revision` (`make revision-eco`) checks release 1.3's final
  DEF by its SHA-256, moves the pins of the table, and routes the 23
  changed nets on M2 to M4 in a session where every other net is held as
  special wires. Nets that gain a pin keep every wire and take a branch.
  Every wire and via from V4 up is as in release 1.3, and the LEF's pins
  are byte-equal to release 1.3's. The specification ("Metal-only
  changes") describes the method.
- Its sign-off configuration is `signoff/dprx_revision.toml`, with the
  block's limits under its own name, a `[frozen]` table against release
  1.3's final DEF (base layers, pins, pin order, outline, netlist and the
  layers from V4 up, the 13 changed instances excepted) and the patched
  RTL's synthesis as `files.synth`. Own steps check the spares against the
  change table (`check-spares-eco`) and read `REVISION` on the final
  netlist with layout delays at SS and FF (`revision-read-netlist`).

Release 1.4 is commit `c671b9d`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt releases 1.0 and 1.1 to
their recorded final DEFs, built release 1.3's layout again to its
recorded final DEF, applied the patches and ran the unit and register
tests on the copy, made the change to the same DEF as the record run
(SHA-256 `f143683fb20c`), wrote and read back its views (170 checks), and
gave SIGNOFF PASS at the release bars with `lock`, `frozen` (18 of 18),
`goals`, `faults` (12 of 12) and `record` passing, and all 26 steps
passing, the register read on the final netlist at SS and FF, the spare
check against the change table and the targets kept from release 1.2 among
them. The figures had been recorded first by `signoff run
signoff/dprx_revision.toml --record` on run 24. `tb/pending` does not
exist, since nothing stands open. The commits after `c671b9d` change
documents and run records only.

The run records are "Metal-only ECO: REVISION register"
(`runs/revision_eco.rst`: the change table, the spares and nets, the paths
through the spares, what failed on the way) and "Release 1.4 sign-off"
(`runs/release_1_4.rst`). Release 1.3's configuration is not run again by
`make signoff`, since the base layout is byte-equal to the one that its
release run signed off.

Open in release 1.4: the added flip-flop is on no scan chain, so scan tests
reach it only through capture, and no test patterns were generated for the
changed capture logic. Four of the free spare kinds now reach 53 to 59 um
instead of about 37 um round groups g11 and g16, whose inverters, NAND2,
NOR2 and NAND3 are used. A net that gains a pin must have no wire above
M4, or the router routes it anew; the decode was chosen with that in view.

## Release 1.3

Release 1.3 is a new layout of the unchanged RTL with spare cells in its
base layers, so that a logic fix after tape-out changes only metal and
vias, with release 1.2's outline, pins and pin order. What changed:

- A flow stage after scan stitching and before repair and the clock trees
  places 47 groups of 19 spare cells (893 cells, 1.5% of the placed
  cells): tie cells, inverters, buffers, NAND2, NOR2, AOI22, OAI22, NAND3,
  XOR2, XNOR2, two scan flip-flops and a flip-flop with asynchronous reset.
  Every standard cell has a whole group within 38.6 um (at most 40 um).
  Every input is tied by a tie cell of its own group, every output is
  open, the flip-flops' clocks are tied, and no spare is on a tree or a
  chain. The specification ("Spare cells") gives the mix and the sizes.
- No later stage moves, resizes, swaps or rewires a spare: the gates and
  tie nets carry dont_touch, the flip-flops are held by name, and the
  threshold recovery leaves them alone. The constraint check runs again
  after the spare stage, and the scan check takes the spare flip-flops from
  the spare table.
- Own sign-off steps hold the final layout to the spare table
  (`check-spares`) and measure the reach (`target-spare-reach`); the views
  include `dprx_spare_cells.tsv`, read back against the netlist view; the
  integration notes say where the spares are and how a metal-only change
  reaches them.
- `make release-1.2` rebuilds release 1.2 from its commit to its recorded
  final DEF, the start of the sign-off's `frozen` check.

Release 1.3 is commit `0dfc1d8`. `make signoff` on a clean clone of it,
placed beside the project's checkout, rebuilt releases 1.0, 1.1 and 1.2 to
their recorded final DEFs, built the new layout to the final DEF of the
record run, wrote and read back the views (169 checks), and gave SIGNOFF
PASS at the release bars with `lock`, `frozen`, `goals`, `faults` (12 of
12) and `record` passing, and all 19 steps passing, the spare checks and
the targets kept from release 1.2 among them. `tb/pending` does not exist,
since nothing stands open. The commits after `0dfc1d8` change documents
and run records only.

The run records are "Spare cells" (the plan's figures, the reach and what
the spares cost against release 1.2) and "Release 1.3 sign-off"
(`runs/release_1_3.rst`, with the worst paths of each mode).

The sign-off's `frozen` check holds pins, pin order and outline to release
1.2's final layout. It does not hold placement and the clock trees, since
the spares are placed before repair and the trees, so every standard cell
is placed anew round them. The floorplan still reads its pins from release
1.1's final DEF, whose pins release 1.2 kept, so CI rebuilds release 1.1
and only `make signoff` rebuilds release 1.2.

Open in release 1.3: a metal-only change that uses the spares was not
tried. With the new trees 19 of the 32 macro clock pins see their clock
after the earliest register that launches into them (by up to 92.5 ps on
the estimated wires after the trees), and the hold buffers rose from 2,314
to 2,616, 1,301 of them for the 9.0 ps sign-off margin alone; both stay
under the targets kept from release 1.2. The link tree keeps 13.1 ps of
margin to its 350 ps insertion target.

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

Release 1.6's figures come from its record run, `make signoff RECORD=1` in
the checkout on run 26, and from its release run ("Release 1.6 sign-off"),
which rebuilt the same layout on a clean clone of commit `9c9ab61` and
confirmed them. Release 1.5's are from its release run on commit `795772e`
(run 25). Timing, layout, deck, power and function figures are from
`signoff run`; clock tree, SLVT, scan, spare and M7 figures from the own
checks of `make signoff`; the hold buffers from the census and the
standard-cell power from the sign-off's power table; the mux pulses from
the switch and power-up tests on the netlist; throughput from the
testbench's workload run. Figures that depend on the SRAM and
register-file views are estimates, because those views are typical only
(10% derate at every corner). Two targets are missed, and both stand open
in `signoff/pending` under project rows, which the sign-off command leaves
to the project's own steps.

| Target | Required | Release 1.6 | Release 1.5 |
|---|---|---|---|
| held core reset with packets waiting | at most the two started packets leave | 1 packet finished at each held reset of 300 to 600 ns (`reset_hold`, output unit test) | every waiting packet left |
| line cut before its first word | counted in `LINES_RECEIVED` and `LINES_ABORTED`, or `LINES_DROPPED` | 19 of 19 `short_line` cases counted; input-side unit test | counted nowhere from 1 to 14 bytes |
| crossing pointers and event counts at a reset | the flag leads every pointer move; no count from a reset | FIFO and event crossing unit tests: 0 breaks and misses over 64 and 96 resets | a pointer or toggle could move ahead of its flag |
| `REVISION` register | in the RTL, reads the release, writes ignored | reads `0x00000106` in the bench, unit test and model against the release setting, and on `6_final.v` at SS and FF | `0x00000105` |
| `REVISION` flip-flop on a scan chain | stitched like every other flip-flop | chain 10, position 739 of 1,016; loaded and unloaded at zero delay, SS and FF | chain 10, position 958 |
| outline, pins, pin order (`frozen` against release 1.5) | unchanged | 3 of 3 items pass; 871 LEF pins byte-equal to release 1.5's | kept from release 1.4 |
| spares (kept from release 1.3) | all free and tied; every cell within 40 um of a whole group; at most 2% | 893 free, 15 rules pass; largest reach 37.8 um; 1.54% | 893 free; 38.0 um; 1.54% |
| hold buffers (kept from release 1.2) | at most 2,835 | **missed**: 2,932, 1,813 of them for margin only (`own:hold_buffers`) | 2,451 |
| standard-cell power, workload at SS (kept from release 1.2) | at most 19.0 mW | 18.46 mW | 18.61 mW |
| `sys_hi` 1.125 GHz, R1, setup at SS | slack at least 0 | +40.3 ps | +28.8 ps |
| R2 (`sys_lo`, `lclk_ro`) on the same trees | slack at least 0 | +400.7 ps | +191.9 ps |
| scan shift, `scan_clk` 100 MHz | slack at least 0 | +4,571.5 ps; all 16 chains shift with layout delays at SS and FF | +4,578.9 ps |
| hold at SS, TT and FF, every mode | slack at least 0 | +2.3 ps (FF), +15.3 ps (TT), +27.1 ps (SS) | +4.7, +14.5, +24.4 ps |
| clock skew per domain, R1 and R2, macros counted | at most 80 ps | core 31.5, link 32.2, MAC 30.6 ps at SS | core 37.1, link 36.2, MAC 28.1 ps |
| insertion from pin through mux, R1 and R2, macros counted | at most 350 ps | core 310.5, link 333.0, MAC 209.4 ps at SS (R1) | core 327.1, link 335.8, MAC 208.3 ps |
| no mux pulse under half the faster period (0.444 ns core, 0.800 ns link) | every high and low pulse of both mux outputs | RTL met; final netlist **missed** on the low pulses: `core_clk` 0.436 ns SS, 0.442 ns FF, `link_clk` 0.791 ns SS, 0.795 ns FF (high pulses 0.453/0.447 and 0.809/0.805 ns met), because each clock path falls 8.5 and 9 ps (SS), 2.5 and 5 ps (FF) slower than it rises; no pulse near a switch shorter than the steady ones (`own:mux_pulse_netlist`) | judged against half the period less 20 ps |
| SLVT share | at most 32% | 3.5% (2,032 of 58,016 cells) | 3.7% |
| starting utilization | 53% | 53.1% (57.5% routed, before fill) | 53.1% (57.5%) |
| M7 reservation | one track in three free | 1,133 of 3,399 tracks, no block shape on them, open in the LEF | the same |
| scan chains | 16, at most 1,300 flops, one domain each | 9 link, 6 core, 1 MAC; longest 1,205; 17,753 flip-flops, all on the chains; all 16 shift | 17,748 flip-flops |
| cells | about 50,000 | 46,506 in synthesis, 58,016 placed | 47,192, 57,986 |
| power-up from the functional resets alone | every output known from the release, packets as the model's | 27 of 27 RTL runs, 10 of 10 netlist runs at SS and 10 of 10 at FF | the same on release 1.5's netlist |
| video delivered, workload | at least 100% | 100% | 100% |
| egress beats per cycle, workload | at least 1.0 | 1.0 | 1.0 |
| DRC, LVS, routing | no violation | 0 router violations; drc and lvs pass (macros as black boxes) | the same |
| coverage (lines, branches) | at least 90% | 98.9%, 98.0% | 98.9%, 98.3% |
| mutants (all, control) | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| static IR drop | under 3% per rail | 2.21% (13.9 mV) at 155.7 mW, fed over the 27 M8 pin straps (an estimate) | 2.22% at 155.9 mW |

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

Closed in release 1.3:

- Spare cells in the base layers for metal-only changes, placed by a flow
  stage, tied off and kept from every later stage, with their own sign-off
  steps, view and integration notes (see "Release 1.3"); the plan review
  P3-1 to P3-5 in the design review.
- Release 1.2 rebuilds from its commit to its recorded final DEF
  (`make release-1.2`).

Closed in release 1.4:

- The missing revision field (design review V-1): `REVISION` at `0x0048`
  reads `0x00000104`, made in metal alone on release 1.3's routed layout
  with 11 spares (see "Release 1.4"); the plan review P4-1 to P4-5 in the
  design review.
- A metal-only change routed with the spares: every spare pin that the
  change used was reached on M1 to M4, and no wire or via from V4 up
  changed.

Closed in release 1.5:

- `REVISION` in the RTL (V-1 in the RTL), its flip-flop on scan chain 10,
  and every spare free again, in a new layout on release 1.4's outline,
  pins and pin order (see "Release 1.5"); release 1.4's open items R4-1
  and R4-3 and the plan review P5-1 to P5-6 in the design review.
- The register tests hold the RTL to a release setting that every run
  carries, and fail without it.
- Release 1.4 rebuilds from its commit to its recorded final DEF
  (`make release-1.4`).

Closed in release 1.6:

- The four faults of release 1.5 at resets and line starts (held core
  reset with packets waiting, lines cut before their first word, the
  link-to-core FIFO pointers and the event counts at a reset), each with a
  test that fails on release 1.5's RTL, in a new layout on release 1.5's
  outline, pins and pin order (see "Release 1.6").
- The reset crossing waiver that was wider than its reason is gone, and
  the clock mux interlock's waiver gives a true reason.
- The netlist's mux pulses are judged against half the faster period
  without an allowance; the miss is listed below.
- The interface document gives the rules for block lock, alignment
  attempts, the source's ALIGN and `COUNT`, the supported `CLK_CTRL`
  values and test mode, slot release, `SEG_CFG` per line, the egress
  capacity, an injection that passes to the next line, records after a
  core reset and the register port's timing; the design review argues
  MU-1 on the running link clock.
- Release 1.5 rebuilds from its commit to its recorded final DEF
  (`make release-1.5`).

Open:

- The mux output pulses on the final netlist: the low pulses of both
  outputs are 2 to 9 ps under half the faster period at SS and FF, from
  the rise and fall delays of each clock path ahead of the mux output,
  which the switch does not shorten (`own:mux_pulse_netlist` in
  `signoff/pending`, run record "Rate switch test on the final netlist").
  Meeting it needs a clock path whose rise and fall match within 1 ps.
- The hold buffers: 2,932 against release 1.2's target of at most 2,835,
  so `make target-hold-buffers` fails; 1,813 of them serve only the 9.0 ps
  margin that the gap between the router's timer and sign-off sets,
  1,781 of those on scan inputs of the clock-gated link-to-core FIFO and
  deskew entries (`own:hold_buffers` in `signoff/pending`, "Base-layer
  respin: release 1.6"). Hold at FF is +2.3 ps.
- No test patterns are generated by the project (R4-2 is closed only in
  that the register's logic is on the chains like the rest).
- The metal-only stage (`make eco-stage`) was never run on a respun
  layout, and it and its script cases no longer run in CI.
- The power-up test on the final netlist runs from three random starting
  states besides the seven orders from unknown values, at each corner.
- In release 1.3, 19 of the 32 macro clock pins saw their clock after the
  earliest register of their tree that launches into them (by up to
  92.5 ps on the estimated wires after the trees); this was not measured
  again on releases 1.5 and 1.6.
- Coverage of the sign-off's bench misses the clear of an unselected mux
  side while its clock runs (`rtl/dprx_clock_mux.v` lines 60 to 62); the
  clocking unit test covers it.
- The link tree keeps 17.0 ps of margin to its 350 ps insertion target
  (333.0 ps in `r1` at SS), and the core tree 39.5 ps; every skew keeps
  47 ps or more.
- The RTL tests of the crossing mends check the order of flag and pointer
  or toggle at the source; zero-delay simulation cannot show the stale
  entry or the false count themselves, and no netlist run injects a
  skewed reset. The run record "Fixed outline, pin order and clock cells"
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
failing power-up test named in its commit message. Releases 1.2 and 1.3
keep release 1.1's RTL. Release 1.4 was that RTL with a patch for design
review V-1, made in metal, and release 1.5 changed `rtl/dprx_regs.v` once,
in commit `a4b2869`, to put that register into the RTL. Release 1.6 mends
four faults, one commit each (`8b7c048`, `f61cd09`, `7e12f17`, `baee7ee`),
with the failing test named in each message, and raises `REVISION_VALUE`
(`3a3521c`). A later RTL change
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
installed `signoff` command (version 1.6d). The configuration is
`signoff/dprx.toml`, which includes the locked limits
`signoff/dprx.limits.toml`. The project also keeps its copy of
`signoff/dprx_revision.limits.toml`, the limits of release 1.4's
metal-only configuration, which lives in release 1.4's commit. The lock check compares that file with the
locked copy of the limits that the command finds beside the checkout, so a
sign-off run is made in a checkout placed there.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the report scripts' tests, unit tests, the bench runs `reset_hold` and `short_line`, the power-up test on the RTL, sign-off of the lock, design, bench, coverage and mutants, release 1.1 rebuilt for its pins, the flow through the spare stage with the floorplan and scan check, equivalence of that netlist with the RTL, the early sign-off run on the spare stage's DEF, and for `REVISION` the release setting in every bench run, the register unit test and bench run with it, the failing cases (`revision-faults`), the roll-in against release 1.4's tests (`rollin-test`) and the configuration validated; it leaves the layout, the views, the whole sign-off and the own checks on the final layout to `make signoff` |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make unit`, `make bench`, `make switch-test` | the unit tests, the fourteen testbench runs (the twelve of `design.json`, `reset_hold` and `short_line`) and the rate switch test in the simulator |
| `make switch-test-netlist`, `make switch-test-netlist-ff` | the rate switch test on the final netlist with layout delays at SS and at FF, with the mux pulses held to half the faster period and a miss to its row in `signoff/pending` |
| `make powerup-test`, `make powerup-test-netlist`, `make powerup-test-netlist-ff` | the power-up test on the RTL (27 runs) and on the final netlist with layout delays at SS and at FF (10 runs each) |
| `make reset-check-netlist`, `make scan-shift-netlist` | the four-state reset check and the scan shift on the final netlist with layout delays |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | release 1.0, 1.1 or 1.2 rebuilt from its commit in `build/release-1.0`, `build/release-1.1` or `build/release-1.2`, its final DEF compared with its record |
| `make release-1.4` | release 1.4 rebuilt from its commit in `build/release-1.4` with release 1.1's pins: release 1.3's layout and the metal-only change, each final DEF compared with its record, and the changed layout's abstract (not run by `make signoff` or CI since release 1.6) |
| `make release-1.5` | release 1.5 rebuilt from its commit in `build/release-1.5` with release 1.1's pins, its final DEF compared with its record, and its abstract |
| `make gds` | the whole flow from synthesis to GDS, with release 1.1's pins: spare cells after scan stitching, scan order after the clock trees, the routed hold repair, the hold buffer removal and the threshold recovery |
| `make views` | the hand-off views, read back by `make check-views` |
| `make signoff` | releases 1.1 and 1.5 rebuilt, the layout, its views with the LEF pins against release 1.5's, the sign-off run at the release bars, the own checks and the job targets; `RECORD=1` records `runs/signoff.csv` instead |
| `make check-release-setting`, `make revision-faults`, `make rollin-test` | the release setting in every sign-off bench run, the register tests seen failing on a wrong constant and without the setting, and release 1.4's register tests on this RTL with its constant |
| `make revision-read-netlist` | `REVISION`, `ID` and a write to `REVISION` on the final netlist with layout delays at SS and FF |
| `make eco-stage METAL_ECO=eco/NAME`, `make eco-own-STEP METAL_ECO=eco/NAME`, `make eco-script-tests` | a metal-only change on the final layout (`build/dprx_NAME/7_NAME`), an own step on the changed layout, and the stage's script cases; none runs in `make signoff` or CI |
| `make pin-table`, `make clock-insertion`, `make hold-census` | the pin order and insertion tables of the integration notes, and the hold buffer census |
| `make power-split`, `make target-hold-buffers`, `make target-cell-power` | the sign-off's power of the final layout by class, and the targets kept from release 1.2 |
| `make check-spares`, `make target-spare-reach`, `make spare-groups` | the spares of the final layout against the spare table, their reach and share, and the group table of the integration notes |
| `make script-tests` | the report scripts (power split, job targets, spare checks, scan watch, release setting, pulse bound) on hand-written good and damaged inputs |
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
| `doc/integration.rst` | integration notes for the chip: views, pin order, clocks, power-up, test, port timing, physical data, spare cells |
| `doc/spare_groups.rst` | the spare cell groups of the final layout, generated by `make spare-groups` |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `eco/metal_eco.mk` | the make targets of a metal-only change |
| `tb/README.rst` | the testbench runs and figures |
| `runs/README.rst` | the table of runs and the records of the runs that decided something |
