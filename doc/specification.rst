PITON-DPRX specification
========================

PITON-DPRX receives one DisplayPort 2.1 input over four 128b/132b lanes,
extracts one video stream, buffers it by line in SRAM and sends it as
RTP/UDP/IPv4 packets to a 100GbE MAC over a 512-bit AXI4-Stream port. A
pro-AV bridge chip carries two copies, one per DisplayPort input. The block
is one flat level, ``dprx``, in the ASAP7 PDK, with 16 line-buffer SRAMs and
8 two-clock egress register files. It closes two rate modes and scan shift
on one routed database.

This document is the design plan. The ports, the framing that the block
receives, the packets that it sends and the registers are given in the
interface document, which is the reference for verification. The units and
the signals between them are listed in the microarchitecture document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period (ns)
     - Setup uncertainty (ps)
   * - ``sys_hi``
     - system PLL
     - 1.125 GHz
     - 0.8889
     - 26.7
   * - ``sys_lo``
     - system PLL
     - 750 MHz
     - 1.3333
     - 40.0
   * - ``lclk_lc``
     - PHY LC PLL, UHBR20 word clock
     - 625 MHz
     - 1.6
     - 48.0
   * - ``lclk_ro``
     - PHY ring PLL, UHBR10 word clock
     - 312.5 MHz
     - 3.2
     - 96.0
   * - ``mac_clk``
     - MAC, asynchronous to all others
     - 322.265625 MHz
     - 3.1030
     - 93.1
   * - ``scan_clk``
     - test controller
     - 100 MHz
     - 10.0
     - 300

Setup uncertainty is 3% of each period and hold uncertainty is 8 ps on
every clock. Every clock enters on a port of its own name on the south edge.

Clock muxes
~~~~~~~~~~~

The core clock ``core_clk`` is the output of a glitch-free mux of
``sys_hi`` and ``sys_lo``, and the link clock ``link_clk`` the output of one
of ``lclk_lc`` and ``lclk_ro``. ``mac_clk`` passes a single test mux. Each
glitch-free mux input first passes a test mux, which selects ``scan_clk``
when ``test_mode`` is 1.

Each side of a glitch-free mux has two control flip-flops on that side's
clock. They synchronize the side's request (the select for the second
input, its inverse for the first) ANDed with the other side's inactive
state, and drive the enable of an integrated clock gate. The two gated
clocks are ORed. A switch therefore stops the old clock on its low phase,
waits for that through the interlock, and only then starts the new clock,
so the output never carries a pulse shorter than the faster source's half
period.

Two rules keep the control flip-flops from stopping a clock when nothing
else can restart it:

- In test mode the enables are forced at the gates. The first input's
  enable is its control flip-flop OR ``test_mode``, and the second input's
  is its control flip-flop AND NOT ``test_mode``. No scan flip-flop can
  stop a clock during shift.
- While the mux's reset is low, the side that is not selected is cleared:
  its control flip-flops are reset, and its enable and its interlock output
  are forced to 0, all by that side's own reset, synchronized on that
  side's clock and asserted asynchronously. The selected side goes on
  synchronizing its request, so the selected clock runs while the reset is
  low and each domain is reset on its own clock edges before the reset is
  released. A source that is stopped and not selected stays cleared, so the
  other side can always be started by a reset with the other input
  selected. A control flip-flop that powers up at 1 on a dead ``lclk_lc``
  therefore cannot hold ``link_clk`` stopped once ``link_rst_n`` has been
  asserted with ``LINK_SEL`` at 1.

The rule is the same for a reset asserted during a switch: the side that
the select has left is cleared at once, on its clock's low phase through
its gate, and the other side starts through its two synchronizer stages,
so no pulse shorter than the faster source's half period can reach the
output. Release 1.0 cleared both sides while the reset was low, which
stopped the core and link clocks during their resets (design review C-9).

The old source must keep running until the switch has completed, which
``CLK_CTRL`` reports.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Core
     - Link
     - MAC side
     - ``test_mode``
     - ``scan_en``
   * - ``r1`` (main)
     - ``sys_hi``
     - ``lclk_lc``
     - ``mac_clk``
     - 0
     - 0
   * - ``r2``
     - ``sys_lo``
     - ``lclk_ro``
     - ``mac_clk``
     - 0
     - 0
   * - ``shift``
     - ``scan_clk``
     - ``scan_clk``
     - ``scan_clk``
     - 1
     - 1

