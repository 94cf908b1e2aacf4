from collections import OrderedDict
from dataclasses import dataclass, field

MASK32 = 0xFFFFFFFF

# SIZES
FRAME_LIMIT = 8192
SPAN = 28672
BLOCKS = 8
BLOCK_SHIFT = 12
INTERVALS = 2
OPEN_HEADERS = 8
CONNECTIONS = 256
LONGEST_FPDU = 65535 + 8
MARKER_PERIOD = 512
DEFAULT_HASH_KEY = 0xFFFFFFFF

# RECORD TYPES
REC_FPDU = 1
REC_ACK = 2
REC_STATUS = 3
REPLAYED_BIT = 1 << 55

# CONFIGURATION
ETHERTYPE_CONFIG = 0x88B5
OP_REGISTER = 0x01
OP_REMOVE = 0x02
OP_REGION = 0x03
OP_HASH_KEY = 0x04
OP_STATUS = 0x05
OP_AGE_LIMIT = 0x06
OPERAND_BYTES = {OP_REGISTER: 50, OP_REMOVE: 5, OP_REGION: 22, OP_HASH_KEY: 8, OP_STATUS: 5, OP_AGE_LIMIT: 5}

RES_DONE = 0
RES_INDEX_BUSY = 1
RES_TAG_BUSY = 2
RES_KEY_REFUSED = 3
RES_MALFORMED = 4
RES_NOT_REGISTERED = 5

FLAG_MARKERS = 0x01
FLAG_CRC = 0x02
FLAG_IPV6 = 0x04

# COUNTERS
COUNTER_NAMES = [
    "frames", "ingress_overflow", "sweep_drops", "other_frames", "unregistered", "segments_in_order",
    "segments_stored", "segments_dropped", "resyncs", "fpdus", "crc_errors", "region_misses", "bounds_errors",
    "header_losses", "records_dropped", "config_frames", "config_refusals", "bad_frames",
]
COUNTER = {name: number for number, name in enumerate(COUNTER_NAMES)}

# TIMING ESTIMATES
# The model keeps no cycle-accurate pipeline, so it bounds every timing-dependent choice from both sides and
# refuses a stimulus whose outcome falls between the bounds.
CORE_PER_RX = 1.25
CORE_PER_RX_HIGH = 1.375
PIPELINE_SLACK = 64
REPLAY_DRAIN_MARGIN = 150
FEEDBACK_GAP = 32
FEEDBACK_SOONEST = 4
AGE_TICK = 1024
AGE_MARGIN = 200


class AmbiguousTiming(Exception):
    pass


# CRC-32C
def _crc_table():
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ (0x82F63B78 if value & 1 else 0)
        table.append(value)
    return table


_CRC_TABLE = _crc_table()


def crc32c_update(register, data):
    for byte in data:
        register = (register >> 8) ^ _CRC_TABLE[(register ^ byte) & 0xFF]
    return register


def crc32c(data):
    return crc32c_update(MASK32, data) ^ MASK32


# TUPLES AND TAGS
def address_bytes(address, ipv6):
    raw = bytes(address)
    if ipv6:
        assert len(raw) == 16
        return raw
    assert len(raw) == 4
    return bytes(12) + raw


