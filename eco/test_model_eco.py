import importlib.util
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

# Release 1.3's model, loaded under a name of its own for the comparison with the bit at 0
_spec = importlib.util.spec_from_file_location("caledonia_model_1_3", ROOT / "model" / "caledonia_model.py")
released = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(released)

KINDS = [model.SEND, model.SEND_IMMEDIATE, model.WRITE, model.WRITE_IMMEDIATE]
MTU_CODES = [0, 1, 2, 3, 4]


# FUNCTIONS

def pattern_memory(address, length):
    return bytes((address * 7 + i * 13) & 0xFF for i in range(length))


def context_fields(ipv6, mtu_code, next_psn, mig_req):
    return dict(next_psn=next_psn, destination_qp=0x0A1B2C, mtu_code=mtu_code, ipv6=ipv6,
                av_index=3, pkey=0x8001, udp_source_port=0xC123, traffic_class=0x2E,
                flow_label=0x6789A, hop_limit=0x33, mig_req=mig_req)


def make_context(ack_periodic, ipv6=False, mtu_code=0, next_psn=0x000209, mig_req=False):
    return model.QpContext(ack_periodic=ack_periodic,
                           **context_fields(ipv6, mtu_code, next_psn, mig_req))


def make_released_context(ipv6=False, mtu_code=0, next_psn=0x000209, mig_req=False):
    return released.QpContext(**context_fields(ipv6, mtu_code, next_psn, mig_req))


def make_request(module, kind, length):
    return module.WorkRequest(kind=kind, qp_index=9, length=length, first_entry=0,
                              entry_count=1, solicited=True, immediate=0x5EED1234,
                              rkey=0x0BADCAFE, remote_address=0x2000_0000_1000)


def make_vector(module):
    return module.AddressVector(destination=0x0A000002, source=0x0A000001)


def make_entries(module):
    entries = [module.GatherEntry(0, 0, 0) for _ in range(256)]
    entries[0] = module.GatherEntry(0x4000_0000, 1 << 24, 0x77)
    return entries


def build(context, kind=model.WRITE, length=5000):
    return model.build_packets(make_request(model, kind, length), context, make_vector(model),
                               make_entries(model), pattern_memory)


def build_released(context, kind=model.WRITE, length=5000):
    return released.build_packets(make_request(released, kind, length), context,
                                  make_vector(released), make_entries(released), pattern_memory)


def bth_offset(packet):
    return 48 if packet[0] >> 4 == 6 else 28


def bth_a(packet):
    return packet[bth_offset(packet) + 8] >> 7


def bth_psn(packet):
    offset = bth_offset(packet)
    return int.from_bytes(packet[offset + 9:offset + 12], "big")


def due_a(psn, last, ack_periodic):
    return int(last or (ack_periodic and psn % 16 == 15))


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


def assert_a_follows_rule(packets, ack_periodic):
    for number, packet in enumerate(packets):
        psn = bth_psn(packet.data)
        assert bth_a(packet.data) == due_a(psn, number == len(packets) - 1, ack_periodic), \
            f"packet {number} of {len(packets)}, PSN 0x{psn:06x}"


# QP CONTEXT WORD

def test_ack_periodic_is_bit_127():
    context = model.QpContext.from_word(1 << 127)
    assert context.ack_periodic
    assert not context.mig_req
    assert context.to_word() == 1 << 127


def test_mig_req_stays_bit_126():
    context = model.QpContext.from_word(1 << 126)
    assert context.mig_req
    assert not context.ack_periodic
    assert context.to_word() == 1 << 126


def test_word_round_trip_keeps_both_bits():
    for word_top in range(4):
        word = word_top << 126 | 0x0123_4567_89AB_CDEF_0011_2233_4455
        assert model.QpContext.from_word(word).to_word() == word


# BIT CLEAR: RELEASE 1.3'S PACKETS

@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("mtu_code", MTU_CODES)
def test_bit_clear_gives_release_1_3_packets(ipv6, kind, mtu_code):
    length = 18 * (256 << mtu_code) + 3
    for mig_req in (False, True):
        patched = build(make_context(False, ipv6, mtu_code, 0x000209, mig_req), kind, length)
        plain = build_released(make_released_context(ipv6, mtu_code, 0x000209, mig_req), kind,
                               length)
        assert len(patched) == len(plain) == 19
        assert [p.data for p in patched] == [p.data for p in plain]


def test_bit_clear_sets_a_on_the_last_packet_alone():
    packets = build(make_context(False, next_psn=0x00000F), model.SEND, 40 * 256)
    assert [bth_a(p.data) for p in packets] == [0] * 39 + [1]


# BIT SET: EVERY PSN MOD 16 = 15, AND THE LAST PACKET

