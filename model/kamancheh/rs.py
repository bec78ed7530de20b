"""RS(42,38) over GF(2^6), shortened from RS(63,59), with a t = 2 decoder.

A code word is a list of 42 line symbols. Line symbol s holds the
coefficient of x^(41 - s), so symbols 0 to 37 are data and 38 to 41 parity.
Inside the decoder an error position is named by its degree i (0 to 41) and
its locator X = alpha^i.

The decoder is the closed-form t = 2 solution that the hardware uses. With
syndromes S1 to S4 (roots alpha^1 to alpha^4) and det = S1 S3 + S2^2:

1. All four syndromes zero: no error, nothing corrected.
2. det != 0: two-error locator sigma(x) = 1 + s1 x + s2 x^2 with
   s1 = (S1 S4 + S2 S3) / det and s2 = (S2 S4 + S3^2) / det. The Chien
   search tries the 42 used degrees only. The word is corrected when exactly
   two of them are roots, otherwise it fails. This covers s2 = 0 (locator of
   degree one although two errors were solved for), a double root and roots
   in the shortened degrees 42 to 62, which all fail.
3. det = 0: one-error locator sigma(x) = 1 + X x with X = S2 / S1, taken
   only if S1 != 0, S2 != 0 and S1 S4 = S2 S3. The word is corrected when
   X = alpha^i with i from 0 to 41. Any other det = 0 case fails.

Error values come from Forney with Omega(x) = S(x) sigma(x) mod x^4 and
S(x) = S1 + S2 x + S3 x^2 + S4 x^3, so the value at X is
Omega(X^-1) / s1 (with s1 = X in case 3).

These rules accept a received word exactly when a code word of the
shortened code lies within two symbols of it, and then return that code
word. So the outcome for three or more symbol errors is fixed by the code
alone: the word fails when no code word is that close and is miscorrected
to the unique nearest one when there is. Any decoder that applies the rules
above in full gives the same result.
"""

from dataclasses import dataclass

import numpy as np

from . import gf64
from .gf64 import EXP_TABLE, mul, div, power

LENGTH = 42
DATA_SYMBOLS = 38
PARITY_SYMBOLS = 4
FULL_LENGTH = 63


def _generator():
    coefficients = [1]
    for root in range(1, PARITY_SYMBOLS + 1):
        shifted = [0] + coefficients
        scaled = [mul(c, power(root)) for c in coefficients] + [0]
        coefficients = [a ^ b for a, b in zip(shifted, scaled)]
    return coefficients


# g(x) lowest degree first, g4 = 1
GENERATOR = _generator()