The ``r1`` and ``r2`` constraints define all five functional clocks on
their ports and block the unused mux input by case analysis on its gate
enable. No generated clock is defined at a mux output. The ``shift``
constraints define ``scan_clk`` alone. R2 is timed on the clock trees built
for R1.

Resets
~~~~~~

Each domain has its own active-low reset input (``core_rst_n``,
``link_rst_n``, ``mac_rst_n``). Each is synchronized into its domain, and
into each mux input's side, by two ``DFFASRHQNx1`` flip-flops, so the
synchronized reset asserts at once and releases on the domain's clock. The
logic uses synchronous resets from these synchronizers, because no ASAP7
scan flip-flop has an asynchronous reset. The clock of every domain runs
while its reset is low (the rate muxes keep the selected source running),
so holding the three resets low together for the time that the interface
document gives puts every flip-flop but the data registers without reset
in its reset state, whatever it held before, and the resets may then be
released in any order. The outputs that signal a transfer
(``m_axis_tvalid`` and ``reg_ack``) are also ANDed with their synchronized
reset, so they fall as soon as the reset is asserted. The reset
synchronizers are the only flip-flops that are not on a scan chain. In test
mode each synchronized reset is replaced by its reset pin.

A crossing FIFO (link-to-core, egress) is reset when either of its domains
is reset. Each side holds its pointer at zero until it has seen, through a
synchronizer, that the other side's pointer is zero too. A reset of one
side alone can therefore never show the other side a jump of several Gray
bits. A side clears its pointer or count only through its registered
handshake flags, never through the reset term itself, because the
synchronized reset asserts asynchronously and can reach two flip-flops on
different edges. The flag that announces a reset is then always seen no
later than the pointer it clears. The egress write side raises its request
for the whole core reset, so the MAC side stops starting packets within its
synchronizer delay. An event count that crosses as a toggle (deskew errors,
lost block sets) sends a registered copy of the source reset beside the
toggle, which falls two source cycles before the toggle is cleared and rises
one cycle after the last clear, so a reset is never counted as an event.
What each domain's reset does to the others is given in the interface
document.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Register arrays that are written under an enable (the deskew and
link-to-core FIFO entries, the egress side array and the configuration
registers) are clocked through integrated clock gates behind the wrapper
``dprx_clock_gate``, with the test enable driven by ``scan_en``.

Every flip-flop but the reset synchronizers is a scan flip-flop. There are
16 scan chains, each inside one clock domain, split between the domains in
proportion to their flip-flop counts after synthesis, and no chain is
longer than 1,300 flip-flops. The control flip-flops of the glitch-free
muxes are clocked ahead of the trees, about 300 ps before the flip-flops on
the trees, so they stand at the head of a chain and are followed by a
lockup latch (``DLLx1``). No chain ends on the first stage of a
synchronizer.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Function
   * - Lane front end (x4)
     - link
     - 32-bit words from the PHY, 128b/132b gearbox, block lock, descrambling
   * - Deskew
     - link
     - one FIFO per lane of ``DESKEW_DEPTH`` blocks, lane alignment on ALIGN blocks, MTP position, abort marker
   * - Link-to-core FIFO
     - link, core
     - 4 block sets of 512 bits and tags, Gray pointers, two-sided reset
   * - Stream unpacker
     - core
     - time-slot demux, MTP header, attribute capture, repack to four 30-bit pixels per core cycle
   * - Line buffer
     - core
     - line slots, SEC-DED encode, 16 banks in three groups, read engine, two-level read mux, SEC-DED decode
   * - Pacer
     - core
     - issues packet segments from line fill and egress credit
   * - Packetizer
     - core
     - header beat, IPv4 checksum, line time stamp, stream-clock metadata, 512-bit beats
   * - Egress FIFO and AXI output
     - core, MAC
     - 8 register files, keep and last side array, completed-packet count, output stage
   * - Registers
     - core
     - four-phase register port, configuration, status and counts
   * - Clocking
     - all
     - test muxes, glitch-free muxes, reset synchronizers, time count sampling

Link side
~~~~~~~~~

Each lane's gearbox collects 32-bit words and cuts 132-bit blocks at the
current candidate boundary. While the lane is unlocked an invalid sync
header slips the boundary by one bit. The descrambler runs 128 bits per data
block as one XOR matrix. Blocks then enter the lane's deskew FIFO.

