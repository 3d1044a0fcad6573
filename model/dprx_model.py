# PITON-DPRX reference model

import os
import re
from collections import deque
from dataclasses import dataclass, field

# Link framing
LANES = 4
WORD_BITS = 32
BLOCK_BITS = 132
PAYLOAD_BYTES = 16
DATA_HEADER = (1, 1, 0, 0)
CONTROL_HEADER = (0, 0, 1, 1)
ALIGN_CODE = 0xE1
SEEDS = (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB)
SCRAMBLER_MASK = (1 << 23) - 1
LOCK_HEADERS = 16
UNLOCK_HEADERS = 4
DESKEW_DEPTH = 8

# MTP and stream
SLOTS = 64
SLOT_BYTES = 4
SETS_PER_MTP = 4
SLOTS_PER_SET = SLOTS // SETS_PER_MTP
FLAG_LS = 0x01
FLAG_ATTR = 0x02
RECORD_BYTES = 20

# Source schedule
MTPS_PER_ALIGN = 16
PREAMBLE_MTPS = 96
PREAMBLE_BLOCKS = PREAMBLE_MTPS * SETS_PER_MTP

# Lines and packets
PIXEL_MASK = (1 << 30) - 1
PIXELS_PER_WORD = 4
WORD_BYTES = 15
MAX_HWIDTH = 7680
BEAT_BYTES = 64
WORDS_PER_BEAT = 4
MAX_BEATS = 20
HEADER_BYTES = 64
FULL_KEEP = (1 << BEAT_BYTES) - 1


class Prng:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 & 0xFFFFFFFFFFFFFFFF) or 1

    def bits32(self):
        value = self.state
        value ^= value << 13 & 0xFFFFFFFFFFFFFFFF
        value ^= value >> 7
        value ^= value << 17 & 0xFFFFFFFFFFFFFFFF
        self.state = value
        return value >> 32

    def below(self, limit):
        return self.bits32() % limit

    def byte(self):
        return self.bits32() & 0xFF

    def nonzero_byte(self):
        return 1 + self.below(255)

    def pixel(self):
        return self.bits32() & PIXEL_MASK


# Registers

# REVISION has no reset value of its own. It reads the release setting,
# given in hex digits in the environment, so that the model follows the
# release and not the RTL.
RELEASE_VARIABLE = "RELEASE_REVISION"


class ReleaseSettingError(RuntimeError):
    pass


def release_revision(text=None):
    if text is None:
        text = os.environ.get(RELEASE_VARIABLE, "")
    if not text:
        raise ReleaseSettingError("no %s release setting, which REVISION reads" % RELEASE_VARIABLE)
    if not re.fullmatch(r"[0-9A-Fa-f]{1,8}", text):
        raise ReleaseSettingError("%s=%s is not 1 to 8 hex digits" % (RELEASE_VARIABLE, text))
    value = int(text, 16)
    if value > REGISTER_MAP["REVISION"][2]:
        raise ReleaseSettingError("%s=%s sets bits 31 to 16 of REVISION, which read 0" % (RELEASE_VARIABLE, text))
    return value


