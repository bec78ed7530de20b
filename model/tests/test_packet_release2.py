import math
import random

import pytest

from kamancheh import packet
from kamancheh.packet import RELEASE_2, Row, Settings, SliceHeader

EXAMPLE = Settings(mac_dst=0x02AABBCCDD01, mac_src=0x02AABBCCDD00, ip_src=0xC0A80A0A,
                   ip_dst=0xC0A80A01, base_port=0x7000, dst_port=0x7100, ttl=64, dscp=0)


def folded_sum(data):
    """Ones' complement sum by reduction modulo 0xFFFF, not by carry folding."""
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    if total == 0:
        return 0
    return total % 0xFFFF or 0xFFFF


def udplite_from_wire(frame):
    """UDP-Lite checksum rebuilt from the frame's own bytes and coverage field."""
    total_length = int.from_bytes(frame[16:18], "big")
    coverage = int.from_bytes(frame[38:40], "big")
    pseudo = frame[26:34] + bytes([0, 136]) + (total_length - 20).to_bytes(2, "big")
    covered = bytearray(frame[34:34 + coverage])
    covered[6:8] = b"\0\0"
    checksum = 0xFFFF - folded_sum(pseudo + bytes(covered))
    return checksum or 0xFFFF


def rows_with(crossings, corrected=None, dropped=0):
    corrected = corrected or [0] * len(crossings)
    rows = [Row(payload=(index + 1) * 0x0101, tag=count << 4, arrival=index,
                crossing=crossing)
            for index, (crossing, count) in enumerate(zip(crossings, corrected))]
    rows[0].dropped = dropped
    return rows


def test_slice_header_layout():
    rows = rows_with([0xDEADBEEF, 0xDEADBEF0, 0xDEADBEF3, 0xDEADBF10],
                     corrected=[2, 0, 1, 2], dropped=5)
    data = packet.link_packets(3, rows, EXAMPLE, 10, 200, release=RELEASE_2)[0].data
    assert data[38:40] == bytes.fromhex("0014")
    assert data[42:54] == bytes.fromhex("deadbeef" "0021" "0005" "0003" "0005")
    assert data[54:82] == (0x0101).to_bytes(28, "big")
    assert data[82 + 26:82 + 28] == bytes.fromhex("0202")


def test_release_2_lengths():
    for n, beats in ((147, 131), (320, 282)):
        fields = SliceHeader(first_crossing=7, span=n - 1)
        data = packet.packet_bytes(0, 0, [0] * n, EXAMPLE, RELEASE_2, fields)
        assert len(data) == 54 + 28 * n
        assert int.from_bytes(data[16:18], "big") == 40 + 28 * n
        assert len(packet.beats(data)) == beats == math.ceil((54 + 28 * n) / 32)
    assert int.from_bytes(data[16:18], "big") == 9000
    assert len(data) == 9014


def test_release_2_checksums_against_independent_sum():
    generator = random.Random(20)
    for _ in range(200):
        settings = Settings(mac_dst=generator.getrandbits(48), mac_src=generator.getrandbits(48),
                            ip_src=generator.getrandbits(32), ip_dst=generator.getrandbits(32),
                            base_port=generator.getrandbits(16),
                            dst_port=generator.getrandbits(16),
                            ttl=generator.getrandbits(8), dscp=generator.getrandbits(6))
        fields = SliceHeader(*(generator.getrandbits(32),
                               *(generator.getrandbits(16) for _ in range(4))))
        n = generator.randint(1, 320)
        data = packet.header(generator.randint(0, 7), n, generator.getrandbits(16), settings,
                             RELEASE_2, fields)
        assert len(data) == 54
        assert int.from_bytes(data[40:42], "big") == udplite_from_wire(data)
        assert folded_sum(data[14:34]) == 0xFFFF


def test_release_2_checksum_covers_slice_header():
    fields = SliceHeader(0x01020304, 10, 3, 2, 1)
    data = bytearray(packet.header(1, 11, 4, EXAMPLE, RELEASE_2, fields))
    sent = int.from_bytes(data[40:42], "big")
    data[50] ^= 0x80
    assert udplite_from_wire(bytes(data)) != sent


