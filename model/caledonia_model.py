#!/usr/bin/env python3
import math
import struct
from dataclasses import dataclass, field
from typing import Callable, List, Sequence

# CONSTANTS

SEND = 0
SEND_IMMEDIATE = 1
WRITE = 2
WRITE_IMMEDIATE = 3
ENTRY_WRITE = 8

FIRST = "first"
MIDDLE = "middle"
LAST = "last"
ONLY = "only"

ROCE_PORT = 4791
PSN_MODULUS = 1 << 24
BEAT_BYTES = 64
MAX_MESSAGE_LENGTH = 1 << 31

OPCODES = {
    SEND: {ONLY: 0x04, FIRST: 0x00, MIDDLE: 0x01, LAST: 0x02},
    SEND_IMMEDIATE: {ONLY: 0x05, FIRST: 0x00, MIDDLE: 0x01, LAST: 0x03},
    WRITE: {ONLY: 0x0A, FIRST: 0x06, MIDDLE: 0x07, LAST: 0x08},
    WRITE_IMMEDIATE: {ONLY: 0x0B, FIRST: 0x06, MIDDLE: 0x07, LAST: 0x09},
}


def bits(word: int, high: int, low: int) -> int:
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# CRC-32

def _crc_table() -> List[int]:
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0xEDB88320 if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32(data: bytes, crc: int = 0) -> int:
    crc ^= 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# MEMORY ENTRIES AND REQUESTS

@dataclass
class WorkRequest:
    kind: int
    qp_index: int
    length: int
    first_entry: int = 0
    entry_count: int = 1
    solicited: bool = False
    immediate: int = 0
    rkey: int = 0
    remote_address: int = 0

    @classmethod
    def from_word(cls, word: int) -> "WorkRequest":
        return cls(kind=bits(word, 3, 0),
                   solicited=bool(bits(word, 4, 4)),
                   qp_index=bits(word, 15, 8),
                   first_entry=bits(word, 23, 16),
                   entry_count=bits(word, 27, 24) + 1,
                   length=bits(word, 63, 32),
                   immediate=bits(word, 95, 64),
                   rkey=bits(word, 127, 96),
                   remote_address=bits(word, 191, 128))

    def to_word(self) -> int:
        return (self.kind
                | int(self.solicited) << 4
                | self.qp_index << 8
                | self.first_entry << 16
                | (self.entry_count - 1) << 24
                | self.length << 32
                | self.immediate << 64
                | self.rkey << 96
                | self.remote_address << 128)

    @property
    def is_write(self) -> bool:
        return self.kind in (WRITE, WRITE_IMMEDIATE)

    @property
    def has_immediate(self) -> bool:
        return self.kind in (SEND_IMMEDIATE, WRITE_IMMEDIATE)


@dataclass
class QpContext:
    next_psn: int
    destination_qp: int
    mtu_code: int
    ipv6: bool
    av_index: int
    pkey: int = 0xFFFF
    udp_source_port: int = 0xC000
    traffic_class: int = 0
    flow_label: int = 0
    hop_limit: int = 64
    mig_req: bool = False
    ack_periodic: bool = False

    @classmethod
    def from_word(cls, word: int) -> "QpContext":
        return cls(next_psn=bits(word, 23, 0),
                   destination_qp=bits(word, 47, 24),
                   mtu_code=bits(word, 50, 48),
                   ipv6=bool(bits(word, 51, 51)),
                   av_index=bits(word, 57, 52),
                   pkey=bits(word, 73, 58),
                   udp_source_port=bits(word, 89, 74),
                   traffic_class=bits(word, 97, 90),
                   flow_label=bits(word, 117, 98),
                   hop_limit=bits(word, 125, 118),
                   mig_req=bool(bits(word, 126, 126)),
                   ack_periodic=bool(bits(word, 127, 127)))

    def to_word(self) -> int:
        return (self.next_psn
                | self.destination_qp << 24
                | self.mtu_code << 48
                | int(self.ipv6) << 51
                | self.av_index << 52
                | self.pkey << 58
                | self.udp_source_port << 74
                | self.traffic_class << 90
                | self.flow_label << 98
                | self.hop_limit << 118
                | int(self.mig_req) << 126
                | int(self.ack_periodic) << 127)

    @property
    def mtu(self) -> int:
        return 256 << min(self.mtu_code, 4)


@dataclass
class AddressVector:
    destination: int
    source: int

    @classmethod
    def from_word(cls, word: int) -> "AddressVector":
        return cls(destination=bits(word, 127, 0), source=bits(word, 255, 128))

    def to_word(self) -> int:
        return self.destination | self.source << 128


@dataclass
class GatherEntry:
    address: int
    length: int
    lkey: int

    @classmethod
    def from_word(cls, word: int) -> "GatherEntry":
        return cls(address=bits(word, 63, 0),
                   length=bits(word, 95, 64),
                   lkey=bits(word, 127, 96))

    def to_word(self) -> int:
        return self.address | self.length << 64 | self.lkey << 96


