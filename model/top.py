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
TOP_MUTANTS = ("settings_survive_dec_reset", "counters_survive_dec_reset", "no_status_merge")

# Status merge window, in ingress cycles after the request that a quiet reply answers
# A quiet reply leaves in the four dec_clk cycles after its request is taken, and a request taken in
# any of them is merged. Packets k dsp_clk cycles apart are taken k * 1.066 / 0.941 dec_clk cycles
# apart, give or take one. A request two packets behind is therefore taken at most 3.27 cycles
# later, inside the reply with a cycle to spare, and one five or more behind at least 4.66 cycles
# later, after the reply has left. The model refuses the spacings in between. The bench never puts
# an idle cycle between two packets, so nothing stretches the short spacing.
MERGE_CYCLES = 2
SEPARATE_CYCLES = 5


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
        self.counters = [[0, 0, 0] for _ in range(ENGINES)]
        self.counters_at_reset = []
        self.reply_age = None
        self.reply_settings = None
        self._reset_dec_domain()

    def _reset_dec_domain(self):
        if self.mutant != "settings_survive_dec_reset":
            self.threshold = 3
            self.veto_enable = 1
            self.bypass = 0
        if self.mutant != "counters_survive_dec_reset":
            self.counters = [[0, 0, 0] for _ in range(ENGINES)]
        self.counters_exact = True
        self.restart_pending = True
        self.rows_since_start = START_SPACING
        self.quiet = True
        self.reply_age = None
        self.gearbox.clear()
        for engine in self.engines:
            engine.reset()

    def _advance(self, cycles):
        if self.reply_age is not None:
            self.reply_age += cycles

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
        self._advance(1)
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
        self._advance(1)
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
                self.quiet_request()
            elif self.exact_replies:
                raise RuntimeError("a reply in traffic follows a reply that is checked exactly")

    def quiet_request(self):
        # Merge a request that meets a reply still pending or leaving
        age = self.reply_age
        merging = age is not None and self.mutant != "no_status_merge"
        if merging and age <= MERGE_CYCLES:
            self.stats["merged_requests"] += 1
            if (self.threshold, self.veto_enable, self.bypass) != self.reply_settings:
                self.stats["merged_after_write"] += 1
            return
        if merging and age < SEPARATE_CYCLES:
            raise RuntimeError(f"a status request {age} cycles after a reply may or may not merge")

        if not self.counters_exact:
            raise RuntimeError("status checked exactly after a clear in traffic")
        for word in self.status_reply():
            self.lines.append((STATUS, word))
        self.exact_replies += 1
        self.reply_age = 0
        self.reply_settings = (self.threshold, self.veto_enable, self.bypass)

    def status_reply(self):
        words = []
        for e in range(ENGINES):
            corrected, vetoed, failed = self.counters[e]
            word = corrected | vetoed << 32 | failed << 64 | e << 96
            word |= self.threshold << 104 | self.veto_enable << 108 | self.bypass << 112
            words.append(word)
        return words

    def idle(self, cycles):
        self._advance(cycles)
        self.stats["idle_cycles"] += cycles

    def dsp_reset(self):
        self.reply_age = None
        self.restart_pending = True
        self.stats["dsp_resets"] += 1

    def dec_reset(self):
        self.counters_at_reset.append([list(counter) for counter in self.counters])
        self.lines.append((DEC_RESET, 0))
        self.segment += 1
        self._reset_dec_domain()
        self.stats["dec_resets"] += 1

    def wait_quiet(self):
        self.quiet = True
        self.reply_age = None