def test_dropped_count_saturates():
    for dropped, field in ((0, 0), (510, 510), (511, 511), (512, 511), (70000, 511)):
        rows = rows_with([100], dropped=dropped)
        data = packet.link_packets(0, rows, EXAMPLE, 10, 200, release=RELEASE_2)[0].data
        assert int.from_bytes(data[52:54], "big") == field
        assert (rows[0].tag_word_release2 >> 6) & 0x1FF == field


def test_release_2_tag_stamp():
    row = Row(payload=0, tag=0x21, arrival=3000, crossing=0)
    assert row.tag_word_release2 >> 15 == 6000 % 8192
    assert row.tag_word_release2 >> 16 == row.tag_word >> 16
    assert row.tag_word_release2 & 0x3F == 0x21


def test_payload_beats_straddle_at_22_bytes():
    payloads = [(index + 1) * 0x0102030405 for index in range(9)]
    fields = SliceHeader(first_crossing=1, span=8)
    data = packet.packet_bytes(2, 0, payloads, EXAMPLE, RELEASE_2, fields)
    words = [word.to_bytes(32, "big") for word in packet.stored_words(payloads)]
    beats = packet.beats(data)
    assert beats[1] == data[32:54] + words[0][:10]
    for index in range(2, len(beats)):
        expected = words[index - 2][10:] + (words[index - 1][:10] if index - 1 < len(words) else b"")
        assert beats[index] == expected[:len(beats[index])]


def test_release_1_stays_default():
    rows = rows_with([5, 6])
    default = packet.link_packets(0, rows, EXAMPLE, 10, 200)[0].data
    assert len(default) == 42 + 2 * 28
    assert default[38:40] == bytes.fromhex("0008")
    assert default == packet.packet_bytes(0, 0, [row.payload for row in rows], EXAMPLE)


def test_release_2_needs_crossings_and_first_row_count():
    with pytest.raises(ValueError):
        packet.link_packets(0, [Row(payload=0)], EXAMPLE, 10, 200, release=RELEASE_2)
    rows = rows_with([0, 1])
    rows[1].dropped = 1
    with pytest.raises(ValueError):
        packet.link_packets(0, rows, EXAMPLE, 10, 200, release=RELEASE_2)
    with pytest.raises(ValueError):
        packet.link_packets(0, rows_with([0, 1 << 16]), EXAMPLE, 10, 200, release=RELEASE_2)
    with pytest.raises(ValueError):
        packet.header(0, 1, 0, EXAMPLE, RELEASE_2)


def test_span_wraps_modulo_2_32():
    rows = rows_with([0xFFFFFFFE, 0xFFFFFFFF, 0, 1])
    data = packet.link_packets(0, rows, EXAMPLE, 10, 200, release=RELEASE_2)[0].data
    assert data[42:48] == bytes.fromhex("fffffffe0003")


def test_clear_closes_packet_without_skip():
    rows = rows_with([900, 901, 0, 1])
    rows[2].epoch = rows[3].epoch = 1
    packets = packet.link_packets(4, rows, EXAMPLE, 10, 200, release=RELEASE_2)
    assert [(p.seq, p.n) for p in packets] == [(0, 2), (1, 2)]
    assert packets[1].data[42:48] == bytes.fromhex("000000000001")


def test_stale_rows_discarded_as_gap():
    # The second row, stamped 2, is 3,072 frame periods old at cycle 24,592
    rows = rows_with([10, 11, 5000])
    rows[2].arrival, rows[2].stamp, rows[2].visible = 1600, 3200, 3200 * 8
    ready = {0: 0, 1: 24593, 2: 0}.get
    packets = packet.link_packets(0, rows, EXAMPLE, 1, 200, slot_ready=ready,
                                  release=RELEASE_2)
    assert [(p.seq, [row.crossing for row in p.rows]) for p in packets] == [(0, [10]), (2, [5000])]
    ready = {0: 0, 1: 24592, 2: 0}.get
    packets = packet.link_packets(0, rows, EXAMPLE, 1, 200, slot_ready=ready,
                                  release=RELEASE_2)
    assert [p.seq for p in packets] == [0, 1, 2]


def test_emulator_counts_idle_slots_by_default():
    from kamancheh import pattern
    slots = pattern.Emulator(6)
    data = pattern.Emulator(6, count_idle=False)
    for emulator in (slots, data):
        emulator.next_frame()
        emulator.next_frame(data=False)
        emulator.next_frame(data=False)
    assert pattern.check(6, slots.next_frame()[0]) == 3
    assert pattern.check(6, data.next_frame()[0]) == 1
