import itertools
import random

from kamancheh import secded


def lane_of(stored, lane):
    data = (stored >> (64 * lane)) & ((1 << 64) - 1)
    return data, (stored >> (256 + 8 * lane)) & 0xFF


def test_columns():
    columns = secded.COLUMNS
    assert columns[:3] == [0x07, 0x0B, 0x0D] and columns[55] == 0xE0
    assert columns[56:58] == [0x1F, 0x2F]
    assert len(set(columns)) == 64
    assert all(bin(c).count("1") in (3, 5) for c in columns)


def test_round_trip():
    generator = random.Random(31)
    for _ in range(50):
        word = generator.getrandbits(256)
        data, results = secded.decode(secded.encode(word))
        assert data == word and [r.status for r in results] == ["N"] * 4


def test_every_single_bit_error_corrected():
    word = random.Random(32).getrandbits(256)
    stored = secded.encode(word)
    for bit in range(288):
        data, results = secded.decode(stored ^ (1 << bit))
        lane = bit // 64 if bit < 256 else (bit - 256) // 8
        assert data == word
        assert [r.status for r in results] == ["C" if j == lane else "N" for j in range(4)]


def test_every_double_bit_error_in_a_lane_detected():
    stored = secded.encode(random.Random(33).getrandbits(256))
    for lane in range(4):
        data, check = lane_of(stored, lane)
        combined = (check << 64) | data
        for first, second in itertools.combinations(range(72), 2):
            flipped = combined ^ (1 << first) ^ (1 << second)
            result = secded.decode_lane(flipped & ((1 << 64) - 1), flipped >> 64)
            assert result.status == "U"
            assert result.data == flipped & ((1 << 64) - 1)


def test_check_bit_error_keeps_data():
    word = random.Random(34).getrandbits(256)
    stored = secded.encode(word) ^ (1 << (256 + 8 * 2 + 5))
    data, results = secded.decode(stored)
    assert data == word and [r.status for r in results] == ["N", "N", "C", "N"]


def test_check_byte_hand_example():
    assert secded.check_byte(1) == 0x07
    assert secded.check_byte(1 | 1 << 56) == 0x07 ^ 0x1F
    assert secded.check_byte(1 << 63) == 0x57
