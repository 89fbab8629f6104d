#!/usr/bin/env python3
"""Reference model of the tcp_splice header rewrite and pair table."""

import argparse
import random
import sys

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

TYPE_IPV4 = 0x0800
TYPE_IPV6 = 0x86DD
VLAN_TYPES = (0x8100, 0x88A8)

FLAG_FIN = 0x01
FLAG_SYN = 0x02
FLAG_RST = 0x04
FLAG_ACK = 0x10

STATUS_CLOSED = 1
STATUS_NOT_VALID = 2
STATUS_ERROR = 4
STATUS_NOT_ADVANCED = 8

# statistics events
EV_ACCEPTED = 0
EV_REWRITTEN = 1
EV_NOT_VALID = 2
EV_ERROR = 3
EV_PAST_END = 4
EV_FRAMING = 5
EV_NON_TCP = 6
EV_MALFORMED = 7
EV_SACK = 8
EV_TS = 9
EV_WINDOW_SAT = 10
EV_NOT_ADVANCED = 11
EV_FIN = 12
EV_RST = 13
EV_INSTALL = 14
EV_READBACK = 15
EV_TWO_BEAT = 16
EV_DIRECTION_1 = 17
EV_IPV6 = 18
EV_VLAN = 19
EV_HELD_SLOT = 20
EV_FORWARDED = 21
EV_CLOSED = 22
EV_DROPPED_BEAT = 23
EV_BANK_0 = 24
EVENT_COUNT = 32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def fold16(value):
    while value > MASK16:
        value = (value & MASK16) + (value >> 16)
    return value


def get16(data, position):
    return (data[position] << 8) | data[position + 1]


def get32(data, position):
    return int.from_bytes(bytes(data[position:position + 4]), "big")


def put16(data, position, value):
    data[position:position + 2] = (value & MASK16).to_bytes(2, "big")


def put32(data, position, value):
    data[position:position + 4] = (value & MASK32).to_bytes(4, "big")


class Record:
    """One pair record: A (deltas, offsets), B (highest seq and ack) and C."""

    def __init__(self, seq_delta=(0, 0), ts_off=(0, 0), hi_seq=(0, 0), hi_ack=(0, 0), c=0):
        self.seq_delta = [seq_delta[0] & MASK32, seq_delta[1] & MASK32]
        self.ts_off = [ts_off[0] & MASK32, ts_off[1] & MASK32]
        self.hi_seq = [hi_seq[0] & MASK32, hi_seq[1] & MASK32]
        self.hi_ack = [hi_ack[0] & MASK32, hi_ack[1] & MASK32]
        self.c = c & MASK32

    @staticmethod
    def make_c(wscale_in=(0, 0), wscale_out=(0, 0), sack_en=0, ts_en=0, fin=(0, 0), rst=0,
               reserved=0, valid=1):
        value = (wscale_in[0] & 15) | ((wscale_out[0] & 15) << 4)
        value |= ((wscale_in[1] & 15) << 8) | ((wscale_out[1] & 15) << 12)
        value |= (sack_en & 1) << 16
        value |= (ts_en & 1) << 17
        value |= (fin[0] & 1) << 18
        value |= (fin[1] & 1) << 19
        value |= (rst & 1) << 20
        value |= (reserved & 0x3FF) << 21
        value |= (valid & 1) << 31
        return value

    def copy(self):
        return Record(self.seq_delta, self.ts_off, self.hi_seq, self.hi_ack, self.c)

    def wscale_in(self, direction):
        return (self.c >> (8 * direction)) & 15

    def wscale_out(self, direction):
        return (self.c >> (8 * direction + 4)) & 15

    @property
    def sack_en(self):
        return (self.c >> 16) & 1

    @property
    def ts_en(self):
        return (self.c >> 17) & 1

    def fin(self, direction):
        return (self.c >> (18 + direction)) & 1

    @property
    def rst(self):
        return (self.c >> 20) & 1

    @property
    def valid(self):
        return (self.c >> 31) & 1

    def closed(self):
        return bool((self.fin(0) and self.fin(1)) or self.rst)

    def word_a(self):
        return (self.seq_delta[0] | (self.seq_delta[1] << 32) | (self.ts_off[0] << 64)
                | (self.ts_off[1] << 96))

    def word_b(self):
        return (self.hi_seq[0] | (self.hi_seq[1] << 32) | (self.hi_ack[0] << 64)
                | (self.hi_ack[1] << 96))

    def words(self):
        a = self.word_a()
        b = self.word_b()
        return [(a >> (32 * i)) & MASK32 for i in range(4)] + \
               [(b >> (32 * i)) & MASK32 for i in range(4)] + [self.c]

    def __eq__(self, other):
        return self.words() == other.words()

    def __repr__(self):
        return "Record(" + " ".join("%08x" % word for word in self.words()) + ")"


