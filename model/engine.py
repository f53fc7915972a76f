# Engine row model

from collections import Counter, deque

import bch
from zipper import DELAYS, GROUP_MASKS, ROW_BITS, ROW_MASK, WINDOW

START_QUEUE_DEPTH = 4

# Deliberate rule changes, used only to show that a case can see each rule
MUTANTS = ("no_prestart_rule", "no_veto", "veto_survives_reset", "bypass_survives_reset")


class Engine:
    """One hard-decision iteration at row granularity, as the pipeline leaves it."""

    def __init__(self, mutant=None):
        if mutant is not None and mutant not in MUTANTS:
            raise ValueError(f"unknown mutant {mutant}")
        self.mutant = mutant
        self.window_data = [0] * 256
        self.window_flag = [0] * 256
        self.stats = Counter()
        self.veto_enable = 1
        self.bypass = 0
        self.reset()

    def reset(self):
        self.row = 0
        self.since_start = 0
        if self.mutant != "veto_survives_reset":
            self.veto_enable = 1
        if self.mutant != "bypass_survives_reset":
            self.bypass = 0
        self.start_marks = deque()

    def push(self, start, cfg, flag, data):
        """Take one row and return (output row or None, event).

        A row is (start, cfg, flag, data) and an event is (corrected, vetoed, failed).
        """
        i = self.row
        slot = i & 255
        self.stats["rows"] += 1

        # Latch settings and the start mark
        if start:
            self.since_start = 0
            self.veto_enable = cfg & 1
            self.bypass = cfg >> 1 & 1
            self.start_marks.append((slot, cfg >> 2 & 0x3F))
            self.stats["starts"] += 1
            if len(self.start_marks) > START_QUEUE_DEPTH:
                raise RuntimeError(f"start queue overflow at row {i}")
            self.stats["start_queue_peak"] = max(self.stats["start_queue_peak"], len(self.start_marks))
        elif i == 0:
            self.since_start = 0
        else:
            self.since_start = min(self.since_start + 1, 255)

        # Read the output row
        output = None
        if i >= WINDOW:
            out_slot = (i - WINDOW) & 255
            out_start = 0
            out_cfg = 0
            if self.start_marks and self.start_marks[0][0] == out_slot:
                out_start = 1
                out_cfg = self.start_marks.popleft()[1]
            output = (out_start, out_cfg, self.window_flag[out_slot], self.window_data[out_slot])
            self.stats["outputs"] += 1

        # Gather the virtual bits
        virtual_data = 0
        virtual_flag = 0
        prestart = 0
        for g, delay in enumerate(DELAYS):
            mask = GROUP_MASKS[g]
            if self.since_start < delay:
                virtual_flag |= mask
                prestart |= mask
            else:
                source = (i - delay) & 255
                virtual_data |= self.window_data[source] & mask
                virtual_flag |= self.window_flag[source] & mask

        # Decode and rank the outcome
        corrected = 0
        vetoed = 0
        failed = 0
        pattern = 0
        if self.bypass:
            self.stats["bypassed"] += 1
        else:
            word = virtual_data | (data << ROW_BITS)
            flags = virtual_flag | (flag << ROW_BITS)
            decision, positions = bch.decode(word)
            self.stats[f"decision{decision}"] += 1
            if positions is None:
                failed = 1
            else:
                for position in positions:
                    pattern |= 1 << position
                veto_on = self.veto_enable and self.mutant != "no_veto"
                if pattern & prestart and self.mutant != "no_prestart_rule":
                    failed = 1
                    self.stats["prestart_failed"] += 1
                elif veto_on and pattern & flags:
                    vetoed = 1
                else:
                    corrected = len(positions)
            if failed or vetoed:
                pattern = 0
        self.stats["corrected_bits"] += corrected
        self.stats["vetoed"] += vetoed
        self.stats["failed"] += failed

        # Write the real row, then the virtual corrections
        self.window_data[slot] = data ^ (pattern >> ROW_BITS)
        self.window_flag[slot] = flag
        virtual = pattern & ROW_MASK
        for g, delay in enumerate(DELAYS):
            if virtual & GROUP_MASKS[g]:
                self.window_data[(i - delay) & 255] ^= virtual & GROUP_MASKS[g]
                self.stats["virtual_words"] += 1
                if (virtual & GROUP_MASKS[g]).bit_count() == 2:
                    self.stats["merged_words"] += 1
        self.stats["virtual_bits"] += virtual.bit_count()

        self.row += 1
        return output, (corrected, vetoed, failed)
