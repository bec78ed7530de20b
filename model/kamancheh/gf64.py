"""GF(2^6) arithmetic with p(x) = x^6 + x + 1 and alpha = 0b000010."""

import numpy as np

POLYNOMIAL = 0x43
ORDER = 63

# Exponent table is doubled so that EXP[log a + log b] needs no modulo
EXP = [0] * (2 * ORDER)
LOG = [-1] * (ORDER + 1)

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    EXP[_power + ORDER] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x40:
        _value ^= POLYNOMIAL
del _value, _power

EXP_TABLE = np.array(EXP, dtype=np.int64)
LOG_TABLE = np.array(LOG, dtype=np.int64)


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(64)")
    if a == 0:
        return 0
    return EXP[LOG[a] - LOG[b] + ORDER]


def inv(a):
    return div(1, a)


def power(exponent):
    """alpha^exponent for any integer exponent."""
    return EXP[exponent % ORDER]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest degree first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result