The deskew logic waits until every lane has an ALIGN block at the head of
its FIFO, drops the four ALIGN blocks together and from then on reads one
block from each lane at a time. The FIFO depth sets the skew that can be
absorbed: a lane whose ALIGN is ``DESKEW_DEPTH - 2`` blocks early still
fits, with one entry left for the block in flight and one for the
registered read. The depth does not affect throughput.

Every event that aborts a line on the link side (a fall of ``phy_lock``,
loss of block lock, failed or lost alignment, an overflow of the
link-to-core FIFO, a rate switch) flushes the deskew FIFOs and writes an
abort marker into the link-to-core FIFO ahead of any later block set. The
core side therefore sees the abort in order with the data.

Core side
~~~~~~~~~

The unpacker takes one block set at a time. It picks the MTP header from
slot 0, selects the stream's slots, keeps the first ``COUNT`` stream bytes
and collects them into 15-byte words. The byte selection and the repack
shifter are split over pipeline stages. It writes at most one word, four
pixels, per core cycle.

The line buffer holds two line slots of 1,920 words. Word ``w`` of the
buffer is in bank ``w mod 16``, row ``w / 16``, so writes and reads stream
through the banks in order. When a write and a read address one bank in
the same cycle, the write goes first and the read waits one cycle. The 16
banks form three groups by floorplan channel (banks 0 to 5, 6 to 11 and 12
to 15). Write data and address are registered once in the group's channel
before the banks. The read path is a group mux and register in the
channel, a 3:1 mux and register, and two stages of SEC-DED decode.

The pacer issues one segment of the oldest unfinished line when the line's
unsent words reach the segment size, or the line is complete, and the
egress FIFO has credit for the whole packet. Its loop (occupancy update,
threshold compare, issue select) closes in one core cycle with the compares
computed a cycle ahead. Credits are debited at issue and returned when the
MAC side's read pointer, synchronized back, passes a beat. A beat in flight
therefore always holds its entry, and a bank conflict can delay but never
overflow the FIFO.

The packetizer builds the header beat from the registers at issue,
computes the IPv4 checksum in a two-stage adder tree, and packs four words
into each payload beat as they are read.

Egress
~~~~~~

The egress FIFO holds 64 beats of 512 bits in 8 ``fakeregfile_64x64``
macros, written on ``core_clk`` and read on ``mac_clk``. Keep (as a byte
count) and last are held in a 64 x 8 flip-flop side array. The FIFO is
store-and-forward by packet, because the line buffer delivers at most one
word per core cycle (135 Gb/s in R1 and 90 Gb/s in R2), below the 165 Gb/s
of the port. The MAC side learns of complete packets through a Gray-coded
count of completed packets, which advances by one per packet, so it can
only ever see the old or the new value. It starts a packet when its own
count differs and then reads until the stored last flag. A two-entry
prefetch stage keeps ``m_axis_tvalid`` high from a packet's first beat to
its last, and every output comes from a flip-flop.

Time count
~~~~~~~~~~

``time_gray`` is sampled by per-bit synchronizers into the core domain and
converted to binary. It advances at most once every 8 ns, so only one bit
changes within any core cycle and the sampled value is always either the
old or the new count.

Data rates
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1 (UHBR20)
     - R2 (UHBR10)
   * - Lane rate after 128b/132b coding
     - 20 x 128/132 = 19.39 Gb/s
     - 9.70 Gb/s
   * - Stream payload, four lanes, after ALIGN (1 in 65) and MTP header (1 in 64)
     - 75.2 Gb/s
     - 37.6 Gb/s
   * - Pixels per core cycle (30-bit pixels)
     - 2.23 at 1.125 GHz
     - 1.67 at 750 MHz
   * - Repack limit
     - 4 pixels per cycle, 1.8 times headroom
     - 2.4 times headroom
   * - Egress load (21 beats of 512 bits per 320 pixels)
     - 84 Gb/s of 165 Gb/s (51%)
     - 42 Gb/s (25%)

