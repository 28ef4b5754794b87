import random
import struct
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import caledonia_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"

KINDS = [model.SEND, model.SEND_IMMEDIATE, model.WRITE, model.WRITE_IMMEDIATE]


# FUNCTIONS

def pattern_memory(address, length):
    return bytes((address + i) * 7 & 0xFF for i in range(length))


def make_context(ipv6=False, mtu_code=0, next_psn=0x000100, mig_req=False, ack_periodic=False):
    return model.QpContext(next_psn=next_psn, destination_qp=0xABCDEF, mtu_code=mtu_code,
                           ipv6=ipv6, av_index=3, pkey=0x8001, udp_source_port=0xC123,
                           traffic_class=0x5A, flow_label=0xBEEF1, hop_limit=0x33,
                           mig_req=mig_req, ack_periodic=ack_periodic)


def make_vector():
    return model.AddressVector(destination=0x20010DB8000000000000000000000002,
                               source=0x20010DB8000000000000000000000001)


def make_entries(lengths, base=0x1000_0000):
    entries = [model.GatherEntry(0, 0, 0) for _ in range(256)]
    address = base
    for index, length in enumerate(lengths):
        entries[index] = model.GatherEntry(address, length, 0x100 + index)
        address += 0x10_0000
    return entries


def build(kind=model.SEND, length=100, ipv6=False, mtu_code=0, next_psn=0x100,
          lengths=(1 << 20,), solicited=False, mig_req=False, ack_periodic=False):
    request = model.WorkRequest(kind=kind, qp_index=5, length=length, first_entry=0,
                                entry_count=len(lengths), solicited=solicited,
                                immediate=0x11223344, rkey=0x55667788,
                                remote_address=0x0123456789ABCDEF)
    context = make_context(ipv6, mtu_code, next_psn, mig_req, ack_periodic)
    return request, model.build_packets(request, context, make_vector(),
                                        make_entries(lengths), pattern_memory)


def mask_by_offsets(packet):
    masked = bytearray(packet)
    if packet[0] == 0x45:
        for offset in (1, 8, 10, 11):
            masked[offset] = 0xFF
        udp = 20
    else:
        masked[0] = 0x6F
        for offset in (1, 2, 3, 7):
            masked[offset] = 0xFF
        udp = 40
    masked[udp + 6] = masked[udp + 7] = 0xFF
    masked[udp + 12] = 0xFF
    return b"\xff" * 8 + bytes(masked)


def zlib_icrc(body):
    return struct.pack("<I", zlib.crc32(mask_by_offsets(body)))


def bth_offset(packet):
    return 48 if packet[0] >> 4 == 6 else 28


def bth_m(packet):
    return packet[bth_offset(packet) + 1] >> 6 & 1


def bth_psn(packet):
    offset = bth_offset(packet)
    return int.from_bytes(packet[offset + 9:offset + 12], "big")


def read_case(name):
    return bytes.fromhex((CASES / name).read_text().strip())


def sample_packets():
    for ipv6 in (False, True):
        for kind in KINDS:
            for length in (0, 1, 3, 4, 255, 256, 257, 700):
                yield from build(kind, length, ipv6, solicited=True)[1]


# CRC

def test_crc32_check_value():
    assert model.crc32(b"123456789") == 0xCBF43926


def test_crc32_equals_zlib_on_random_data():
    generator = random.Random(1)
    for size in (0, 1, 7, 64, 1000):
        data = bytes(generator.randrange(256) for _ in range(size))
        assert model.crc32(data) == zlib.crc32(data)


def test_icrc_equals_zlib_over_masked_bytes():
    for packet in sample_packets():
        body = packet.data[:-4]
        assert model.icrc_mask(body) == mask_by_offsets(body)
        assert packet.data[-4:] == zlib_icrc(body)


def test_icrc_ignores_masked_fields():
    _, packets = build(length=40)
    body = bytearray(packets[0].data[:-4])
    body[1] ^= 0x1C
    body[8] ^= 0x01
    body[20 + 12] ^= 0xFF
    assert model.icrc(bytes(body)) == packets[0].data[-4:]


# BAD INPUTS

def test_unmasked_icrc_is_a_mismatch():
    _, packets = build(length=40)
    body = packets[0].data[:-4]
    unmasked = struct.pack("<I", zlib.crc32(b"\xff" * 8 + body))
    assert unmasked != packets[0].data[-4:]


def test_big_endian_icrc_is_a_mismatch():
    _, packets = build(length=40)
    body = packets[0].data[:-4]
    assert struct.pack(">I", zlib.crc32(mask_by_offsets(body))) != packets[0].data[-4:]


