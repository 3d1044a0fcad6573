PITON-DPRX interface
====================

This document gives everything that can be seen at the ports and registers
of ``dprx``. It is complete enough to write a testbench from. The framing
that the block receives, the packets that it sends, the registers, and the
outcome of every pair of requests that can meet on one address or resource
are given here once.

Ports
-----

Every port is on the south edge unless the table says otherwise. Active-low
signals end in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``phy_data``
     - in
     - 128
     - link clock
     - west
     - lane ``n`` word in bits ``32n+31`` to ``32n``; bit 0 of a word is its first bit on the wire
   * - ``phy_lock``
     - in
     - 4
     - link clock
     - west
     - PHY has bit lock on lane ``n``
   * - ``m_axis_tdata``
     - out
     - 512
     - ``mac_clk``
     - east
     - packet bytes, byte ``k`` of the beat in bits ``8k+7`` to ``8k``
   * - ``m_axis_tkeep``
     - out
     - 64
     - ``mac_clk``
     - east
     - byte ``k`` valid; contiguous from bit 0
   * - ``m_axis_tlast``
     - out
     - 1
     - ``mac_clk``
     - east
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``mac_clk``
     - east
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``mac_clk``
     - east
     - MAC accepts the beat
   * - ``sys_hi``
     - in
     - 1
     - clock
     - south
     - 1.125 GHz core clock, rate R1
   * - ``sys_lo``
     - in
     - 1
     - clock
     - south
     - 750 MHz core clock, rate R2
   * - ``lclk_lc``
     - in
     - 1
     - clock
     - south
     - 625 MHz UHBR20 word clock
   * - ``lclk_ro``
     - in
     - 1
     - clock
     - south
     - 312.5 MHz UHBR10 word clock
   * - ``mac_clk``
     - in
     - 1
     - clock
     - south
     - 322.265625 MHz MAC clock
   * - ``scan_clk``
     - in
     - 1
     - clock
     - south
     - 100 MHz test clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset
   * - ``link_rst_n``
     - in
     - 1
     - async
     - south
     - link domain reset
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - south
     - MAC domain reset
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - selects ``scan_clk`` on every clock and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - south
     - chain outputs
   * - ``reg_req``
     - in
     - 1
     - async
     - south
     - register request
   * - ``reg_we``
     - in
     - 1
     - async
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - async
     - south
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - async
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - async
     - south
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - async
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``time_gray``
     - in
     - 32
     - async
     - south
     - Gray-coded time count from the top

The link clock is ``lclk_lc`` in R1 and ``lclk_ro`` in R2. PHY inputs are
sampled on its rising edge. Every output comes straight from a flip-flop,
except ``m_axis_tvalid`` and ``reg_ack``, which are also gated by their
domain's synchronized reset so that they fall as soon as that reset is
asserted.

Rates and modes
---------------

Software selects the rate with ``CLK_CTRL``. R1 runs the core on ``sys_hi``
and the link on ``lclk_lc``; R2 runs them on ``sys_lo`` and ``lclk_ro``. Each
selection passes a glitch-free mux, which first stops the old clock and then
starts the new one. The old source must keep running until ``CLK_CTRL``
reports the new selection. While a reset is low, the side of the mux that
is not selected is held cleared, and the selected source keeps running. So
a reset with the other source selected always lets the mux start it, even
when the source that ran before has stopped. A stopped source must stop
low.

In test mode (``test_mode`` at 1) every clock of the block is ``scan_clk``,
each reset synchronizer is bypassed by its reset pin, and the mux control
logic cannot stop the clock. Test mode serves scan shift and capture alone,
and the function of the block is not defined in it. ``CORE_ON_LO`` and
``LINK_ON_RO`` then show the control flip-flops of the muxes, not the clock,
so after a write of 3 ``CLK_CTRL`` reads ``0x303`` while every tree runs on
``scan_clk``.

Link framing
------------

The framing is a subset modelled on the 128b/132b channel coding and on the
multi-stream transport packet (MTP) of the VESA DisplayPort Standard,
Version 2.1 (Physical Layer and Link Layer chapters). Field values are this
block's own and are not meant to match the standard bit for bit.

Blocks
~~~~~~

