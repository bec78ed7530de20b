"""SECDED (72,64) code of the packet buffer, four lanes per 288-bit word."""

from dataclasses import dataclass

LANES = 4
DATA_BITS = 64


def _columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3[:56] + weight5[:8]


COLUMNS = _columns()
_COLUMN_INDEX = {column: bit for bit, column in enumerate(COLUMNS)}

STATUS_NONE = "N"
STATUS_CORRECTED = "C"
STATUS_UNCORRECTABLE = "U"


def check_byte(data):
    """Eight check bits of one 64-bit lane."""
    check = 0
    for bit in range(DATA_BITS):
        if (data >> bit) & 1:
            check ^= COLUMNS[bit]
    return check


def encode(word):
    """256-bit data word to the 288-bit stored word."""
    if not 0 <= word < 1 << 256:
        raise ValueError("data word out of range")
    stored = word
    for lane in range(LANES):
        data = (word >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF
        stored |= check_byte(data) << (256 + 8 * lane)
    return stored


@dataclass(frozen=True)
class LaneResult:
    data: int
    status: str


def decode_lane(data, check):
    syndrome = check ^ check_byte(data)
    if syndrome == 0:
        return LaneResult(data, STATUS_NONE)
    if syndrome in _COLUMN_INDEX:
        return LaneResult(data ^ (1 << _COLUMN_INDEX[syndrome]), STATUS_CORRECTED)
    if bin(syndrome).count("1") == 1:
        return LaneResult(data, STATUS_CORRECTED)
    return LaneResult(data, STATUS_UNCORRECTABLE)


def decode(stored):
    """288-bit stored word to (256-bit data, lane results for lanes 0 to 3)."""
    if not 0 <= stored < 1 << 288:
        raise ValueError("stored word out of range")
    word = 0
    results = []
    for lane in range(LANES):
        data = (stored >> (64 * lane)) & 0xFFFFFFFFFFFFFFFF
        check = (stored >> (256 + 8 * lane)) & 0xFF
        result = decode_lane(data, check)
        word |= result.data << (64 * lane)
        results.append(result)
    return word, results