@pytest.mark.parametrize("name, fault", [
    ("icrc_unmasked.hex", "ICRC"),
    ("icrc_big_endian.hex", "ICRC"),
    ("ipv4_checksum_zero.hex", "checksum"),
])
def test_bad_case_is_reported(name, fault):
    faults = model.check_packet(read_case(name))
    assert len(faults) == 1
    assert fault in faults[0]


def test_every_built_packet_checks_clean():
    for packet in sample_packets():
        assert model.check_packet(packet.data) == []


# KNOWN PACKET

def test_known_send_with_immediate_ipv4():
    context = model.QpContext(next_psn=0x000123, destination_qp=0x000011, mtu_code=0,
                              ipv6=False, av_index=1, pkey=0xFFFF, udp_source_port=0xC001,
                              traffic_class=0x60, hop_limit=0x40)
    vector = model.AddressVector(destination=0x0A000002, source=0x0A000001)
    entries = make_entries([5])
    memory = {entries[0].address: b"hello"}
    request = model.WorkRequest(kind=model.SEND_IMMEDIATE, qp_index=0, length=5,
                                solicited=True, immediate=0x11223344)
    packets = model.build_packets(request, context, vector, entries,
                                  lambda address, length: memory[address][:length])
    assert len(packets) == 1
    assert packets[0].data == read_case("send_immediate_only_ipv4.hex")
    assert packets[0].data[-4:] == bytes.fromhex("2ef564f4")


# IPV4 CHECKSUM

def test_ipv4_checksum_verifies():
    for packet in sample_packets():
        header = packet.data[:20]
        if header[0] != 0x45:
            continue
        total = sum(struct.unpack(">10H", header))
        while total >> 16:
            total = (total & 0xFFFF) + (total >> 16)
        assert total == 0xFFFF


# SEGMENTATION

def test_zero_length_is_one_packet_without_payload():
    request, packets = build(model.WRITE, 0)
    assert len(packets) == 1
    descriptor = packets[0].descriptor
    assert descriptor.position == model.ONLY and descriptor.opcode == 0x0A
    assert descriptor.length == 0 and descriptor.reads == []
    assert len(packets[0].data) == 56 + 4
    assert packets[0].data[40:56] == struct.pack(">QII", 0x0123456789ABCDEF, 0x55667788, 0)


@pytest.mark.parametrize("mtu_code, mtu", [(0, 256), (1, 512), (2, 1024), (3, 2048),
                                           (4, 4096), (5, 4096), (6, 4096), (7, 4096)])
def test_mtu_boundaries(mtu_code, mtu):
    _, packets = build(length=mtu, mtu_code=mtu_code)
    assert [p.descriptor.length for p in packets] == [mtu]
    assert packets[0].descriptor.position == model.ONLY

    _, packets = build(length=mtu + 1, mtu_code=mtu_code)
    assert [p.descriptor.length for p in packets] == [mtu, 1]
    assert [p.descriptor.position for p in packets] == [model.FIRST, model.LAST]
    assert packets[1].data[20 + 8 + 1] >> 4 & 3 == 3