Each lane is a bit stream formed from its 32-bit words, bit 0 first. The
stream is cut into 132-bit blocks: a 4-bit sync header followed by 128
payload bits. Payload byte ``b`` (0 to 15) is stream bits ``4+8b`` to
``11+8b`` of the block, least significant bit first. Thirty-three words carry
exactly eight blocks, but the block boundary may lie at any bit.

.. list-table::
   :header-rows: 1

   * - Sync header (stream order)
     - Block type
   * - 1, 1, 0, 0
     - data block
   * - 0, 0, 1, 1
     - control block

Any other header is invalid. A control block whose payload byte 0 is
``0xE1`` is an ALIGN block. Every other control block is ignored.

Block lock
~~~~~~~~~~

A lane hunts for the block boundary while it is unlocked. At each candidate
boundary it tests the sync header. An invalid header slips the candidate by
one bit and clears the count of good headers. Sixteen valid headers in a row
give block lock. A locked lane loses lock after four invalid headers in a
row, or at once when its ``phy_lock`` bit is low. While a lane keeps lock, a
block with an invalid header is passed on as a data block (descrambled, and
the scrambler advanced), so an ALIGN that arrives with an invalid header
counts as a missing ALIGN. A loss of block lock or a falling ``phy_lock`` bit
aborts the line being received but is not itself counted in
``DESKEW_ERRORS``.

Scrambling
~~~~~~~~~~

The payload of every data block is scrambled. Control blocks are not, and do
not advance the scrambler. Each lane has a 23-bit scrambler ``s[22:0]`` with
the polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For each payload bit
in stream order, the received bit is the data bit XOR ``s[22]``, and then
``s`` becomes ``{s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}``. The
scrambler is loaded with its lane's seed after every ALIGN block.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
   * - Seed
     - ``0x1DBFBC``
     - ``0x0607BB``
     - ``0x1EC760``
     - ``0x18C0DB``

Lane alignment
~~~~~~~~~~~~~~

The source sends an ALIGN block on all four lanes at the same block index,
at least once every 1,024 blocks and only between MTPs, that is after a
multiple of four data block sets. The block aligns the lanes on these
blocks. Alignment is tried only while all four lanes have block lock. Lanes
whose ALIGN blocks arrive at most ``DESKEW_DEPTH - 2`` blocks apart are
aligned. At ``DESKEW_DEPTH`` blocks apart or more, alignment fails,
``DESKEW_ERRORS`` counts the failure and alignment is tried again at the next
ALIGN. A failed attempt whose first ALIGN block arrived within
``DESKEW_DEPTH`` blocks after the lanes locked, or after the previous abort
or failure, is not counted. ``dprx`` is built with a depth of 12, so it
tolerates 10 blocks (1,320 bits, or 66 ns at UHBR20) of skew. An aligned
link that finds ALIGN on some lanes but not on others has lost alignment,
and counts it the same way.

A block set is one data block from each lane at the same index after
alignment, 64 bytes in all.

MTP and time slots
~~~~~~~~~~~~~~~~~~

Four block sets make one MTP. The first data block set after each ALIGN
starts an MTP. An MTP has 64 time slots of four bytes. Slot ``t`` is byte
``t mod 16`` of each lane in block set ``t / 16`` of the MTP, and its four
bytes are taken in lane order 0 to 3.

Slot 0 is the MTP header:

.. list-table::
   :header-rows: 1

   * - Byte (lane)
     - Field
   * - 0
     - flags: bit 0 LS (a line starts with the first stream byte of this MTP), bit 1 ATTR (this MTP carries an attribute record), other bits 0
   * - 1
     - ``COUNT``, the number of valid stream bytes in this MTP
   * - 2
     - line number, bits 15 to 8 (valid with LS)
   * - 3
     - line number, bits 7 to 0

The stream owns the slots from ``SLOT_CFG.FIRST`` to ``SLOT_CFG.LAST``.
Its bytes, in slot order, form the stream byte sequence of the MTP. The
first ``COUNT`` of them are valid, and the rest are filler. ``COUNT`` is at
most the number of stream bytes in the MTP. An MTP with ATTR set has
``COUNT`` 20, in a stream of at least five slots. Slots outside the stream
belong to other streams and are discarded.

Lines
~~~~~

