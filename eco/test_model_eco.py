import os
import struct
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
MODEL_DIR = Path(os.environ.get("ECO_MODEL_DIR", ROOT / "build" / "eco" / "src" / "model"))
sys.path.insert(0, str(MODEL_DIR))

import caledonia_model as model  # noqa: E402

KINDS = [model.SEND, model.SEND_IMMEDIATE, model.WRITE, model.WRITE_IMMEDIATE]


# FUNCTIONS

def pattern_memory(address, length):
    return bytes((address * 3 + i * 11) & 0xFF for i in range(length))


def make_context(ipv6=False, mig_req=False, reserved=0, next_psn=0x000200):
    return model.QpContext(next_psn=next_psn, destination_qp=0x123456, mtu_code=0, ipv6=ipv6,
                           av_index=1, pkey=0xFFFF, udp_source_port=0xC001, traffic_class=0x12,
                           flow_label=0x54321, hop_limit=0x40, mig_req=mig_req,
                           reserved=reserved)


def make_vector():
    return model.AddressVector(destination=0x0A000002, source=0x0A000001)


def make_entries():
    entries = [model.GatherEntry(0, 0, 0) for _ in range(256)]
    entries[0] = model.GatherEntry(0x4000_0000, 1 << 20, 0x77)
    return entries


def make_request(kind=model.WRITE, length=700):
    return model.WorkRequest(kind=kind, qp_index=9, length=length, first_entry=0,
                             entry_count=1, immediate=0xA1B2C3D4, rkey=0x1234,
                             remote_address=0x1000)


def build(context, kind=model.WRITE, length=700):
    return model.build_packets(make_request(kind, length), context, make_vector(),
                               make_entries(), pattern_memory)


def bth_offset(packet):
    return 48 if packet[0] >> 4 == 6 else 28


def bth_m(packet):
    return packet[bth_offset(packet) + 1] >> 6 & 1


def bth_psn(packet):
    offset = bth_offset(packet)
    return int.from_bytes(packet[offset + 9:offset + 12], "big")


def zlib_icrc(body):
    masked = bytearray(body)
    if body[0] >> 4 == 6:
        masked[0] |= 0x0F
        for offset in (1, 2, 3, 7):
            masked[offset] = 0xFF
        udp = 40
    else:
        for offset in (1, 8, 10, 11):
            masked[offset] = 0xFF
        udp = 20
    masked[udp + 6] = masked[udp + 7] = 0xFF
    masked[udp + 12] = 0xFF
    return struct.pack("<I", zlib.crc32(b"\xff" * 8 + bytes(masked)))


# QP CONTEXT WORD

def test_mig_req_is_bit_126():
    context = model.QpContext.from_word(1 << 126)
    assert context.mig_req
    assert context.reserved == 0
    assert context.to_word() == 1 << 126


def test_reserved_is_bit_127_alone():
    context = model.QpContext.from_word(1 << 127)
    assert not context.mig_req
    assert context.reserved == 1
    assert context.to_word() == 1 << 127


def test_word_round_trip_keeps_both_bits():
    for word_top in range(4):
        word = word_top << 126 | 0x0123_4567_89AB_CDEF_0011_2233_4455
        assert model.QpContext.from_word(word).to_word() == word


# BTH M

@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
def test_every_packet_carries_m(ipv6, kind):
    for mig_req in (False, True):
        packets = build(make_context(ipv6, mig_req), kind)
        assert len(packets) == 3
        for packet in packets:
            assert bth_m(packet.data) == int(mig_req)


def test_reserved_bit_does_not_set_m():
    for packet in build(make_context(mig_req=False, reserved=1)):
        assert bth_m(packet.data) == 0


def test_m_leaves_the_rest_of_byte_one():
    plain = build(make_context(mig_req=False), model.SEND_IMMEDIATE, 701)
    marked = build(make_context(mig_req=True), model.SEND_IMMEDIATE, 701)
    for low, high in zip(plain, marked):
        offset = bth_offset(low.data)
        assert high.data[offset + 1] == low.data[offset + 1] | 0x40
        assert high.data[:offset + 1] == low.data[:offset + 1]
        assert high.data[offset + 2:-4] == low.data[offset + 2:-4]


# ICRC

@pytest.mark.parametrize("ipv6", [False, True])
def test_icrc_covers_m(ipv6):
    plain = build(make_context(ipv6, False))
    marked = build(make_context(ipv6, True))
    for low, high in zip(plain, marked):
        assert low.data[-4:] != high.data[-4:]
        assert high.data[-4:] == zlib_icrc(high.data[:-4])
        assert model.check_packet(high.data) == []


# MESSAGE STREAM

def test_rewrite_between_messages():
    context = make_context(mig_req=False, next_psn=0xFFFFFE)
    block = model.Block({9: context}, {1: make_vector()}, {0: make_entries()[0]},
                        pattern_memory)
    word = make_request(model.SEND, 600).to_word()
    first = block.request(word)
    entry = block.contexts[9].to_word() | 1 << 126
    block.contexts[9] = model.QpContext.from_word(entry)
    second = block.request(word)
    assert [bth_psn(p.data) for p in first + second] == [0xFFFFFE, 0xFFFFFF, 0x000000,
                                                         0x000001, 0x000002, 0x000003]
    assert [bth_m(p.data) for p in first] == [0, 0, 0]
    assert [bth_m(p.data) for p in second] == [1, 1, 1]