The source in the testbench sends an ALIGN block every 64 data blocks. A
line of 7,680 pixels is 1,920 words and takes about 3.1 us at UHBR20.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Line buffer
     - 2 slots of 1,920 words in 4,096
     - two 7,680-pixel lines, one being received while the other is sent
   * - Packet
     - at most 21 beats (20 payload beats of 64 bytes and a header)
     - 1,344 bytes, below a 1,500-byte MTU
   * - Egress FIFO
     - 64 beats
     - two packets (42 beats) and the R2 credit round trip (11 beats) fit
   * - Credit round trip
     - 24 to 28 ns in R1, 30 to 34 ns in R2 (at most 9 and 11 beats)
     - read pointer register, synchronizer, issue, 9 cycles to the write, write count register, synchronizer, prefetch
   * - Deskew depth
     - 12 blocks per lane
     - tolerates 10 blocks of skew (66 ns at UHBR20, 132 ns at UHBR10); chosen at the first synthesis, where it brings the cell count nearest 50,000
   * - Scan chains
     - 16, at most 1,300 flip-flops each
     - 16 ports, one domain per chain

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Kit macro
     - Size (um)
     - Count
     - Clocks
     - Power (mW each)
   * - Line buffer bank
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - ``core_clk``
     - 3.0
   * - Egress FIFO slice
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - write ``core_clk``, read ``mac_clk``
     - 0.8

Both macros have typical timing views only, so they carry a 10% derate at
the slow and fast corners, and every figure that rests on them is an
estimate. Their pins are on the left edge on M4, and M1 to M4 are blocked
over them. The kit's simulation model of ``fakeregfile_64x64`` has the
wrong ports, so the project has its own. The kit's model of
``fakeram_256x128`` ORs a write into the stored word, so the testbench uses
the project's own model, in which a write replaces the word.

Floorplan
---------

The outline is a rectangle 1.3 times as tall as it is wide, sized for 53%
starting utilization (synthesized standard cells plus macros, over the
core). The frozen netlist has 8,266 um2 of cells and 24,344 um2 of macros,
which asks for about 61,500 um2 at 53%. Snapped to the site width and to
pairs of rows, the die is fixed at 217.512 x 282.420 um (61,430 um2, 53.1%),
and the flow no longer sizes it from the netlist. The floorplan follows the data flow from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - West strip
     - full height, about 37 um wide
     - lane front ends, deskew, link side of the link-to-core FIFO, PHY port registers
   * - Macro block
     - between the strips, above the south band
     - 16 banks in 3 rows of 6 columns, 2 slots empty
   * - East strip
     - full height, about 38 um wide
     - packetizer, 8 register files in a column, MAC-side logic, egress port registers
   * - South band
     - full width, about 30 um tall
     - register port, time count, the pins' buffers and the scan ports; the clock muxes sit at the centre of their trees

In the macro block the columns form three facing pairs. In each pair the
west column is mirrored so that its pins face east and the east column is
unmirrored so that its pins face west. The 14 um channel between them holds
that bank group's write register and read mux. The two empty slots are the
south row of the east pair, where the last stage of the read mux, the
SEC-DED decoder and the pacer sit next to the packetizer. Macros are placed
by script, from their sizes and the channel width.

M7 is vertical. One M7 track in three across the whole block is kept free
of the block's metal, signal and power alike, for the top's clock spine and
a neighbour's 100GbE bus. The flow creates a routing obstruction on each
reserved track in the database before the power grid and routing, and power
vias land only on the other tracks. The integration notes give the track
offset. The abstract LEF shows M7 obstruction only where the block has
metal, so the reserved tracks stay open to the top.

Spare cells
-----------

The block goes to production with spare cells in its base layers, so that a
logic fix after tape-out changes only metal and vias. The spares stand in
groups. A group holds the cells that the likely fixes in this block need,
with every input tied and every output open.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Fix that it serves
   * - Tie low, tie high
     - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each
     - tie the group's inputs, and give a fix a constant
   * - Inverter
     - ``INVx2`` (SLVT)
     - 2
     - an inverted condition or a polarity fix
   * - Buffer
     - ``BUFx4f`` (SLVT)
     - 1
     - a long or heavily loaded net on a core path that misses setup
   * - Delay buffer
     - ``BUFx2`` (RVT)
     - 2
     - a hold fix, where slow edges add delay
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1`` (SLVT)
     - 2 each
     - an enable or qualifier added to a datapath or a write strobe
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1`` (LVT)
     - 1 each
     - a select fix, a two-way mux with an inverter
   * - NAND3
     - ``NAND3x1`` (LVT)
     - 1
     - a register address decode
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2`` (LVT)
     - 1 each
     - a conditional inversion, a compare or a parity bit
   * - Scan flip-flop
     - ``SDFHx1`` (RVT)
     - 2
     - a pipeline stage or a synchronizer stage in any of the three domains
   * - Flip-flop with asynchronous reset
     - ``DFFASRHQNx1`` (RVT)
     - 1
     - a reset-value change or a reset synchronizer stage

