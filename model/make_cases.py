#!/usr/bin/env python3
"""Writes the testbench inputs and expected results in tests/cases/ from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import splice_model as model  # noqa: E402
from splice_model import (FLAG_ACK, FLAG_FIN, FLAG_RST, FLAG_SYN, Engine, Framing,  # noqa: E402
                          HeaderSpec, Record, build_header, sack_option, ts_option)

SEED = 20260
MASK128 = (1 << 128) - 1

TAG_RECORDS = ord("R")
TAG_HEADERS = ord("H")
TAG_EXPECT = ord("E")
TAG_STATES = ord("W")
TAG_VARIANTS = ord("V")
TAG_COUNTERS = ord("K")
TAG_REPLAY = ord("P")

COUNTER_EXACT = 0
COUNTER_RANGE = 1
COUNTER_FORWARDED = 2


def pack_bytes(data):
    words = []
    for start in range(0, len(data), 16):
        chunk = bytes(data[start:start + 16])
        words.append(int.from_bytes(chunk, "little"))
    return words


def record_words(pair, record, flags=0):
    return [record.word_a(), record.word_b(),
            (flags << 60) | ((pair & 0x7FF) << 48) | record.c]


class Header:
    """One header as driven, with its expected egress once applied to an engine."""

    def __init__(self, data, tuser, keeps=None, beats=None, gap=False, idle=0, other_tuser=False):
        data = bytearray(data)
        if beats is None:
            beats = 1 if len(data) <= 64 else 2
        if keeps is None:
            keeps = []
            for index in range(beats):
                keeps.append(max(0, min(64, len(data) - 64 * index)))
        if len(keeps) != beats or not all(0 <= keep <= 64 for keep in keeps):
            raise ValueError("one keep count of 0 to 64 per beat")
        raw = bytearray(data[:128])
        raw += bytes(128 - len(raw))
        beat_data = [bytes(raw[0:64]), bytes(raw[64:128])]
        for index in range(2, beats):
            beat_data.append(bytes([0xE0 + index] * 64))
        self.framing = Framing(beat_data[:beats], keeps, gap)
        self.raw = raw
        self.tuser = tuser
        self.other_tuser = other_tuser
        self.idle = idle
        self.result = None
        self.overlay_offset = 0
        self.overlay = b""
        self.group = 0

    def apply(self, engine):
        self.result = engine.header(self.framing, self.tuser)
        self.overlay_offset, self.overlay = self.overlay_of(self.result)
        return self.result

    def overlay_of(self, result):
        decoded = result.decoded
        if self.group or result.updated:
            start = decoded.tcp_offset
            end = decoded.tcp_end
            return start, bytes(result.data[start:end])
        return 0, b""

    def out_tuser(self, result=None):
        result = result or self.result
        return (result.status << 12) | self.tuser

    def words(self):
        result = self.result
        framing = self.framing
        stored = len(self.raw.rstrip(b"\x00"))
        data_words = pack_bytes(self.raw[:stored])
        overlay_words = pack_bytes(self.overlay)
        descriptor = len(framing.beats)
        for index, keep in enumerate(framing.keeps[:4]):
            descriptor |= keep << (8 + 8 * index)
        descriptor |= int(framing.gap) << 40
        descriptor |= (self.idle & 0xFF) << 48
        descriptor |= (self.tuser & 0xFFF) << 56
        descriptor |= (self.out_tuser() & 0xFFFF) << 68
        descriptor |= (result.beats & 15) << 84
        descriptor |= (self.overlay_offset & 0xFF) << 88
        descriptor |= (len(self.overlay) & 0xFF) << 96
        descriptor |= (len(data_words) & 0xFF) << 104
        descriptor |= (self.group & 0xFF) << 112
        descriptor |= int(self.other_tuser) << 41
        return [descriptor] + data_words + overlay_words


class CaseFile:
    """Sections of 128-bit words that the bench reads in order."""

    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.words = []
        self.engine = Engine()
        self.rng = random.Random("%s-%d" % (name, SEED))

    def section(self, tag, count, extra=0):
        self.words.append((tag << 120) | ((extra & 0xFFFFFFFF) << 32) | count)

    def records(self, entries):
        self.section(TAG_RECORDS, len(entries))
        for pair, record in entries:
            self.engine.install(pair, record)
            self.words.extend(record_words(pair, record))

    def staged(self, entries):
        """Records the bench stages for a command whose place among headers it finds out."""
        self.section(TAG_RECORDS, len(entries))
        for pair, record in entries:
            self.words.extend(record_words(pair, record))

    def headers(self, headers):
        self.section(TAG_HEADERS, len(headers))
        for header in headers:
            header.apply(self.engine)
            self.words.extend(header.words())

    def replay(self, headers):
        """The headers of the last header section once more; only their status can differ."""
        self.section(TAG_REPLAY, len(headers))
        statuses = []
        for header in headers:
            first_overlay = header.overlay
            first_status = header.result.status
            result = self.engine.header(header.framing, header.tuser)
            if header.overlay_of(result)[1] != first_overlay:
                raise RuntimeError("a replayed header leaves other bytes")
            if (result.status | first_status) & 6 != first_status & 6:
                raise RuntimeError("a replayed header changes its error or valid bits")
            statuses.append((result.status << 12) | header.tuser)
        for start in range(0, len(statuses), 8):
            word = 0
            for index, value in enumerate(statuses[start:start + 8]):
                word |= value << (16 * index)
            self.words.append(word)

    def expect(self, pairs, check_a=True, check_b=True):
        self.section(TAG_EXPECT, len(pairs))
        for pair in pairs:
            record = self.engine.read_back(pair)
            flags = int(check_a) | (int(check_b) << 1)
            self.words.extend(record_words(pair, record, flags))

    def counters(self, ranges=None, forwarded_slack=(0, 0)):
        ranges = ranges or {}
        self.section(TAG_COUNTERS, model.EVENT_COUNT)
        for index, value in enumerate(self.engine.counters):
            if index == model.EV_FORWARDED:
                word = (COUNTER_FORWARDED << 56) | (index << 48)
                word |= (forwarded_slack[0] << 64) | (forwarded_slack[1] << 80)
            elif index in ranges:
                low, high = ranges[index]
                word = (COUNTER_RANGE << 56) | (index << 48) | low | (high << 64)
            else:
                word = (COUNTER_EXACT << 56) | (index << 48) | value
            self.words.append(word)

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/make_cases.py from model/splice_model.py; do not edit\n")
            handle.write("// %s\n" % self.title)
            for word in self.words:
                handle.write("%032x\n" % (word & MASK128))
        return path, len(self.words)


# records

def random_record(rng, sack_en=1, ts_en=1, wscale_in=(0, 0), wscale_out=(0, 0), valid=1,
                  reserved=0):
    return Record(seq_delta=(rng.getrandbits(32), rng.getrandbits(32)),
                  ts_off=(rng.getrandbits(32), rng.getrandbits(32)),
                  hi_seq=(rng.getrandbits(32), rng.getrandbits(32)),
                  hi_ack=(rng.getrandbits(32), rng.getrandbits(32)),
                  c=Record.make_c(wscale_in=wscale_in, wscale_out=wscale_out, sack_en=sack_en,
                                  ts_en=ts_en, reserved=reserved, valid=valid))


def tuser_of(pair, direction):
    return ((direction & 1) << 11) | (pair & 0x7FF)


def spec_bytes(rng, **fields):
    return build_header(HeaderSpec(**fields), rng)


def random_seq_fields(rng):
    return dict(seq=rng.getrandbits(32), ack=rng.getrandbits(32), window=rng.getrandbits(16))


def nops(count):
    return bytes([1] * count)


def random_sack(rng, blocks):
    return sack_option([rng.getrandbits(32) for _ in range(2 * blocks)])


def random_ts(rng):
    return ts_option(rng.getrandbits(32), rng.getrandbits(32))


def option_layouts(rng):
    """Valid option layouts: padding, unaligned SACK of 1 to 4 blocks, TS before and after SACK."""
    layouts = [b""]
    for blocks in range(1, 5):
        for align in range(4):
            if align + 2 + 8 * blocks <= 40:
                layouts.append(nops(align) + random_sack(rng, blocks))
    for align in range(4):
        layouts.append(nops(align) + random_ts(rng))
    for blocks in range(1, 4):
        layouts.append(random_ts(rng) + nops(blocks % 3) + random_sack(rng, blocks))
        layouts.append(nops(1) + random_sack(rng, blocks) + nops(blocks - 1) + random_ts(rng))
    layouts.append(nops(2) + random_ts(rng) + random_sack(rng, 3) + bytes([0]))
    layouts.append(random_sack(rng, 4) + bytes([0, 0, 0, 0, 0, 0]))
    layouts.append(bytes([2, 4, 0x05, 0xB4, 1, 3, 3, 7, 4, 2]) + random_ts(rng))
    layouts.append(bytes([30, 6, 1, 2, 3, 4]) + random_ts(rng) + bytes([0]) + bytes([5, 11, 9, 9]))
    layouts.append(random_sack(rng, 1) + random_sack(rng, 2) + nops(2))
    layouts.append(random_ts(rng) + nops(1) + random_ts(rng) + nops(1))
    layouts.append(bytes([0]) + bytes([8, 3, 1, 1, 1, 1, 1, 1]))
    layouts.append(nops(40))
    layouts.append(nops(3) + random_sack(rng, 3) + nops(1) + random_ts(rng))
    return layouts


def malformed_layouts(rng):
    return [
        bytes([2, 0, 0, 0]),
        bytes([2, 1, 0, 0]),
        bytes([1, 1, 1, 3]),
        bytes([5, 11]) + bytes(9) + nops(1),
        bytes([5, 9]) + bytes(7) + nops(3),
        bytes([5, 2, 1, 1]),
        bytes([8, 8, 0, 0, 0, 0, 0, 0]),
        bytes([8, 12]) + bytes(10),
        random_ts(rng) + bytes([4, 9, 1, 1]),
        random_sack(rng, 2) + bytes([6, 1, 0, 0]),
        nops(2) + bytes([5, 34]) + bytes(20),
        nops(3) + bytes([27]),
    ]


OTHER_KINDS = (2, 3, 4, 6, 7, 9, 19, 30, 0x80, 0xFE, 0xFF)
# first bytes of the option locator's six walk segments, and the end of the option area
SEGMENT_STARTS = (0, 4, 10, 17, 25, 33, 40)


def other_option(rng, length):
    return bytes([rng.choice(OTHER_KINDS), length]) + rng.randbytes(max(0, length - 2))


def option_at(rng, kind, start, limit=40):
    """One option of the given kind at a start byte, malformed where it runs past the limit."""
    if kind == "ts":
        return random_ts(rng)
    if kind in ("sack1", "sack2", "sack3", "sack4"):
        return random_sack(rng, int(kind[4:]))
    if kind == "end":
        return bytes([0]) + random_ts(rng) + bytes([5, 3])
    if kind == "short":
        return bytes([rng.choice(OTHER_KINDS + (5, 8)), start % 2])
    if kind == "crossing":
        return other_option(rng, limit - start + 1)[:limit - start]
    if kind == "ts_length":
        return bytes([8, 9 + 2 * (start % 2)]) + rng.randbytes(8)
    if kind == "sack_length":
        return bytes([5, (11, 17, 25, 33)[start % 4]]) + rng.randbytes(8)
    raise ValueError(kind)


def entry_prefix(rng, entry, start):
    """Bytes that bring the walk to the entry byte in one jump, then NOPs up to the start."""
    if entry < 2:
        return nops(start)
    return other_option(rng, entry) + nops(start - entry)


def option_sweep(rng):
    """Option layouts that bring the walk to every start byte with every kind of option."""
    layouts = []

    # every kind at every start after a NOP run
    for start in range(40):
        for kind in ("ts", "sack1", "sack2", "sack3", "sack4", "end", "short", "crossing"):
            layouts.append((nops(start) + option_at(rng, kind, start), None))

    # other kinds of every length at every start, then an option at the byte the length leads to
    for start in range(39):
        for length in range(2, 41 - start):
            after = start + length
            body = nops(start) + other_option(rng, length)
            if after + 10 <= 40:
                body += option_at(rng, ("ts", "sack1", "ts_length", "end")[(start + length) % 4], after)
            elif after < 40:
                body += option_at(rng, ("short", "crossing", "end")[(start + length) % 3], after)
            layouts.append((body, None))

    # every entry byte of a segment with every later start of that segment
    for segment in range(6):
        first = SEGMENT_STARTS[segment]
        last = SEGMENT_STARTS[segment + 1] - 1
        for entry in range(first, last + 1):
            for start in range(entry, last + 1):
                hit = "ts" if start + 10 <= 40 else "crossing"
                if start + 10 <= 40 and (entry + start) % 2:
                    hit = "sack%d" % (1 + min((40 - start - 2) // 8 - 1, (entry + start) % 4))
                bad = ("short", "ts_length", "sack_length", "crossing")[(entry + start) % 4]
                for kind in (hit, bad):
                    layouts.append((entry_prefix(rng, entry, start) + option_at(rng, kind, start), None))
                if entry >= 2:
                    # the jump into the entry byte starts two bytes before it
                    body = nops(entry - 2) + other_option(rng, 2) + nops(start - entry)
                    layouts.append((body + option_at(rng, hit, start), None))

    # shorter option areas: options that end at or run past 4 x doff, and bytes beyond it
    for doff in range(6, 15):
        limit = 4 * (doff - 5)
        beyond = random_ts(rng) + bytes([5, 1])
        for start in range(limit):
            for extra in (0, 1):
                length = limit - start + extra
                body = nops(start) + other_option(rng, length)[:limit - start]
                layouts.append((body + beyond, doff))
        for kind, size in (("ts", 10), ("sack1", 10), ("sack2", 18), ("sack3", 26)):
            if size <= limit:
                layouts.append((nops(limit - size) + option_at(rng, kind, limit - size) + beyond, doff))

    # The full option area is kept, padded alternately with NOPs and with end of list.
    padded = []
    for index, (body, doff) in enumerate(layouts):
        if doff is None:
            body = body[:40]
            body += bytes([index % 2]) * (40 - len(body))
            doff = 15
        padded.append((body, doff))
    return padded


def headers_for(rng, pair, layouts, **fields):
    headers = []
    for index, options in enumerate(layouts):
        direction = index & 1
        flags = fields.get("flags", FLAG_ACK if index % 5 else 0)
        spec = dict(options=options, flags=flags)
        spec.update(random_seq_fields(rng))
        spec.update({key: value for key, value in fields.items() if key != "flags"})
        headers.append(Header(spec_bytes(rng, **spec), tuser_of(pair, direction)))
    return headers


# runs

def options_run():
    cases = CaseFile("options", "option layouts, L2 and L3 variants, one and two beats")
    rng = cases.rng
    pairs = {
        0x001: random_record(rng),
        0x00A: random_record(rng, sack_en=0, ts_en=1),
        0x013: random_record(rng, sack_en=1, ts_en=0),
        0x01C: random_record(rng, wscale_in=(7, 3), wscale_out=(2, 9)),
        0x025: random_record(rng, wscale_in=(15, 14), wscale_out=(0, 15)),
        0x02E: Record(c=Record.make_c(sack_en=1, ts_en=1)),
        0x037: random_record(rng, reserved=0x2A5, wscale_in=(1, 2), wscale_out=(3, 4)),
        0x7FF: random_record(rng),
        0x000: random_record(rng),
        0x404: random_record(rng, valid=0, sack_en=1),
        0x046: random_record(rng),
    }
    sweep_rng = random.Random("options-sweep-%d" % SEED)
    sweep_pairs = [0x6C0 + bank for bank in range(8)]
    for pair in sweep_pairs:
        pairs[pair] = random_record(sweep_rng, wscale_in=(sweep_rng.randint(0, 9), sweep_rng.randint(0, 9)),
                                    wscale_out=(sweep_rng.randint(0, 9), sweep_rng.randint(0, 9)))
    syn_rng = random.Random("options-syn-%d" % SEED)
    syn_pair = 0x0E5
    pairs[syn_pair] = random_record(syn_rng, wscale_in=(7, 2), wscale_out=(0, 5))
    pairs[syn_pair].hi_seq = [0, 0]
    cases.records(list(pairs.items()))

    headers = []
    headers += headers_for(rng, 0x001, option_layouts(rng))
    headers += headers_for(rng, 0x00A, option_layouts(rng)[::3])
    headers += headers_for(rng, 0x013, option_layouts(rng)[1::3])
    headers += headers_for(rng, 0x001, malformed_layouts(rng))
    headers += headers_for(rng, 0x001, [b"", bytes([1, 1, 1])], doff=4)
    headers += headers_for(rng, 0x001, [b""], doff=0)

    # window scaling and saturation
    for window in (0, 1, 0x00FF, 0x0200, 0x1FFF, 0x2000, 0x8000, 0xFFFF):
        for direction in (0, 1):
            data = spec_bytes(rng, window=window, seq=rng.getrandbits(32), options=random_ts(rng))
            headers.append(Header(data, tuser_of(0x01C, direction)))
            data = spec_bytes(rng, window=window, seq=rng.getrandbits(32))
            headers.append(Header(data, tuser_of(0x025, direction)))

    # identity pair, including a checksum of 0xFFFF
    for checksum in (0xFFFF, 0x0000, None):
        data = spec_bytes(rng, checksum=checksum, options=random_sack(rng, 2), seq=rng.getrandbits(32))
        headers.append(Header(data, tuser_of(0x02E, 0)))

    # IPv4 with IHL 5 to 15, VLAN tags, IPv6, with the TCP header across the beat boundary
    for ihl in range(5, 16):
        for vlans in (0, 1, 2):
            room = 128 - (14 + 4 * vlans + 4 * ihl) - 20
            options = random_ts(rng) if room >= 12 else b""
            if room >= 40 and ihl % 2:
                options = nops(ihl % 4) + random_sack(rng, 2) + random_ts(rng)
            data = spec_bytes(rng, ihl=ihl, vlans=vlans, options=options, **random_seq_fields(rng))
            headers.append(Header(data, tuser_of(0x037 if ihl % 2 else 0x7FF, ihl & 1)))
    for vlans in (0, 1, 2):
        for options in (b"", nops(1) + random_sack(rng, 4), random_ts(rng) + random_sack(rng, 3)):
            data = spec_bytes(rng, ipv6=True, vlans=vlans, options=options, **random_seq_fields(rng))
            headers.append(Header(data, tuser_of(0x000, vlans & 1)))
    data = spec_bytes(rng, vlans=2, vlan_types=(0x88A8, 0x8100), options=random_ts(rng))
    headers.append(Header(data, tuser_of(0x7FF, 1)))
    data = spec_bytes(rng, vlans=1, vlan_types=(0x88A8,), ipv6=True, options=random_ts(rng))
    headers.append(Header(data, tuser_of(0x7FF, 0)))

    # non-TCP
    headers.append(Header(spec_bytes(rng, ethertype=0x0806), tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, vlans=3, vlan_types=(0x8100,)), tuser_of(0x001, 1)))
    headers.append(Header(spec_bytes(rng, ip_version=6), tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, ihl=4), tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, protocol=17), tuser_of(0x001, 1)))
    headers.append(Header(spec_bytes(rng, ipv6=True, protocol=17), tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, ipv6=True, protocol=0), tuser_of(0x001, 1)))
    headers.append(Header(spec_bytes(rng, ethertype=0x0800, ipv6=True), tuser_of(0x001, 0)))

    # DR-2 and TCP end at 126
    headers.append(Header(spec_bytes(rng, vlans=2, ihl=12, options=bytes(40))[:128], tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, vlans=2, ihl=15, options=random_sack(rng, 4) + nops(6))[:128],
                          tuser_of(0x001, 1)))
    headers.append(Header(spec_bytes(rng, vlans=2, ihl=11, options=random_sack(rng, 4) + nops(6)),
                          tuser_of(0x001, 0)))
    headers.append(Header(spec_bytes(rng, vlans=2, ihl=12, options=random_sack(rng, 4) + bytes(2)),
                          tuser_of(0x001, 1)))

    # not valid pairs, installed with valid 0 and never installed
    headers += headers_for(rng, 0x404, option_layouts(rng)[:3])
    headers += headers_for(rng, 0x555, option_layouts(rng)[:2])
    headers.append(Header(spec_bytes(rng, ethertype=0x0806), tuser_of(0x555, 0)))

    # sequence order: advance, repeat, go back, wrap
    base = 0xFFFFFF00
    for direction in (0, 1):
        for seq in (base, base + 0x10, base + 0x10, base + 0x8, 0x20, 0x80000020, 0x20):
            data = spec_bytes(rng, seq=seq, ack=seq ^ 0x5A5A5A5A, options=random_ts(rng))
            headers.append(Header(data, tuser_of(0x000, direction)))

    # close state: FIN both ways on one pair, RST on another, then more headers
    headers.append(Header(spec_bytes(rng, seq=0x7FFF0000, flags=FLAG_ACK | FLAG_FIN), tuser_of(0x037, 0)))
    headers.append(Header(spec_bytes(rng, seq=0x7FFF0010), tuser_of(0x037, 0)))
    headers.append(Header(spec_bytes(rng, seq=0x7FFF0000, flags=FLAG_FIN), tuser_of(0x037, 1)))
    headers.append(Header(spec_bytes(rng, seq=0x7FFF0020), tuser_of(0x037, 1)))
    headers.append(Header(spec_bytes(rng, seq=0x10, flags=FLAG_RST), tuser_of(0x013, 1)))
    headers.append(Header(spec_bytes(rng, seq=0x11, flags=FLAG_ACK), tuser_of(0x013, 0)))
    headers.append(Header(spec_bytes(rng, seq=0x12, flags=FLAG_SYN | FLAG_ACK | FLAG_FIN | FLAG_RST),
                          tuser_of(0x00A, 1)))

    # beat 1 carries another tuser, which must be ignored
    data = spec_bytes(rng, ipv6=True, options=random_ts(rng) + random_sack(rng, 1))
    headers.append(Header(data, tuser_of(0x001, 1), other_tuser=True))

    rng.shuffle(headers)
    for index, header in enumerate(headers):
        header.idle = [0, 0, 0, 1, 2, 3, 7][index % 7] if index % 3 == 0 else 0

    # FIN headers whose last option is malformed, back to back on one pair, must not close it
    fin_pair = 0x046
    hi_seq = pairs[fin_pair].hi_seq
    last_malformed = (random_ts(rng) + nops(1) + bytes([30, 6, 1, 2]),
                      random_sack(rng, 1) + bytes([8, 9]) + bytes(7),
                      nops(3) + bytes([5, 2]),
                      random_sack(rng, 2) + nops(1) + bytes([3, 3, 7]) + bytes([19, 18]) + bytes(4))
    for index, options in enumerate(last_malformed):
        direction = index & 1
        data = spec_bytes(rng, seq=hi_seq[direction] + 0x1000 + index, ack=rng.getrandbits(32),
                          flags=FLAG_ACK | FLAG_FIN, options=options)
        headers.append(Header(data, tuser_of(fin_pair, direction)))
    for direction in (0, 1):
        data = spec_bytes(rng, seq=hi_seq[direction] + 0x800, ack=rng.getrandbits(32), options=random_ts(rng))
        headers.append(Header(data, tuser_of(fin_pair, direction)))

    # option walk sweep, back to back over all banks and header offsets
    for index, (options, doff) in enumerate(option_sweep(sweep_rng)):
        fields = random_seq_fields(sweep_rng)
        fields["flags"] = FLAG_ACK if index % 7 else 0
        data = spec_bytes(sweep_rng, options=options, doff=doff, vlans=index % 3, ipv6=bool(index // 3 % 2),
                          **fields)
        headers.append(Header(data[:128], tuser_of(sweep_pairs[index % 8], index // 8 % 2)))

    # SYN and SYN-ACK windows leave unscaled, plain ACKs of the same pair are scaled
    syn_options = bytes([2, 4, 0x05, 0xB4, 4, 2, 1, 3, 3, 7]) + random_ts(syn_rng)
    syn_headers = [(0, FLAG_SYN | FLAG_ACK, 0x6E95, b""),
                   (0, FLAG_SYN, 0x0123, syn_options),
                   (0, FLAG_ACK, 0x0123, random_ts(syn_rng)),
                   (0, FLAG_ACK, 0x6E95, b""),
                   (1, FLAG_SYN | FLAG_ACK, 0x6E95, syn_options),
                   (1, FLAG_ACK, 0x6E95, random_ts(syn_rng))]
    for index, (direction, flags, window, options) in enumerate(syn_headers):
        data = spec_bytes(syn_rng, seq=0x1000 * (index + 1), ack=syn_rng.getrandbits(32), flags=flags,
                          window=window, options=options)
        headers.append(Header(data, tuser_of(syn_pair, direction)))
    cases.headers(headers)
    cases.expect(sorted(pairs))
    cases.expect([0x555], check_a=False, check_b=False)
    cases.counters()
    return cases


def framing_run():
    cases = CaseFile("framing", "beats, keeps, missing second beat and more than two beats")
    rng = cases.rng
    cases.records([(0x002, random_record(rng)), (0x00B, random_record(rng, wscale_in=(3, 0))),
                   (0x3FA, random_record(rng))])
    headers = []
    ipv6_ts = dict(ipv6=True, options=random_ts(rng) + random_sack(rng, 2))

    def fields():
        return random_seq_fields(rng)

    # normal one- and two-beat headers as reference points
    headers.append(Header(spec_bytes(rng, **fields()), tuser_of(0x002, 0)))
    headers.append(Header(spec_bytes(rng, **ipv6_ts, **fields()), tuser_of(0x002, 1)))

    # one-beat header sent as two beats, bytes beyond the TCP end and beyond L
    data = spec_bytes(rng, options=random_ts(rng), **fields())
    headers.append(Header(data + rng.randbytes(40), tuser_of(0x002, 0), keeps=[64, 40]))
    data = spec_bytes(rng, options=random_ts(rng), **fields())
    headers.append(Header(data + rng.randbytes(128 - len(data)), tuser_of(0x002, 1), keeps=[64, len(data) - 64]))
    data = spec_bytes(rng, options=random_ts(rng), **fields())
    headers.append(Header(data + rng.randbytes(20), tuser_of(0x00B, 0), keeps=[64, len(data) - 65]))
    data = spec_bytes(rng, **ipv6_ts, **fields())
    headers.append(Header(data + rng.randbytes(10), tuser_of(0x00B, 1), keeps=[64, len(data) - 64]))
    headers.append(Header(data, tuser_of(0x00B, 1), keeps=[64, len(data) - 65]))
    headers.append(Header(data, tuser_of(0x00B, 0), keeps=[60, 64]))
    headers.append(Header(data[:64], tuser_of(0x00B, 0)))

    # DR-8: missing second beat, then owed beats dropped
    for extra in (1, 2, 3):
        data = spec_bytes(rng, **ipv6_ts, **fields())
        headers.append(Header(data, tuser_of(0x002, extra & 1), beats=1 + extra,
                              keeps=[64] * extra + [len(data) - 64 if extra == 1 else 17], gap=True))
        headers.append(Header(spec_bytes(rng, **fields()), tuser_of(0x002, 0)))
    data = spec_bytes(rng, options=random_ts(rng), **fields())
    headers.append(Header(data, tuser_of(0x3FA, 1), beats=2, keeps=[64, len(data) - 64], gap=True))
    headers.append(Header(spec_bytes(rng, **fields()), tuser_of(0x3FA, 0), idle=1))

    # more than two beats
    for beats in (3, 4):
        data = spec_bytes(rng, **ipv6_ts, **fields())
        data += rng.randbytes(128 - len(data))
        headers.append(Header(data, tuser_of(0x3FA, beats & 1), beats=beats,
                              keeps=[64, 64] + [64] * (beats - 3) + [9]))
        headers.append(Header(spec_bytes(rng, **ipv6_ts, **fields()), tuser_of(0x3FA, 0)))
    data = spec_bytes(rng, options=random_ts(rng), **fields())
    headers.append(Header(data + bytes(70), tuser_of(0x002, 1), beats=3, keeps=[64, 30, 64]))

    # DR-2: two VLAN tags, IHL 12 and doff 15 end at byte 130
    data = spec_bytes(rng, vlans=2, ihl=12, options=random_sack(rng, 4) + nops(6), **fields())
    headers.append(Header(data[:128], tuser_of(0x002, 0)))
    headers.append(Header(data[:128], tuser_of(0x002, 0), beats=3, keeps=[64, 64, 2]))
    data = spec_bytes(rng, vlans=2, ihl=15, options=random_ts(rng) + nops(30), **fields())
    headers.append(Header(data[:128], tuser_of(0x002, 1)))

    # malformed and past-end headers in flight between rewritten ones of the same pair
    for index in range(6):
        headers.append(Header(spec_bytes(rng, options=random_ts(rng), **fields()), tuser_of(0x00B, index & 1)))
        headers.append(Header(spec_bytes(rng, options=bytes([8, 9]) + bytes(8), **fields()),
                              tuser_of(0x00B, (index + 1) & 1)))
    for header in headers[2::5]:
        header.idle = 1
    cases.headers(headers)
    cases.expect([0x002, 0x00B, 0x3FA])
    cases.counters()
    return cases


def same_pair_stream(rng, pair, count, seq_start, ack_start, step=0x100, flags=FLAG_ACK, options=None,
                     ipv6_every=3):
    headers = []
    seq = list(seq_start)
    ack = list(ack_start)
    for index in range(count):
        direction = index & 1
        seq[direction] = (seq[direction] + step + rng.randint(0, 15)) & 0xFFFFFFFF
        ack[direction] = (ack[direction] + step) & 0xFFFFFFFF
        option_bytes = options(index) if options else random_ts(rng)
        data = spec_bytes(rng, seq=seq[direction], ack=ack[direction], flags=flags,
                          window=rng.getrandbits(16), options=option_bytes,
                          ipv6=bool(ipv6_every) and index % ipv6_every == 0)
        headers.append(Header(data, tuser_of(pair, direction)))
    return headers


def install_run():
    cases = CaseFile("install", "installs, read-backs and their meeting with headers of the pair")
    rng = cases.rng
    engine = cases.engine

    # uninstalled pair, then install and traffic
    cases.headers([Header(spec_bytes(rng, options=random_ts(rng)), tuser_of(0x111, 0))])
    cases.expect([0x111], check_a=False, check_b=False)
    first = {0x111: random_record(rng), 0x222: random_record(rng), 0x7F8: random_record(rng)}
    cases.records(list(first.items()))
    headers = []
    for pair in first:
        headers += same_pair_stream(rng, pair, 6, (1000, 2000), (3000, 4000))
    cases.headers(headers)
    cases.expect(sorted(first))

    # installs meeting headers of the same pair: every split point is a variant
    for group, pair in enumerate((0x345, 0x346, 0x345), start=1):
        old = random_record(rng, wscale_in=(2, 1), wscale_out=(1, 2))
        new = random_record(rng, wscale_in=(2, 1), wscale_out=(1, 2))
        old.hi_seq = [0, 0]
        new.hi_seq = [0, 0]
        neighbour = pair ^ 0x008
        cases.records([(pair, old), (neighbour, random_record(rng))])
        cases.staged([(pair, new)])
        window = same_pair_stream(rng, pair, 12, (0x1000, 0x9000), (0x100, 0x200), ipv6_every=0)
        for header in window:
            header.group = group
        window_all = window
        if group == 2:
            window_all = []
            for index, header in enumerate(window):
                window_all.append(header)
                for _ in range(3):
                    other = Header(spec_bytes(rng, options=random_ts(rng), seq=rng.getrandbits(32)),
                                   tuser_of(neighbour, index & 1))
                    window_all.append(other)
        variants = []
        counts = None
        for split in range(len(window) + 1):
            trial = Engine()
            trial.table = {key: value.copy() for key, value in engine.table.items()}
            trial.counters = list(engine.counters)
            outputs = []
            position = 0
            for header in window_all:
                if header.group == group:
                    if position == split:
                        trial.install(pair, new)
                    position += 1
                result = trial.header(header.framing, header.tuser)
                if header.group == group:
                    outputs.append(((result.status << 12) | header.tuser, header.overlay_of(result)[1]))
            if split == len(window):
                trial.install(pair, new)
            if counts is None:
                counts = trial.counters
            elif counts != trial.counters:
                raise RuntimeError("variant counts differ in group %d" % group)
            variants.append((outputs, trial.record(pair).copy(), trial.record(neighbour).copy()))
        # a header before the split leaves as with the old record, one after it as with the new
        before = variants[-1][0]
        after = variants[0][0]
        for split, (outputs, _, _) in enumerate(variants):
            if outputs != before[:split] + after[split:]:
                raise RuntimeError("group %d split %d is not a mix of two outputs" % (group, split))
        for index in range(len(window)):
            if before[index] == after[index]:
                raise RuntimeError("group %d header %d is the same either side" % (group, index))
        cases.headers(window_all)
        cases.section(TAG_VARIANTS, len(window), extra=group)
        for index in range(len(window)):
            for out_tuser, overlay in (before[index], after[index]):
                cases.words.append(out_tuser)
                cases.words.extend(pack_bytes(overlay))
        for _, final, _ in variants:
            cases.words.extend(record_words(pair, final))
        engine.counters = list(counts)
        engine.counters[model.EV_READBACK] += 1
        engine.table[neighbour] = variants[0][2]
        engine.table[pair] = variants[-1][1].copy()
        # the pair's state after the window depends on the split, so it is installed again
        cases.records([(pair, random_record(rng))])

    # DR-7: read-backs between headers of one pair in both directions
    pair = 0x4C1
    record = random_record(rng, wscale_in=(1, 1), wscale_out=(1, 1))
    record.hi_seq = [0, 0]
    cases.records([(pair, record)])
    stream = same_pair_stream(rng, pair, 24, (0x5000, 0xA000), (0x10, 0x20),
                              options=lambda index: random_sack(rng, 1 + index % 4), ipv6_every=0)
    trial = Engine()
    trial.table = {pair: record.copy()}
    states = [record.copy()]
    for header in stream:
        trial.header(header.framing, header.tuser)
        states.append(trial.record(pair).copy())
    cases.headers(stream)
    cases.section(TAG_STATES, len(states))
    for state in states:
        cases.words.extend(record_words(pair, state))
    engine.counters[model.EV_READBACK] += 3
    cases.expect([pair])

    cases.counters(ranges={model.EV_HELD_SLOT: (0, 9)}, forwarded_slack=(3, 3))
    return cases


def mixed_headers(rng, pairs, count, hot, error_rate=0.04):
    """Sustained traffic: bursts of hot pairs in both directions back to back, and a mix of layouts."""
    headers = []
    sequence = {}
    layouts = option_layouts(rng)
    picks = []
    while len(picks) < count:
        if hot and rng.random() < 0.5:
            pair = rng.choice(hot)
            direction = rng.randint(0, 1)
            for index in range(rng.randint(2, 6)):
                picks.append((pair, direction ^ (index & 1)))
        else:
            picks.append((rng.choice(pairs), rng.randint(0, 1)))
    for pair, direction in picks[:count]:
        key = (pair, direction)
        sequence[key] = (sequence.get(key, rng.getrandbits(32)) + rng.randint(-64, 2000)) & 0xFFFFFFFF
        fields = dict(seq=sequence[key], ack=rng.getrandbits(32), window=rng.getrandbits(16),
                      options=rng.choice(layouts), flags=FLAG_ACK if rng.random() < 0.9 else 0)
        if rng.random() < 0.25:
            fields["ipv6"] = True
        if rng.random() < 0.2:
            fields["vlans"] = rng.randint(1, 2)
        if rng.random() < 0.01:
            fields["flags"] |= FLAG_FIN
        roll = rng.random()
        if roll < error_rate / 2:
            fields["options"] = bytes([5, 7]) + bytes(6)
        elif roll < error_rate:
            fields["protocol"] = 17
        data = spec_bytes(rng, **fields)
        headers.append(Header(data[:128], tuser_of(pair, direction)))
    return headers


def workload_run():
    cases = CaseFile("workload", "sustained mixed traffic for throughput and activity")
    rng = cases.rng
    pairs = [rng.getrandbits(8) << 3 | bank for bank in range(8) for _ in range(4)]
    pairs = sorted(set(pairs))
    records = []
    for pair in pairs:
        records.append((pair, random_record(rng, sack_en=rng.randint(0, 1), ts_en=rng.randint(0, 1),
                                            wscale_in=(rng.randint(0, 8), rng.randint(0, 8)),
                                            wscale_out=(rng.randint(0, 8), rng.randint(0, 8)))))
    cases.records(records)
    hot = pairs[::7]
    headers = mixed_headers(rng, pairs + [0x7A5], 240, hot)
    cases.headers(headers)
    cases.replay(headers)
    cases.replay(headers)
    cases.replay(headers)
    cases.expect(hot)
    cases.counters()
    return cases


def bypass_run():
    cases = CaseFile("bypass", "traffic and a core reset with the core on test_clk")
    rng = cases.rng
    pairs = [0x010, 0x021, 0x032, 0x043]
    records = [(pair, random_record(rng, wscale_in=(4, 0), wscale_out=(0, 4))) for pair in pairs]
    cases.records(records)
    headers = mixed_headers(rng, pairs, 40, pairs[:2])
    cases.headers(headers)
    cases.replay(headers)
    cases.expect(pairs)
    cases.counters()
    reset_sections(cases, pairs)
    return cases


def reset_sections(cases, pairs):
    """Traffic cut by a core reset, then traffic on the cleared table and after installs again."""
    rng = cases.rng
    cases.headers(mixed_headers(rng, pairs, 50, pairs[:2], error_rate=0))
    cases.engine.core_reset()
    cases.headers(mixed_headers(rng, pairs, 8, pairs[:1]))
    cases.expect(pairs, check_b=False)
    records = [(pair, random_record(rng)) for pair in pairs]
    cases.records(records)
    cases.headers(mixed_headers(rng, pairs, 24, pairs[1:3]))
    cases.expect(pairs)
    cases.counters()


def core_reset_run():
    cases = CaseFile("core_reset", "core reset in mid-traffic, in-flight commands and the table clear")
    rng = cases.rng
    pairs = [0x101, 0x202, 0x303, 0x404, 0x505]
    cases.records([(pair, random_record(rng)) for pair in pairs])
    reset_sections(cases, pairs)
    # an install in progress when the core reset starts is carried out after the clear
    cases.engine.core_reset()
    pending = random_record(rng)
    cases.records([(0x606, pending)])
    cases.expect([0x606])
    cases.headers(mixed_headers(rng, [0x606], 6, [0x606]))
    cases.expect([0x606])
    cases.counters()
    return cases


def fabric_reset_run():
    cases = CaseFile("fabric_reset", "fabric reset in mid-traffic and in every cycle of a command")
    rng = cases.rng
    pairs = [0x0F0, 0x0F1, 0x1F2, 0x2F3]
    cases.records([(pair, random_record(rng)) for pair in pairs])
    headers = mixed_headers(rng, pairs, 80, pairs[:2])
    cases.headers(headers)
    cases.replay(headers)
    cases.expect(pairs)
    steps = 24
    old = [(0x500 + step, random_record(rng)) for step in range(steps)]
    new = [(0x500 + step, random_record(rng)) for step in range(steps)]
    after = [(0x500 + step, random_record(rng)) for step in range(steps)]
    cases.records(old)
    cases.section(TAG_RECORDS, steps)
    for pair, record in new:
        cases.words.extend(record_words(pair, record))
    cases.section(TAG_RECORDS, steps)
    for pair, record in after:
        cases.engine.install(pair, record)
        cases.words.extend(record_words(pair, record))
    cases.engine.counters[model.EV_READBACK] += 2 * steps
    installs = cases.engine.counters[model.EV_INSTALL]
    cases.counters(ranges={model.EV_INSTALL: (installs, installs + steps)})
    return cases


def pll_run():
    cases = CaseFile("pll_relock", "register accesses during a PLL relock and reprogramming")
    rng = cases.rng
    pairs = [0x0C3, 0x1C4]
    cases.records([(pair, random_record(rng)) for pair in pairs])
    cases.headers(mixed_headers(rng, pairs, 20, pairs))
    cases.counters()
    cases.engine.core_reset()
    cases.headers(mixed_headers(rng, pairs, 6, pairs))
    cases.records([(pair, random_record(rng)) for pair in pairs])
    cases.headers(mixed_headers(rng, pairs, 20, pairs))
    cases.expect(pairs)
    cases.engine.core_reset()
    cases.records([(pair, random_record(rng)) for pair in pairs])
    cases.headers(mixed_headers(rng, pairs, 20, pairs))
    cases.expect(pairs)
    cases.counters()
    return cases


def registers_run():
    cases = CaseFile("registers", "register port transfers, responses and counter snapshots")
    rng = cases.rng
    pairs = [0x033, 0x034]
    cases.records([(pair, random_record(rng)) for pair in pairs])

    # a bank-0 pair that only the register port touches: one read-back while idle, four under load
    idle_pair = 0x0A8
    cases.records([(idle_pair, random_record(rng))])
    for _ in range(5):
        cases.engine.read_back(idle_pair)
    headers = mixed_headers(rng, pairs, 60, pairs)
    cases.headers(headers)
    for _ in range(4):
        cases.replay(headers)
    cases.expect(pairs + [idle_pair])
    cases.counters(ranges={model.EV_HELD_SLOT: (4, 4)})
    return cases


RUNS = [options_run, framing_run, install_run, workload_run, bypass_run, core_reset_run,
        fabric_reset_run, pll_run, registers_run]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for run in RUNS:
        cases = run()
        path, words = cases.write(arguments.out)
        size = os.path.getsize(path)
        total += size
        print("%-40s %6d words %8d bytes" % (os.path.relpath(path), words, size))
    print("total %d bytes" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