class Decoded:
    """Fields of one header as the engine sees them."""

    def __init__(self):
        self.errors = set()
        self.vlans = 0
        self.ipv6 = False
        self.tcp_offset = None
        self.tcp_end = None
        self.sack = None
        self.sack_blocks = 0
        self.timestamp = None


def scan_options(data, tcp_offset, doff):
    """Return (malformed, sack position, sack blocks, timestamp position) as byte offsets."""
    end = 4 * doff
    index = 20
    sack = None
    blocks = 0
    timestamp = None
    while index < end:
        kind = data[tcp_offset + index]
        if kind == 0:
            break
        if kind == 1:
            index += 1
            continue
        if index + 1 >= end:
            return True, None, 0, None
        length = data[tcp_offset + index + 1]
        if length < 2 or index + length > end:
            return True, None, 0, None
        if kind == 5:
            if length not in (10, 18, 26, 34):
                return True, None, 0, None
            if sack is None:
                sack = tcp_offset + index + 2
                blocks = (length - 2) // 8
        if kind == 8:
            if length != 10:
                return True, None, 0, None
            if timestamp is None:
                timestamp = tcp_offset + index + 2
        index += length
    return False, sack, blocks, timestamp


ERROR_PRECEDENCE = (EV_FRAMING, EV_NON_TCP, EV_PAST_END, EV_MALFORMED)


def decode(data, valid_length, framing_error):
    """Decode the 128 raw header bytes; valid_length is L, the contiguous kept bytes."""
    decoded = Decoded()
    if framing_error:
        decoded.errors.add(EV_FRAMING)

    def byte(position):
        return data[position] if position < len(data) else 0

    position = 12
    ethertype = (byte(12) << 8) | byte(13)
    while ethertype in VLAN_TYPES and decoded.vlans < 2:
        decoded.vlans += 1
        position += 4
        ethertype = (byte(position) << 8) | byte(position + 1)
    l3 = position + 2

    if ethertype == TYPE_IPV4:
        version = byte(l3) >> 4
        ihl = byte(l3) & 15
        if version != 4 or ihl < 5 or byte(l3 + 9) != 6:
            decoded.errors.add(EV_NON_TCP)
            return decoded
        tcp_offset = l3 + 4 * ihl
    elif ethertype == TYPE_IPV6:
        decoded.ipv6 = True
        if byte(l3 + 6) != 6:
            decoded.errors.add(EV_NON_TCP)
            return decoded
        tcp_offset = l3 + 40
    else:
        decoded.errors.add(EV_NON_TCP)
        return decoded

    decoded.tcp_offset = tcp_offset
    doff = byte(tcp_offset + 12) >> 4
    decoded.tcp_end = tcp_offset + 4 * doff
    if doff < 5 or decoded.tcp_end > 128 or decoded.tcp_end > valid_length:
        decoded.errors.add(EV_PAST_END)
        return decoded

    malformed, sack, blocks, timestamp = scan_options(data, tcp_offset, doff)
    if malformed:
        decoded.errors.add(EV_MALFORMED)
        return decoded
    decoded.sack = sack
    decoded.sack_blocks = blocks
    decoded.timestamp = timestamp
    return decoded


def error_event(decoded):
    for event in ERROR_PRECEDENCE:
        if event in decoded.errors:
            return event
    return None


def checksum_patch(old, new, tcp_offset, checksum_old):
    """RFC 1624 equation 3 over every 16-bit word of the TCP header, in checksum alignment.

    Unchanged words add ~m + m = 0xFFFF, which leaves the folded sum alone, so summing all
    words equals summing the 25 candidate words of the rewrite.
    """
    total = (~checksum_old) & MASK16
    for position in range(tcp_offset, tcp_offset + 60, 2):
        if position + 1 >= len(new):
            break
        if position == tcp_offset + 16:
            continue
        before = get16(old, position)
        after = get16(new, position)
        total += ((~before) & MASK16) + after
    return (~fold16(total)) & MASK16


class Result:
    """Egress of one header and what it did to the pair."""

    def __init__(self):
        self.data = None
        self.status = 0
        self.events = []
        self.decoded = None
        self.updated = False