@dataclass
class EntryWrite:
    index: int
    entry: GatherEntry

    @classmethod
    def from_word(cls, word: int) -> "EntryWrite":
        return cls(index=bits(word, 23, 16),
                   entry=GatherEntry(address=bits(word, 191, 128),
                                     length=bits(word, 95, 64),
                                     lkey=bits(word, 127, 96)))

    def to_word(self) -> int:
        return (ENTRY_WRITE
                | self.index << 16
                | self.entry.length << 64
                | self.entry.lkey << 96
                | self.entry.address << 128)


# SEGMENTATION

@dataclass
class HostRead:
    address: int
    length: int
    lkey: int
    last: bool


@dataclass
class PacketDescriptor:
    index: int
    psn: int
    position: str
    opcode: int
    offset: int
    length: int
    reads: List[HostRead] = field(default_factory=list)


def packet_count(length: int, mtu: int) -> int:
    return max(1, math.ceil(length / mtu))


def position(index: int, count: int) -> str:
    if count == 1:
        return ONLY
    if index == 0:
        return FIRST
    if index == count - 1:
        return LAST
    return MIDDLE


def segment(request: WorkRequest, context: QpContext) -> List[PacketDescriptor]:
    if request.kind not in OPCODES:
        raise ValueError(f"kind {request.kind} is not a work request")
    if not 0 <= request.length <= MAX_MESSAGE_LENGTH:
        raise ValueError(f"message length {request.length} out of range")
    mtu = context.mtu
    count = packet_count(request.length, mtu)
    descriptors = []
    for index in range(count):
        offset = index * mtu
        where = position(index, count)
        descriptors.append(PacketDescriptor(
            index=index,
            psn=(context.next_psn + index) % PSN_MODULUS,
            position=where,
            opcode=OPCODES[request.kind][where],
            offset=offset,
            length=min(mtu, request.length - offset)))
    return descriptors


def next_psn_after(request: WorkRequest, context: QpContext) -> int:
    count = packet_count(request.length, context.mtu)
    return (context.next_psn + count) % PSN_MODULUS


# GATHER WALK

def host_reads(request: WorkRequest, entries: Sequence[GatherEntry],
               descriptors: Sequence[PacketDescriptor]) -> None:
    indices = [(request.first_entry + i) % 256 for i in range(request.entry_count)]
    last_index = indices[-1]

    # Pieces of the message in gather order; the last entry runs on past its length.
    pieces = []
    start = 0
    for index in indices:
        entry = entries[index]
        if index == last_index:
            pieces.append((start, None, entry))
        elif entry.length:
            pieces.append((start, start + entry.length, entry))
            start += entry.length

    for descriptor in descriptors:
        descriptor.reads = []
        low = descriptor.offset
        high = descriptor.offset + descriptor.length
        for piece_start, piece_end, entry in pieces:
            end = high if piece_end is None else min(high, piece_end)
            begin = max(low, piece_start)
            if begin < end:
                descriptor.reads.append(HostRead(
                    address=(entry.address + begin - piece_start) % (1 << 64),
                    length=end - begin,
                    lkey=entry.lkey,
                    last=False))
        if descriptor.reads:
            descriptor.reads[-1].last = True


# HEADERS

def ipv4_checksum(header: bytes) -> int:
    total = sum(struct.unpack(f">{len(header) // 2}H", header))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def extension_length(request: WorkRequest, where: str) -> int:
    length = 0
    if request.is_write and where in (FIRST, ONLY):
        length += 16
    if request.has_immediate and where in (LAST, ONLY):
        length += 4
    return length


def header_length(request: WorkRequest, where: str, ipv6: bool) -> int:
    return (40 if ipv6 else 20) + 8 + 12 + extension_length(request, where)


def ip_header(context: QpContext, vector: AddressVector, ip_length: int) -> bytes:
    if context.ipv6:
        word = 6 << 28 | context.traffic_class << 20 | context.flow_label
        return (struct.pack(">IHBB", word, ip_length - 40, 17, context.hop_limit)
                + (vector.source & ((1 << 128) - 1)).to_bytes(16, "big")
                + (vector.destination & ((1 << 128) - 1)).to_bytes(16, "big"))
    source = (vector.source & 0xFFFFFFFF).to_bytes(4, "big")
    destination = (vector.destination & 0xFFFFFFFF).to_bytes(4, "big")
    header = struct.pack(">BBHHHBBH", 0x45, context.traffic_class, ip_length, 0, 0x4000,
                         context.hop_limit, 17, 0) + source + destination
    return header[:10] + struct.pack(">H", ipv4_checksum(header)) + header[12:]


