"""Link frame codec: code word layout, scrambler, lanes and sync sequence.

A 252-bit code word is held as an integer with code bit 0 as its most
significant bit (bit 251 of the integer). A lane word is a 64-bit integer
with lane bit 0 (the sync bit, sent first) as its most significant bit.

For a frame that decodes but fails the control check (status R: reserved
bits not zero, or an idle frame whose payload is not zero) the model still
returns the corrected control, payload and count, because
the decoder computes them before the control check. Only status U zeroes
them.
"""

from dataclasses import dataclass

from . import rs

CODE_BITS = 252
PAYLOAD_BITS = 224
LANES = 4
LANE_BITS = 64
LANE_CODE_BITS = 63
SCRAMBLER_SEED = 0x0047

STATUS_ACCEPTED = "C"
STATUS_UNCORRECTABLE = "U"
STATUS_RESERVED = "R"

_CODE_MASK = (1 << CODE_BITS) - 1
_LANE_CODE_MASK = (1 << LANE_CODE_BITS) - 1


def scrambler_bits(seed=SCRAMBLER_SEED, count=CODE_BITS):
    """PRBS-15 x^15 + x^14 + 1 from a 15-bit seed with r1 as its MSB."""
    state = [(seed >> (14 - index)) & 1 for index in range(15)]
    bits = []
    for _ in range(count):
        new = state[13] ^ state[14]
        bits.append(new)
        state = [new] + state[:14]
    return bits


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def scrambler_mask(seed=SCRAMBLER_SEED):
    """The 252-bit constant XORed into every frame."""
    return bits_to_int(scrambler_bits(seed))


SCRAMBLER_MASK = scrambler_mask()


# Code word layout

def code_to_symbols(code):
    return [(code >> (CODE_BITS - 6 - 6 * s)) & 0x3F for s in range(rs.LENGTH)]


def symbols_to_code(symbols):
    code = 0
    for symbol in symbols:
        code = (code << 6) | symbol
    return code


def data_symbols(payload, control):
    if not 0 <= payload < 1 << PAYLOAD_BITS or not 0 <= control < 16:
        raise ValueError("payload or control out of range")
    data = (payload << 4) | control
    return [(data >> (222 - 6 * s)) & 0x3F for s in range(rs.DATA_SYMBOLS)]


def encode_code(payload, control):
    """Payload P[223:0] and control C[3:0] to the unscrambled code word."""
    return symbols_to_code(rs.encode(data_symbols(payload, control)))


def encode_line(payload, control, seed=SCRAMBLER_SEED):
    """Payload and control to the scrambled code bits as sent on the line."""
    mask = SCRAMBLER_MASK if seed == SCRAMBLER_SEED else scrambler_mask(seed)
    return encode_code(payload, control) ^ mask


# Lanes

def line_to_lanes(line, sync):
    lanes = []
    for lane in range(LANES):
        shift = CODE_BITS - LANE_CODE_BITS * (lane + 1)
        lanes.append((sync << LANE_CODE_BITS) | ((line >> shift) & _LANE_CODE_MASK))
    return lanes


def lanes_to_line(lanes):
    line = 0
    for lane_word in lanes:
        line = (line << LANE_CODE_BITS) | (lane_word & _LANE_CODE_MASK)
    return line


def encode_lanes(payload, control, sync):
    return line_to_lanes(encode_line(payload, control), sync)


# Decoder

@dataclass(frozen=True)
class FrameResult:
    status: str
    corrected: int
    control: int
    payload: int


def decode_line(line, seed=SCRAMBLER_SEED):
    """Scrambled 252 line code bits to the decoder's result."""
    if not 0 <= line <= _CODE_MASK:
        raise ValueError("line code word out of range")
    mask = SCRAMBLER_MASK if seed == SCRAMBLER_SEED else scrambler_mask(seed)
    result = rs.decode(code_to_symbols(line ^ mask))
    if result.failed:
        return FrameResult(STATUS_UNCORRECTABLE, 0, 0, 0)

    data = symbols_to_code(result.symbols[:rs.DATA_SYMBOLS])
    control = data & 0xF
    payload = data >> 4
    idle_with_payload = not control & 0x1 and payload != 0
    status = STATUS_RESERVED if control & 0xE or idle_with_payload else STATUS_ACCEPTED
    return FrameResult(status, result.corrected, control, payload)


def decode_lanes(lanes):
    return decode_line(lanes_to_line(lanes))


def lane_constant_line(levels):
    """Line code bits when lane p holds bit p of levels (0 to 15) throughout."""
    line = 0
    for lane in range(LANES):
        bits = _LANE_CODE_MASK if (levels >> lane) & 1 else 0
        line = (line << LANE_CODE_BITS) | bits
    return line


def seed_rejects_constant_lanes(seed):
    """True when all 16 lane-constant frames fail to decode under this seed."""
    return all(decode_line(lane_constant_line(levels), seed).status == STATUS_UNCORRECTABLE
               for levels in range(16))


# Sync sequence

SYNC_START = (1, 1, 1, 1, 1, 1, 1)


def sync_bits(count, start=SYNC_START):
    """PRBS-7 x^7 + x^6 + 1, s(n) = s(n - 6) ^ s(n - 7), first seven bits given."""
    if len(start) != 7 or not any(start):
        raise ValueError("sync start needs seven bits, not all zero")
    bits = list(start)
    while len(bits) < count:
        bits.append(bits[-6] ^ bits[-7])
    return bits[:count]