A group is 19 cells in two rows, 5.29 um wide. The cells that a setup fix on
a core path would take are SLVT, since at 1.125 GHz an RVT gate costs a
large share of the period. The flip-flops are RVT like every register of the
block, so that a new stage has the clock-to-output and hold of its
neighbours. The tie cells and the delay buffers are RVT to keep leakage low.
Each group adds 7 SLVT cells.

Every input is on the group's low tie net, except ``SETN`` of the reset
flip-flop, which is on its high tie net. ``RESETN`` is held low, so that
flip-flop is held cleared and its output is known. The clock pins of the
spare flip-flops are tied low, so they draw no clock power and are on no
clock tree, and they are on no scan chain. A fix that uses one connects its
clock pin to the nearest leaf net of its domain, and a chain that takes it
keeps the chain rules (one domain, at most 1,300 flip-flops). The spare
gates and the tie nets are kept from every later repair and resizing, and
the threshold recovery leaves every spare at its flavour.

The groups are placed after scan stitching and before repair, on sites
chosen so that every standard cell has a whole group within 40 um
(Manhattan), the distance to a group being the distance to its farthest
cell. The sites are chosen over sample points every 3 um along every fourth
row. A cell lies at most 1.5 um and three rows (0.81 um) from a sample
point, so each sample point must have a group within 37.6 um. A greedy
cover over candidate sites (every 6 um on every tenth row, where a group
clears the taps) gives 47 groups: 11 in the west strip, 21 in the channels
of the macro block, 11 in the east strip and 4 in the south band. Their 893
cells are 1.7% of the placed cells at that stage, under the ceiling of 2%.

Metal-only changes
------------------

A logic change after tape-out is made on the routed layout of the release
that it changes, in the metal and via layers alone. It connects spare cells
and moves pins of existing cells, and the base layers stay as they are.
The routed layout of release 1.6 is the base of the next such change, and
its final DEF's SHA-256 digest, recorded in its release record, is the
digest that the change must start from.

Release 1.4 was the first such change. It made the ``REVISION`` register
on release 1.3's layout, and release 1.5 then put the register into the
RTL (see "Release 1.4 and the respin" below).

Change folder
~~~~~~~~~~~~~

A change lives in a folder of its own, ``eco/<name>/``, and every make
target of a change takes that folder as ``METAL_ECO=eco/<name>``. The
folder holds the change table ``changes.tsv`` and ``change.mk``, which
sets ``ECO_BASE_DEF_SHA256`` to the recorded digest of the base layout's
final DEF. The RTL change is made in a copy of the sources, which
``change.mk`` names as ``ECO_RTL_DIR``, and the register tests must fail on
the old RTL and pass on the new one. The copy's synthesis (``make
eco-synth``) is the reference netlist. The sign-off proves it equivalent to
the changed RTL, and the changed layout's netlist equivalent to it.

Change table
~~~~~~~~~~~~

You derive the gate-level change from the RTL change by hand and write it
as the change table. It is tab-separated with a header line and one line
per pin:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``instance``, ``master``
     - the cell and its master
   * - ``function``
     - what a used spare computes, or ``-`` for an existing cell
   * - ``pin``
     - the pin
   * - ``old_net``, ``new_net``
     - the pin's net before and after the change, with ``-`` for a spare output that had none
   * - ``note``
     - a remark, or ``-``

A used spare lists every signal pin. An input that the change does not use
stays on the tie net, with that net as old and new net. An existing cell
lists only the pins that move. Take the nearest free spare of each
function. No cell may be added, removed, moved, resized or swapped, and the
fill stays.

Routing
~~~~~~~

``make eco-stage`` applies the table to the base layout and writes the
result as the stage ``7_<name>`` in ``build/dprx_<name>``. First
``scripts/eco_def.py connect`` checks the SHA-256 digest of the base DEF
against ``ECO_BASE_DEF_SHA256``, and moves the pins of the table in the
DEF. A net that loses a pin loses its wires too, which is allowed only when
all of them are on M4 and below.

``scripts/eco_def.py route`` then routes the changed nets with
``flow/metal_eco_route.tcl``, in a scratch session read from that DEF.
There every other net is made special, with its wires as special wires, so
the router neither moves nor reroutes it. A net that gains a pin keeps
every wire and takes a branch to the new pin. The router may move a
regular wire to make way, so these nets are routed one at a time, each
while all else is held. A result that drops an old wire is refused, and the
next seed of the router is tried. The new nets and the nets that lost a pin
are then routed together. Routing uses M2 to M4 alone, so M5 and above and
their vias stay as they were.