def test_packet_count_formula():
    for length in (0, 1, 255, 256, 257, 511, 512, 513, 5000):
        _, packets = build(length=length)
        expected = 1 if length == 0 else -(-length // 256)
        assert len(packets) == expected
        assert sum(p.descriptor.length for p in packets) == length


def test_psn_wraps_at_24_bits():
    request, packets = build(length=3 * 256, next_psn=0xFFFFFE)
    assert [p.descriptor.psn for p in packets] == [0xFFFFFE, 0xFFFFFF, 0x000000]
    assert [struct.unpack(">I", p.data[20 + 8 + 8:20 + 8 + 12])[0] & 0xFFFFFF
            for p in packets] == [0xFFFFFE, 0xFFFFFF, 0x000000]
    assert model.next_psn_after(request, make_context(next_psn=0xFFFFFE)) == 0x000001


OPCODE_TABLE = {
    model.SEND: [0x04, 0x00, 0x01, 0x02],
    model.SEND_IMMEDIATE: [0x05, 0x00, 0x01, 0x03],
    model.WRITE: [0x0A, 0x06, 0x07, 0x08],
    model.WRITE_IMMEDIATE: [0x0B, 0x06, 0x07, 0x09],
}


@pytest.mark.parametrize("kind", KINDS)
def test_opcodes(kind):
    only, first, middle, last = OPCODE_TABLE[kind]
    _, packets = build(kind, 10)
    assert [p.data[28] for p in packets] == [only]
    _, packets = build(kind, 600)
    assert [p.data[28] for p in packets] == [first, middle, last]


# Lengths without the ICRC, per packet position: only, first, middle, last.
HEADER_TABLE = {
    (model.SEND, False): [40, 40, 40, 40],
    (model.SEND_IMMEDIATE, False): [44, 40, 40, 44],
    (model.WRITE, False): [56, 56, 40, 40],
    (model.WRITE_IMMEDIATE, False): [60, 56, 40, 44],
    (model.SEND, True): [60, 60, 60, 60],
    (model.SEND_IMMEDIATE, True): [64, 60, 60, 64],
    (model.WRITE, True): [76, 76, 60, 60],
    (model.WRITE_IMMEDIATE, True): [80, 76, 60, 64],
}


@pytest.mark.parametrize("kind, ipv6", list(HEADER_TABLE))
def test_header_lengths(kind, ipv6):
    only, first, middle, last = HEADER_TABLE[(kind, ipv6)]
    _, packets = build(kind, 8, ipv6)
    _, long_packets = build(kind, 600, ipv6)
    for packet, expected in zip(packets + long_packets, [only, first, middle, last]):
        assert packet.header_length == expected
        payload = packet.descriptor.length + (-packet.descriptor.length % 4)
        assert len(packet.data) == expected + payload + 4


def test_length_fields():
    for packet in sample_packets():
        data = packet.data
        if data[0] == 0x45:
            assert struct.unpack(">H", data[2:4])[0] == len(data)
            udp = 20
        else:
            assert struct.unpack(">H", data[4:6])[0] == len(data) - 40
            udp = 40
        assert struct.unpack(">H", data[udp + 4:udp + 6])[0] == len(data) - udp


def test_bth_flags():
    _, packets = build(model.SEND, 600, solicited=True)
    flags = [p.data[29] for p in packets]
    assert [f >> 7 for f in flags] == [0, 0, 1]
    assert [p.data[36] >> 7 for p in packets] == [0, 0, 1]
    assert [f >> 4 & 3 for f in flags] == [0, 0, 0]
    assert [p.data[32] for p in packets] == [0, 0, 0]

    _, packets = build(model.WRITE, 10, solicited=True)
    assert packets[0].data[29] >> 7 == 0
    assert packets[0].data[29] >> 4 & 3 == 2

    _, packets = build(model.WRITE_IMMEDIATE, 10, solicited=True)
    assert packets[0].data[29] >> 7 == 1


def test_ipv6_header_fields():
    _, packets = build(length=9, ipv6=True)
    data = packets[0].data
    assert struct.unpack(">I", data[0:4])[0] == 6 << 28 | 0x5A << 20 | 0xBEEF1
    assert data[6] == 17 and data[7] == 0x33
    assert data[8:24] == bytes.fromhex("20010db8000000000000000000000001")
    assert data[24:40] == bytes.fromhex("20010db8000000000000000000000002")


def test_full_rate_packet_is_66_beats():
    _, packets = build(model.WRITE, 4096, ipv6=True, mtu_code=4)
    assert len(packets[0].data) == 4176
    stream = model.beats(packets[0].data)
    assert len(stream) == 66
    assert stream[-1][1] == (1 << 16) - 1 and stream[-1][2]
    assert not any(last for _, _, last in stream[:-1])


# HOST READS

def test_reads_follow_gather_entries():
    lengths = [100, 0, 300, 50]
    _, packets = build(length=600, lengths=lengths)
    entries = make_entries(lengths)
    reads = [[(r.address - entries[0].address, r.length, r.lkey, r.last)
              for r in p.descriptor.reads] for p in packets]
    assert reads == [
        [(0, 100, 0x100, False), (0x200000, 156, 0x102, True)],
        [(0x200000 + 156, 144, 0x102, False), (0x300000, 112, 0x103, True)],
        [(0x300000 + 112, 88, 0x103, True)],
    ]


def test_reads_cover_each_packet_exactly():
    generator = random.Random(7)
    for _ in range(50):
        lengths = [generator.choice([0, 1, 63, 64, 65, 300]) for _ in range(generator.randint(1, 16))]
        length = generator.randint(0, 2000)
        _, packets = build(length=length, lengths=lengths)
        for packet in packets:
            reads = packet.descriptor.reads
            assert sum(r.length for r in reads) == packet.descriptor.length
            assert [r.last for r in reads] == [False] * (len(reads) - 1) + [True] * bool(reads)
            assert all(1 <= r.length <= 4096 for r in reads)


def test_gather_list_wraps_at_entry_255():
    entries = [model.GatherEntry(0, 0, 0) for _ in range(256)]
    entries[255] = model.GatherEntry(0x5000, 10, 1)
    entries[0] = model.GatherEntry(0x9000, 10, 2)
    request = model.WorkRequest(kind=model.SEND, qp_index=0, length=20, first_entry=255,
                                entry_count=2)
    packets = model.build_packets(request, make_context(), make_vector(), entries,
                                  pattern_memory)
    assert [(r.address, r.lkey) for r in packets[0].descriptor.reads] == [(0x5000, 1), (0x9000, 2)]


# REQUEST WORDS

def test_request_fields():
    word = (0x3 | 1 << 4 | 0x42 << 8 | 0x80 << 16 | 0xF << 24 | 0x1234 << 32
            | 0xCAFEF00D << 64 | 0x0BADBEEF << 96 | 0xFEEDFACE12345678 << 128)
    request = model.WorkRequest.from_word(word)
    assert (request.kind, request.solicited, request.qp_index) == (3, True, 0x42)
    assert (request.first_entry, request.entry_count, request.length) == (0x80, 16, 0x1234)
    assert (request.immediate, request.rkey) == (0xCAFEF00D, 0x0BADBEEF)
    assert request.remote_address == 0xFEEDFACE12345678
    assert request.to_word() == word


def test_memory_words_round_trip():
    context = make_context(ipv6=True, mtu_code=3, next_psn=0xFEDCBA)
    assert model.QpContext.from_word(context.to_word()) == context
    assert context.to_word() >> 48 & 7 == 3 and context.to_word() >> 51 & 1 == 1
    entry = model.GatherEntry(0x1122334455667788, 0x99, 0xAABBCCDD)
    assert entry.to_word() == 0xAABBCCDD << 96 | 0x99 << 64 | 0x1122334455667788
    write = model.EntryWrite(0x17, entry)
    assert model.EntryWrite.from_word(write.to_word()) == write


def test_block_writes_psn_back_and_takes_entry_writes():
    contexts = {5: make_context(next_psn=0xFFFFFF)}
    block = model.Block(contexts, {3: make_vector()}, {}, pattern_memory)
    assert block.request(model.EntryWrite(0, model.GatherEntry(0x4000, 1000, 9)).to_word()) == []
    assert block.request(0x7) == []
    word = model.WorkRequest(kind=model.SEND, qp_index=5, length=300).to_word()
    packets = block.request(word)
    assert [p.descriptor.psn for p in packets] == [0xFFFFFF, 0]
    assert packets[0].descriptor.reads[0].address == 0x4000
    assert contexts[5].next_psn == 1


# MIGRATION REQUEST

def test_mig_req_is_bit_126():
    context = model.QpContext.from_word(1 << 126)
    assert context.mig_req
    assert not context.ack_periodic
    assert context.to_word() == 1 << 126


def test_bit_127_is_not_mig_req():
    context = model.QpContext.from_word(1 << 127)
    assert not context.mig_req
    assert context.ack_periodic
    assert context.to_word() == 1 << 127


def test_context_word_keeps_both_top_bits():
    for top in range(4):
        word = top << 126 | 0x0123_4567_89AB_CDEF_0011_2233_4455
        assert model.QpContext.from_word(word).to_word() == word


@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
def test_every_packet_carries_m(ipv6, kind):
    for mig_req in (False, True):
        _, packets = build(kind, 700, ipv6, mig_req=mig_req)
        assert len(packets) == 3
        for packet in packets:
            assert bth_m(packet.data) == int(mig_req)


def test_ack_periodic_does_not_set_m():
    _, packets = build(model.WRITE, 700, ack_periodic=True)
    for packet in packets:
        assert bth_m(packet.data) == 0


def test_m_leaves_the_rest_of_byte_one():
    _, plain = build(model.SEND_IMMEDIATE, 701)
    _, marked = build(model.SEND_IMMEDIATE, 701, mig_req=True)
    for low, high in zip(plain, marked):
        offset = bth_offset(low.data)
        assert high.data[offset + 1] == low.data[offset + 1] | 0x40
        assert high.data[:offset + 1] == low.data[:offset + 1]
        assert high.data[offset + 2:-4] == low.data[offset + 2:-4]


@pytest.mark.parametrize("ipv6", [False, True])
def test_icrc_covers_m(ipv6):
    _, plain = build(model.WRITE, 700, ipv6)
    _, marked = build(model.WRITE, 700, ipv6, mig_req=True)
    for low, high in zip(plain, marked):
        assert low.data[-4:] != high.data[-4:]
        assert high.data[-4:] == zlib_icrc(high.data[:-4])
        assert model.check_packet(high.data) == []


def test_context_rewrite_between_messages():
    contexts = {5: make_context(next_psn=0xFFFFFE)}
    block = model.Block(contexts, {3: make_vector()}, {0: make_entries([1 << 20])[0]},
                        pattern_memory)
    word = model.WorkRequest(kind=model.SEND, qp_index=5, length=600).to_word()
    first = block.request(word)
    block.contexts[5] = model.QpContext.from_word(block.contexts[5].to_word() | 1 << 126)
    second = block.request(word)
    assert [bth_psn(p.data) for p in first + second] == [0xFFFFFE, 0xFFFFFF, 0x000000,
                                                         0x000001, 0x000002, 0x000003]
    assert [bth_m(p.data) for p in first] == [0, 0, 0]
    assert [bth_m(p.data) for p in second] == [1, 1, 1]