def rewrite(record, data, valid_length, tuser, framing_error=False):
    """Rewrite one header against a pair record; returns a Result and updates record in place."""
    direction = (tuser >> 11) & 1
    pair = tuser & 0x7FF
    other = 1 - direction
    result = Result()
    events = [EV_ACCEPTED]
    if direction:
        events.append(EV_DIRECTION_1)
    events.append(EV_BANK_0 + (pair & 7))

    decoded = decode(data, valid_length, framing_error)
    result.decoded = decoded
    if decoded.vlans:
        events.append(EV_VLAN)
    if decoded.ipv6:
        events.append(EV_IPV6)

    out = bytearray(data)
    result.data = out
    if decoded.errors:
        result.status |= STATUS_ERROR
        events.append(EV_ERROR)
        events.append(error_event(decoded))
    if not record.valid:
        result.status |= STATUS_NOT_VALID
        events.append(EV_NOT_VALID)
    if result.status:
        result.events = events
        return result

    offset = decoded.tcp_offset
    seq = get32(data, offset + 4)
    ack = get32(data, offset + 8)
    flags = data[offset + 13]
    window = get16(data, offset + 14)
    checksum = get16(data, offset + 16)

    put32(out, offset + 4, seq + record.seq_delta[direction])
    if flags & FLAG_ACK:
        put32(out, offset + 8, ack - record.seq_delta[other])

    if decoded.sack is not None and record.sack_en:
        events.append(EV_SACK)
        for edge in range(2 * decoded.sack_blocks):
            position = decoded.sack + 4 * edge
            put32(out, position, get32(data, position) - record.seq_delta[other])

    if decoded.timestamp is not None and record.ts_en:
        events.append(EV_TS)
        position = decoded.timestamp
        put32(out, position, get32(data, position) + record.ts_off[direction])
        if flags & FLAG_ACK:
            put32(out, position + 4, get32(data, position + 4) - record.ts_off[other])

    # The window of a segment with SYN set is never scaled (RFC 7323, section 2.2), so it
    # leaves as it came.
    if not flags & FLAG_SYN:
        shift_in = min(record.wscale_in(direction), 14)
        shift_out = min(record.wscale_out(direction), 14)
        scaled = (window << shift_in) >> shift_out
        if scaled > MASK16:
            scaled = MASK16
            events.append(EV_WINDOW_SAT)
        put16(out, offset + 14, scaled)

    put16(out, offset + 16, checksum_patch(data, out, offset, checksum))

    if signed32(seq - record.hi_seq[direction]) <= 0:
        result.status |= STATUS_NOT_ADVANCED
        events.append(EV_NOT_ADVANCED)

    # state update
    if signed32(seq - record.hi_seq[direction]) > 0:
        record.hi_seq[direction] = seq
    if flags & FLAG_ACK and signed32(ack - record.hi_ack[direction]) > 0:
        record.hi_ack[direction] = ack
    if flags & FLAG_FIN:
        record.c |= 1 << (18 + direction)
        events.append(EV_FIN)
    if flags & FLAG_RST:
        record.c |= 1 << 20
        events.append(EV_RST)
    if record.closed():
        result.status |= STATUS_CLOSED
        events.append(EV_CLOSED)

    events.append(EV_REWRITTEN)
    result.updated = True
    result.events = events
    return result


class Framing:
    """How a header is driven: its raw beats, kept bytes per beat and a gap after beat 0."""

    def __init__(self, beats, keeps, gap=False):
        self.beats = [bytes(beat) for beat in beats]
        self.keeps = list(keeps)
        self.gap = gap
        for beat in self.beats:
            if len(beat) != 64:
                raise ValueError("a beat has 64 bytes")

    def outcome(self):
        """Return (header beats, valid length L, framing error, dropped beats)."""
        count = len(self.beats)
        if count == 1:
            return 1, self.keeps[0], False, 0
        if self.gap:
            return 1, self.keeps[0], True, count - 1
        length = self.keeps[0]
        if length == 64:
            length += self.keeps[1]
        if count > 2:
            return 2, length, True, count - 2
        return 2, length, False, 0