def tuple_bytes(ipv6, source, destination, source_port, destination_port):
    return (bytes([6 if ipv6 else 4]) + address_bytes(source, ipv6) + address_bytes(destination, ipv6)
            + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big"))


def tuple_tag(key_bytes, hash_key=DEFAULT_HASH_KEY):
    return crc32c_update(hash_key, key_bytes) & 0x3FFFFFFF


# REGION HASH
def rotl8(value, amount):
    amount %= 8
    return ((value << amount) | (value >> (8 - amount))) & 0xFF


def region_index(stag, way):
    t0 = stag & 0xFF
    t1 = (stag >> 8) & 0xFF
    t2 = (stag >> 16) & 0xFF
    t3 = (stag >> 24) & 0xFF
    if way == 0:
        return t0 ^ t1 ^ t2 ^ t3
    return t0 ^ rotl8(t1, 1) ^ rotl8(t2, 3) ^ rotl8(t3, 5)


def seq_diff(a, b):
    value = (a - b) & MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def row_count(start, length):
    if length <= 0:
        return 0
    return ((start + length - 1) >> 5) - (start >> 5) + 1


def is_marker_byte(seq, marker_base):
    return ((seq - marker_base) & (MARKER_PERIOD - 1)) < 4


# RECORDS
def fpdu_record(connection, end_seq, ulpdu_length, opcode=0, tagged=0, last=0, crc_checked=0, crc_correct=0,
                region_found=0, bounds_ok=0, header_lost=0, replayed=0, region=0, timestamp=0):
    value = REC_FPDU << 124
    value |= (connection & 0xFF) << 115
    value |= (end_seq & MASK32) << 83
    value |= (ulpdu_length & 0xFFFF) << 67
    value |= (opcode & 0xF) << 63
    value |= (tagged & 1) << 62
    value |= (last & 1) << 61
    value |= (crc_checked & 1) << 60
    value |= (crc_correct & 1) << 59
    value |= (region_found & 1) << 58
    value |= (bounds_ok & 1) << 57
    value |= (header_lost & 1) << 56
    value |= (replayed & 1) << 55
    value |= (region & 0x1FF) << 46
    value |= timestamp & MASK32
    return value


def ack_record(sequence, opcode, result, target, timestamp):
    return ((REC_ACK << 124) | ((sequence & 0xFFFF) << 107) | ((opcode & 0xFF) << 99) | ((result & 0xFF) << 91)
            | ((target & 0x1FF) << 82) | (timestamp & MASK32))


def status_record(sequence, group, counters):
    return ((REC_STATUS << 124) | ((sequence & 0xFFFF) << 107) | ((group & 7) << 104)
            | ((counters[3 * group] & MASK32) << 64) | ((counters[3 * group + 1] & MASK32) << 32)
            | (counters[3 * group + 2] & MASK32))


def record_fields(value):
    kind = value >> 124
    fields = {"type": kind, "drop": (value >> 123) & 1}
    if kind == REC_FPDU:
        layout = [("connection", 115, 8), ("end_seq", 83, 32), ("ulpdu_length", 67, 16), ("opcode", 63, 4),
                  ("tagged", 62, 1), ("last", 61, 1), ("crc_checked", 60, 1), ("crc_correct", 59, 1),
                  ("region_found", 58, 1), ("bounds_ok", 57, 1), ("header_lost", 56, 1), ("replayed", 55, 1),
                  ("region", 46, 9), ("timestamp", 0, 32)]
    elif kind == REC_ACK:
        layout = [("sequence", 107, 16), ("opcode", 99, 8), ("result", 91, 8), ("target", 82, 9),
                  ("timestamp", 0, 32)]
    else:
        layout = [("sequence", 107, 16), ("group", 104, 3), ("counter_a", 64, 32), ("counter_b", 32, 32),
                  ("counter_c", 0, 32)]
    for name, low, width in layout:
        fields[name] = (value >> low) & ((1 << width) - 1)
    return fields


# CASE FILE LINES
@dataclass
class Beat:
    gap: int
    last: int
    keep: int
    user: int
    data: bytes


# Only the first beat's cap_tuser is the frame's timestamp, so the later beats carry other values.
def frame_beats(frame, user, gap=0):
    beats = []
    for start in range(0, len(frame), 32):
        chunk = frame[start:start + 32]
        keep = (1 << len(chunk)) - 1
        beat_user = user if start == 0 else user ^ ((start * 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF)
        beats.append(Beat(gap if start == 0 else 0, int(start + 32 >= len(frame)), keep, beat_user,
                          bytes(chunk) + bytes(32 - len(chunk))))
    return beats


def format_beat(beat):
    return "%d %d %08x %016x %s" % (beat.gap, beat.last, beat.keep, beat.user, beat.data[::-1].hex())


def parse_beat(line):
    gap, last, keep, user, data = line.split()
    raw = bytes.fromhex(data)
    assert len(raw) == 32
    return Beat(int(gap), int(last), int(keep, 16), int(user, 16), raw[::-1])


def format_record(value):
    return "%032x" % value


def parse_record(line):
    return int(line.split()[0], 16)


def read_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]


# FRAME BUILDERS
def ethernet(ethertype, payload, vlans=(), destination=b"\x02\x00\x00\x00\x00\x01",
             source=b"\x02\x00\x00\x00\x00\x02", minimum=60):
    frame = bytearray(destination + source)
    for tpid, tci in vlans:
        frame += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big") + payload
    if len(frame) < minimum:
        frame += bytes(minimum - len(frame))
    return bytes(frame)


def tcp_header(source_port, destination_port, seq, flags=0x18, options=b"", ack=0, window=0xFFFF):
    assert len(options) % 4 == 0
    offset = 5 + len(options) // 4
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big") + (seq & MASK32).to_bytes(4, "big")
            + ack.to_bytes(4, "big") + bytes([offset << 4, flags]) + window.to_bytes(2, "big") + bytes(4) + options)


def ipv4_packet(source, destination, body, protocol=6, options=b"", fragment=0, identification=0):
    assert len(options) % 4 == 0
    ihl = 5 + len(options) // 4
    total = 4 * ihl + len(body)
    header = bytearray([0x40 | ihl, 0]) + total.to_bytes(2, "big") + identification.to_bytes(2, "big")
    header += fragment.to_bytes(2, "big") + bytes([64, protocol]) + bytes(2) + bytes(source) + bytes(destination)
    header += options
    checksum = 0
    for i in range(0, len(header), 2):
        checksum += (header[i] << 8) | header[i + 1]
    while checksum >> 16:
        checksum = (checksum & 0xFFFF) + (checksum >> 16)
    header[10:12] = (~checksum & 0xFFFF).to_bytes(2, "big")
    return bytes(header) + body


def ipv6_packet(source, destination, body, next_header=6):
    return (bytes([0x60, 0, 0, 0]) + len(body).to_bytes(2, "big") + bytes([next_header, 64]) + bytes(source)
            + bytes(destination) + body)


def config_body(opcode, sequence, operands=b"", version=1):
    return bytes([version, opcode]) + sequence.to_bytes(2, "big") + operands


def register_operands(index, flags, rcv_nxt, marker_ref, source, destination, source_port, destination_port):
    ipv6 = bool(flags & FLAG_IPV6)
    return (bytes([index, flags]) + (rcv_nxt & MASK32).to_bytes(4, "big") + (marker_ref & MASK32).to_bytes(4, "big")
            + address_bytes(source, ipv6) + address_bytes(destination, ipv6) + source_port.to_bytes(2, "big")
            + destination_port.to_bytes(2, "big"))


def region_operands(way, valid, stag, base, length):
    return bytes([way, valid]) + stag.to_bytes(4, "big") + base.to_bytes(8, "big") + length.to_bytes(4, "big")


# DDP AND RDMAP HEADERS
# RFC 5041 (Direct Data Placement over Reliable Transports), section 4: the tagged header is 14 bytes and the
# untagged header 18. RFC 5040 (A Remote Direct Memory Access Protocol Specification), section 4.1: the RDMAP
# control byte holds RV in bits 7 to 6 and the opcode in bits 3 to 0.
def ddp_tagged(opcode, stag, offset, payload, last=1):
    control = 0x80 | (0x40 if last else 0) | 0x01
    return bytes([control, 0x40 | (opcode & 0xF)]) + stag.to_bytes(4, "big") + offset.to_bytes(8, "big") + payload


def ddp_untagged(opcode, queue, message, message_offset, payload, last=1):
    control = (0x40 if last else 0) | 0x01
    return (bytes([control, 0x40 | (opcode & 0xF)]) + bytes(4) + queue.to_bytes(4, "big")
            + message.to_bytes(4, "big") + message_offset.to_bytes(4, "big") + payload)


# A marker at m with pointer p names the Length field at m - p. When a marker lies right in front of that field
# (p mod 512 = 508, since m is a marker position), the FPDU begins with that marker.
def marker_fpdu_start(position, pointer):
    if pointer % MARKER_PERIOD == MARKER_PERIOD - 4:
        return (position - pointer - 4) & MASK32
    return (position - pointer) & MASK32


