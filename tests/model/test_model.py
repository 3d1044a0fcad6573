# Reference model tests

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from dprx_model import (  # noqa: E402
    BLOCK_BITS, LANES, PREAMBLE_BLOCKS, RELEASE_VARIABLE, WORD_BITS, AttributeRecord, Beat, Prng,
    Receiver, Registers, ReleaseSettingError, Source, address_of, beat_hex, block_sets_to_slots,
    build_packet, ipv4_checksum, pack_line, slot_location, slots_to_block_sets, stream_slots)

HEADER_WRITES = [
    ("DST_MAC_HI", 0x0250), ("DST_MAC_LO", 0xC2A71E04),
    ("SRC_MAC_HI", 0x0250), ("SRC_MAC_LO", 0xC2A70D01),
    ("SRC_IP", 0xC0A80A14), ("DST_IP", 0xC0A80A32),
    ("UDP_PORTS", 50004 << 16 | 5004), ("IP_CFG", 0x8840),
    ("RTP_CFG", 96), ("RTP_SSRC", 0x1B2C3D4E),
]


def make_registers(first, last, beats, enable=True):
    registers = Registers()
    for name, value in HEADER_WRITES + [("SLOT_CFG", last << 8 | first), ("SEG_CFG", beats),
                                        ("CTRL", int(enable))]:
        registers.write(address_of(name), value)
    return registers


def receive(source, registers, words=None):
    return Receiver(registers).run(source.link_words() if words is None else words)


def fixed_counts(count):
    return lambda capacity, remaining: min(count, capacity)