REGISTER_MAP = {
    "ID": (0x0000, "RO", 0xFFFFFFFF, 0x44505258),
    "CTRL": (0x0004, "RW", 0x00000001, 0),
    "CLK_CTRL": (0x0008, "RW", 0x00000003, 0),
    "SLOT_CFG": (0x000C, "RW", 0x00003F3F, 0x3F01),
    "SEG_CFG": (0x0010, "RW", 0x0000001F, 20),
    "ECC_INJECT": (0x0014, "RW", 0x817F07FF, 0),
    "DST_MAC_HI": (0x0020, "RW", 0x0000FFFF, 0),
    "DST_MAC_LO": (0x0024, "RW", 0xFFFFFFFF, 0),
    "SRC_MAC_HI": (0x0028, "RW", 0x0000FFFF, 0),
    "SRC_MAC_LO": (0x002C, "RW", 0xFFFFFFFF, 0),
    "SRC_IP": (0x0030, "RW", 0xFFFFFFFF, 0),
    "DST_IP": (0x0034, "RW", 0xFFFFFFFF, 0),
    "UDP_PORTS": (0x0038, "RW", 0xFFFFFFFF, 0),
    "IP_CFG": (0x003C, "RW", 0x0000FFFF, 0x0040),
    "RTP_CFG": (0x0040, "RW", 0x0000007F, 96),
    "RTP_SSRC": (0x0044, "RW", 0xFFFFFFFF, 0),
    "REVISION": (0x0048, "RO", 0x0000FFFF, None),
    "LINK_STATUS": (0x0080, "RO", 0x000001FF, 0),
    "ATTR_SIZE": (0x0084, "RO", 0xFFFFFFFF, 0),
    "ATTR_MVID": (0x0088, "RO", 0x00FFFFFF, 0),
    "ATTR_NVID": (0x008C, "RO", 0x00FFFFFF, 0),
    "ATTR_TOTAL": (0x0090, "RO", 0xFFFFFFFF, 0),
    "ATTR_START": (0x0094, "RO", 0xFFFFFFFF, 0),
    "ATTR_MISC": (0x0098, "RO", 0x0000FFFF, 0),
    "LINES_RECEIVED": (0x00A0, "RO", 0xFFFFFFFF, 0),
    "LINES_DROPPED": (0x00A4, "RO", 0xFFFFFFFF, 0),
    "LINES_ABORTED": (0x00A8, "RO", 0xFFFFFFFF, 0),
    "PACKETS_SENT": (0x00AC, "RO", 0xFFFFFFFF, 0),
    "ECC_CORRECTED": (0x00B0, "RO", 0xFFFFFFFF, 0),
    "ECC_UNCORRECTABLE": (0x00B4, "RO", 0xFFFFFFFF, 0),
    "DESKEW_ERRORS": (0x00B8, "RO", 0xFFFFFFFF, 0),
    "LINK_OVERFLOWS": (0x00BC, "RO", 0xFFFFFFFF, 0),
    "COUNT_CLEAR": (0x00C0, "WO", 0xFFFFFFFF, 0),
}

COUNTERS = ("LINES_RECEIVED", "LINES_DROPPED", "LINES_ABORTED", "PACKETS_SENT",
            "ECC_CORRECTED", "ECC_UNCORRECTABLE", "DESKEW_ERRORS", "LINK_OVERFLOWS")

ADDRESS_NAMES = {address: name for name, (address, _, _, _) in REGISTER_MAP.items()}


def address_of(name):
    return REGISTER_MAP[name][0]


class Registers:
    # A release setting given here, in hex digits, stands in for the
    # environment's
    def __init__(self, setting=None):
        self.values = {name: reset for name, (_, _, _, reset) in REGISTER_MAP.items() if reset is not None}
        self.setting = setting

    def write(self, address, data):
        name = ADDRESS_NAMES.get(address)
        if name is None:
            return
        access, mask = REGISTER_MAP[name][1:3]
        if name == "COUNT_CLEAR":
            for counter in COUNTERS:
                self.values[counter] = 0
        elif access == "RW":
            self.values[name] = data & mask

    def read(self, address):
        name = ADDRESS_NAMES.get(address)
        if name is None or REGISTER_MAP[name][1] == "WO":
            return 0
        value = self[name]

        # Report a clock switch as already complete
        if name == "CLK_CTRL":
            value |= value << 8
        return value

    def count(self, name):
        self.values[name] = min(self.values[name] + 1, 0xFFFFFFFF)

    # Take the setting when REVISION is read, so that registers built without
    # one serve every other register
    def __getitem__(self, name):
        if name == "REVISION":
            return release_revision(self.setting)
        return self.values[name]

    @property
    def enable(self):
        return bool(self.values["CTRL"] & 1)

    @property
    def slots(self):
        config = self.values["SLOT_CFG"]
        return stream_slots(config & 0x3F, config >> 8 & 0x3F)

    # Keep the written value and apply the limits on use
    @property
    def beats(self):
        beats = self.values["SEG_CFG"]
        return beats if 1 <= beats <= MAX_BEATS else MAX_BEATS

    @property
    def destination_mac(self):
        return self.values["DST_MAC_HI"] << 32 | self.values["DST_MAC_LO"]

    @property
    def source_mac(self):
        return self.values["SRC_MAC_HI"] << 32 | self.values["SRC_MAC_LO"]

    @property
    def ttl(self):
        return self.values["IP_CFG"] & 0xFF

    @property
    def tos(self):
        return self.values["IP_CFG"] >> 8 & 0xFF