class Engine:
    """Pair table and counters, with headers and commands applied in order."""

    def __init__(self):
        self.table = {}
        self.counters = [0] * EVENT_COUNT

    def record(self, pair):
        if pair not in self.table:
            self.table[pair] = Record()
        return self.table[pair]

    def core_reset(self):
        for record in self.table.values():
            record.c = 0
        self.counters = [0] * EVENT_COUNT

    def install(self, pair, record):
        self.table[pair] = record.copy()
        self.counters[EV_INSTALL] += 1

    def read_back(self, pair):
        self.counters[EV_READBACK] += 1
        return self.record(pair).copy()

    def header(self, framing, tuser):
        """Apply one header; the result carries the egress beats."""
        beats, valid_length, framing_error, dropped = framing.outcome()
        data = bytearray(framing.beats[0])
        data += framing.beats[1] if beats == 2 else bytes(64)
        record = self.record(tuser & 0x7FF)
        result = rewrite(record, data, valid_length, tuser, framing_error)
        result.beats = beats
        result.egress = [bytes(result.data[64 * index:64 * index + 64]) for index in range(beats)]
        if beats == 2:
            result.events.append(EV_TWO_BEAT)
        for event in result.events:
            self.counters[event] += 1
        self.counters[EV_DROPPED_BEAT] += dropped
        return result


# header construction

def ones_sum(data):
    total = 0
    for position in range(0, len(data) - 1, 2):
        total += get16(data, position)
    if len(data) & 1:
        total += data[-1] << 8
    return fold16(total)


def tcp_checksum(source, destination, tcp_bytes, payload=b""):
    """Full TCP checksum over the pseudo-header, header and payload."""
    length = len(tcp_bytes) + len(payload)
    pseudo = bytearray(source) + bytearray(destination)
    if len(source) == 4:
        pseudo += bytes([0, 6]) + length.to_bytes(2, "big")
    else:
        pseudo += length.to_bytes(4, "big") + bytes([0, 0, 0, 6])
    segment = bytearray(tcp_bytes) + bytearray(payload)
    segment[16:18] = b"\x00\x00"
    if len(segment) & 1:
        segment += b"\x00"
    return (~fold16(ones_sum(pseudo) + ones_sum(segment))) & MASK16


class HeaderSpec:
    """Parameters of one Ethernet, IP and TCP header."""

    def __init__(self, **fields):
        self.vlans = 0
        self.vlan_types = (0x8100, 0x88A8)
        self.ipv6 = False
        self.ihl = 5
        self.ethertype = None
        self.ip_version = None
        self.protocol = 6
        self.seq = 0
        self.ack = 0
        self.flags = FLAG_ACK
        self.window = 0x1000
        self.options = b""
        self.doff = None
        self.payload = b""
        self.checksum = None
        self.source = None
        self.destination = None
        self.trailer = b""
        for key, value in fields.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


def build_header(spec, rng):
    """Bytes of a header; the TCP checksum is correct for the spec's payload."""
    data = bytearray(rng.randbytes(12))
    for index in range(spec.vlans):
        vlan_type = spec.vlan_types[index % len(spec.vlan_types)]
        data += vlan_type.to_bytes(2, "big") + rng.randbytes(2)
    if spec.ethertype is not None:
        ethertype = spec.ethertype
    else:
        ethertype = TYPE_IPV6 if spec.ipv6 else TYPE_IPV4
    data += ethertype.to_bytes(2, "big")

    options = bytes(spec.options)
    doff = spec.doff if spec.doff is not None else 5 + (len(options) + 3) // 4
    option_bytes = bytearray(options)
    while len(option_bytes) < 4 * max(doff, 5) - 20:
        option_bytes.append(0)
    tcp_length = len(option_bytes) + 20 + len(spec.payload)

    if spec.ipv6:
        source = spec.source or rng.randbytes(16)
        destination = spec.destination or rng.randbytes(16)
        version = spec.ip_version if spec.ip_version is not None else 6
        ip = bytearray([version << 4, 0, 0, 0])
        ip += tcp_length.to_bytes(2, "big") + bytes([spec.protocol, 64])
        ip += source + destination
    else:
        source = spec.source or rng.randbytes(4)
        destination = spec.destination or rng.randbytes(4)
        version = spec.ip_version if spec.ip_version is not None else 4
        ip = bytearray([(version << 4) | (spec.ihl & 15), 0])
        ip += (4 * spec.ihl + tcp_length).to_bytes(2, "big")
        ip += rng.randbytes(4) + bytes([64, spec.protocol, 0, 0]) + source + destination
        ip += rng.randbytes(max(0, 4 * spec.ihl - 20))
    data += ip

    tcp = bytearray(rng.randbytes(4))
    tcp += (spec.seq & MASK32).to_bytes(4, "big") + (spec.ack & MASK32).to_bytes(4, "big")
    tcp += bytes([(doff & 15) << 4, spec.flags & 0xFF]) + (spec.window & MASK16).to_bytes(2, "big")
    tcp += b"\x00\x00" + rng.randbytes(2) + option_bytes
    if spec.checksum is None:
        checksum = tcp_checksum(source, destination, tcp, spec.payload)
    else:
        checksum = spec.checksum
    tcp[16:18] = checksum.to_bytes(2, "big")
    data += tcp
    data += spec.trailer
    return data