def encode(data):
    """38 data line symbols in, 42 line symbols out."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError("RS(42,38) needs 38 data symbols")
    parity = [0] * PARITY_SYMBOLS
    for symbol in data:
        if not 0 <= symbol < 64:
            raise ValueError("symbol out of range")
        feedback = symbol ^ parity[3]
        for stage in range(3, 0, -1):
            parity[stage] = parity[stage - 1] ^ mul(GENERATOR[stage], feedback)
        parity[0] = mul(GENERATOR[0], feedback)
    return list(data) + parity[::-1]


def syndromes(word):
    result = []
    for root in range(1, PARITY_SYMBOLS + 1):
        x = power(root)
        value = 0
        for symbol in word:
            value = mul(value, x) ^ symbol
        result.append(value)
    return result


def solve(syndrome):
    """Error list [(degree, value), ...] for syndromes S1..S4, or None on failure."""
    s1, s2, s3, s4 = syndrome
    if not (s1 or s2 or s3 or s4):
        return []

    det = mul(s1, s3) ^ mul(s2, s2)
    if det:
        sigma1 = div(mul(s1, s4) ^ mul(s2, s3), det)
        sigma2 = div(mul(s2, s4) ^ mul(s3, s3), det)
        expected_roots = 2
    elif s1 and s2 and mul(s1, s4) == mul(s2, s3):
        sigma1 = div(s2, s1)
        sigma2 = 0
        expected_roots = 1
    else:
        return None

    # Chien search, used degrees only
    roots = []
    for degree in range(LENGTH):
        x = power(-degree)
        if 1 ^ mul(sigma1, x) ^ mul(sigma2, mul(x, x)) == 0:
            roots.append(degree)
    if len(roots) != expected_roots:
        return None

    # Forney, Omega has degree one at most
    omega0 = s1
    omega1 = s2 ^ mul(sigma1, s1)
    errors = []
    for degree in roots:
        x_inverse = power(-degree)
        errors.append((degree, div(omega0 ^ mul(omega1, x_inverse), sigma1)))
    return errors


@dataclass
class DecodeResult:
    symbols: list
    corrected: int
    failed: bool


def decode(word):
    """Decode 42 received line symbols."""
    if len(word) != LENGTH:
        raise ValueError("RS(42,38) word needs 42 symbols")
    errors = solve(syndromes(word))
    if errors is None:
        return DecodeResult(list(word), 0, True)
    symbols = list(word)
    for degree, value in errors:
        symbols[LENGTH - 1 - degree] ^= value
    return DecodeResult(symbols, len(errors), False)


# Batch decoder for statistics

_LOG_SAFE = np.where(gf64.LOG_TABLE < 0, 0, gf64.LOG_TABLE)


def _vmul(a, b):
    product = EXP_TABLE[_LOG_SAFE[a] + _LOG_SAFE[b]]
    return np.where((a == 0) | (b == 0), 0, product)


def _vdiv(a, b):
    # Callers mask out b == 0 themselves
    quotient = EXP_TABLE[_LOG_SAFE[a] - _LOG_SAFE[b] + gf64.ORDER]
    return np.where(a == 0, 0, quotient)


# Syndrome contribution of value 1 at each used degree, shape (42, 4)
_UNIT_SYNDROME = np.array(
    [[power(root * degree) for root in range(1, 5)] for degree in range(LENGTH)],
    dtype=np.int64)


def error_syndromes(degrees, values):
    """Syndromes of error patterns given as (frames, k) degree and value arrays."""
    degrees = np.asarray(degrees, dtype=np.int64)
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros(degrees.shape[:-1] + (4,), dtype=np.int64)
    for column in range(degrees.shape[-1]):
        unit = _UNIT_SYNDROME[degrees[..., column]]
        result ^= _vmul(unit, values[..., column, None])
    return result


def solve_batch(syndrome):
    """Vector form of solve() for an (frames, 4) syndrome array.

    Returns count (frames,), -1 for failure, and (frames, 2) degree and
    value arrays padded with -1 and 0.
    """
    syndrome = np.asarray(syndrome, dtype=np.int64)
    s1, s2, s3, s4 = (syndrome[:, j] for j in range(4))

    zero = (s1 | s2 | s3 | s4) == 0
    det = _vmul(s1, s3) ^ _vmul(s2, s2)
    two = det != 0
    one = (~two) & (s1 != 0) & (s2 != 0) & (_vmul(s1, s4) == _vmul(s2, s3))
    safe_det = np.where(two, det, 1)
    safe_s1 = np.where(s1 != 0, s1, 1)
    sigma1 = np.where(two, _vdiv(_vmul(s1, s4) ^ _vmul(s2, s3), safe_det),
                      _vdiv(s2, safe_s1))
    sigma2 = np.where(two, _vdiv(_vmul(s2, s4) ^ _vmul(s3, s3), safe_det), 0)

    # Chien search
    x = EXP_TABLE[(-np.arange(LENGTH)) % gf64.ORDER][None, :]
    x2 = _vmul(x, x)
    value = 1 ^ _vmul(sigma1[:, None], x) ^ _vmul(sigma2[:, None], x2)
    is_root = value == 0
    root_count = is_root.sum(axis=1)

    ok_two = two & (root_count == 2)
    ok_one = one & (root_count == 1)
    count = np.where(zero, 0, np.where(ok_two, 2, np.where(ok_one, 1, -1)))

    # Root degrees, lowest first
    order = np.argsort(~is_root, axis=1, kind="stable")[:, :2]
    degrees = np.where(np.arange(2)[None, :] < np.maximum(count, 0)[:, None], order, -1)

    # Forney
    omega1 = s2 ^ _vmul(sigma1, s1)
    x_inverse = EXP_TABLE[(-np.maximum(degrees, 0)) % gf64.ORDER]
    numerator = s1[:, None] ^ _vmul(omega1[:, None], x_inverse)
    safe_sigma1 = np.where(sigma1 != 0, sigma1, 1)[:, None]
    values = np.where(degrees >= 0, _vdiv(numerator, safe_sigma1), 0)
    return count, degrees, values