def transport_headers(request: WorkRequest, context: QpContext,
                      descriptor: PacketDescriptor, pad: int) -> bytes:
    where = descriptor.position
    closing = where in (LAST, ONLY)
    solicited = (closing and request.solicited
                 and request.kind in (SEND, SEND_IMMEDIATE, WRITE_IMMEDIATE))
    ack_request = closing or (context.ack_periodic and descriptor.psn & 0xF == 0xF)
    flags = int(solicited) << 7 | int(context.mig_req) << 6 | pad << 4
    bth = (struct.pack(">BBH", descriptor.opcode, flags, context.pkey)
           + struct.pack(">I", context.destination_qp & 0xFFFFFF)
           + struct.pack(">I", int(ack_request) << 31 | descriptor.psn))
    extra = b""
    if request.is_write and where in (FIRST, ONLY):
        extra += struct.pack(">QII", request.remote_address, request.rkey, request.length)
    if request.has_immediate and closing:
        extra += struct.pack(">I", request.immediate)
    return bth + extra


# ICRC

def icrc_mask(packet: bytes) -> bytes:
    masked = bytearray(packet)
    if masked[0] >> 4 == 6:
        masked[0] |= 0x0F
        masked[1:4] = b"\xff\xff\xff"
        masked[7] = 0xFF
        udp = 40
    else:
        udp = (masked[0] & 0x0F) * 4
        masked[1] = 0xFF
        masked[8] = 0xFF
        masked[10:12] = b"\xff\xff"
    masked[udp + 6:udp + 8] = b"\xff\xff"
    masked[udp + 8 + 4] = 0xFF
    return b"\xff" * 8 + bytes(masked)


def icrc(packet_without_icrc: bytes) -> bytes:
    return struct.pack("<I", crc32(icrc_mask(packet_without_icrc)))


# PACKETS

@dataclass
class Packet:
    descriptor: PacketDescriptor
    header_length: int
    data: bytes


Memory = Callable[[int, int], bytes]


def build_packets(request: WorkRequest, context: QpContext, vector: AddressVector,
                  entries: Sequence[GatherEntry], memory: Memory) -> List[Packet]:
    descriptors = segment(request, context)
    host_reads(request, entries, descriptors)
    packets = []
    for descriptor in descriptors:
        payload = b"".join(memory(read.address, read.length) for read in descriptor.reads)
        if len(payload) != descriptor.length:
            raise ValueError("host memory returned a short read")
        pad = -descriptor.length % 4
        transport = transport_headers(request, context, descriptor, pad)
        ip_length = ((40 if context.ipv6 else 20) + 8 + len(transport)
                     + descriptor.length + pad + 4)
        udp_length = ip_length - (40 if context.ipv6 else 20)
        udp = struct.pack(">HHHH", context.udp_source_port, ROCE_PORT, udp_length, 0)
        header = ip_header(context, vector, ip_length) + udp + transport
        body = header + payload + bytes(pad)
        packets.append(Packet(descriptor=descriptor, header_length=len(header),
                              data=body + icrc(body)))
    return packets


def beats(packet: bytes) -> List[tuple]:
    stream = []
    for start in range(0, len(packet), BEAT_BYTES):
        chunk = packet[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk.ljust(BEAT_BYTES, b"\0"), "little")
        stream.append((data, keep, start + BEAT_BYTES >= len(packet)))
    return stream


def check_packet(packet: bytes) -> List[str]:
    faults = []
    if len(packet) < 44:
        return ["packet shorter than the smallest header"]
    body, trailer = packet[:-4], packet[-4:]
    if icrc(body) != trailer:
        faults.append(f"ICRC {trailer.hex()} where {icrc(body).hex()} is due")
    if packet[0] >> 4 == 4:
        if ipv4_checksum(packet[:20]) != 0:
            faults.append("IPv4 header checksum does not verify")
        if struct.unpack(">H", packet[2:4])[0] != len(packet):
            faults.append("IPv4 total length differs from the packet length")
        udp = 20
    elif packet[0] >> 4 == 6:
        if struct.unpack(">H", packet[4:6])[0] != len(packet) - 40:
            faults.append("IPv6 payload length differs from the packet length")
        udp = 40
    else:
        return faults + ["IP version is neither 4 nor 6"]
    if struct.unpack(">H", packet[udp + 4:udp + 6])[0] != len(packet) - udp:
        faults.append("UDP length differs from the packet length")
    if struct.unpack(">H", packet[udp + 2:udp + 4])[0] != ROCE_PORT:
        faults.append("UDP destination port is not 4791")
    return faults


# MESSAGE STREAM

class Block:
    def __init__(self, contexts: dict, vectors: dict, entries: dict, memory: Memory):
        self.contexts = contexts
        self.vectors = vectors
        self.entries = entries
        self.memory = memory

    def request(self, word: int) -> List[Packet]:
        kind = bits(word, 3, 0)
        if kind == ENTRY_WRITE:
            write = EntryWrite.from_word(word)
            self.entries[write.index] = write.entry
            return []
        if kind not in OPCODES:
            return []
        request = WorkRequest.from_word(word)
        context = self.contexts[request.qp_index]
        vector = self.vectors[context.av_index]
        entries = [self.entries.get(i, GatherEntry(0, 0, 0)) for i in range(256)]
        packets = build_packets(request, context, vector, entries, self.memory)
        context.next_psn = next_psn_after(request, context)
        return packets

