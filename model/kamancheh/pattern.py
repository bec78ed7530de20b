"""Emulator payload pattern and frame stream."""

GOLDEN = 0x9E3779B9
FILLER_KEYS = [(j * GOLDEN) & 0xFFFFFFFF for j in range(1, 7)]


def payload(link, counter):
    """P[223:0] of data frame number counter on the given link."""
    if not 0 <= link <= 7:
        raise ValueError("link number must be 0 to 7")
    counter &= 0xFFFFFFFF
    link_word = link * 0x01010101

    value = (counter << 8) | link
    for key in FILLER_KEYS[:5]:
        value = (value << 32) | (counter ^ key ^ link_word)
    last = counter ^ FILLER_KEYS[5] ^ link_word
    return (value << 24) | (last >> 8)


def check(link, word):
    """Frame counter of a payload word, or None when the word does not match."""
    counter = word >> 192
    if (word >> 184) & 0xFF != link or payload(link, counter) != word:
        return None
    return counter


class Emulator:
    """One emulator link whose counter advances on every frame slot.

    count_idle=False counts data frames only, as release 1 did. The committed
    line vectors of tests/cases were written that way and are kept as they are.
    """

    def __init__(self, link, count_idle=True):
        self.link = link
        self.counter = 0
        self.count_idle = count_idle

    def next_frame(self, data=True):
        """(payload, control) of the next frame."""
        if not data:
            if self.count_idle:
                self.counter = (self.counter + 1) & 0xFFFFFFFF
            return 0, 0
        word = payload(self.link, self.counter)
        self.counter = (self.counter + 1) & 0xFFFFFFFF
        return word, 1