# Attribute records and lines

RECORD_FIELDS = (("mvid", 3), ("nvid", 3), ("htotal", 2), ("vtotal", 2), ("hstart", 2),
                 ("vstart", 2), ("hwidth", 2), ("vheight", 2), ("misc", 2))


@dataclass(frozen=True)
class AttributeRecord:
    mvid: int = 0
    nvid: int = 0
    htotal: int = 0
    vtotal: int = 0
    hstart: int = 0
    vstart: int = 0
    hwidth: int = 0
    vheight: int = 0
    misc: int = 0

    def to_bytes(self):
        return b"".join(getattr(self, name).to_bytes(size, "big") for name, size in RECORD_FIELDS)

    @classmethod
    def from_bytes(cls, data):
        values = {}
        position = 0
        for name, size in RECORD_FIELDS:
            values[name] = int.from_bytes(data[position:position + size], "big")
            position += size
        return cls(**values)

    @property
    def hwidth_valid(self):
        return 0 < self.hwidth <= MAX_HWIDTH and self.hwidth % PIXELS_PER_WORD == 0


def pack_line(pixels):
    data = bytearray()
    for start in range(0, len(pixels), PIXELS_PER_WORD):
        word = 0
        for pixel in pixels[start:start + PIXELS_PER_WORD]:
            word = word << 30 | pixel
        data += word.to_bytes(WORD_BYTES, "big")
    return bytes(data)


def unpack_line(data):
    pixels = []
    for start in range(0, len(data) - WORD_BYTES + 1, WORD_BYTES):
        word = int.from_bytes(data[start:start + WORD_BYTES], "big")
        pixels.extend(word >> shift & PIXEL_MASK for shift in (90, 60, 30, 0))
    return pixels


# Time slots

def stream_slots(first, last):
    if first == 0 or first > last:
        return []
    return list(range(first, last + 1))


def slot_location(slot, byte):
    return byte, slot // SLOTS_PER_SET, slot % SLOTS_PER_SET


@dataclass
class Mtp:
    flags: int
    count: int
    line_number: int
    stream: bytes


def slots_to_block_sets(slot_data):
    block_sets = [[bytearray(PAYLOAD_BYTES) for _ in range(LANES)] for _ in range(SETS_PER_MTP)]
    for slot in range(SLOTS):
        for byte in range(SLOT_BYTES):
            lane, block_set, position = slot_location(slot, byte)
            block_sets[block_set][lane][position] = slot_data[SLOT_BYTES * slot + byte]
    return [[bytes(payload) for payload in block_set] for block_set in block_sets]


def block_sets_to_slots(block_sets):
    slot_data = bytearray(SLOTS * SLOT_BYTES)
    for slot in range(SLOTS):
        for byte in range(SLOT_BYTES):
            lane, block_set, position = slot_location(slot, byte)
            slot_data[SLOT_BYTES * slot + byte] = block_sets[block_set][lane][position]
    return bytes(slot_data)


# Scrambler

class Scrambler:
    def __init__(self, seed):
        self.state = seed

    def next_bit(self):
        state = self.state
        output = state >> 22 & 1
        feedback = (state >> 22 ^ state >> 20 ^ state >> 15 ^ state >> 7 ^ state >> 4 ^ state >> 1) & 1
        self.state = (state << 1 | feedback) & SCRAMBLER_MASK
        return output

    def block_mask(self):
        mask = bytearray(PAYLOAD_BYTES)
        for byte in range(PAYLOAD_BYTES):
            for bit in range(8):
                mask[byte] |= self.next_bit() << bit
        return bytes(mask)


class Keystream:
    def __init__(self, seed):
        self.scrambler = Scrambler(seed)
        self.masks = []

    def mask(self, index):
        while len(self.masks) <= index:
            self.masks.append(self.scrambler.block_mask())
        return self.masks[index]