A net that gains a pin but has wires above M4 cannot take a branch this
way, because the router would route it anew. Choose another net of the
same function for such a pin. Clock nets may be routed on M4 to M7, so a
spare flip-flop is chosen by whether a branch on M4 and below from a leaf
of its domain reaches it.

The routed nets are joined to the DEF with their old wires first.
``flow/metal_eco.tcl`` checks the joined layout for routing and antenna
violations, extracts it, times it at every corner and reports the worst
paths through the used spares. A change's own sign-off configuration takes
the changed DEF and GDS and the changed RTL's synthesis, and its
``frozen`` check compares the result with the base layout. Cells, fill,
pins, pin order, outline, every layer from V4 up and the netlist, except
the instances that the table lists, must be unchanged. The own checks run
on the changed layout through ``make eco-own-<step>``: the spare check
against the change table (``check-spares-eco``), the scan check, the
frozen figures (``target-frozen``) and the register read on the final
netlist (``revision-read-netlist``).

Release 1.4 and the respin
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 added ``REVISION`` on release 1.3's routed layout with 11
spares of groups g11 and g16 and two moved OR gate inputs. Its flip-flop
was on no scan chain, and its capture logic had no test patterns. Its
patches, change table and sign-off configuration are in its released
commit ``c671b9d``, and ``make release-1.4`` rebuilds it from there.

Release 1.5 is a respin of the base layers with the register in the RTL.
``dprx_regs`` decodes word ``0x12`` of the map into the flip-flop
``select_revision``, and the read data takes ``REVISION_VALUE``, a
parameter of ``dprx_regs`` (``16'h0105`` then), while it is set. Synthesis
maps the flip-flop like every other, and it is stitched into a scan chain.
The layout is made by the base flow with release 1.3's settings, and every
spare group is free again. Release 1.6 is a second respin by the same flow,
with mended reset and line-start logic and ``REVISION_VALUE`` at
``16'h0106``.

Power grid
----------

Followpin rails run on M1 and M2, and a mesh of M5 and M6 straps covers the
core and the macros, whose power pins are M4 stripes. M7 carries only the
vias between M6 and M8, on unreserved tracks. M8 straps are the block's
power pins. The sign-off of the released layout (run 20) measured 156.7
mW at the slow corner, of which 137.1 mW is in the macros, counting their
Liberty power and the power stated for them (3.0 mW for each of the 16 SRAMs
and 0.8 mW for each of the 8 register files). That is about 250 mA on each
rail at 0.63 V, so a drop of 3% (19 mV) needs an effective grid resistance
below 0.076 ohm. The static drop was analysed with each net fed over its M8
pin straps, every strap held at the supply along its whole length, and came
to 2.21% (13.9 mV). The chip's M9 grid is not part of that analysis. For the
figure to hold, the chip must land M9 straps of each net on every M8 pin
strap of that net, with vias at each crossing, at a pitch that keeps the
drop along the M8 between landings small. The integration notes give the
pattern and the margin that is left.

Timing plan
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 0.889 ns period
   * - Bank read
     - macro clock to output 240 ps (derated), then the group mux and register in the channel
   * - Bank write
     - channel register to macro pin, macro setup 55 ps (derated)
   * - Pacer loop
     - one cycle, compares computed a cycle ahead, one-hot issue select
   * - Repack
     - byte shifter split over two or three stages
   * - IPv4 header checksum
     - adder tree over two stages
   * - PHY input
     - 640 ps outside, input register at the west edge
   * - Egress output
     - 1,400 ps outside, flip-flop to pin
   * - ``m_axis_tready``
     - 1,552 ps outside, drives the output stage enables through a buffer tree

Placed timing at the slow corner, with scan flip-flops, clock gates, 5% OCV
and uncertainty in, must lie within 5% of each period before routing starts
(``sys_hi`` WNS no worse than -44 ps). Clock skew must stay within 80 ps per
domain, and insertion delay within 350 ps from the pin through the mux, in
R1 and R2 on the same trees. At most 32% of the cells may be SLVT.

Verification
------------

The executable reference model in ``model/`` follows the interface
document. It generates the lane streams and the expected packets that the
testbench reads from ``tests/cases/``. The self-checking testbench in
``tb/`` is written from the interface document alone. Its runs are listed
in the testbench's own README, together with the figures that it prints.
The switch test is a testbench of its own because it observes the mux
outputs.