# self-test

def sack_option(edges):
    option = bytes([5, 2 + 4 * len(edges)])
    for edge in edges:
        option += (edge & MASK32).to_bytes(4, "big")
    return option


def ts_option(tsval, tsecr):
    return bytes([8, 10]) + (tsval & MASK32).to_bytes(4, "big") + (tsecr & MASK32).to_bytes(4, "big")


def random_options(rng):
    parts = []
    if rng.random() < 0.7:
        blocks = rng.randint(1, 4)
        parts.append(sack_option([rng.getrandbits(32) for _ in range(2 * blocks)]))
    if rng.random() < 0.7:
        parts.append(ts_option(rng.getrandbits(32), rng.getrandbits(32)))
    rng.shuffle(parts)
    options = bytearray()
    for part in parts:
        options += bytes([1] * rng.randint(0, 3))
        options += part
    if len(options) > 40:
        options = options[:0]
    if len(options) < 40 and rng.random() < 0.3:
        options.append(0)
    return bytes(options)


def addresses(data, decoded):
    l3 = 14 + 4 * decoded.vlans
    if decoded.ipv6:
        return data[l3 + 8:l3 + 24], data[l3 + 24:l3 + 40]
    return data[l3 + 12:l3 + 16], data[l3 + 16:l3 + 20]