A pixel is 30 bits, red in bits 29 to 20, green in 19 to 10 and blue in 9 to
0. Four pixels make a 120-bit word, first pixel in bits 119 to 90, and a
word is sent as 15 stream bytes, most significant byte first. A line of
``W`` pixels is ``W/4`` words. It starts with the first valid stream byte of
an MTP with LS set and continues over the valid bytes of later MTPs. Bytes
past the end of the line in the same MTP are discarded. ``W`` is the ``HWIDTH``
of the last attribute record received before the line started.

An MTP with ATTR set carries a 20-byte attribute record instead of pixels,
and has no LS. Multi-byte fields are most significant byte first.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 2
     - ``MVID`` (24 bits)
   * - 3 to 5
     - ``NVID`` (24 bits)
   * - 6, 7
     - ``HTOTAL``
   * - 8, 9
     - ``VTOTAL``
   * - 10, 11
     - ``HSTART``
   * - 12, 13
     - ``VSTART``
   * - 14, 15
     - ``HWIDTH``
   * - 16, 17
     - ``VHEIGHT``
   * - 18, 19
     - ``MISC``

A record takes effect at the next line start. A line that starts while the
captured ``HWIDTH`` is 0, above 7,680 or not a multiple of 4 is discarded and
counted in ``LINES_DROPPED``. Before the first record ``HWIDTH`` is 0.

Line reception
--------------

A line is accepted when it starts while ``CTRL.ENABLE`` is 1, ``HWIDTH`` is
valid and one of the two line slots of the buffer is free. It is written into
the free slot with the lower number, and ``LINES_RECEIVED`` counts it. When
no slot is free at a line start, the whole line is discarded and counted in
``LINES_DROPPED``. Unsent words are never overwritten. A line that starts
while ``CTRL.ENABLE`` is 0 is ignored and counted nowhere.

A line is aborted, counted in ``LINES_ABORTED``, when one of the following
happens while it is being received:

- an LS arrives before the line is complete,
- any ``phy_lock`` bit falls, any lane loses block lock, or lane alignment
  is lost or fails,
- the link domain is reset, or the link mux switches (a rate change).

The rest of an aborted line is discarded. Packets of the line that were
already issued are sent whole. No further packet of that line is sent. Its
slot is freed once every line received before it has been issued and its
issued packets have been read from the line buffer, so a line that starts
before then can find both slots taken and be dropped. Reception restarts at
the next LS after the link is aligned again.

Line time stamp
~~~~~~~~~~~~~~~

``time_gray`` is a Gray-coded count that advances by one at most once every
8 ns. The block samples it into the core domain and converts it to binary.
A line's time stamp is that binary value in the core cycle in which the
line's first word is written into the line buffer. Because of the
synchronizer, it may lag ``time_gray`` by up to two counts.

Packets
-------

A line is sent as segments of at most ``SEG_CFG.BEATS`` payload beats, each
segment in one packet. Every segment but the last of a line is full. A
segment is issued once its words are in the buffer (or the line is
complete) and the egress FIFO has room for the whole packet. Packets of one
line leave in order, and lines leave in the order that they were received.
``SEG_CFG`` is read once per line, when the line becomes the oldest line
still to be issued (after every earlier line has been issued). A write while
a line is being issued applies to later lines, and all packets of one line
use one value.

Each packet is one header beat followed by its payload beats. Fields are
most significant byte first.

