# Zipper code, stream encoder and channel

from collections import deque

import bch

DELAYS = (16, 90, 166, 242)
WINDOW = 255
GROUPS = 4
GROUP_WIDTH = 32
ROW_BITS = 128
PAYLOAD_BITS = 111
START_SPACING = 64

ROW_MASK = (1 << ROW_BITS) - 1
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
GROUP_MASKS = tuple(((1 << GROUP_WIDTH) - 1) << (GROUP_WIDTH * g) for g in range(GROUPS))


def group_of(bit):
    return (bit % ROW_BITS) // GROUP_WIDTH


def mark(reliability, threshold):
    """Flag each real bit whose 2-bit reliability is at least the threshold."""
    flags = 0
    for k in range(ROW_BITS):
        if (reliability >> (2 * k)) & 3 >= threshold:
            flags |= 1 << k
    return flags


class StreamEncoder:
    def __init__(self):
        self.history = deque(maxlen=256)
        self.rows = 0

    def start(self):
        self.history.clear()
        self.rows = 0

    def virtual(self):
        bits = 0
        for g, delay in enumerate(DELAYS):
            if self.rows >= delay:
                bits |= self.history[-delay] & GROUP_MASKS[g]
        return bits

    def encode(self, payload, virtual_error=0):
        """Return the next real row. A virtual_error mask encodes the row against
        virtual bits that differ from the ones the decoder will gather."""
        message = (self.virtual() ^ virtual_error) | ((payload & PAYLOAD_MASK) << ROW_BITS)
        real = bch.encode(message) >> ROW_BITS
        self.history.append(real)
        self.rows += 1
        return real


class Channel:
    """Flips chosen real bits and draws a 2-bit reliability for every bit."""

    def __init__(self, rng, clean=(0.02, 0.04, 0.06, 0.88), flipped=(0.35, 0.25, 0.22, 0.18)):
        self.rng = rng
        self.clean = self._cumulative(clean)
        self.flipped = self._cumulative(flipped)

    @staticmethod
    def _cumulative(weights):
        total = 0.0
        edges = []
        for weight in weights:
            total += weight
            edges.append(total)
        return [edge / total for edge in edges]

    def _draw(self, edges):
        u = self.rng.random()
        for level, edge in enumerate(edges):
            if u < edge:
                return level
        return 3

    def random_flips(self, weights):
        """Pick a number of flips by weight (index = count) and that many distinct bits."""
        count = self.rng.choices(range(len(weights)), weights=weights)[0]
        mask = 0
        for bit in self.rng.sample(range(ROW_BITS), count):
            mask |= 1 << bit
        return mask

    def transmit(self, real, flips, forced=None):
        """Return (received row, reliability) with forced = {bit: level} overriding the draw."""
        reliability = 0
        for k in range(ROW_BITS):
            if forced and k in forced:
                level = forced[k]
            elif flips >> k & 1:
                level = self._draw(self.flipped)
            else:
                level = self._draw(self.clean)
            reliability |= level << (2 * k)
        return real ^ flips, reliability