def fpdu_length(ulpdu_length):
    return 2 + ulpdu_length + (-(2 + ulpdu_length) % 4) + 4


# Markers are placed at every (m - marker_ref) mod 512 = 0, as RFC 5044 (Marker PDU Aligned Framing for TCP
# Specification), section 4.3, gives.
class MpaSender:
    def __init__(self, start, marker_ref=0, markers=False):
        self.start = start & MASK32
        self.seq = start & MASK32
        self.marker_base = marker_ref & (MARKER_PERIOD - 1)
        self.markers = markers
        self.stream = bytearray()
        self.built = []                     # (end sequence, ULPDU length, CRC corrupted) of every FPDU

    def _emit(self, byte, fpdu_start):
        # RFC 5044, section 4.3: FPDUPTR counts from the first byte of the ULPDU Length field back to the marker.
        # A marker that falls on an FPDU's first byte belongs to that FPDU, its Length field follows 4 bytes on,
        # and the marker itself keeps pointer 0.
        if self.markers and ((self.seq - self.marker_base) & (MARKER_PERIOD - 1)) == 0:
            length_field = fpdu_start
            if ((fpdu_start - self.marker_base) & (MARKER_PERIOD - 1)) == 0:
                length_field = (fpdu_start + 4) & MASK32
            pointer = 0 if self.seq == fpdu_start else (self.seq - length_field) & MASK32
            assert pointer < 0x10000
            self.stream += bytes([0, 0, pointer >> 8, pointer & 0xFF])
            self.seq = (self.seq + 4) & MASK32
        self.stream.append(byte)
        self.seq = (self.seq + 1) & MASK32

    def add_fpdu(self, ulpdu, corrupt_crc=False):
        fpdu_start = self.seq
        first = len(self.stream)
        body = len(ulpdu).to_bytes(2, "big") + bytes(ulpdu) + bytes(-(2 + len(ulpdu)) % 4)
        for byte in body:
            self._emit(byte, fpdu_start)
        # RFC 5044, section 4.4: the CRC covers the whole FPDU including its markers. The value is placed most
        # significant byte first, as every multi-byte field of the interface.
        value = crc32c(bytes(self.stream[first:]))
        if corrupt_crc:
            value ^= 0x00010000
        for byte in value.to_bytes(4, "big"):
            self._emit(byte, fpdu_start)
        self.built.append((self.seq, len(ulpdu), corrupt_crc))
        return fpdu_start, self.seq

    def take(self, length=None):
        if length is None:
            length = len(self.stream)
        chunk = bytes(self.stream[:length])
        del self.stream[:length]
        return chunk


# MODEL STATE
@dataclass
class Region:
    valid: int = 0
    stag: int = 0
    base: int = 0
    length: int = 0


@dataclass
class Fpdu:
    start: int
    count: int = 0
    length: int = -1
    total: int = -1
    crc_data: bytearray = field(default_factory=bytearray)
    crc_field: bytearray = field(default_factory=bytearray)
    header: bytearray = field(default_factory=bytearray)
    header_lost: bool = False
    region_found: int = 0
    bounds_ok: int = 0
    region: int = 0
    candidate: bool = False

    def header_size(self):
        if len(self.header) < 1:
            return None
        return 14 if self.header[0] & 0x80 else 18

    def header_open(self):
        if self.count == 0:
            return False
        size = self.header_size()
        return size is None or self.count < 2 + size


@dataclass
class Block:
    owner: int = -1
    vblock: int = 0
    written: float = 0.0
    holds_replay: bool = False


@dataclass
class Replay:
    connection: int
    start: int
    end: int
    rows: int
    created_first: int
    created_idle: int
    blocks: set
    timestamp: int = 0
    records: int = 0                        # FPDU records that its bytes completed


class Connection:
    def __init__(self, index, tag, flags, rcv_nxt, marker_ref):
        self.index = index
        self.tag = tag
        self.markers = bool(flags & FLAG_MARKERS)
        self.crc = bool(flags & FLAG_CRC)
        self.marker_base = marker_ref & (MARKER_PERIOD - 1)
        self.rcv_nxt = rcv_nxt & MASK32
        self.intervals = []
        self.stored = {}
        self.mode = "synced"
        self.fpdu = Fpdu(self.rcv_nxt)
        self.hunt_first = None
        self.hunt_timestamp = 0
        self.last_drop_end = None
        self.drop_first = None
        self.blocks_taken = False