.. list-table::
   :header-rows: 1

   * - Bytes of beat 0
     - Field
     - Value
   * - 0 to 5
     - destination MAC
     - ``DST_MAC_HI[15:0]``, ``DST_MAC_LO[31:0]``
   * - 6 to 11
     - source MAC
     - ``SRC_MAC_HI[15:0]``, ``SRC_MAC_LO[31:0]``
   * - 12, 13
     - EtherType
     - ``0x0800``
   * - 14
     - version and header length
     - ``0x45``
   * - 15
     - type of service
     - ``IP_CFG.TOS``
   * - 16, 17
     - IPv4 total length
     - 50 + 16 x words
   * - 18, 19
     - identification
     - packet number, modulo 65,536
   * - 20, 21
     - flags and fragment offset
     - ``0x4000`` (do not fragment)
   * - 22
     - time to live
     - ``IP_CFG.TTL``
   * - 23
     - protocol
     - 17 (UDP)
   * - 24, 25
     - header checksum
     - one's complement of the one's complement sum of the 10 header half-words, with this field 0
   * - 26 to 29
     - source address
     - ``SRC_IP``
   * - 30 to 33
     - destination address
     - ``DST_IP``
   * - 34, 35
     - UDP source port
     - ``UDP_PORTS[31:16]``
   * - 36, 37
     - UDP destination port
     - ``UDP_PORTS[15:0]``
   * - 38, 39
     - UDP length
     - 30 + 16 x words
   * - 40, 41
     - UDP checksum
     - 0 (not computed)
   * - 42
     - RTP version
     - ``0x80``
   * - 43
     - marker and payload type
     - bit 7 set on the last packet of a line, bits 6 to 0 ``RTP_CFG.PT``
   * - 44, 45
     - RTP sequence number
     - packet number, modulo 65,536
   * - 46 to 49
     - RTP time stamp
     - the line time stamp
   * - 50 to 53
     - SSRC
     - ``RTP_SSRC``
   * - 54, 55
     - line number
     - from the MTP header of the line's LS
   * - 56, 57
     - pixel offset
     - first pixel of the packet within its line
   * - 58 to 60
     - ``MVID``
     - of the record in force at the line start
   * - 61 to 63
     - ``NVID``
     - of the record in force at the line start

The packet number counts issued packets from 0 after a core reset. Word
``k`` of a segment occupies bytes ``16(k mod 4)`` to ``16(k mod 4)+15`` of
payload beat ``k/4``: the 15 bytes of the word, most significant first, and
a zero byte. Every beat but the last has ``m_axis_tkeep`` all ones. The last
beat has ``tkeep`` set for 16 bytes per word in it, and ``tlast`` set.

