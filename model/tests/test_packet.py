import math

import pytest

from kamancheh import packet
from kamancheh.packet import Row, Settings, SequenceCounter

EXAMPLE = Settings(mac_dst=0x02AABBCCDD01, mac_src=0x02AABBCCDD00, ip_src=0xC0A80A0A,
                   ip_dst=0xC0A80A01, base_port=0x7000, dst_port=0x7100, ttl=64, dscp=0)


def test_ones_complement_sum_small_example():
    words = [0x0001, 0xF203, 0xF4F5, 0xF6F7]
    assert packet.ones_complement_sum(words) == 0xDDF2
    assert ~packet.ones_complement_sum(words) & 0xFFFF == 0x220D


def test_ipv4_checksum_classic_header():
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert packet.ipv4_checksum(header) == 0xB861


def test_header_checksums_hand_computed():
    # IPv4 words 4500 0038 0000 4000 4088 0000 c0a8 0a0a c0a8 0a01 sum to 0x25b1b
    data = packet.header(0, 1, 0, EXAMPLE)
    assert data[24:26] == bytes.fromhex("a4e2")
    # Pseudo-header c0a8 0a0a c0a8 0a01 0088 0024 and 7000 7100 0008 sum to 0x2770f
    assert data[40:42] == bytes.fromhex("88ee")


def test_udplite_zero_checksum_sent_as_ones():
    # Destination port 0xf9ee brings the folded sum to 0xffff
    settings = Settings(**{**EXAMPLE.__dict__, "dst_port": 0xF9EE})
    assert packet.header(0, 1, 0, settings)[40:42] == b"\xff\xff"


def test_header_fields():
    settings = Settings(mac_dst=0x0123456789AB, mac_src=0xCDEF01234567, ip_src=0x0A000001,
                        ip_dst=0x0A0000FE, base_port=0xFFFE, dst_port=0x1234, ttl=3, dscp=46)
    data = packet.header(5, 320, 0xBEEF, settings)
    assert len(data) == 42
    assert data[0:6] == bytes.fromhex("0123456789ab")
    assert data[6:12] == bytes.fromhex("cdef01234567")
    assert data[12:14] == bytes.fromhex("0800")
    assert data[14] == 0x45 and data[15] == 46 << 2
    assert int.from_bytes(data[16:18], "big") == 28 + 28 * 320
    assert data[18:20] == bytes.fromhex("beef")
    assert data[20:24] == bytes([0x40, 0x00, 3, 136])
    assert data[26:34] == bytes.fromhex("0a0000010a0000fe")
    assert int.from_bytes(data[34:36], "big") == (0xFFFE + 5) & 0xFFFF
    assert data[36:40] == bytes.fromhex("12340008")
    assert packet.ones_complement_sum(packet.words16(data[14:34])) == 0xFFFF


def test_corrupted_header_fails_checksum():
    data = bytearray(packet.header(2, 10, 7, EXAMPLE))
    assert packet.ones_complement_sum(packet.words16(data[14:34])) == 0xFFFF
    data[30] ^= 0x01
    assert packet.ones_complement_sum(packet.words16(data[14:34])) != 0xFFFF


def test_header_rejects_bad_arguments():
    with pytest.raises(ValueError):
        packet.header(8, 1, 0, EXAMPLE)
    with pytest.raises(ValueError):
        packet.header(0, 0, 0, EXAMPLE)


def test_sequence_rules():
    counter = SequenceCounter()
    assert counter.take(gap=True) == 0
    assert counter.take(gap=False) == 1
    assert counter.take(gap=True) == 3
    assert counter.take(gap=False) == 4
    counter.reset()
    assert counter.take(gap=True) == 0


def test_sequence_wraps():
    counter = SequenceCounter()
    counter.take(False)
    counter.next = 0xFFFF
    assert counter.take(False) == 0xFFFF
    assert counter.take(False) == 0
    counter.next = 0xFFFF
    assert counter.take(True) == 0


def test_packet_layout():
    payloads = [(index + 1) * 0x0101 for index in range(5)]
    data = packet.packet_bytes(1, 9, payloads, EXAMPLE)
    assert len(data) == 42 + 28 * 5
    assert data[42 + 26:42 + 28] == bytes.fromhex("0101")
    words = packet.stored_words(payloads)
    assert len(words) == math.ceil(28 * 5 / 32)
    assert words[-1] & ((1 << 8 * 20) - 1) == 0
    beats = packet.beats(data)
    assert len(beats) == math.ceil((42 + 28 * 5) / 32)
    assert beats[1][10:] == data[42:64]


def rows_at(arrivals, tags=None):
    tags = tags or [0] * len(arrivals)
    return [Row(payload=index, tag=tag, arrival=arrival)
            for index, (arrival, tag) in enumerate(zip(arrivals, tags))]


def test_framer_closes_at_n():
    packets = packet.frame_link(rows_at(range(7)), 3, 200)
    assert packets == [[0, 1, 2], [3, 4, 5], [6]]


def test_framer_closes_before_gap_row():
    rows = rows_at(range(6), [1, 0, 0, 4, 0, 0x30])
    packets = packet.link_packets(0, rows, EXAMPLE, 10, 200)
    assert [[row.payload for row in p.rows] for p in packets] == [[0, 1, 2], [3, 4, 5]]
    assert [p.seq for p in packets] == [0, 2]


def test_framer_flush_and_waiting_row():
    # Age reaches 200 at tick 210, cycle 3360
    rows = rows_at([10, 11, 12])
    rows[2].visible = 3360
    assert packet.frame_link(rows, 10, 200) == [[0, 1, 2]]
    rows[2].visible = 3361
    assert packet.frame_link(rows, 10, 200) == [[0, 1], [2]]


def test_framer_slot_wait_counts_towards_flush():
    rows = rows_at([0, 1, 300, 301])
    late = {0: 0, 1: 400 * 16}
    packets = packet.frame_link(rows, 10, 200, slot_ready=late.get)
    assert packets == [[0, 1], [2, 3]]
    packets = packet.frame_link(rows, 10, 200, slot_ready={0: 310 * 16, 1: 0}.get)
    assert packets == [[0, 1, 2, 3]]


def test_framer_drain_and_age_wrap():
    rows = rows_at([0, 5])
    assert packet.frame_link(rows, 10, 200, drains=[3 * 16]) == [[0], [1]]
    rows = rows_at([0, 5000])
    assert packet.frame_link(rows, 10, 4000) == [[0], [1]]


def test_reference_packets_per_link():
    rows = {0: rows_at(range(4)), 3: rows_at(range(2))}
    result = packet.reference_packets(rows, EXAMPLE, 2, 200)
    assert [(p.link, p.seq, p.n) for p in result[0]] == [(0, 0, 2), (0, 1, 2)]
    assert [(p.link, p.seq, p.n) for p in result[3]] == [(3, 0, 2)]
    assert result[3][0].data[:42] == packet.header(3, 2, 0, EXAMPLE)
    assert rows[3][1].tag_word == 1 << 16