@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("mtu_code", MTU_CODES)
def test_bit_set_follows_the_rule(ipv6, kind, mtu_code):
    length = 18 * (256 << mtu_code) + 3
    packets = build(make_context(True, ipv6, mtu_code, 0x000209), kind, length)
    assert [bth_psn(p.data) for p in packets] == list(range(0x209, 0x209 + 19))
    assert [bth_psn(p.data) for p in packets if bth_a(p.data)] == [0x20F, 0x21B]
    assert_a_follows_rule(packets, True)


@pytest.mark.parametrize("kind", KINDS)
def test_bit_set_on_a_last_packet_at_psn_15(kind):
    packets = build(make_context(True, next_psn=0x00010C), kind, 4 * 256)
    assert [bth_psn(p.data) for p in packets] == [0x10C, 0x10D, 0x10E, 0x10F]
    assert [bth_a(p.data) for p in packets] == [0, 0, 0, 1]


def test_bit_set_with_no_psn_15_in_the_message():
    packets = build(make_context(True, next_psn=0x000100), model.WRITE, 15 * 256)
    assert [bth_a(p.data) for p in packets] == [0] * 14 + [1]


def test_bit_set_every_sixteenth_packet():
    packets = build(make_context(True, next_psn=0x000000), model.SEND, 64 * 256)
    assert [bth_psn(p.data) for p in packets if bth_a(p.data)] == [0x0F, 0x1F, 0x2F, 0x3F]


def test_bit_set_changes_bth_a_and_the_icrc_alone():
    plain = build(make_context(False), model.WRITE_IMMEDIATE, 30 * 256)
    marked = build(make_context(True), model.WRITE_IMMEDIATE, 30 * 256)
    for low, high in zip(plain, marked):
        offset = bth_offset(low.data) + 8
        if bth_psn(low.data) % 16 == 15:
            assert high.data[offset] == low.data[offset] | 0x80
        else:
            assert high.data[offset] == low.data[offset]
        assert high.data[:offset] == low.data[:offset]
        assert high.data[offset + 1:-4] == low.data[offset + 1:-4]


# PSN WRAP

@pytest.mark.parametrize("ipv6", [False, True])
def test_wrap(ipv6):
    packets = build(make_context(True, ipv6, 0, 0xFFFFF8), model.SEND, 30 * 256)
    psns = [bth_psn(p.data) for p in packets]
    assert psns == [0xFFFFF8 + n for n in range(8)] + list(range(0x000000, 0x000016))
    assert [bth_psn(p.data) for p in packets if bth_a(p.data)] == [0xFFFFFF, 0x00000F, 0x000015]
    assert_a_follows_rule(packets, True)


def test_wrap_with_the_bit_clear():
    packets = build(make_context(False, False, 0, 0xFFFFF8), model.SEND, 30 * 256)
    assert [bth_psn(p.data) for p in packets if bth_a(p.data)] == [0x000015]


# ONE-PACKET MESSAGES

@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("length", [0, 1, 255, 256])
def test_one_packet_message(kind, length):
    for ack_periodic in (False, True):
        for next_psn in (0x000300, 0x00030F):
            packets = build(make_context(ack_periodic, next_psn=next_psn), kind, length)
            assert len(packets) == 1
            assert bth_a(packets[0].data) == 1


# ICRC

@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
def test_icrc_covers_a(ipv6, kind):
    plain = build(make_context(False, ipv6), kind, 30 * 256)
    marked = build(make_context(True, ipv6), kind, 30 * 256)
    changed = 0
    for low, high in zip(plain, marked):
        assert high.data[-4:] == zlib_icrc(high.data[:-4])
        assert model.check_packet(high.data) == []
        if bth_psn(low.data) % 16 == 15:
            assert low.data[-4:] != high.data[-4:]
            changed += 1
        else:
            assert low.data == high.data
    assert changed == 2


# MESSAGE STREAM

def test_rewrite_between_messages():
    context = make_context(False, next_psn=0x0000F8)
    block = model.Block({9: context}, {3: make_vector(model)}, {0: make_entries(model)[0]},
                        pattern_memory)
    short = make_request(model, model.SEND, 12 * 256).to_word()
    long = make_request(model, model.WRITE, 20 * 256).to_word()
    first = block.request(short)
    block.contexts[9] = model.QpContext.from_word(block.contexts[9].to_word() | 1 << 127)
    second = block.request(long)
    block.contexts[9] = model.QpContext.from_word(block.contexts[9].to_word() & ~(1 << 127))
    third = block.request(long)
    assert [bth_psn(p.data) for p in first + second + third] == list(range(0xF8, 0xF8 + 52))
    assert [bth_psn(p.data) for p in first if bth_a(p.data)] == [0x103]
    assert [bth_psn(p.data) for p in second if bth_a(p.data)] == [0x10F, 0x117]
    assert [bth_psn(p.data) for p in third if bth_a(p.data)] == [0x12B]