Once a packet's first beat is valid, ``m_axis_tvalid`` stays high until its
last beat has been accepted, and each beat is held until accepted. With
``m_axis_tready`` high the packet leaves one beat per ``mac_clk`` cycle.
With ``m_axis_tready`` held low, at most 66 beats wait, 64 in the egress FIFO
and 2 in the output stage.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4.
Bits not listed read 0 and ignore writes. Addresses not listed read 0,
ignore writes and are acknowledged as usual. Access: RW read and write, RO
read only, WO write only (reads 0).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x44505258``
     - ``0x44505258``
   * - ``0x0004``
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``
     - 0
   * - ``0x0008``
     - ``CLK_CTRL``
     - RW, RO
     - bit 0 ``CORE_SEL`` (RW, 1 selects ``sys_lo``), bit 1 ``LINK_SEL`` (RW, 1 selects ``lclk_ro``), bit 8 ``CORE_ON_LO`` (RO), bit 9 ``LINK_ON_RO`` (RO). Only 0 (R1) and 3 (R2) of bits 1 and 0 together are supported, and both bits are written in one write. The other two values are not modes of the block and are not signed off.
     - 0
   * - ``0x000C``
     - ``SLOT_CFG``
     - RW
     - bits 5 to 0 ``FIRST``, bits 13 to 8 ``LAST``
     - ``0x3F01``
   * - ``0x0010``
     - ``SEG_CFG``
     - RW
     - bits 4 to 0 ``BEATS``, payload beats per packet, 1 to 20
     - 20
   * - ``0x0014``
     - ``ECC_INJECT``
     - RW
     - bits 10 to 0 ``WORD``, bits 22 to 16 ``BIT``, bit 24 ``DOUBLE``, bit 31 ``ARM``
     - 0
   * - ``0x0020``
     - ``DST_MAC_HI``
     - RW
     - bits 15 to 0
     - 0
   * - ``0x0024``
     - ``DST_MAC_LO``
     - RW
     - bits 31 to 0
     - 0
   * - ``0x0028``
     - ``SRC_MAC_HI``
     - RW
     - bits 15 to 0
     - 0
   * - ``0x002C``
     - ``SRC_MAC_LO``
     - RW
     - bits 31 to 0
     - 0
   * - ``0x0030``
     - ``SRC_IP``
     - RW
     - bits 31 to 0
     - 0
   * - ``0x0034``
     - ``DST_IP``
     - RW
     - bits 31 to 0
     - 0
   * - ``0x0038``
     - ``UDP_PORTS``
     - RW
     - bits 31 to 16 source, 15 to 0 destination
     - 0
   * - ``0x003C``
     - ``IP_CFG``
     - RW
     - bits 7 to 0 ``TTL``, bits 15 to 8 ``TOS``
     - ``0x0040``
   * - ``0x0040``
     - ``RTP_CFG``
     - RW
     - bits 6 to 0 ``PT``
     - 96
   * - ``0x0044``
     - ``RTP_SSRC``
     - RW
     - bits 31 to 0
     - 0
   * - ``0x0048``
     - ``REVISION``
     - RO
     - bits 7 to 0 ``MINOR``, bits 15 to 8 ``MAJOR``
     - ``0x00000106`` in release 1.6
   * - ``0x0080``
     - ``LINK_STATUS``
     - RO
     - bits 3 to 0 ``phy_lock``, bits 7 to 4 block lock, bit 8 aligned
     - 0
   * - ``0x0084``
     - ``ATTR_SIZE``
     - RO
     - bits 15 to 0 ``HWIDTH``, bits 31 to 16 ``VHEIGHT``
     - 0
   * - ``0x0088``
     - ``ATTR_MVID``
     - RO
     - bits 23 to 0
     - 0
   * - ``0x008C``
     - ``ATTR_NVID``
     - RO
     - bits 23 to 0
     - 0
   * - ``0x0090``
     - ``ATTR_TOTAL``
     - RO
     - bits 15 to 0 ``HTOTAL``, bits 31 to 16 ``VTOTAL``
     - 0
   * - ``0x0094``
     - ``ATTR_START``
     - RO
     - bits 15 to 0 ``HSTART``, bits 31 to 16 ``VSTART``
     - 0
   * - ``0x0098``
     - ``ATTR_MISC``
     - RO
     - bits 15 to 0 ``MISC``
     - 0
   * - ``0x00A0``
     - ``LINES_RECEIVED``
     - RO
     - count
     - 0
   * - ``0x00A4``
     - ``LINES_DROPPED``
     - RO
     - count
     - 0
   * - ``0x00A8``
     - ``LINES_ABORTED``
     - RO
     - count
     - 0
   * - ``0x00AC``
     - ``PACKETS_SENT``
     - RO
     - count of issued packets
     - 0
   * - ``0x00B0``
     - ``ECC_CORRECTED``
     - RO
     - count
     - 0
   * - ``0x00B4``
     - ``ECC_UNCORRECTABLE``
     - RO
     - count
     - 0
   * - ``0x00B8``
     - ``DESKEW_ERRORS``
     - RO
     - count
     - 0
   * - ``0x00BC``
     - ``LINK_OVERFLOWS``
     - RO
     - count
     - 0
   * - ``0x00C0``
     - ``COUNT_CLEAR``
     - WO
     - any write clears every count
     - n/a

``REVISION`` holds the release number of the block. Release 1.6 reads
``0x00000106``, major 1 and minor 6, release 1.5 read ``0x00000105`` and
release 1.4 ``0x00000104``. Bits 31 to 16 read 0. A write to it is ignored and acknowledged as usual.
Releases 1.0 to 1.3 have no register at ``0x0048`` and read 0 there, as at
any address not listed, and a driver must take a read of 0 to mean release
1.3 or earlier. ``0x004C`` is not mapped.

Counts are 32 bits and saturate at ``0xFFFFFFFF``. A write of 0 or of a
value above 20 to ``SEG_CFG.BEATS`` stores 20, which then reads back. ``SLOT_CFG`` with ``FIRST`` of 0, or
``FIRST`` above ``LAST``, gives the stream no slots.

Error injection
~~~~~~~~~~~~~~~

Writing ``ECC_INJECT`` with ``ARM`` set arms one injection. When word
``WORD`` of the next line to start is written into the line buffer, bit
``BIT`` of its stored 128-bit code word is inverted, and with ``DOUBLE`` also
bit ``(BIT+1) mod 128``. ``ARM`` then reads 0. If that line ends, is dropped
or is aborted before word ``WORD`` is written, ``ARM`` stays set and the
injection applies to the next line to start. Bits 119 to 0 of the code word
are the data word and bits 127 to 120 the check bits. A single error is
corrected on reading and counted in ``ECC_CORRECTED``. A double error is
counted in ``ECC_UNCORRECTABLE`` and the word is sent as stored, with its
data bits as inverted.

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake on asynchronous signals:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The block performs the access, drives ``reg_rdata`` for a read (0 for a
   write) and raises ``reg_ack``.
