import hashlib
import struct
import sys
import zlib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import caledonia_model as model  # noqa: E402

KINDS = [model.SEND, model.SEND_IMMEDIATE, model.WRITE, model.WRITE_IMMEDIATE]
MTU_CODES = [0, 1, 2, 3, 4]


# FUNCTIONS

def pattern_memory(address, length):
    return bytes((address * 7 + i * 13) & 0xFF for i in range(length))


def make_context(ack_periodic, ipv6=False, mtu_code=0, next_psn=0x000209, mig_req=False):
    return model.QpContext(next_psn=next_psn, destination_qp=0x0A1B2C, mtu_code=mtu_code,
                           ipv6=ipv6, av_index=3, pkey=0x8001, udp_source_port=0xC123,
                           traffic_class=0x2E, flow_label=0x6789A, hop_limit=0x33,
                           mig_req=mig_req, ack_periodic=ack_periodic)


def make_request(kind, length):
    return model.WorkRequest(kind=kind, qp_index=9, length=length, first_entry=0,
                             entry_count=1, solicited=True, immediate=0x5EED1234,
                             rkey=0x0BADCAFE, remote_address=0x2000_0000_1000)


def make_vector():
    return model.AddressVector(destination=0x0A000002, source=0x0A000001)


def make_entries():
    entries = [model.GatherEntry(0, 0, 0) for _ in range(256)]
    entries[0] = model.GatherEntry(0x4000_0000, 1 << 24, 0x77)
    return entries


def build(context, kind=model.WRITE, length=5000):
    return model.build_packets(make_request(kind, length), context, make_vector(),
                               make_entries(), pattern_memory)


def packets_digest(packets):
    digest = hashlib.sha256()
    for packet in packets:
        digest.update(len(packet.data).to_bytes(4, "big"))
        digest.update(packet.data)
    return digest.hexdigest()[:16]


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