def flip_header(words, lane, offset, block):
    position = offset + block * BLOCK_BITS
    words[position // WORD_BITS] ^= 1 << (WORD_BITS * lane + position % WORD_BITS)


def check_packet(packet, registers, record, line_number):
    header = packet.beats[0].data
    words = len(packet.words)
    assert header[12:14] == b"\x08\x00"
    assert int.from_bytes(header[16:18], "big") == 50 + 16 * words
    assert int.from_bytes(header[18:20], "big") == packet.number & 0xFFFF
    assert ipv4_checksum(header[14:34]) == 0
    assert int.from_bytes(header[38:40], "big") == 30 + 16 * words
    assert header[43] == (packet.marker << 7 | registers["RTP_CFG"])
    assert int.from_bytes(header[44:46], "big") == packet.number & 0xFFFF
    assert header[46:50] == bytes(4)
    assert int.from_bytes(header[54:56], "big") == line_number
    assert int.from_bytes(header[56:58], "big") == packet.pixel_offset
    assert int.from_bytes(header[58:61], "big") == record.mvid
    assert int.from_bytes(header[61:64], "big") == record.nvid

    # Rebuild the words from the payload beats
    payload = []
    for index, beat in enumerate(packet.beats[1:]):
        assert beat.last == (index == len(packet.beats) - 2)
        groups = bin(beat.keep).count("1") // 16
        assert beat.keep == (1 << 16 * groups) - 1
        for group in range(groups):
            assert beat.data[16 * group + 15] == 0
            payload.append(beat.data[16 * group:16 * group + 15])
    assert payload == packet.words
    return b"".join(payload)


# Hand-computed values

def test_ipv4_checksum_of_known_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert ipv4_checksum(header) == 0xB861


def test_scrambler_first_bits_lane0():
    # Seed 0x1DBFBC read from s[22] down, then the first three feedback bits (0, 0, 1)
    expected = [0, 0, 1, 1, 1, 0, 1, 1,
                0, 1, 1, 1, 1, 1, 1, 1,
                0, 1, 1, 1, 1, 0, 0, 0,
                0, 1]

    # Send only zero bytes, so that the first data block after ALIGN shows the keystream on the wire
    source = Source(0, 0, other_filler=False)
    source.idle(1)
    words = source.link_words()
    start = PREAMBLE_BLOCKS * BLOCK_BITS
    bits = [words[(start + index) // WORD_BITS] >> (start + index) % WORD_BITS & 1
            for index in range(2 * BLOCK_BITS)]
    assert bits[0:4] == [0, 0, 1, 1]
    assert bits[4:12] == [1, 0, 0, 0, 0, 1, 1, 1]
    assert bits[BLOCK_BITS:BLOCK_BITS + 4] == [1, 1, 0, 0]
    assert bits[BLOCK_BITS + 4:BLOCK_BITS + 4 + len(expected)] == expected


def test_slot_to_byte_mapping():
    assert slot_location(0, 0) == (0, 0, 0)
    assert slot_location(17, 2) == (2, 1, 1)
    assert slot_location(63, 3) == (3, 3, 15)

    slot_data = bytes(range(256))
    block_sets = slots_to_block_sets(slot_data)
    assert block_sets[1][2][1] == 4 * 17 + 2
    assert block_sets[0][3][5] == 4 * 5 + 3
    assert block_sets[3][0][15] == 4 * 63
    assert block_sets_to_slots(block_sets) == slot_data

    # Stream bytes follow slot order, four lanes per slot
    registers = make_registers(5, 40, 20)
    assert registers.slots == list(range(5, 41))
    assert stream_slots(0, 10) == []
    assert stream_slots(12, 11) == []


def test_register_rules():
    registers = Registers()
    assert registers.read(address_of("ID")) == 0x44505258
    assert registers.read(address_of("SLOT_CFG")) == 0x3F01
    for written, taken in ((0, 20), (3, 3), (20, 20), (21, 20), (31, 20)):
        registers.write(address_of("SEG_CFG"), written)
        assert registers.beats == taken
    registers.write(address_of("RTP_CFG"), 0xFFFFFFFF)
    assert registers.read(address_of("RTP_CFG")) == 0x7F
    registers.write(address_of("ID"), 0)
    registers.write(0x0100, 5)
    assert registers.read(address_of("ID")) == 0x44505258
    assert registers.read(0x0100) == 0
    registers.count("LINES_DROPPED")
    registers.write(address_of("COUNT_CLEAR"), 1)
    assert registers["LINES_DROPPED"] == 0
    assert registers.read(address_of("COUNT_CLEAR")) == 0


def test_revision_reads_the_release_setting(revision):
    registers = Registers()
    assert address_of("REVISION") == 0x0048
    assert registers.read(0x0048) == revision
    registers.write(0x0048, 0xFFFFFFFF)
    registers.write(0x0048, ~revision & 0xFFFFFFFF)
    assert registers.read(0x0048) == revision
    assert registers.read(0x004C) == 0
    assert Registers("0104").read(0x0048) == 0x0104


@pytest.mark.parametrize("setting, message", [
    ("", "no RELEASE_REVISION release setting"),
    ("1g5", "is not 1 to 8 hex digits"),
    ("000000105", "is not 1 to 8 hex digits"),
    ("00010105", "sets bits 31 to 16"),
])
def test_revision_without_a_valid_setting_fails(monkeypatch, setting, message):
    monkeypatch.setenv(RELEASE_VARIABLE, setting)
    registers = Registers()
    assert registers.read(address_of("ID")) == 0x44505258
    with pytest.raises(ReleaseSettingError, match=message):
        registers.read(0x0048)
    monkeypatch.delenv(RELEASE_VARIABLE)
    with pytest.raises(ReleaseSettingError, match="no RELEASE_REVISION release setting"):
        registers.read(0x0048)


def test_packet_fields():
    registers = make_registers(1, 63, 20)
    record = AttributeRecord(mvid=0x123456, nvid=0x008000, hwidth=20)
    words = [bytes([index + 1]) * 15 for index in range(5)]
    packet = build_packet(registers, 0x10002, 1069, record, 80, words, True)
    header = packet.beats[0].data
    assert header.hex() == (
        "0250c2a71e04" "0250c2a70d01" "0800"
        "4588" "0082" "0002" "4000" "4011" "a44a" "c0a80a14" "c0a80a32"
        "c354138c" "006e" "0000"
        "80e0" "0002" "00000000" "1b2c3d4e"
        "042d" "0140" "123456" "008000")
    assert len(packet.beats) == 3
    assert packet.beats[1].keep == (1 << 64) - 1 and not packet.beats[1].last
    assert packet.beats[2].keep == 0xFFFF and packet.beats[2].last
    assert packet.beats[2].data[:16] == words[4] + b"\x00"
    assert beat_hex(packet.beats[2]) == "1" + "%016x" % 0xFFFF + "00" * 48 + "00" + "05" * 15
    assert beat_hex(Beat(b"\xaa" + bytes(63), 0xFFFF, False))[-2:] == "aa"


# Round trip

@pytest.mark.parametrize("seed", range(1, 7))
def test_round_trip(seed):
    prng = Prng(seed)
    first = 1 + prng.below(40)
    last = min(63, first + 4 + prng.below(30))
    beats = 1 + prng.below(20)
    offsets = [prng.below(300) for _ in range(LANES)]

    def counts(capacity, remaining):
        if prng.below(3) == 0:
            return prng.below(capacity + 1)
        return min(capacity, remaining)

    source = Source(first, last, offsets, seed=seed, count_policy=counts)
    records = {}
    for _ in range(2):
        record = AttributeRecord(mvid=prng.below(1 << 24), nvid=prng.below(1 << 24),
                                 hwidth=4 * (1 + prng.below(48)))
        source.send_record(record)
        for _ in range(1 + prng.below(3)):
            source.idle(prng.below(2))
            number = prng.below(1 << 16)
            records[len(source.lines)] = record
            source.send_line(number, [prng.pixel() for _ in range(record.hwidth)])
    print("seed %d: slots %d to %d, %d beats, offsets %s, %d lines"
          % (seed, first, last, beats, offsets, len(source.lines)))

    registers = make_registers(first, last, beats)
    receiver = receive(source, registers)
    complete = [(line.number, line.pixels) for line in receiver.lines if line.status == "complete"]
    assert complete == source.lines
    assert registers["LINES_RECEIVED"] == len(source.lines)
    assert registers["LINES_DROPPED"] == registers["LINES_ABORTED"] == registers["DESKEW_ERRORS"] == 0
    assert [packet.number for packet in receiver.packets] == list(range(len(receiver.packets)))
    assert registers["PACKETS_SENT"] == len(receiver.packets)

    # Check every packet and rebuild each line from its packets
    for index, line in enumerate(receiver.lines):
        data = b""
        for packet in line.packets:
            assert packet.pixel_offset == len(data) // 15 * 4
            assert packet.marker == (packet is line.packets[-1])
            assert len(packet.words) == 4 * beats or packet.marker
            data += check_packet(packet, registers, records[index], line.number)
        assert data == pack_line(source.lines[index][1])


# Line acceptance

def test_bad_hwidth_is_dropped():
    source = Source(1, 20, seed=7)
    prng = Prng(7)
    source.send_line(1, [prng.pixel() for _ in range(16)])
    for width in (642, 7684, 0):
        source.send_record(AttributeRecord(hwidth=width))
        source.send_line(2, [prng.pixel() for _ in range(16)])
    source.send_record(AttributeRecord(hwidth=32, mvid=5))
    source.send_line(3, [prng.pixel() for _ in range(32)])

    registers = make_registers(1, 20, 1)
    receiver = receive(source, registers)
    assert [line.status for line in receiver.lines] == ["dropped"] * 4 + ["complete"]
    assert registers["LINES_DROPPED"] == 4
    assert registers["LINES_RECEIVED"] == 1
    assert [packet.line_number for packet in receiver.packets] == [3, 3]
    assert receiver.lines[-1].pixels == source.lines[-1][1]


def test_ls_before_completion_aborts():
    source = Source(1, 20, seed=8, count_policy=fixed_counts(20))
    prng = Prng(8)
    source.send_record(AttributeRecord(hwidth=64, mvid=9, nvid=10))

    # Cut the first line after 140 of its 240 bytes
    source.mtps.extend(source.line_mtps(40, [prng.pixel() for _ in range(64)])[:7])
    source.send_line(41, [prng.pixel() for _ in range(64)])

    registers = make_registers(1, 20, 1)
    receiver = receive(source, registers)
    aborted, complete = receiver.lines
    assert (aborted.status, complete.status) == ("aborted", "complete")
    assert registers["LINES_ABORTED"] == 1
    assert registers["LINES_RECEIVED"] == 2
    offsets = [(packet.line_number, packet.pixel_offset) for packet in aborted.packets]
    assert offsets == [(40, 0), (40, 16)]
    assert not any(packet.marker for packet in aborted.packets)
    assert complete.pixels == source.lines[1][1]
    assert [packet.number for packet in complete.packets] == [2, 3, 4, 5]


def test_disabled_block_ignores_lines():
    source = Source(1, 20, seed=9)
    source.send_record(AttributeRecord(hwidth=16))
    source.send_line(0, list(range(16)))
    registers = make_registers(1, 20, 20, enable=False)
    receiver = receive(source, registers)
    assert [line.status for line in receiver.lines] == ["ignored"]
    assert receiver.packets == []
    assert registers["LINES_RECEIVED"] == registers["LINES_DROPPED"] == 0


def test_record_inside_a_line_waits_for_the_next_line():
    source = Source(1, 10, seed=10, count_policy=fixed_counts(40))
    prng = Prng(10)
    old = AttributeRecord(hwidth=32, mvid=1, nvid=2)
    new = AttributeRecord(hwidth=16, mvid=3, nvid=4)
    source.send_record(old)
    mtps = source.line_mtps(0, [prng.pixel() for _ in range(32)])
    mtps.insert(1, source.record_mtp(new))
    source.mtps.extend(mtps)
    source.send_line(1, [prng.pixel() for _ in range(16)])

    registers = make_registers(1, 10, 20)
    receiver = receive(source, registers)
    outcome = [(line.record, line.status) for line in receiver.lines]
    assert outcome == [(old, "complete"), (new, "complete")]
    assert [line.pixels for line in receiver.lines] == [pixels for _, pixels in source.lines]
    assert registers["ATTR_SIZE"] == 16


# Block lock and lane alignment

def test_lock_holds_over_three_bad_headers_and_drops_on_four():
    def build():
        source = Source(1, 63, bit_offsets=(5, 9, 13, 17), seed=11)
        prng = Prng(11)
        source.send_record(AttributeRecord(hwidth=1920))
        source.send_line(0, [prng.pixel() for _ in range(1920)])
        return source

    # Spoil headers of blocks in the middle of the line on lane 2
    for bad, status in ((3, "complete"), (4, "aborted")):
        source = build()
        words = source.link_words()
        for block in range(PREAMBLE_BLOCKS + 100, PREAMBLE_BLOCKS + 100 + bad):
            flip_header(words, 2, 13, block)
        registers = make_registers(1, 63, 20)
        receiver = receive(source, registers, words)
        assert [line.status for line in receiver.lines] == [status]
        if status == "complete":
            assert receiver.lines[0].pixels == source.lines[0][1]
        assert registers["LINES_ABORTED"] == (bad == 4)


def test_phy_lock_drop_aborts_line_until_next_align():
    source = Source(1, 63, bit_offsets=(5, 9, 13, 17), seed=13)
    prng = Prng(13)
    source.send_record(AttributeRecord(hwidth=1920))
    source.send_line(0, [prng.pixel() for _ in range(1920)])
    source.idle(2 * 16)
    source.send_line(1, [prng.pixel() for _ in range(1920)])
    words = source.link_words()

    # Hold phy_lock low on lane 1 for one cycle in the middle of line 0
    phy_lock = [0xF] * len(words)
    phy_lock[(PREAMBLE_BLOCKS + 100) * BLOCK_BITS // WORD_BITS] = 0xD
    registers = make_registers(1, 63, 20)
    receiver = Receiver(registers).run(words, phy_lock)
    assert [line.status for line in receiver.lines] == ["aborted", "complete"]
    assert receiver.lines[1].pixels == source.lines[1][1]
    assert registers["LINES_ABORTED"] == 1
    assert registers["DESKEW_ERRORS"] == 0
    assert registers["LINK_STATUS"] == 0x1FF


@pytest.mark.parametrize("skew_blocks, aligned", [(0, True), (6, True), (8, False)])
def test_lane_skew(skew_blocks, aligned):
    source = Source(1, 63, bit_offsets=(3, 3 + skew_blocks * BLOCK_BITS, 3, 70), seed=12)
    source.send_record(AttributeRecord(hwidth=64))
    source.send_line(7, list(range(64)))
    registers = make_registers(1, 63, 20)
    receiver = receive(source, registers)
    assert ([line.status for line in receiver.lines] == ["complete"]) == aligned
    assert (registers["DESKEW_ERRORS"] > 0) == (not aligned)


# Committed vectors

def test_cases_are_reproducible(tmp_path):
    committed = ROOT / "tests" / "cases"
    command = [sys.executable, str(ROOT / "model" / "make_cases.py"), "--out", str(tmp_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stderr
    fresh_files = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    committed_files = sorted(path.relative_to(committed) for path in committed.rglob("*.hex"))
    assert fresh_files == committed_files
    assert len(fresh_files) == 12
    for name in fresh_files:
        assert (tmp_path / name).read_bytes() == (committed / name).read_bytes(), name
