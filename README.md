# PITON-DPRX

PITON-DPRX receives one DisplayPort 2.1 input over four 128b/132b lanes,
extracts one video stream, buffers it by line in SRAM and sends it as
RTP/UDP/IPv4 packets to a 100GbE MAC over a 512-bit AXI4-Stream port. It is
one flat block, `dprx`, in the ASAP7 PDK at 1.125 GHz, with 16 line-buffer
SRAMs and 8 two-clock egress register files. It runs in two rate modes
(R1: UHBR20 link, 1.125 GHz core; R2: UHBR10 link, 750 MHz core) behind
glitch-free clock muxes, plus scan shift, on one layout.

![Placed layout](doc/layout.png)

`make signoff` from a clean checkout of commit `20ce387` built the block to
GDS and gave SIGNOFF PASS (27 checks passed), and the project's own checks
passed. See "Status" below for what that run left out.

## Targets and results

Figures come from `make signoff` on a clean checkout of commit `20ce387`
(RTL with `DESKEW_DEPTH` 12), whose layout equals run 15 of
`runs/README.rst`. Timing, layout and deck figures are from `signoff run` on
that layout;
clock tree, SLVT, scan and M7 figures from `make check-layout scan-shift`;
throughput from the testbench's workload run. Figures that depend on the
SRAM and register-file views are estimates, because those views are
typical only (10% derate at every corner).

| Target | Required | Measured |
|---|---|---|
| `sys_hi` 1.125 GHz, R1, setup at SS | slack at least 0 | +106 ps (r1, SS) |
| R2 (`sys_lo`, `lclk_ro`) on the same trees | slack at least 0 | +488 ps (r2, SS) |
| scan shift, `scan_clk` 100 MHz | slack at least 0 | +4,600 ps (shift, SS) |
| hold at FF and SS, every mode | slack at least 0 | +7.2 ps (FF), +26.7 ps (SS) |
| clock skew per domain, R1 and R2 | at most 80 ps | core 33.6, link 28.6, MAC 13.1 ps |
| insertion from pin through mux | at most 350 ps | core 319.8, link 344.9, MAC 213.9 ps |
| SLVT share | at most 32% | 4.7% (2,763 of 59,069 cells) |
| outline | 1.3 tall to 1 wide | 217.5 x 282.4 um (1.298) |
| starting utilization | 53% | 53.1% (57.6% routed, before fill) |
| M7 reservation | one track in three free | 1,133 of 3,399 tracks, no block shape on them, open in the LEF |
| scan chains | 16, at most 1,300 flops, one domain each | 9 link, 6 core, 1 MAC; longest 1,205; all 16 shift |
| cells | about 50,000 | 46,728 synthesized, 59,069 placed (hold and repair buffers) |
| video delivered, workload | at least 100% | 100% |
| egress beats per cycle, workload | at least 1.0 | 1.0 |
| video rate at egress, workload | reported | 75.3 Gb/s |
| DRC, LVS, routing | no violation | 0 router violations, drc and lvs pass (macros as black boxes) |
| coverage (lines, branches) | at least 90% | 99.2%, 98.7% |
| mutants (all, control) | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 |
| static IR drop | under 3% per rail | 2.23% (14 mV) at 156 mW, fed over the 27 M8 pin straps; an estimate, since the macros' power comes from their Liberty and `power.macro_mw`, and the chip's M9 landing points are not modelled |


## Status

In place: the full RTL at full size, the reference model
and test vectors, the self-checking testbench (eleven runs) and the switch
test, constraints for `r1`, `r2` and `shift`, the flow from synthesis to a
routed database and GDS, the project's own checks, and the hand-off views
(`make views`). The five cases of the second plan review are designed in
and tested (`doc/design_review.rst`, R-1 to R-5).

Closed on the routed layout: setup and hold in every mode at SS, TT and FF,
clocks, electrical, placement, macros, grid, routing, drc, lvs, power,
crossings, structure, size, design, bench, coverage; and the project's own
scan shift, four-state reset, clock, SLVT, utilization and M7 checks.

Signed off: `make signoff` on a clean checkout of commit `20ce387` gave
SIGNOFF PASS, with lock, frozen, antenna, rebuilt, levels, faults and
record not applicable. The lock check was not applicable there only because
that checkout stood outside the project's folder; in the project's folder
it passes. The run wrote `runs/signoff.csv`, so later runs are held to its
figures.

Open:

- The IR drop is fed over the block's M8 pin straps. Feed points at the
  chip's M9 landing points need the chip's strap pitch, which is not known
  here.
- The drc check samples 128 of the die's 638 windows on each run.
- Mutants that survive: a lost reset of a lane's fault pulse, the check
  that an attribute record fits in the stream's slots, a bank-15 conflict
  flag that only delays reads, and the packetizer's idle flag.
- The clock mux interlock and the reset gating of `m_axis_tvalid` and
  `reg_ack` are listed as crossings of scheme `other`, which sign-off takes
  on their written reason; the clocking unit test and the switch test
  cover them.

RTL freeze: the RTL is frozen at commit `27e7854`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

Flat timing across a hierarchy does not apply: the block is one flat level,
so its sign-off timing is already flat.


## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, unit tests, sign-off of the lock, design, bench, coverage and mutants, the flow through scan stitching with the floorplan and scan check, equivalence of that netlist with the RTL, and the early sign-off run on the placed DEF |
| `make cases` | regenerates the test vectors in `tests/cases/` from the reference model |
| `make unit`, `make bench`, `make switch-test` | the unit tests, the eleven testbench runs and the rate switch test in the simulator |
| `make gds` | the flow from synthesis to the routed database and GDS |
| `make reports`, `make picture` | timing per mode and the layout picture |
| `make signoff` | the whole sign-off run and the project's own checks |

`build/` holds every result; it is not committed. The tools that each step
uses, and their versions, are listed in `tools/README.rst`. The sign-off
command `signoff` must be installed; its configuration is
`signoff/dprx.toml`, which includes the locked limits
`signoff/dprx.limits.toml`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design plan: clocks, modes, resets, units, rates, sizes, floorplan, power grid, timing plan |
| `doc/interface.rst` | ports, link framing, packets, registers, resets and conflicts: the reference for verification |
| `doc/microarchitecture.rst` | units and the signals between them |
| `doc/constraints.rst` | the three modes' constraints and every exception with its reason |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `tb/README.rst` | the testbench runs and figures |
| `runs/README.rst` | the table of runs and the records of the runs that decided something |