class TaconiteModel:
    def __init__(self):
        self.records = []
        self.free_bits = {}
        self.order_free = False
        self.split_free = False
        self.reset()

    # RESETS
    def reset(self):
        self.counters = [0] * len(COUNTER_NAMES)
        self.connections = {}
        self.hash_key = DEFAULT_HASH_KEY
        self.age_limit = 0
        self.regions = [[Region() for _ in range(256)] for _ in range(2)]
        self.blocks = [Block() for _ in range(BLOCKS)]
        self.open_headers = OrderedDict()
        self.replays = []
        self.time = -1
        self.idle = 0
        self._beats = []

    def count(self, name, amount=1):
        self.counters[COUNTER[name]] = (self.counters[COUNTER[name]] + amount) & MASK32

    # CAPTURE INPUT
    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        self.settle()
        return self.records

    def beat(self, beat):
        self.time += beat.gap + 1
        self.idle += beat.gap
        if not self._beats:
            self._frame_first = self.time
        self._beats.append(beat)
        if beat.last:
            self._take_frame(self._beats, self._frame_first, self.time)
            self._beats = []

    def _take_frame(self, beats, first, last_time):
        # The first beat with a keep error, or the first beat past the length limit, is the fault. None of its
        # bytes are used, and the frame is cut there.
        fault = None
        frame = bytearray()
        for position, beat in enumerate(beats):
            keep = beat.keep
            if position * 32 >= FRAME_LIMIT:
                fault = position
                break
            if position < len(beats) - 1:
                broken = keep != MASK32
            else:
                broken = keep == 0 or keep & (keep + 1)
            if broken:
                fault = position
                break
            frame += beat.data[:bin(keep).count("1")]
        self.frame_time = first
        self.frame_end = last_time
        self._resolve_replays()
        self.count("frames")
        if fault is not None:
            self.count("bad_frames")
        self._parse(bytes(frame), beats[0].user, fault)

    # FRAME PARSER
    def _parse(self, frame, user, fault=None):
        timestamp = user & MASK32
        self.current_timestamp = timestamp

        def reject(name):
            if fault is None:
                self.count(name)

        if len(frame) < 14:
            reject("bad_frames")
            return
        offset = 12
        ethertype = int.from_bytes(frame[12:14], "big")
        tags = 0
        while ethertype in (0x8100, 0x88A8) and tags < 2:
            if len(frame) < offset + 6:
                reject("bad_frames")
                return
            offset += 4
            tags += 1
            ethertype = int.from_bytes(frame[offset:offset + 2], "big")
        offset += 2

        if ethertype == ETHERTYPE_CONFIG:
            if fault is None:
                self._config(frame[offset:], timestamp)
            return

        if ethertype == 0x0800:
            if len(frame) < offset + 20:
                reject("bad_frames")
                return
            header = frame[offset:offset + 20]
            ihl = header[0] & 0xF
            fragment = int.from_bytes(header[6:8], "big")
            if header[0] >> 4 != 4 or ihl < 5:
                reject("bad_frames")
                return
            if fragment & 0x3FFF or header[9] != 6:
                reject("other_frames")
                return
            if len(frame) < offset + 4 * ihl:
                reject("bad_frames")
                return
            ip_end = offset + int.from_bytes(header[2:4], "big")
            ipv6 = False
            source = header[12:16]
            destination = header[16:20]
            tcp = offset + 4 * ihl
        elif ethertype == 0x86DD:
            if len(frame) < offset + 40:
                reject("bad_frames")
                return
            header = frame[offset:offset + 40]
            if header[0] >> 4 != 6:
                reject("bad_frames")
                return
            if header[6] != 6:
                reject("other_frames")
                return
            ip_end = offset + 40 + int.from_bytes(header[4:6], "big")
            ipv6 = True
            source = header[8:24]
            destination = header[24:40]
            tcp = offset + 40
        else:
            reject("other_frames")
            return

        if len(frame) < tcp + 20:
            reject("bad_frames")
            return
        data_offset = frame[tcp + 12] >> 4
        if data_offset < 5:
            reject("bad_frames")
            return
        payload_start = tcp + 4 * data_offset
        if len(frame) < payload_start or ip_end < payload_start:
            reject("bad_frames")
            return
        flags = frame[tcp + 13]
        if flags & 0x06 or ip_end == payload_start:
            return

        # LATE FAULTS
        # The descriptor leaves with the first payload beat, so only a fault in a later beat passes any payload.
        # The bytes before the fault are used and the segment is then dropped at its end by the IP length.
        length = ip_end - payload_start
        if fault is None and ip_end > len(frame):
            self.count("bad_frames")
            fault = (len(frame) - 1) // 32
        elif fault is not None and ip_end <= len(frame):
            raise AmbiguousTiming("fault after the last payload beat of a segment")
        if fault is not None and (fault <= payload_start // 32 or len(frame) == payload_start):
            return
        payload = frame[payload_start:min(ip_end, len(frame))]
        source_port = int.from_bytes(frame[tcp:tcp + 2], "big")
        destination_port = int.from_bytes(frame[tcp + 2:tcp + 4], "big")
        seq = int.from_bytes(frame[tcp + 4:tcp + 8], "big")
        tag = tuple_tag(tuple_bytes(ipv6, source, destination, source_port, destination_port), self.hash_key)
        for connection in self.connections.values():
            if connection.tag == tag:
                self._segment(connection, seq, bytes(payload), timestamp, None if fault is None else length)
                return
        self.count("unregistered")

    # CONFIGURATION ENGINE
    def _config(self, body, timestamp):
        self.count("config_frames")
        if any(not self._replay_done(replay) for replay in self.replays):
            raise AmbiguousTiming("configuration frame while a replay may still run")
        padded = body + bytes(max(0, 4 - len(body)))
        opcode = padded[1]
        sequence = int.from_bytes(padded[2:4], "big")
        result = RES_DONE
        target = 0
        if padded[0] != 1 or opcode not in OPERAND_BYTES or len(body) < OPERAND_BYTES[opcode]:
            result = RES_MALFORMED
        elif opcode == OP_STATUS and body[4] > 5:
            result = RES_MALFORMED
        elif opcode == OP_REGISTER:
            index = body[4]
            target = index
            flags = body[5]
            ipv6 = bool(flags & FLAG_IPV6)
            tag = tuple_tag(tuple_bytes(ipv6, body[14:30] if ipv6 else body[26:30],
                                        body[30:46] if ipv6 else body[42:46],
                                        int.from_bytes(body[46:48], "big"), int.from_bytes(body[48:50], "big")),
                            self.hash_key)
            if index in self.connections:
                result = RES_INDEX_BUSY
            elif any(connection.tag == tag for connection in self.connections.values()):
                result = RES_TAG_BUSY
            else:
                self.connections[index] = Connection(index, tag, flags, int.from_bytes(body[6:10], "big"),
                                                     int.from_bytes(body[10:14], "big"))
        elif opcode == OP_REMOVE:
            index = body[4]
            target = index
            if index not in self.connections:
                result = RES_NOT_REGISTERED
            else:
                connection = self.connections.pop(index)
                self._discard(connection)
                self.open_headers.pop(index, None)
        elif opcode == OP_REGION:
            way = body[4] & 1
            stag = int.from_bytes(body[6:10], "big")
            index = region_index(stag, way)
            target = (way << 8) | index
            self.regions[way][index] = Region(body[5] & 1, stag, int.from_bytes(body[10:18], "big"),
                                              int.from_bytes(body[18:22], "big") & 0x7FFFFFFF)
        elif opcode == OP_HASH_KEY:
            if self.connections:
                result = RES_KEY_REFUSED
            else:
                self.hash_key = int.from_bytes(body[4:8], "big")
        elif opcode == OP_AGE_LIMIT:
            self.age_limit = body[4]

        if result != RES_DONE:
            self.count("config_refusals")
        if opcode == OP_STATUS and result == RES_DONE:
            if self.split_free and body[4] in (1, 2):
                self.free_bits[len(self.records)] = MASK32 if body[4] == 1 else MASK32 << 64
            self.records.append(status_record(sequence, body[4], self.counters))
        else:
            self.records.append(ack_record(sequence, opcode, result, target, timestamp))

    # REPLAY TIMING
    def _replay_done(self, replay):
        rows = 0
        for other in self.replays:
            rows += other.rows
            if other is replay:
                break
        return self.idle - replay.created_idle >= rows + REPLAY_DRAIN_MARGIN

    def _replay_pending(self, replay):
        elapsed = (self.frame_time + 4 - replay.created_first) * CORE_PER_RX_HIGH + PIPELINE_SLACK
        return elapsed < replay.rows

    def _resolve_replays(self):
        for replay in list(self.replays):
            if self._replay_done(replay):
                self._finish_replay(replay)

    def _finish_replay(self, replay):
        self.replays.remove(replay)
        for number in replay.blocks:
            self.blocks[number].holds_replay = False
        connection = self.connections.get(replay.connection)
        if connection is not None:
            self._free_blocks(connection)

    def _connection_replay(self, connection):
        for replay in self.replays:
            if replay.connection == connection.index:
                return replay
        return None

    def _add_replay(self, connection, start, end):
        blocks = set()
        seq = start
        while seq_diff(end, seq) > 0:
            number = self._block_of(connection, seq)
            if number is not None:
                blocks.add(number)
                self.blocks[number].holds_replay = True
            seq = ((seq >> BLOCK_SHIFT) + 1 << BLOCK_SHIFT) & MASK32
        replay = Replay(connection.index, start, end, row_count(start, seq_diff(end, start)), self.frame_time,
                        self.idle, blocks, self.current_timestamp)
        self.replays.append(replay)
        return replay

    def settle(self):
        for replay in list(self.replays):
            self._finish_replay(replay)

    # BLOCK DIRECTORY
    def _vblock(self, seq):
        return (seq >> BLOCK_SHIFT) & (BLOCKS - 1)

    def _block_of(self, connection, seq):
        vblock = self._vblock(seq)
        for number, block in enumerate(self.blocks):
            if block.owner == connection.index and block.vblock == vblock:
                return number
        return None

    def _core_time(self):
        return self.frame_time * CORE_PER_RX

    def _free_blocks(self, connection):
        used = {self._vblock(seq) for seq in connection.stored}
        for block in self.blocks:
            if block.owner == connection.index and block.vblock not in used and not block.holds_replay:
                block.owner = -1

    def _allocate(self, vblocks, connection):
        # Returns the block numbers for the vblocks, or None when the store has no room.
        plan = {}
        free = [number for number, block in enumerate(self.blocks) if block.owner < 0]
        pending = [number for number, block in enumerate(self.blocks) if block.holds_replay]
        for vblock in sorted(vblocks):
            owned = next((number for number, block in enumerate(self.blocks)
                          if block.owner == connection.index and block.vblock == vblock), None)
            if owned is not None:
                plan[vblock] = owned
                continue
            if free:
                plan[vblock] = free.pop(0)
                continue
            if pending:
                raise AmbiguousTiming("block allocation depends on the progress of a replay")
            aged = self._aged_block(connection, set(plan.values()))
            if aged is None:
                return None
            plan[vblock] = aged
        return plan

    def _aged_block(self, connection, taken):
        if self.age_limit == 0:
            return None
        now = self._core_time()
        sure = []
        for number, block in enumerate(self.blocks):
            if number in taken or block.holds_replay or block.owner == connection.index:
                continue
            owner = self.connections.get(block.owner)
            if owner is not None and owner.mode == "hunt":
                continue
            age = now - block.written
            if age >= self.age_limit * AGE_TICK + AGE_MARGIN:
                sure.append(number)
            elif age >= (self.age_limit - 1) * AGE_TICK - AGE_MARGIN:
                raise AmbiguousTiming("block %d is near its age limit" % number)
        if len(sure) > 1:
            raise AmbiguousTiming("more than one block has passed its age limit")
        if not sure:
            return None
        number = sure[0]
        loser = self.connections.get(self.blocks[number].owner)
        if loser is not None:
            loser.blocks_taken = True
        self.blocks[number].owner = -1
        return number

    def _store(self, connection, seq, data, plan):
        now = self._core_time()
        for vblock, number in plan.items():
            block = self.blocks[number]
            block.owner = connection.index
            block.vblock = vblock
            block.written = now
        for offset, byte in enumerate(data):
            connection.stored[(seq + offset) & MASK32] = byte

    def _blocks_intact(self, connection, start, end):
        seq = start
        while seq_diff(end, seq) > 0:
            if self._block_of(connection, seq) is None:
                return False
            seq = ((seq >> BLOCK_SHIFT) + 1 << BLOCK_SHIFT) & MASK32
        return True

    def _discard(self, connection):
        connection.stored.clear()
        connection.intervals = []
        connection.blocks_taken = False
        for replay in list(self.replays):
            if replay.connection == connection.index:
                self.replays.remove(replay)
                for number in replay.blocks:
                    self.blocks[number].holds_replay = False
        for block in self.blocks:
            if block.owner == connection.index:
                block.owner = -1

    # REORDER MANAGER
    def _segment(self, connection, seq, payload, timestamp, cut_length=None):
        unheld = False
        if connection.last_drop_end is not None:
            soon = connection.drop_first is not None and self.frame_time - connection.drop_first <= FEEDBACK_SOONEST
            if connection.markers and not soon and self.frame_time - connection.last_drop_end < FEEDBACK_GAP:
                raise AmbiguousTiming("segment follows a drop before the hunt can start")
            unheld = connection.markers and soon
            if not unheld:
                connection.last_drop_end = None
                connection.drop_first = None
        length = len(payload) if cut_length is None else cut_length
        end = (seq + length) & MASK32
        offset = seq_diff(seq, connection.rcv_nxt)
        if cut_length is None and not connection.blocks_taken and offset + len(payload) <= 0:
            return

        replay = self._connection_replay(connection)
        if replay is not None:
            if self._replay_done(replay):
                self._finish_replay(replay)
                replay = None
            elif not self._replay_pending(replay):
                if (offset > 0 and cut_length is None and not connection.blocks_taken and connection.mode != "hunt"
                        and self._drop_clear_of_replay(replay, end)):
                    self._drop(connection, end)
                    return
                if cut_length is not None or connection.blocks_taken or connection.mode == "hunt":
                    raise AmbiguousTiming("segment of connection %d while its replay may still run"
                                          % connection.index)
                if offset > 0:
                    # Stored ahead of rcv_nxt whether or not the replay has ended. The span is counted from the
                    # replay's first start, the nearest base, and a drop from there is ambiguous.
                    self._out_of_order(connection, seq, payload, timestamp, replay)
                    return
                self._free_segment(connection, replay, payload[-offset:] if offset < 0 else payload, timestamp)
                return

        if connection.blocks_taken:
            self._taken(connection, end)
            return

        if cut_length is not None:
            self._cut_segment(connection, seq, payload, timestamp, length, replay)
            return

        if offset < 0:
            payload = payload[-offset:]
            seq = connection.rcv_nxt
            offset = 0

        if connection.mode == "hunt":
            if offset == 0 and unheld:
                self._unheld_segment(connection, seq, payload)
            elif offset == 0:
                end = (seq + len(payload)) & MASK32
                if connection.intervals and seq_diff(end, connection.intervals[0][0]) < 0:
                    raise AmbiguousTiming("segment held while hunting short of a stored interval")
                self._hunt_segment(connection, seq, payload, timestamp)
            else:
                self._out_of_order(connection, seq, payload, timestamp, replay)
            return

        if offset == 0 and replay is None:
            self.count("segments_in_order")
            self._in_order(connection, seq, payload, timestamp)
            return

        if replay is not None and offset == 0:
            self._extend_replay(connection, replay, seq, payload, timestamp)
            return

        self._out_of_order(connection, seq, payload, timestamp, replay)

    def _taken(self, connection, end):
        # A decision that finds one of its blocks taken by age drops the connection's stored data and does not
        # frame the segment in hand.
        if self._connection_replay(connection) is not None:
            raise AmbiguousTiming("taken block of connection %d while its replay may still run" % connection.index)
        self._discard(connection)
        self.count("segments_dropped")
        if seq_diff(end, connection.rcv_nxt) > 0:
            connection.rcv_nxt = end
        connection.last_drop_end = self.frame_end
        self._lose_sync(connection, connection.rcv_nxt)

    def _cut_segment(self, connection, seq, payload, timestamp, length, replay):
        # The decision is made on the full length from the headers. The bytes that came before the fault go on
        # as that decision says, and the segment is then handled as a drop at its end.
        end = (seq + length) & MASK32
        offset = seq_diff(seq, connection.rcv_nxt)
        if offset + length <= 0:
            raise AmbiguousTiming("late fault in a duplicate segment")
        if replay is not None:
            raise AmbiguousTiming("late fault in a segment of connection %d behind its replay" % connection.index)
        if connection.mode == "hunt":
            raise AmbiguousTiming("late fault in a segment held while hunting")
        if connection.intervals and offset <= 0 and seq_diff(end, connection.intervals[0][0]) >= 0:
            raise AmbiguousTiming("late fault in a segment that fills a hole")
        if offset <= 0:
            self.count("segments_in_order")
            used = payload[-offset:] if offset < 0 else payload
            if used:
                self._frame_run(connection, connection.rcv_nxt, used, timestamp, replayed=False)
        else:
            self._out_of_order(connection, seq, payload + bytes(length - len(payload)), timestamp, None)
        self._discard(connection)
        connection.rcv_nxt = end
        connection.last_drop_end = self.frame_end
        self._lose_sync(connection, end)

    def _span_base(self, connection, replay):
        if replay is not None:
            return replay.start
        if connection.mode == "hunt" and connection.hunt_first is not None:
            return connection.hunt_first
        return connection.rcv_nxt

    def _merge(self, connection, start, end):
        merged = []
        for low, high in connection.intervals:
            if seq_diff(high, start) < 0 or seq_diff(end, low) < 0:
                merged.append((low, high))
                continue
            if seq_diff(low, start) < 0:
                start = low
            if seq_diff(high, end) > 0:
                end = high
        merged.append((start, end))
        merged.sort(key=lambda pair: seq_diff(pair[0], connection.rcv_nxt))
        return merged

    def _out_of_order(self, connection, seq, payload, timestamp, replay):
        end = (seq + len(payload)) & MASK32
        base = self._span_base(connection, replay)
        if seq_diff(end, base) > SPAN:
            self._drop(connection, end)
            return
        intervals = self._merge(connection, seq, end)
        if len(intervals) > INTERVALS:
            self._drop(connection, end)
            return
        vblocks = {self._vblock((seq + i) & MASK32) for i in range(0, len(payload), 32)}
        vblocks.add(self._vblock((end - 1) & MASK32))
        plan = self._allocate(vblocks, connection)
        if plan is None:
            self._drop(connection, end)
            return
        self.count("segments_stored")
        self._store(connection, seq, payload, plan)
        connection.intervals = intervals

    # A segment beyond the span even from the end of its connection's replay is dropped whatever the replay has read.
    # When the replay completes no FPDU, the discard of its unread part costs no record either, so that drop does
    # not depend on timing.
    def _drop_clear_of_replay(self, replay, end):
        return replay.records == 0 and seq_diff(end, replay.end) > SPAN

    def _drop(self, connection, end):
        replay = self._connection_replay(connection)
        if replay is not None and not self._drop_clear_of_replay(replay, end):
            raise AmbiguousTiming("drop of connection %d while its replay may still run" % connection.index)
        self.count("segments_dropped")
        self._discard(connection)
        connection.rcv_nxt = end
        connection.last_drop_end = self.frame_end
        connection.drop_first = self.frame_time
        self._lose_sync(connection, end)

    def _in_order(self, connection, seq, payload, timestamp):
        connection.rcv_nxt = (seq + len(payload)) & MASK32
        self._frame_run(connection, seq, payload, timestamp, replayed=False)
        self._fill(connection, timestamp)

    def _fill(self, connection, timestamp):
        while connection.intervals and seq_diff(connection.intervals[0][0], connection.rcv_nxt) <= 0:
            low, high = connection.intervals.pop(0)
            if seq_diff(high, connection.rcv_nxt) <= 0:
                for i in range(seq_diff(high, low)):
                    connection.stored.pop((low + i) & MASK32, None)
                continue
            start = connection.rcv_nxt
            for i in range(seq_diff(start, low)):
                connection.stored.pop((low + i) & MASK32, None)
            connection.rcv_nxt = high
            assert self._blocks_intact(connection, start, high)
            replay = self._add_replay(connection, start, high)
            data = bytes(connection.stored.pop((start + i) & MASK32) for i in range(seq_diff(high, start)))
            self._replay_run(connection, replay, start, data, timestamp)
            if replay.rows == 0:
                self._finish_replay(replay)
            break
        self._free_blocks(connection)

    def _extend_replay(self, connection, replay, seq, payload, timestamp):
        end = (seq + len(payload)) & MASK32
        if seq_diff(end, replay.start) > SPAN:
            raise AmbiguousTiming("segment behind a running replay lies near the span limit")
        vblocks = {self._vblock((seq + i) & MASK32) for i in range(0, len(payload), 32)}
        vblocks.add(self._vblock((end - 1) & MASK32))
        plan = self._allocate(vblocks, connection)
        if plan is None:
            raise AmbiguousTiming("segment behind a running replay finds no block")
        replay.timestamp = timestamp
        self.count("segments_stored")
        self._store(connection, seq, payload, plan)
        for number in plan.values():
            self.blocks[number].holds_replay = True
            replay.blocks.add(number)
        replay.end = end
        replay.rows += row_count(seq, len(payload))
        connection.rcv_nxt = end
        for i in range(len(payload)):
            connection.stored.pop((seq + i) & MASK32)
        self._replay_run(connection, replay, seq, payload, timestamp)
        self._fill(connection, timestamp)

    # A segment at rcv_nxt that comes while its connection's replay may or may not have drained is either framed
    # as it arrives, behind the replay's last rows when it closes the nearly sent entry, or joins the replay. Its FPDUs are the same either way apart from the replayed bit, and its
    # count goes to segments_in_order or segments_stored. The spare core cycles pay for the replay, so the joined
    # range never reaches the span and no such segment is dropped. A segment that reaches a stored interval either
    # opens a new replay of it or extends the one still running. The interval's FPDUs are replayed with this
    # segment's timestamp in both cases.
    def _free_segment(self, connection, replay, payload, timestamp):
        seq = connection.rcv_nxt
        end = (seq + len(payload)) & MASK32
        vblocks = {self._vblock((seq + i) & MASK32) for i in range(0, len(payload), 32)}
        vblocks.add(self._vblock((end - 1) & MASK32))
        owned = {block.vblock for block in self.blocks if block.owner == connection.index}
        if len(vblocks - owned) > sum(1 for block in self.blocks if block.owner < 0):
            raise AmbiguousTiming("segment behind a draining replay may find no block")
        self.split_free = True
        self.count("segments_in_order")
        connection.rcv_nxt = end
        self._frame_run(connection, seq, payload, timestamp, replayed=None)
        if connection.intervals and seq_diff(end, connection.intervals[0][0]) >= 0:
            self._finish_replay(replay)
            self._fill(connection, timestamp)

    # HUNTING
    def _hunt_segment(self, connection, seq, payload, timestamp):
        end = (seq + len(payload)) & MASK32
        if seq_diff(end, connection.hunt_first) > SPAN:
            raise AmbiguousTiming("hunt holds more than the span")
        vblocks = {self._vblock((seq + i) & MASK32) for i in range(0, len(payload), 32)}
        vblocks.add(self._vblock((end - 1) & MASK32))
        plan = self._allocate(vblocks, connection)
        if plan is None:
            self._unheld_segment(connection, seq, payload)
            return
        self.count("segments_stored")
        self._store(connection, seq, payload, plan)
        connection.hunt_timestamp = timestamp
        # A segment that fills a hole holds the stored interval behind it too, and the scan runs over both.
        if connection.intervals and seq_diff(end, connection.intervals[0][0]) >= 0:
            end = connection.intervals.pop(0)[1]
            payload = bytes(connection.stored[(seq + i) & MASK32] for i in range(seq_diff(end, seq)))
        connection.rcv_nxt = end
        start = self._scan(connection, seq, payload)
        if start is None:
            self._free_blocks(connection)
            return
        connection.mode = "synced"
        connection.fpdu = Fpdu(start)
        connection.hunt_first = None
        for stale in [s for s in connection.stored if seq_diff(s, start) < 0]:
            del connection.stored[stale]
        replay = self._add_replay(connection, start, end)
        data = bytes(connection.stored.pop((start + i) & MASK32) for i in range(seq_diff(end, start)))
        self._replay_run(connection, replay, start, data, connection.hunt_timestamp)
        if replay.rows == 0:
            self._finish_replay(replay)

    # Hunting rows that are not held go to the framer only. Every marker in them names a start before the first
    # byte held, so the hunt goes on from the segment's end.
    def _unheld_segment(self, connection, seq, payload):
        if connection.stored:
            raise AmbiguousTiming("hunt of connection %d holds bytes before a segment it cannot hold"
                                  % connection.index)
        self.count("segments_in_order")
        connection.rcv_nxt = (seq + len(payload)) & MASK32
        connection.hunt_first = connection.rcv_nxt

    def _scan(self, connection, seq, payload):
        # Markers are read only when all four bytes lie at or after the first byte held since the loss. The
        # scan starts three bytes early to catch a marker split by the previous segment end.
        for offset in range(-3, len(payload)):
            position = (seq + offset) & MASK32
            if ((position - connection.marker_base) & (MARKER_PERIOD - 1)) != 0:
                continue
            if seq_diff(position, connection.hunt_first) < 0:
                continue
            if any(((position + i) & MASK32) not in connection.stored for i in range(4)):
                continue
            marker = bytes(connection.stored[(position + i) & MASK32] for i in range(4))
            pointer = int.from_bytes(marker[2:4], "big")
            start = marker_fpdu_start(position, pointer)
            if seq_diff(start, connection.hunt_first) >= 0:
                return start
            for stale in [s for s in connection.stored if seq_diff(s, position) < 0]:
                del connection.stored[stale]
            connection.hunt_first = position
        return None

    # BOUNDARY TRACKER
    def _lose_sync(self, connection, at):
        if connection.mode == "synced":
            self.count("resyncs")
        self.open_headers.pop(connection.index, None)
        connection.fpdu = None
        if connection.markers:
            connection.mode = "hunt"
            connection.hunt_first = at
        else:
            connection.mode = "wait"

    def _replay_run(self, connection, replay, seq, data, timestamp):
        before = len(self.records)
        self._frame_run(connection, seq, data, timestamp, replayed=True)
        replay.records += len(self.records) - before

    def _frame_run(self, connection, seq, data, timestamp, replayed):
        if not data:
            return
        if connection.mode == "wait":
            connection.mode = "candidate" if connection.crc else "synced"
            connection.fpdu = Fpdu(seq, candidate=connection.crc)
        for offset, byte in enumerate(data):
            if connection.mode not in ("synced", "candidate"):
                break
            self._frame_byte(connection, (seq + offset) & MASK32, byte, timestamp, replayed)
        if connection.mode == "candidate" and connection.fpdu is None:
            connection.mode = "wait"
        self._run_end(connection)

    def _frame_byte(self, connection, seq, byte, timestamp, replayed):
        fpdu = connection.fpdu
        if fpdu is None:
            fpdu = connection.fpdu = Fpdu(seq, candidate=(connection.mode == "candidate"))
        if connection.markers and is_marker_byte(seq, connection.marker_base):
            if fpdu.total < 0 or fpdu.count < fpdu.total - 4:
                fpdu.crc_data.append(byte)
            return
        index = fpdu.count
        fpdu.count += 1
        if fpdu.total < 0 or index < fpdu.total - 4:
            fpdu.crc_data.append(byte)
        else:
            fpdu.crc_field.append(byte)
        if index < 2:
            fpdu.length = byte if index == 0 else (fpdu.length << 8) | byte
            if index == 1:
                fpdu.total = fpdu_length(fpdu.length)
                if fpdu.total > LONGEST_FPDU:
                    self._lose_framing(connection, seq)
                    return
        elif len(fpdu.header) < 18 and index - 2 < 18:
            fpdu.header.append(byte)
            size = fpdu.header_size()
            if size is not None and len(fpdu.header) == size:
                self.open_headers.pop(connection.index, None)
                self._lookup(fpdu)
        if fpdu.total > 0 and fpdu.count == fpdu.total:
            self._fpdu_end(connection, fpdu, (seq + 1) & MASK32, timestamp, replayed)

    def _lose_framing(self, connection, seq):
        self._lose_sync(connection, seq)
        if not connection.markers:
            connection.mode = "wait"

    def _lookup(self, fpdu):
        if fpdu.header_lost or not fpdu.header[0] & 0x80:
            return
        stag = int.from_bytes(fpdu.header[2:6], "big")
        offset = int.from_bytes(fpdu.header[6:14], "big")
        for way in (0, 1):
            index = region_index(stag, way)
            entry = self.regions[way][index]
            if entry.valid and entry.stag == stag:
                fpdu.region_found = 1
                fpdu.region = (way << 8) | index
                fpdu.bounds_ok = int(offset >= entry.base and offset + fpdu.length - 14 <= entry.base + entry.length)
                return

    def _fpdu_end(self, connection, fpdu, end_seq, timestamp, replayed):
        connection.fpdu = None
        correct = int(crc32c(bytes(fpdu.crc_data)) == int.from_bytes(bytes(fpdu.crc_field), "big"))
        if fpdu.candidate:
            if not correct:
                connection.mode = "wait"
                return
            connection.mode = "synced"
        if connection.mode != "synced":
            return
        header = bytes(fpdu.header) + bytes(18)
        lost = fpdu.header_lost
        tagged = 0 if lost else header[0] >> 7
        value = fpdu_record(
            connection.index, end_seq, fpdu.length,
            opcode=0 if lost else header[1] & 0xF,
            tagged=tagged,
            last=0 if lost else (header[0] >> 6) & 1,
            crc_checked=int(connection.crc),
            crc_correct=correct if connection.crc else 0,
            region_found=fpdu.region_found,
            bounds_ok=fpdu.bounds_ok,
            header_lost=int(lost),
            replayed=int(bool(replayed)),
            region=fpdu.region,
            timestamp=timestamp)
        if replayed is None:
            self.free_bits[len(self.records)] = REPLAYED_BIT
        self.count("fpdus")
        if connection.crc and not correct:
            self.count("crc_errors")
        if tagged and not lost:
            if not fpdu.region_found:
                self.count("region_misses")
            elif not fpdu.bounds_ok:
                self.count("bounds_errors")
        if lost:
            self.count("header_losses")
        self.records.append(value)
        if any(replay.connection != connection.index and not self._replay_done(replay) for replay in self.replays):
            self.order_free = True

    # OPEN-HEADER TABLE
    def _run_end(self, connection):
        fpdu = connection.fpdu
        if connection.mode not in ("synced", "candidate") or fpdu is None or not fpdu.header_open():
            self.open_headers.pop(connection.index, None)
            return
        if fpdu.header_lost:
            return
        if connection.index in self.open_headers:
            self.open_headers.move_to_end(connection.index)
            return
        if len(self.open_headers) >= OPEN_HEADERS:
            evicted, _ = self.open_headers.popitem(last=False)
            victim = self.connections.get(evicted)
            if victim is not None and victim.fpdu is not None:
                victim.fpdu.header_lost = True
        self.open_headers[connection.index] = True
