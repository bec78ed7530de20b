"""Reference arithmetic for the tests, written without the model's tables."""

import numpy as np

USED = 42


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x40:
            a ^= 0x43
    return product


def alpha_power(exponent):
    value = 1
    for _ in range(exponent % 63):
        value = gf_mul(value, 2)
    return value


ALPHA = [alpha_power(e) for e in range(63)]


def syndrome_key(word):
    """S1..S4 of 42 line symbols packed as S1 S2 S3 S4, six bits each."""
    key = 0
    for root in range(1, 5):
        total = 0
        for position, symbol in enumerate(word):
            degree = USED - 1 - position
            total ^= gf_mul(symbol, ALPHA[(root * degree) % 63])
        key = (key << 6) | total
    return key


class ErrorTable:
    """Every error pattern of weight one or two on the used degrees, by syndrome.

    The code has distance five, so these 3.4 million syndromes are distinct
    and a table look-up is a complete bounded-distance decoder.
    """

    def __init__(self):
        single = np.zeros((USED, 63), dtype=np.int64)
        for degree in range(USED):
            for value in range(1, 64):
                key = 0
                for root in range(1, 5):
                    key = (key << 6) | gf_mul(value, ALPHA[(root * degree) % 63])
                single[degree, value - 1] = key

        keys = [single.reshape(-1)]
        codes = [np.arange(USED * 63, dtype=np.int64)]
        values = np.arange(63, dtype=np.int64)
        for first in range(USED):
            for second in range(first + 1, USED):
                pair = single[first][:, None] ^ single[second][None, :]
                keys.append(pair.reshape(-1))
                code = ((first * 63 + values)[:, None] << 12) | (second * 63 + values)[None, :]
                codes.append((code + (1 << 24)).reshape(-1))
        keys = np.concatenate(keys)
        codes = np.concatenate(codes)
        order = np.argsort(keys, kind="stable")
        self.keys = keys[order]
        self.codes = codes[order]
        if np.any(self.keys[1:] == self.keys[:-1]):
            raise AssertionError("two light error patterns share a syndrome")

    def lookup(self, key):
        """[(degree, value), ...] for a syndrome key, [] for zero, None if absent."""
        if key == 0:
            return []
        index = int(np.searchsorted(self.keys, key))
        if index == len(self.keys) or self.keys[index] != key:
            return None
        code = int(self.codes[index])
        parts = [code & 0xFFF] if code < (1 << 24) else [(code >> 12) & 0xFFF, code & 0xFFF]
        return [(part // 63, part % 63 + 1) for part in parts]

    def decode(self, word):
        """(corrected word, count) or None when no code word is within two symbols."""
        errors = self.lookup(syndrome_key(word))
        if errors is None:
            return None
        corrected = list(word)
        for degree, value in errors:
            corrected[USED - 1 - degree] ^= value
        return corrected, len(errors)