KEYSTREAMS = [Keystream(seed) for seed in SEEDS]


def xor_bytes(data, mask):
    return bytes(a ^ b for a, b in zip(data, mask))


def block_bits(header, payload):
    bits = bytearray(header)
    for value in payload:
        bits.extend(value >> bit & 1 for bit in range(8))
    return bits


ALIGN_PAYLOAD = bytes((ALIGN_CODE,)) + bytes(PAYLOAD_BYTES - 1)


# Source

def full_mtps(capacity, remaining):
    return min(capacity, remaining)


class Source:
    def __init__(self, first, last, bit_offsets=(0, 0, 0, 0), seed=1, other_filler=True,
                 count_policy=full_mtps):
        self.slots = stream_slots(first, last)
        self.capacity = SLOT_BYTES * len(self.slots)
        self.bit_offsets = tuple(bit_offsets)
        self.random = Prng(seed)
        self.other_filler = other_filler
        self.count_policy = count_policy
        self.mtps = []
        self.lines = []

    def filler(self, length):
        return bytes(self.random.nonzero_byte() for _ in range(length))

    def idle_mtp(self):
        return Mtp(0, 0, 0, self.filler(self.capacity))

    def record_mtp(self, record):
        if self.capacity < RECORD_BYTES:
            raise ValueError("stream too narrow for an attribute record")
        stream = record.to_bytes() + self.filler(self.capacity - RECORD_BYTES)
        return Mtp(FLAG_ATTR, RECORD_BYTES, 0, stream)

    def line_mtps(self, number, pixels):
        data = pack_line(pixels)
        self.lines.append((number, list(pixels)))
        mtps = []
        position = 0
        while position < len(data) or not mtps:
            remaining = len(data) - position
            count = self.count_policy(self.capacity, remaining)
            used = min(count, remaining)
            stream = data[position:position + used] + self.filler(self.capacity - used)
            if mtps:
                mtps.append(Mtp(0, count, 0, stream))
            else:
                mtps.append(Mtp(FLAG_LS, count, number, stream))
            position += used
        return mtps

    def idle(self, count=1):
        self.mtps.extend(self.idle_mtp() for _ in range(count))

    def send_record(self, record):
        self.mtps.append(self.record_mtp(record))

    def send_line(self, number, pixels):
        self.mtps.extend(self.line_mtps(number, pixels))

    def slot_bytes(self, mtp):
        if self.other_filler:
            data = bytearray(self.filler(SLOTS * SLOT_BYTES))
        else:
            data = bytearray(SLOTS * SLOT_BYTES)
        data[0:SLOT_BYTES] = bytes((mtp.flags, mtp.count, mtp.line_number >> 8, mtp.line_number & 0xFF))
        for index, slot in enumerate(self.slots):
            start = SLOT_BYTES * index
            data[SLOT_BYTES * slot:SLOT_BYTES * (slot + 1)] = mtp.stream[start:start + SLOT_BYTES]
        return bytes(data)

    def lane_blocks(self):
        # Pad the tail to a whole ALIGN period and one more
        preamble = [self.idle_mtp() for _ in range(PREAMBLE_MTPS)]
        tail = [self.idle_mtp() for _ in range(-len(self.mtps) % MTPS_PER_ALIGN + MTPS_PER_ALIGN)]
        blocks = [[] for _ in range(LANES)]

        # Send the first ALIGN only after the preamble, so that every lane is locked when it arrives
        for index, mtp in enumerate(preamble + self.mtps + tail):
            if index >= PREAMBLE_MTPS and (index - PREAMBLE_MTPS) % MTPS_PER_ALIGN == 0:
                for lane in range(LANES):
                    blocks[lane].append(("align", ALIGN_PAYLOAD))
            for block_set in slots_to_block_sets(self.slot_bytes(mtp)):
                for lane in range(LANES):
                    blocks[lane].append(("data", block_set[lane]))
        return blocks

    def link_words(self):
        lane_bits = []
        for lane, blocks in enumerate(self.lane_blocks()):
            bits = bytearray(self.bit_offsets[lane])
            index = 0
            for kind, payload in blocks:
                if kind == "align":
                    bits += block_bits(CONTROL_HEADER, payload)
                    index = 0
                else:
                    bits += block_bits(DATA_HEADER, xor_bytes(payload, KEYSTREAMS[lane].mask(index)))
                    index += 1
            lane_bits.append(bits)

        # Cut every lane to the shortest, inside the idle tail
        length = min(len(bits) for bits in lane_bits) // WORD_BITS
        words = []
        for index in range(length):
            word = 0
            for lane, bits in enumerate(lane_bits):
                chunk = bits[WORD_BITS * index:WORD_BITS * (index + 1)]
                word |= int("".join("01"[bit] for bit in reversed(chunk)), 2) << WORD_BITS * lane
            words.append(word)
        return words