# Digests of the packets that release 1.3's model built for each message below, with MigReq
# clear and then set. Each is the first 16 hex digits of a SHA-256 over the message's packets,
# every packet preceded by its length in four bytes.
RELEASE_1_3_DIGESTS = {
    (False, model.SEND, 0): ("75325d088929283a", "6e21835d9f720d7d"),
    (False, model.SEND, 1): ("53ec017c0b450c48", "a585d961ae1ed2e9"),
    (False, model.SEND, 2): ("2f1c26d031cdc399", "82de9380b9a6e560"),
    (False, model.SEND, 3): ("b215f3b021dfada2", "b4395e2539a09ff7"),
    (False, model.SEND, 4): ("9ad42a48455cf86c", "5e1fc96409d671de"),
    (False, model.SEND_IMMEDIATE, 0): ("bce83751b2fb9df0", "389a11a9bc0f3753"),
    (False, model.SEND_IMMEDIATE, 1): ("fd0627d9306f1901", "d0d43196072640c9"),
    (False, model.SEND_IMMEDIATE, 2): ("5af63534e46f264c", "030f70f233dab9fe"),
    (False, model.SEND_IMMEDIATE, 3): ("81c9af46099d6777", "42153c10b2922a0e"),
    (False, model.SEND_IMMEDIATE, 4): ("0fe0acf73d487679", "8c8bc3060a50fc38"),
    (False, model.WRITE, 0): ("f970f6e3e67ee49a", "77a38e23e533b67e"),
    (False, model.WRITE, 1): ("313f3b9a1757fcc7", "2f8d55f27dda482a"),
    (False, model.WRITE, 2): ("dc22d9f8d562d711", "84c6cf9d828db012"),
    (False, model.WRITE, 3): ("1f7918caffeb6d7e", "e3c5de0567e7a154"),
    (False, model.WRITE, 4): ("cd5778611404281c", "e954d2324f627933"),
    (False, model.WRITE_IMMEDIATE, 0): ("e96a2e0cc58bc9a2", "fb0e6944602d7049"),
    (False, model.WRITE_IMMEDIATE, 1): ("8c52a75341706034", "1ea8a21d7f2aa031"),
    (False, model.WRITE_IMMEDIATE, 2): ("39fb3216417a6042", "24d106e32be7a6d0"),
    (False, model.WRITE_IMMEDIATE, 3): ("62a6fd3a47a8f0d8", "27b94a8b8f3b6a56"),
    (False, model.WRITE_IMMEDIATE, 4): ("c07472020d94497f", "db81a0b4ec934c09"),
    (True, model.SEND, 0): ("174b748aa93d1db0", "426bfd4be0f60a31"),
    (True, model.SEND, 1): ("282593d697fdd8ae", "d3e953ca671ac734"),
    (True, model.SEND, 2): ("7dbb10dcfe61f8b0", "eb9bd44f855e7b94"),
    (True, model.SEND, 3): ("85e07ea33d1619f1", "8f94ea4c5156e923"),
    (True, model.SEND, 4): ("350a1bad5aa06f34", "8a444d342692eeb6"),
    (True, model.SEND_IMMEDIATE, 0): ("e9de55cb208080d3", "704cce81ab83fdab"),
    (True, model.SEND_IMMEDIATE, 1): ("bf7d18e7b05c66b6", "cec35529bb603c3e"),
    (True, model.SEND_IMMEDIATE, 2): ("42f7b850934f43fa", "eb152d77a6bb70c4"),
    (True, model.SEND_IMMEDIATE, 3): ("f30873d625ff03fd", "321b1638c1aac132"),
    (True, model.SEND_IMMEDIATE, 4): ("2cbe6e4b4b7c25cf", "4bd585d35338cbca"),
    (True, model.WRITE, 0): ("5cff6e4703957578", "3d7597562d2640b2"),
    (True, model.WRITE, 1): ("72ded024a7da9a88", "eb0a36b0ddf1f3b1"),
    (True, model.WRITE, 2): ("990a8f13eb6dfb63", "56e657bf1956cebf"),
    (True, model.WRITE, 3): ("7838c940bbf0e9a0", "b7dc98fb43abd75f"),
    (True, model.WRITE, 4): ("32d0b1978bdffcfa", "e3821134fcd9957f"),
    (True, model.WRITE_IMMEDIATE, 0): ("5b6d6be2596bd0ea", "3791b7fee35ee413"),
    (True, model.WRITE_IMMEDIATE, 1): ("14ecfffee5460871", "00e3bbce0fa02f1b"),
    (True, model.WRITE_IMMEDIATE, 2): ("3c79f6f6ab5d7c93", "0c18c46f0e237cb6"),
    (True, model.WRITE_IMMEDIATE, 3): ("56dbdb1704697b4c", "499c812e80307303"),
    (True, model.WRITE_IMMEDIATE, 4): ("a9d962961f4763ee", "4c9357bc16b24a6b"),
}


@pytest.mark.parametrize("ipv6", [False, True])
@pytest.mark.parametrize("kind", KINDS)
@pytest.mark.parametrize("mtu_code", MTU_CODES)
def test_bit_clear_gives_release_1_3_packets(ipv6, kind, mtu_code):
    length = 18 * (256 << mtu_code) + 3
    digests = []
    for mig_req in (False, True):
        packets = build(make_context(False, ipv6, mtu_code, 0x000209, mig_req), kind, length)
        assert len(packets) == 19
        digests.append(packets_digest(packets))
    assert tuple(digests) == RELEASE_1_3_DIGESTS[(ipv6, kind, mtu_code)]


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
    block = model.Block({9: context}, {3: make_vector()}, {0: make_entries()[0]},
                        pattern_memory)
    short = make_request(model.SEND, 12 * 256).to_word()
    long = make_request(model.WRITE, 20 * 256).to_word()
    first = block.request(short)
    block.contexts[9] = model.QpContext.from_word(block.contexts[9].to_word() | 1 << 127)
    second = block.request(long)
    block.contexts[9] = model.QpContext.from_word(block.contexts[9].to_word() & ~(1 << 127))
    third = block.request(long)
    assert [bth_psn(p.data) for p in first + second + third] == list(range(0xF8, 0xF8 + 52))
    assert [bth_psn(p.data) for p in first if bth_a(p.data)] == [0x103]
    assert [bth_psn(p.data) for p in second if bth_a(p.data)] == [0x10F, 0x117]
    assert [bth_psn(p.data) for p in third if bth_a(p.data)] == [0x12B]