def self_test(count, seed):
    rng = random.Random(seed)
    failures = 0

    # full recomputation against the incremental patch
    checked = 0
    for _ in range(count):
        spec = HeaderSpec(vlans=rng.randint(0, 2), ipv6=rng.random() < 0.3, ihl=rng.randint(5, 8),
                          seq=rng.getrandbits(32), ack=rng.getrandbits(32),
                          flags=rng.choice([FLAG_ACK, 0, FLAG_ACK | FLAG_FIN, FLAG_ACK | FLAG_RST,
                                            FLAG_SYN, FLAG_SYN | FLAG_ACK]),
                          window=rng.getrandbits(16), options=random_options(rng),
                          payload=rng.randbytes(rng.randint(0, 9)))
        data = build_header(spec, rng)
        if len(data) > 128:
            continue
        record = Record(seq_delta=(rng.getrandbits(32), rng.getrandbits(32)),
                        ts_off=(rng.getrandbits(32), rng.getrandbits(32)),
                        c=Record.make_c(wscale_in=(rng.randint(0, 15), rng.randint(0, 15)),
                                        wscale_out=(rng.randint(0, 15), rng.randint(0, 15)),
                                        sack_en=rng.randint(0, 1), ts_en=rng.randint(0, 1)))
        tuser = (rng.randint(0, 1) << 11) | rng.getrandbits(11)
        result = rewrite(record, data, len(data), tuser)
        if result.status & (STATUS_ERROR | STATUS_NOT_VALID):
            print("self-test: unexpected status %x" % result.status)
            failures += 1
            continue
        decoded = result.decoded
        source, destination = addresses(result.data, decoded)
        tcp = result.data[decoded.tcp_offset:decoded.tcp_end]
        expected = tcp_checksum(source, destination, tcp, spec.payload)
        if get16(tcp, 16) != expected:
            print("self-test: checksum %04x, full recomputation %04x" % (get16(tcp, 16), expected))
            failures += 1
        checked += 1

    # fixed cases
    record = Record(seq_delta=(100, 0x10), ts_off=(7, 3),
                    c=Record.make_c(wscale_in=(2, 0), wscale_out=(0, 0), sack_en=1, ts_en=1))
    options = bytes([1]) + sack_option([0x1000, 0x2000]) + bytes([1]) + ts_option(50, 60)
    data = build_header(HeaderSpec(seq=1000, ack=2000, window=0x5000, options=options), rng)
    result = rewrite(record, data, len(data), 0x005)
    out = result.data
    offset = result.decoded.tcp_offset
    checks = [
        (get32(out, offset + 4), 1100),
        (get32(out, offset + 8), 2000 - 0x10),
        (get16(out, offset + 14), 0xFFFF),
        (get32(out, offset + 23), 0x1000 - 0x10),
        (get32(out, offset + 27), 0x2000 - 0x10),
        (get32(out, offset + 34), 57),
        (get32(out, offset + 38), 57),
        (result.status, 0),
        (record.hi_seq[0], 1000),
        (record.hi_ack[0], 2000),
        (EV_WINDOW_SAT in result.events, True),
    ]
    result = rewrite(record, data, len(data), 0x005)
    checks.append((result.status, STATUS_NOT_ADVANCED))

    # SYN windows pass unscaled, a plain ACK of the same pair is still scaled
    record = Record(c=Record.make_c(wscale_in=(7, 0), wscale_out=(0, 0)))
    for flags, window, want, saturated in ((FLAG_SYN | FLAG_ACK, 0x6E95, 0x6E95, False),
                                           (FLAG_SYN, 0x0123, 0x0123, False),
                                           (FLAG_ACK, 0x0123, 0x9180, False),
                                           (FLAG_ACK, 0x6E95, 0xFFFF, True)):
        data = build_header(HeaderSpec(seq=rng.getrandbits(32), flags=flags, window=window), rng)
        result = rewrite(record, data, len(data), 0x0E5)
        offset = result.decoded.tcp_offset
        source, destination = addresses(result.data, result.decoded)
        tcp = result.data[offset:result.decoded.tcp_end]
        checks.append((get16(tcp, 14), want))
        checks.append((get16(tcp, 16), tcp_checksum(source, destination, tcp)))
        checks.append((EV_WINDOW_SAT in result.events, saturated))

    # malformed and past-end layouts
    for options, error in ((bytes([5, 11]) + bytes(9), EV_MALFORMED),
                           (bytes([8, 9]) + bytes(7), EV_MALFORMED),
                           (bytes([2, 1, 0, 0]), EV_MALFORMED),
                           (bytes([1, 1, 1, 3]), EV_MALFORMED),
                           (bytes([0, 5, 11, 0]), None)):
        data = build_header(HeaderSpec(options=options), rng)
        decoded = decode(data, len(data), False)
        checks.append((sorted(decoded.errors), [error] if error else []))
    data = build_header(HeaderSpec(vlans=2, ihl=12, options=bytes(40)), rng)
    checks.append((sorted(decode(data[:128], 128, False).errors), [EV_PAST_END]))

    data = build_header(HeaderSpec(doff=3), rng)
    checks.append((error_event(decode(data, len(data), False)), EV_PAST_END))

    # error precedence and framing
    engine = Engine()
    engine.install(9, Record(c=Record.make_c()))
    data = build_header(HeaderSpec(ipv6=True, options=ts_option(1, 2)), rng)
    data += bytes(128 - len(data))
    framing = Framing([data[:64], data[64:]], [64, len(data) - 64], gap=True)
    result = engine.header(framing, 0x009)
    checks.append((result.status, STATUS_ERROR))
    checks.append((result.beats, 1))
    checks.append((engine.counters[EV_FRAMING], 1))
    checks.append((engine.counters[EV_PAST_END], 0))
    checks.append((engine.counters[EV_TWO_BEAT], 0))
    framing = Framing([data[:64], data[64:], bytes(64)], [64, 64, 5])
    result = engine.header(framing, 0x809)
    checks.append((result.beats, 2))
    checks.append((engine.counters[EV_DROPPED_BEAT], 2))
    checks.append((engine.counters[EV_IPV6], 2))

    # close state
    record = Record(c=Record.make_c())
    rewrite(record, build_header(HeaderSpec(seq=1, flags=FLAG_ACK | FLAG_FIN), rng), 128, 0x001)
    result = rewrite(record, build_header(HeaderSpec(seq=1, flags=FLAG_FIN), rng), 128, 0x801)
    checks.append((result.status, STATUS_CLOSED))

    for index, (got, want) in enumerate(checks):
        if got != want:
            print("self-test: check %d got %r, want %r" % (index, got, want))
            failures += 1

    print("self-test: %d checksums against full recomputation, %d fixed checks, %d failures"
          % (checked, len(checks), failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.error("nothing to do (use --self-test)")
    return 0 if self_test(arguments.count, arguments.seed) else 1


if __name__ == "__main__":
    sys.exit(main())
