import random

from kamancheh import frame, pattern


def test_scrambler_follows_recurrence_from_seed():
    seed_bits = [(frame.SCRAMBLER_SEED >> index) & 1 for index in range(15)]
    sequence = seed_bits + frame.scrambler_bits(count=400)
    for index in range(15, len(sequence)):
        assert sequence[index] == sequence[index - 14] ^ sequence[index - 15]
    assert frame.scrambler_bits(count=8) == [0, 0, 1, 0, 0, 1, 1, 0]


def test_constant_lanes_uncorrectable_and_seed_is_smallest():
    assert frame.seed_rejects_constant_lanes(0x0047)
    for seed in range(1, 0x0047):
        assert not frame.seed_rejects_constant_lanes(seed)


def test_seed_check_fails_without_scrambler():
    # With no scrambler the all-zero lanes form a code word
    assert frame.decode_line(frame.lane_constant_line(0), seed=0).status == "C"
    assert not frame.seed_rejects_constant_lanes(0)


def test_round_trip_data_and_idle():
    generator = random.Random(21)
    for _ in range(100):
        payload = generator.getrandbits(224)
        lanes = frame.encode_lanes(payload, 1, generator.getrandbits(1))
        assert frame.decode_lanes(lanes) == frame.FrameResult("C", 0, 1, payload)
    assert frame.decode_lanes(frame.encode_lanes(0, 0, 0)) == frame.FrameResult("C", 0, 0, 0)


def test_bit_order():
    code = frame.encode_code(1 << 223, 0)
    assert code >> 251 == 1
    assert frame.code_to_symbols(code)[0] == 0b100000
    code = frame.encode_code(0, 0b1000)
    assert (code >> (251 - 224)) & 1 == 1
    assert frame.code_to_symbols(frame.encode_code(0, 1))[37] == 0b000001


def test_lane_mapping():
    for bit in (0, 62, 63, 125, 126, 188, 189, 251):
        line = 1 << (251 - bit)
        lanes = frame.line_to_lanes(line, 1)
        lane, offset = divmod(bit, 63)
        for index, word in enumerate(lanes):
            assert word >> 63 == 1
            expected = 1 << (62 - offset) if index == lane else 0
            assert word & ((1 << 63) - 1) == expected
        assert frame.lanes_to_line(lanes) == line


def test_control_check():
    payload = random.Random(22).getrandbits(224)
    for control in range(16):
        result = frame.decode_line(frame.encode_line(payload, control))
        assert result.status == ("R" if control != 0x1 else "C")
        assert (result.control, result.payload) == (control, payload)
    for control in range(16):
        result = frame.decode_line(frame.encode_line(0, control))
        assert result.status == ("R" if control & 0xE else "C")


def test_burst_of_seven_on_any_lane_corrected():
    generator = random.Random(23)
    payload = generator.getrandbits(224)
    lanes = frame.encode_lanes(payload, 1, 0)
    expected = frame.FrameResult("C", None, 1, payload)
    for lane in range(4):
        for start in range(64):
            width = min(7, 64 - start)
            for _ in range(12):
                burst = generator.getrandbits(width) | (1 << (width - 1))
                received = list(lanes)
                received[lane] ^= burst << (64 - start - width)
                result = frame.decode_lanes(received)
                assert (result.status, result.control, result.payload) == \
                    (expected.status, expected.control, expected.payload)
                assert result.corrected <= 2


def test_eight_bit_burst_can_fail():
    payload = random.Random(24).getrandbits(224)
    lanes = frame.encode_lanes(payload, 1, 0)
    statuses = set()
    for start in range(1, 57):
        received = list(lanes)
        received[0] ^= 0xFF << (64 - start - 8)
        statuses.add(frame.decode_lanes(received).status)
    assert "U" in statuses


def test_sync_sequence():
    bits = frame.sync_bits(400)
    assert bits[:7] == list(frame.SYNC_START)
    for index in range(7, len(bits)):
        assert bits[index] == bits[index - 6] ^ bits[index - 7]
    assert bits[127:254] == bits[:127]
    windows = {tuple(bits[index:index + 7]) for index in range(127)}
    assert len(windows) == 127 and (0,) * 7 not in windows


def test_emulator_pattern_hand_example():
    word = pattern.payload(0, 0)
    assert word >> 192 == 0
    assert (word >> 152) & 0xFFFFFFFF == 0x9E3779B9
    assert (word >> 120) & 0xFFFFFFFF == 0x3C6EF372
    assert (word >> 88) & 0xFFFFFFFF == 0xDAA66D2B
    assert (word >> 56) & 0xFFFFFFFF == 0x78DDE6E4
    assert (word >> 24) & 0xFFFFFFFF == 0x1715609D
    assert word & 0xFFFFFF == 0xB54CDA

    word = pattern.payload(5, 0x12345678)
    assert word >> 192 == 0x12345678
    assert (word >> 184) & 0xFF == 5
    assert (word >> 152) & 0xFFFFFFFF == 0x12345678 ^ 0x9E3779B9 ^ 0x05050505
    assert word & 0xFFFFFF == (0x12345678 ^ 0xB54CDA56 ^ 0x05050505) >> 8


def test_emulator_counts_every_frame_slot():
    emulator = pattern.Emulator(3)
    frames = [emulator.next_frame(data) for data in (True, False, True, True)]
    assert frames[1] == (0, 0)
    assert [pattern.check(3, word) for word, control in frames if control] == [0, 2, 3]
    assert pattern.check(4, frames[0][0]) is None
    assert pattern.check(3, frames[0][0] ^ 1) is None