# Packets

def ipv4_checksum(header):
    total = 0
    for position in range(0, len(header), 2):
        total += header[position] << 8 | header[position + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


@dataclass
class Beat:
    data: bytes
    keep: int
    last: bool


@dataclass
class Packet:
    number: int
    line_number: int
    pixel_offset: int
    words: list
    marker: bool
    beats: list


def build_packet(registers, number, line_number, record, first_word, words, marker):
    header = bytearray()

    # Ethernet
    header += registers.destination_mac.to_bytes(6, "big")
    header += registers.source_mac.to_bytes(6, "big")
    header += (0x0800).to_bytes(2, "big")

    # IPv4
    header += bytes((0x45, registers.tos))
    header += (50 + 16 * len(words)).to_bytes(2, "big")
    header += (number & 0xFFFF).to_bytes(2, "big")
    header += (0x4000).to_bytes(2, "big")
    header += bytes((registers.ttl, 17))
    header += bytes(2)
    header += registers["SRC_IP"].to_bytes(4, "big")
    header += registers["DST_IP"].to_bytes(4, "big")
    header[24:26] = ipv4_checksum(header[14:34]).to_bytes(2, "big")

    # UDP
    header += registers["UDP_PORTS"].to_bytes(4, "big")
    header += (30 + 16 * len(words)).to_bytes(2, "big")
    header += bytes(2)

    # RTP, with the time stamp left at 0 because it depends on simulation time
    header += bytes((0x80, marker << 7 | registers["RTP_CFG"]))
    header += (number & 0xFFFF).to_bytes(2, "big")
    header += bytes(4)
    header += registers["RTP_SSRC"].to_bytes(4, "big")

    # Line metadata
    header += line_number.to_bytes(2, "big")
    header += (first_word * PIXELS_PER_WORD).to_bytes(2, "big")
    header += record.mvid.to_bytes(3, "big")
    header += record.nvid.to_bytes(3, "big")

    # Fill bytes outside tkeep with 0
    beats = [Beat(bytes(header), FULL_KEEP, False)]
    for start in range(0, len(words), WORDS_PER_BEAT):
        group = words[start:start + WORDS_PER_BEAT]
        data = b"".join(word + b"\x00" for word in group).ljust(BEAT_BYTES, b"\x00")
        keep = (1 << 16 * len(group)) - 1
        beats.append(Beat(data, keep, start + WORDS_PER_BEAT >= len(words)))
    return Packet(number, line_number, first_word * PIXELS_PER_WORD, list(words), marker, beats)


# Receiver

@dataclass
class LineResult:
    number: int
    record: AttributeRecord
    data: bytearray = field(default_factory=bytearray)
    status: str = "receiving"
    packets: list = field(default_factory=list)

    @property
    def length(self):
        return self.record.hwidth // PIXELS_PER_WORD * WORD_BYTES

    @property
    def pixels(self):
        return unpack_line(self.data)


def lane_bits(words, lane):
    bits = bytearray()
    for word in words:
        value = word >> WORD_BITS * lane
        bits.extend(value >> bit & 1 for bit in range(WORD_BITS))
    return bits


class Receiver:
    def __init__(self, registers=None, deskew_depth=DESKEW_DEPTH):
        self.registers = registers or Registers()
        self.deskew_depth = deskew_depth
        self.record = AttributeRecord()
        self.line = None
        self.lines = []
        self.packets = []
        self.lock_times = [None] * LANES
        self.block_lock = [False] * LANES
        self.aligned = False

    def run(self, words, phy_lock=None):
        lane_events = []
        for lane in range(LANES):
            blocks = self.hunt(lane, lane_bits(words, lane), phy_lock)
            lane_events.append(list(self.descramble(lane, blocks)))
        for slot_data in self.frame_mtps(self.align(lane_events)):
            if slot_data is None:
                self.abort_line()
            else:
                self.receive_mtp(slot_data)
        self.update_link_status(phy_lock[-1] if phy_lock else 0xF)
        return self

    def hunt(self, lane, bits, phy_lock):
        events = []
        position = 0
        locked = False
        good = 0
        bad = 0
        while position + BLOCK_BITS <= len(bits):
            end = position + BLOCK_BITS - 1

            # Drop lock at once while the PHY has no bit lock
            if phy_lock is not None and not phy_lock[end // WORD_BITS] >> lane & 1:
                if locked:
                    events.append(("unlock", end))
                locked = False
                good = 0
                position += BLOCK_BITS
                continue

            # Test the sync header
            header = tuple(bits[position:position + 4])
            valid = header in (DATA_HEADER, CONTROL_HEADER)
            if not locked:
                if not valid:
                    good = 0
                    position += BLOCK_BITS + 1
                    continue
                good += 1
                if good < LOCK_HEADERS:
                    position += BLOCK_BITS
                    continue
                locked = True
                bad = 0
                if self.lock_times[lane] is None:
                    self.lock_times[lane] = end
            else:
                bad = 0 if valid else bad + 1
                if bad == UNLOCK_HEADERS:
                    events.append(("unlock", end))
                    locked = False
                    good = 0
                    position += BLOCK_BITS + 1
                    continue

            # Pass on the block. An invalid header while locked counts as data, to keep the lanes in step.
            payload = bytes(
                sum(bits[position + 4 + 8 * byte + bit] << bit for bit in range(8))
                for byte in range(PAYLOAD_BYTES))
            kind = "control" if header == CONTROL_HEADER else "data"
            events.append(("block", end, kind, payload))
            position += BLOCK_BITS
        self.block_lock[lane] = locked
        return events

    def descramble(self, lane, events):
        index = 0
        for event in events:
            if event[0] != "block":
                yield event
                continue
            _, end, kind, payload = event
            # Drop other control blocks here, before the lanes are aligned
            if kind == "control":
                if payload[0] == ALIGN_CODE:
                    index = 0
                    yield ("block", end, "align", payload)
                continue
            yield ("block", end, "data", xor_bytes(payload, KEYSTREAMS[lane].mask(index)))
            index += 1

    def align(self, lane_events):
        merged = sorted((event[1], lane, order, event)
                        for lane, events in enumerate(lane_events)
                        for order, event in enumerate(events))

        # Accept up to DESKEW_DEPTH - 1 blocks of skew, inside the band that the interface leaves open
        window = (self.deskew_depth - 1) * BLOCK_BITS
        queues = [deque() for _ in range(LANES)]
        pending = {}
        self.aligned = False
        for time, lane, _, event in merged:
            # Fail an attempt whose lanes did not all show ALIGN in time
            if not self.aligned and pending and time - min(pending.values()) > window:
                self.registers.count("DESKEW_ERRORS")
                pending.clear()
                for queue in queues:
                    queue.clear()

            # Lose alignment on a loss of block lock, which DESKEW_ERRORS does not count
            if event[0] == "unlock":
                if self.aligned:
                    yield ("lost",)
                self.aligned = False
                pending.clear()
                for queue in queues:
                    queue.clear()
                continue

            kind, payload = event[2], event[3]
            if not self.aligned:
                if kind == "align" and lane not in pending:
                    pending[lane] = time
                    if len(pending) == LANES:
                        self.aligned = True
                        pending.clear()
                        yield ("align",)
                elif lane in pending:
                    queues[lane].append((kind, payload))
                continue

            # Take block sets in step
            queues[lane].append((kind, payload))
            while all(queues):
                heads = [queue.popleft() for queue in queues]
                kinds = {kind for kind, _ in heads}
                if kinds == {"align"}:
                    yield ("align",)
                elif "align" in kinds:
                    self.registers.count("DESKEW_ERRORS")
                    self.aligned = False
                    for queue in queues:
                        queue.clear()
                    yield ("lost",)
                    break
                else:
                    yield ("set", [payload for _, payload in heads])

    def frame_mtps(self, link_events):
        # Discard a partial MTP cut short by ALIGN
        block_sets = None
        for event in link_events:
            if event[0] == "align":
                block_sets = []
            elif event[0] == "lost":
                block_sets = None
                yield None
            elif block_sets is not None:
                block_sets.append(event[1])
                if len(block_sets) == SETS_PER_MTP:
                    yield block_sets_to_slots(block_sets)
                    block_sets = []

    def receive_mtp(self, slot_data):
        flags, count, number_high, number_low = slot_data[0:SLOT_BYTES]
        stream = b"".join(slot_data[SLOT_BYTES * slot:SLOT_BYTES * slot + SLOT_BYTES]
                          for slot in self.registers.slots)

        # Capture a record whatever its COUNT, and ignore LS in the same MTP
        if flags & FLAG_ATTR:
            if len(stream) >= RECORD_BYTES:
                self.capture_record(AttributeRecord.from_bytes(stream[:RECORD_BYTES]))
            return

        # Clamp COUNT to the bytes that the stream owns
        valid = stream[:count]

        # An LS that cuts a line short also starts the next line
        if flags & FLAG_LS:
            self.abort_line()
            self.start_line(number_high << 8 | number_low)
        if self.line is not None:
            needed = self.line.length - len(self.line.data)
            self.line.data += valid[:needed]
            if len(self.line.data) == self.line.length:
                self.finish_line()

    def capture_record(self, record):
        self.record = record
        values = self.registers.values
        values["ATTR_SIZE"] = record.vheight << 16 | record.hwidth
        values["ATTR_MVID"] = record.mvid
        values["ATTR_NVID"] = record.nvid
        values["ATTR_TOTAL"] = record.vtotal << 16 | record.htotal
        values["ATTR_START"] = record.vstart << 16 | record.hstart
        values["ATTR_MISC"] = record.misc

    def start_line(self, number):
        # Check ENABLE first, so that a disabled block counts nothing
        line = LineResult(number, self.record)
        if not self.registers.enable:
            line.status = "ignored"
        elif not self.record.hwidth_valid:
            line.status = "dropped"
            self.registers.count("LINES_DROPPED")
        else:
            # Count a line as received when it is accepted, so an aborted line is counted twice
            self.registers.count("LINES_RECEIVED")
            self.line = line
        self.lines.append(line)

    def finish_line(self):
        self.line.status = "complete"
        self.send_segments(self.line, complete=True)
        self.line = None

    def abort_line(self):
        if self.line is None:
            return
        self.line.status = "aborted"
        self.registers.count("LINES_ABORTED")
        self.send_segments(self.line, complete=False)
        self.line = None

    def send_segments(self, line, complete):
        words = [bytes(line.data[start:start + WORD_BYTES])
                 for start in range(0, len(line.data) - WORD_BYTES + 1, WORD_BYTES)]
        # Send every full segment of an aborted line, although a late abort may stop the last one
        segment_words = WORDS_PER_BEAT * self.registers.beats
        if complete:
            count = -(-len(words) // segment_words)
        else:
            count = len(words) // segment_words
        for segment in range(count):
            first = segment * segment_words
            marker = complete and segment == count - 1
            packet = build_packet(self.registers, len(self.packets), line.number, line.record,
                                  first, words[first:first + segment_words], marker)
            line.packets.append(packet)
            self.packets.append(packet)
            self.registers.count("PACKETS_SENT")

    def update_link_status(self, phy_lock):
        block_lock = sum(locked << lane for lane, locked in enumerate(self.block_lock))
        self.registers.values["LINK_STATUS"] = (phy_lock & 0xF) | block_lock << 4 | self.aligned << 8


def beat_hex(beat):
    return "%01x%016x%0128x" % (int(beat.last), beat.keep, int.from_bytes(beat.data, "little"))


def word_hex(word):
    return "%032x" % word