3. The master lowers ``reg_req``. ``reg_rdata`` stays stable until
   ``reg_ack`` falls.
4. The block lowers ``reg_ack``. The master may then start the next access.

The block samples the request in the core domain. ``reg_ack`` rises five to
six core cycles after ``reg_req`` rises at the pin, and falls two to three
core cycles after ``reg_req`` falls (one cycle more where a synchronizer
resolves late).

Resets
------

Each domain has its own reset. Asserting one stops that domain at once,
whatever its clock is doing, and the domain leaves reset two of its own
clock cycles after the pin rises. The block never accepts a transfer on a
port whose logic is in reset. The clock of each domain keeps running while
its reset is low: the rate muxes keep the selected source on their output
(R1 while ``core_rst_n`` is low), so every domain is reset on its own clock
edges before the reset ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Other domains see
   * - ``link_rst_n``
     - lane alignment, deskew, link side of the link-to-core FIFO; the link mux keeps the selected link clock running
     - the line being received is aborted and counted; complete lines and issued packets are still sent
   * - ``core_rst_n``
     - registers (all to their reset values, so R1 is selected on both muxes), unpacker, line buffer, pacer, packetizer, core sides of both crossing FIFOs; the core mux runs ``sys_hi``
     - the link keeps alignment, pixel data is discarded until the next LS, and attribute records are captured from the first MTP that arrives after the core has left reset; the MAC side finishes, through ``tlast``, each packet that it had started before the reset reached it (at most two) and discards every other packet in the egress FIFO
   * - ``mac_rst_n``
     - MAC side of the egress FIFO and the output stage; ``m_axis_tvalid`` falls at once
     - every packet in the egress FIFO, and every packet issued before the core side has drained, is discarded whole; the next segments of the lines in the buffer are sent once the reset ends; credits return to 64

Power-up, or any time at which the flip-flops may hold arbitrary values,
needs the three resets low together, with ``sys_hi``, ``lclk_lc`` and
``mac_clk`` running, ``test_mode`` and ``scan_en`` at 0, for at least:

.. list-table::
   :header-rows: 1

   * - Clock
     - Cycles
     - Time
   * - ``sys_hi``
     - 32
     - 28.4 ns
   * - ``lclk_lc``
     - 32
     - 51.2 ns
   * - ``mac_clk``
     - 32
     - 99.3 ns

So all three are held low for at least 99.3 ns. The resets may then be
released together or in any order. Every functional output is known from
the release on (``m_axis_tdata`` whenever ``m_axis_tvalid`` is high).
``scan_out`` follows the last flip-flop of each chain and may stay unknown
until the chains are shifted. After that, each reset may be pulsed alone
for any length, and its synchronizer holds the domain in reset for two of
its clock cycles after the release.

``reg_ack`` is low while the core is in reset, and no request is served
then. A request that the port had already taken when ``core_rst_n`` fell
(one that was high for three core cycles or more) is not served after the
reset: the port waits for ``reg_req`` to fall first. A request that rises
later, during the reset or in the first cycle after ``core_rst_n`` rises,
is served once the core has left reset, and so is one that falls and rises
again during the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - line buffer write and read of one bank in one cycle
     - the write goes first and the read waits one cycle; no data changes
   * - register write and a count's increment in one cycle
     - ``COUNT_CLEAR`` wins, and that event is not counted
   * - ``ECC_INJECT`` written while armed
     - the new value replaces the armed one
   * - header register written while packets are sent
     - a header beat takes the values of the cycle in which it is built; the packet in progress keeps its header
   * - ``CLK_CTRL`` written during a switch
     - the mux follows the last value; each switch completes before the next begins
   * - reset of one domain during a transfer on another port
     - as in the reset table
   * - a retrain, a loss of lock or a rate change during a line
     - the line is aborted as described under line reception
   * - a line start while both line slots hold unsent words
     - the new line is dropped whole and counted
   * - a new attribute record while a line is received
     - the line keeps its own ``HWIDTH``, ``MVID`` and ``NVID``
