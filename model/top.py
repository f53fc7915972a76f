# Decoder item model

from collections import Counter

from engine import Engine
from zipper import PAYLOAD_MASK, PAYLOAD_BITS, START_SPACING, mark

ENGINES = 4
WORD_BITS = 128
WORD_MASK = (1 << WORD_BITS) - 1
COUNTER_MASK = 0xFFFFFFFF

# Output line kinds
PAYLOAD = 0x00
STATUS = 0x01
DEC_RESET = 0x20

# Deliberate rule changes, used only to show that a case can see each rule
TOP_MUTANTS = ("settings_survive_dec_reset",)


class Gearbox:
    def __init__(self):
        self.bits = 0
        self.count = 0

    def clear(self):
        self.bits = 0
        self.count = 0

    def push(self, start, payload):
        words = []

        # Flush the partial word at a stream start
        if start and self.count:
            words.append(self.bits)
            self.clear()

        self.bits |= (payload & PAYLOAD_MASK) << self.count
        self.count += PAYLOAD_BITS
        while self.count >= WORD_BITS:
            words.append(self.bits & WORD_MASK)
            self.bits >>= WORD_BITS
            self.count -= WORD_BITS
        return words


class Decoder:
    """The decoder seen item by item at its ports."""

    def __init__(self, mutant=None, engine_mutant=None):
        if mutant is not None and mutant not in TOP_MUTANTS:
            raise ValueError(f"unknown mutant {mutant}")
        self.mutant = mutant
        self.engines = [Engine(engine_mutant) for _ in range(ENGINES)]
        self.gearbox = Gearbox()
        self.lines = []
        self.stats = Counter()
        self.threshold = 3
        self.veto_enable = 1
        self.bypass = 0
        self.exact_replies = 0
        self.segment = 0
        self.out_rows = []
        self._reset_dec_domain()

    def _reset_dec_domain(self):
        if self.mutant != "settings_survive_dec_reset":
            self.threshold = 3
            self.veto_enable = 1
            self.bypass = 0
        self.counters = [[0, 0, 0] for _ in range(ENGINES)]
        self.counters_exact = True
        self.restart_pending = True
        self.rows_since_start = START_SPACING
        self.quiet = True
        self.gearbox.clear()
        for engine in self.engines:
            engine.reset()

    def engine_cfg(self):
        cfg = 0
        for k in range(ENGINES):
            cfg |= self.veto_enable << (2 * k)
            cfg |= (self.bypass >> k & 1) << (2 * k + 1)
        return cfg

    def next_row_starts(self):
        return self.restart_pending and self.rows_since_start >= START_SPACING

    # Ingress items

    def data_row(self, data, reliability):
        flags = mark(reliability, self.threshold)
        start = self.next_row_starts()
        if self.restart_pending and not start:
            self.stats["deferred_rows"] += 1
        cfg = 0
        if start:
            self.restart_pending = False
            self.rows_since_start = 0
            cfg = self.engine_cfg()
            self.stats["starts"] += 1
        self.rows_since_start += 1
        self.quiet = False
        self.stats["rows"] += 1

        # Pass the row along the engines
        row = (int(start), cfg, flags, data)
        for e, engine in enumerate(self.engines):
            row, event = engine.push(*row)
            corrected, vetoed, failed = event
            counter = self.counters[e]
            counter[0] = (counter[0] + corrected) & COUNTER_MASK
            counter[1] = (counter[1] + vetoed) & COUNTER_MASK
            counter[2] = (counter[2] + failed) & COUNTER_MASK
            if row is None:
                return

        # Strip parity and pack
        out_start, _, _, out_data = row
        self.out_rows.append((self.segment, out_data & PAYLOAD_MASK))
        for word in self.gearbox.push(out_start, out_data):
            self.lines.append((PAYLOAD, word))
            self.stats["payload_words"] += 1
        self.stats["rows_out"] += 1

    def config(self, packet):
        self.stats["packets"] += 1

        # Apply settings, clear, restart and status in that order
        if packet & 1:
            self.threshold = packet >> 8 & 3
            self.veto_enable = packet >> 12 & 1
            self.bypass = packet >> 16 & 0xF
        if packet & 2:
            self.counters = [[0, 0, 0] for _ in range(ENGINES)]
            self.counters_exact = self.quiet
            self.stats["clears"] += 1
        if packet & 4:
            self.restart_pending = True
            self.stats["restarts"] += 1
        if packet & 8:
            self.stats["status_requests"] += 1
            if self.quiet:
                if not self.counters_exact:
                    raise RuntimeError("status checked exactly after a clear in traffic")
                for word in self.status_reply():
                    self.lines.append((STATUS, word))
                self.exact_replies += 1
            elif self.exact_replies:
                raise RuntimeError("a reply in traffic follows a reply that is checked exactly")

    def status_reply(self):
        words = []
        for e in range(ENGINES):
            corrected, vetoed, failed = self.counters[e]
            word = corrected | vetoed << 32 | failed << 64 | e << 96
            word |= self.threshold << 104 | self.veto_enable << 108 | self.bypass << 112
            words.append(word)
        return words

    def idle(self, cycles):
        self.stats["idle_cycles"] += cycles

    def dsp_reset(self):
        self.restart_pending = True
        self.stats["dsp_resets"] += 1

    def dec_reset(self):
        self.lines.append((DEC_RESET, 0))
        self.segment += 1
        self._reset_dec_domain()
        self.stats["dec_resets"] += 1

    def wait_quiet(self):
        self.quiet = True
