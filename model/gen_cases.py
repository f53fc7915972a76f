#!/usr/bin/env python3
# Case generator for the engine and decoder benches

import glob
import os
import random
import sys
from collections import Counter

# Keep compiled bytecode out of the source folder
sys.dont_write_bytecode = True

import bch
from engine import Engine
from top import ENGINES, PAYLOAD, STATUS, Decoder
from zipper import (DELAYS, GROUP_WIDTH, PAYLOAD_BITS, PAYLOAD_MASK, ROW_BITS, WINDOW, Channel,
                    StreamEncoder, mark)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENGINE_DIR = os.path.join(ROOT, "tests", "cases", "engine")
TOP_DIR = os.path.join(ROOT, "tests", "cases", "top")
ENGINE_DEPTH = 8192
TOP_DEPTH = 16384
TERMINATION = 4 * WINDOW

# Engine line kinds
ROW = 0x00
ROW_START = 0x01
ENGINE_RESET = 0x80
END = 0xFF

# Ingress item kinds
DATA = 0x01
CONFIG = 0x02
IDLE = 0x10
DSP_RESET = 0x20
DEC_RESET_ITEM = 0x21
DSP_RESET_LIVE = 0x22
WAIT = 0x30

# Output line kinds that give the payload of a stream ended by a dsp_clk reset in traffic once for
# each count of rows that the reset may take from the FIFO: a VARIANTS line with the number of
# variants, a VARIANT line with the count before each variant's own payload words, and a VARIANTS_END
# line. The words that every variant shares stand before the VARIANTS line.
VARIANTS = 0x30
VARIANT = 0x31
VARIANTS_END = 0x32
LOST_MAX = 8

# Flip counts per row, weighted by index
WORKLOAD_FLIPS = (45, 30, 15, 7, 3)
TOP_WORKLOAD_FLIPS = (60, 26, 9, 4, 1)
LIGHT_FLIPS = (85, 12, 3)
TWO_FLIPS = (70, 22, 8)

# Reliability of flipped bits (levels 0..3)
FLIPPED = (0.35, 0.25, 0.22, 0.18)
MOSTLY_LOW = (0.40, 0.30, 0.20, 0.10)
UNFLAGGED = (0.50, 0.30, 0.20, 0.0)

PATTERNS = ("single", "single_parity", "single_extended", "single_reliable", "double",
            "double_extended", "double_parity", "triple", "triple_s1_zero", "triple_spread",
            "triple_pair", "alias_real", "alias_reliable", "alias_virtual", "four_fail", "five")
PATTERN_SPACING = 7

ENGINE_CASES = ("workload", "clean", "errors", "veto_off", "bypass", "restart", "reset", "prestart")
TOP_CASES = ("workload", "clean", "errors", "status", "restart", "dsp_reset", "dsp_reset_traffic", "dec_reset",
             "config")


def low(rng):
    return rng.randrange(3)


def bits_mask(bits):
    mask = 0
    for bit in bits:
        mask |= 1 << bit
    return mask


def four_error_search(rng, want):
    """Return four real bits whose error pattern decodes as wanted, and the false positions."""
    while True:
        bits = rng.sample(range(ROW_BITS), 4)
        _, positions = bch.decode(bits_mask(bits) << ROW_BITS)
        if want == "fail":
            if positions is None:
                return bits, []
        elif positions is not None and len(positions) == 2:
            in_real = all(p >= ROW_BITS for p in positions)
            if (want == "real") == in_real:
                return bits, positions


def s1_zero_triple(rng):
    while True:
        a, b = rng.sample(range(ROW_BITS - 1), 2)
        locator = bch.EXP[254 - ROW_BITS - a] ^ bch.EXP[254 - ROW_BITS - b]
        c = bch.position_of(locator) - ROW_BITS
        if 0 <= c < ROW_BITS - 1 and c not in (a, b):
            return [a, b, c]


def group_bits(rng, group, count):
    return [GROUP_WIDTH * group + b for b in rng.sample(range(GROUP_WIDTH), count)]


def make_pattern(kind, rng):
    """Return (flipped bits, forced reliabilities, follow-up rows as (offset, bits, forced))."""
    forced = {}
    follow = []
    if kind == "single":
        bits = [rng.randrange(PAYLOAD_BITS)]
    elif kind == "single_parity":
        bits = [rng.randrange(PAYLOAD_BITS, ROW_BITS - 1)]
    elif kind == "single_extended":
        bits = [ROW_BITS - 1]
    elif kind == "single_reliable":
        bits = [rng.randrange(ROW_BITS)]
        forced[bits[0]] = 3
    elif kind == "double":
        bits = rng.sample(range(ROW_BITS), 2)
    elif kind == "double_extended":
        bits = [rng.randrange(ROW_BITS - 1), ROW_BITS - 1]
    elif kind == "double_parity":
        bits = rng.sample(range(PAYLOAD_BITS, ROW_BITS - 1), 2)
    elif kind == "triple":
        bits = rng.sample(range(ROW_BITS), 3)
    elif kind == "triple_s1_zero":
        bits = s1_zero_triple(rng)
    elif kind == "triple_spread":
        bits = [group_bits(rng, g, 1)[0] for g in (1, 2, 3)]
        extra = rng.randrange(ROW_BITS)
        follow.append((DELAYS[1], [extra], {extra: low(rng)}))
    elif kind == "triple_pair":
        bits = group_bits(rng, 0, 2) + group_bits(rng, 2, 1)
    elif kind in ("alias_real", "alias_reliable"):
        bits, positions = four_error_search(rng, "real")
        level = 3 if kind == "alias_reliable" else 0
        for position in positions:
            forced[position - ROW_BITS] = level
    elif kind == "alias_virtual":
        bits, positions = four_error_search(rng, "virtual")
        for position in positions:
            if position >= ROW_BITS:
                forced[position - ROW_BITS] = low(rng)
    elif kind == "four_fail":
        bits, _ = four_error_search(rng, "fail")
    elif kind == "five":
        bits = rng.sample(range(ROW_BITS), 5)
    else:
        raise ValueError(kind)
    for bit in bits:
        forced.setdefault(bit, low(rng))
    return bits, forced, follow


def pattern_schedule(rng, first_row, per_kind):
    """Place designed rows PATTERN_SPACING apart. No difference of two delays is a
    multiple of the spacing, so each codeword sees one designed row at most."""
    schedule = {}
    kinds = [kind for kind in PATTERNS for _ in range(per_kind)]
    rng.shuffle(kinds)
    for n, kind in enumerate(kinds):
        row = first_row + PATTERN_SPACING * n
        bits, forced, follow = make_pattern(kind, rng)
        schedule[row] = (bits_mask(bits), forced, kind)
        for offset, extra_bits, extra_forced in follow:
            target = row + offset
            flips, old_forced, old_kind = schedule.get(target, (0, {}, "follow"))
            schedule[target] = (flips ^ bits_mask(extra_bits), {**old_forced, **extra_forced}, old_kind)
    last = first_row + PATTERN_SPACING * len(kinds)
    return schedule, max(last, max(schedule) + 1)


def four_pass_chain(rng, first):
    """Return a schedule of rows whose errors only the fourth iteration clears, and the
    rows around them that must stay clean.

    Chain rows R1..R4 are 16 rows apart. Each holds three errors until the next chain row
    clears the group-0 bit they share, which happens one iteration later, so R4 is
    corrected by engine 0 and R1 only by engine 3. The third error of each chain row is a
    virtual bit from a row 90 rows earlier, which reliable errors keep failing, so only
    the chain row can clear it. R1 takes two such bits, and their rows carry payload.
    """
    chain = [first + 90 + 16 * k for k in range(4)]
    feeders = [row - DELAYS[1] for row in chain]
    schedule = {}

    # Shared group-0 bits between neighbours in the chain
    for row in chain[:3]:
        bit = rng.randrange(GROUP_WIDTH)
        schedule[row] = [bits_mask([bit]), {bit: 0}]
    schedule.setdefault(chain[3], [0, {}])

    # Virtual errors from the feeder rows, kept failing by reliable parity errors
    for k, feeder in enumerate(feeders):
        fillers = group_bits(rng, 1, 2 if k == 0 else 1)
        stuck = rng.sample(range(PAYLOAD_BITS, ROW_BITS - 1), 1 if k == 0 else 2)
        forced = {bit: 0 for bit in fillers}
        forced.update({bit: 3 for bit in stuck})
        schedule[feeder] = [bits_mask(fillers + stuck), forced]

    footprint = set()
    for row in chain + feeders:
        footprint.add(row)
        for delay in DELAYS:
            footprint.update((row - delay, row + delay))
    return {row: tuple(entry) for row, entry in schedule.items()}, footprint


# Engine cases

class EngineCase:
    def __init__(self, name, seed, flipped=FLIPPED):
        self.name = name
        self.rng = random.Random(seed)
        self.encoder = StreamEncoder()
        self.channel = Channel(self.rng, flipped=flipped)
        self.lines = []
        self.pending_cfg = None
        self.cfg_noise = False
        self.flips = 0
        self.notes = []

    def start(self, cfg):
        self.pending_cfg = cfg

    def row(self, payload=None, flips=0, forced=None, virtual_error=0):
        if payload is None:
            payload = self.rng.getrandbits(PAYLOAD_BITS)
        start = self.pending_cfg is not None
        if start:
            self.encoder.start()
            cfg = self.pending_cfg
            self.pending_cfg = None
        elif self.cfg_noise:
            cfg = self.rng.getrandbits(8)
        else:
            cfg = 0
        real = self.encoder.encode(payload, virtual_error)
        received, reliability = self.channel.transmit(real, flips, forced)
        self.flips += flips.bit_count()
        self.lines.append(("row", int(start), cfg, mark(reliability, 3), received, real))

    def rows(self, count, weights=None, payload=None):
        for _ in range(count):
            flips = self.channel.random_flips(weights) if weights else 0
            self.row(payload=payload, flips=flips)

    def reset(self):
        self.lines.append(("reset",))
        self.encoder.start()


def run_engine(lines, mutant=None):
    engine = Engine(mutant)
    outputs = []
    events = []
    truth = []
    residual = Counter()
    for line in lines:
        if line[0] == "reset":
            engine.reset()
            truth = []
            continue
        _, start, cfg, flag, data, real = line
        output, event = engine.push(start, cfg, flag, data)
        events.append(event)
        truth.append(real)
        if output is not None:
            outputs.append(output)
            wrong = (output[3] ^ truth[len(truth) - 1 - WINDOW]).bit_count()
            residual["bits"] += wrong
            residual["rows"] += wrong > 0
    return outputs, events, engine.stats, residual


def engine_workload():
    case = EngineCase("workload", 101)
    case.start(0x55)
    case.rows(1650, WORKLOAD_FLIPS)
    case.rows(WINDOW, WORKLOAD_FLIPS, payload=0)
    return case


def engine_clean():
    case = EngineCase("clean", 102)
    case.cfg_noise = True
    case.notes.append("first row without in_start, reset settings apply")
    case.rows(1200)
    case.rows(WINDOW, payload=0)
    return case


def engine_errors():
    case = EngineCase("errors", 103)
    case.start(0x01)
    schedule, last = pattern_schedule(case.rng, 245, 8)
    for i in range(last + 20):
        flips, forced, _ = schedule.get(i, (0, None, None))
        case.row(flips=flips, forced=forced)
    case.rows(WINDOW, payload=0)
    return case


def engine_veto_off():
    case = EngineCase("veto_off", 104, flipped=(0.25, 0.20, 0.20, 0.35))
    case.cfg_noise = True
    case.start(0xB0)
    case.rows(1100, WORKLOAD_FLIPS)
    case.start(0x4D)
    case.rows(300, WORKLOAD_FLIPS)
    case.rows(WINDOW, LIGHT_FLIPS, payload=0)
    return case


def engine_bypass():
    case = EngineCase("bypass", 105)
    case.start(0x03)
    case.rows(700, WORKLOAD_FLIPS)
    case.start(0x01)
    case.rows(700, WORKLOAD_FLIPS)
    case.rows(WINDOW, payload=0)
    return case


def engine_restart():
    case = EngineCase("restart", 106)
    case.cfg_noise = True
    plan = ((0x55, 300), (0xA8, 95), (0x37, 96), (0xC1, 64), (0x1E, 64), (0x64, 77), (0xF9, 600))
    for cfg, count in plan:
        case.start(cfg)
        case.rows(count, WORKLOAD_FLIPS)
    case.rows(WINDOW, LIGHT_FLIPS, payload=0)
    return case


def engine_reset():
    case = EngineCase("reset", 107, flipped=(0.25, 0.20, 0.20, 0.35))
    case.start(0x00)
    case.rows(450, WORKLOAD_FLIPS)
    case.reset()
    case.rows(450, WORKLOAD_FLIPS)
    case.reset()
    case.start(0x5A)
    case.rows(400, WORKLOAD_FLIPS)
    case.reset()
    case.rows(400, WORKLOAD_FLIPS)
    case.notes.append("streams after the first and third resets have no in_start")
    return case


def prestart_rows(case, veto_label):
    """Inject errors into gathered groups that still read as zero after a start."""
    injections = {
        3: [(1, 1)],
        20: [(2, 1)],
        40: [(3, 1), ("real", 1)],
        60: [(1, 2)],
        100: [(2, 1), (3, 1)],
        180: [(3, 1)],
    }
    for k in range(256):
        virtual_error = 0
        flips = 0
        forced = {}
        for group, count in injections.get(k, []):
            if group == "real":
                bits = [case.rng.randrange(ROW_BITS)]
                flips |= bits_mask(bits)
                forced[bits[0]] = 0
            else:
                assert k < DELAYS[group]
                virtual_error |= bits_mask(group_bits(case.rng, group, count))
        case.row(flips=flips, forced=forced, virtual_error=virtual_error)
    case.notes.append(f"pre-start injections with {veto_label}")


def engine_prestart():
    case = EngineCase("prestart", 108)
    case.start(0x01)
    case.rows(400, LIGHT_FLIPS)
    case.start(0x01)
    prestart_rows(case, "veto on")
    case.start(0x00)
    prestart_rows(case, "veto off")
    case.start(0x01)
    case.rows(400)
    return case


def write_engine(case, outputs, events):
    base = os.path.join(ENGINE_DIR, case.name)
    with open(base + ".in.hex", "w") as handle:
        for line in case.lines:
            if line[0] == "reset":
                handle.write(f"{ENGINE_RESET:02x}{0:066x}\n")
            else:
                _, start, cfg, flag, data, _ = line
                kind = ROW_START if start else ROW
                handle.write(f"{kind:02x}{cfg:02x}{flag:032x}{data:032x}\n")
        handle.write(f"{END:02x}{0:066x}\n")
    with open(base + ".out.hex", "w") as handle:
        for start, cfg, flag, data in outputs:
            kind = ROW_START if start else ROW
            handle.write(f"{kind:02x}{cfg:02x}{flag:032x}{data:032x}\n")
        handle.write(f"{END:02x}{0:066x}\n")
    with open(base + ".ev.hex", "w") as handle:
        for corrected, vetoed, failed in events:
            handle.write(f"{failed << 3 | vetoed << 2 | corrected:02x}\n")
        handle.write(f"{END:02x}\n")
    for suffix, count in ((".in.hex", len(case.lines)), (".out.hex", len(outputs)), (".ev.hex", len(events))):
        if count + 1 > ENGINE_DEPTH:
            raise RuntimeError(f"{case.name}{suffix} has {count + 1} lines, more than {ENGINE_DEPTH}")


def with_start_cfg(lines, occurrence, change):
    """Copy lines with the cfg of one start row changed."""
    changed = []
    seen = 0
    for line in lines:
        if line[0] == "row" and line[1]:
            if seen == occurrence:
                line = line[:2] + (change(line[2]),) + line[3:]
            seen += 1
        changed.append(line)
    return changed


def check_engine(case, outputs, events, stats):
    """Confirm that the case makes its rule observable, against a changed rule or input."""
    checks = []
    name = case.name
    if name == "veto_off":
        other, _, _, _ = run_engine(with_start_cfg(case.lines, 0, lambda cfg: cfg | 1))
        checks.append(("veto changes the output", outputs != other))
    if name == "bypass":
        other, _, _, _ = run_engine(with_start_cfg(case.lines, 0, lambda cfg: cfg & ~2))
        checks.append(("bypass changes the output", outputs != other))
        same = all(out[2] == line[3] and out[3] == line[4] for out, line in zip(outputs, case.lines[:700]))
        checks.append(("bypassed rows leave unchanged", same))
    if name == "prestart":
        other, other_events, _, _ = run_engine(case.lines, "no_prestart_rule")
        checks.append(("pre-start rule changes the events", events != other_events))
        checks.append(("pre-start rule changes the output", outputs != other))
        checks.append(("pre-start failures seen", stats["prestart_failed"] >= 12))
    if name == "reset":
        for mutant in ("veto_survives_reset", "bypass_survives_reset"):
            other, _, _, _ = run_engine(case.lines, mutant)
            setting = mutant.split("_")[0]
            checks.append((f"{setting} reset changes the output", outputs != other))
    if name == "restart":
        checks.append(("start queue reaches four", stats["start_queue_peak"] == 4))
        carried = [out[1] for out in outputs if out[0]]
        sent = [line[2] >> 2 for line in case.lines if line[0] == "row" and line[1]]
        checks.append(("every start mark leaves with its cfg", carried == sent[:len(carried)] and len(carried) == 7))
    if name == "errors":
        for decision in range(1, 8):
            checks.append((f"decision {decision} seen", stats[f"decision{decision}"] > 0))
        checks.append(("merged correction word seen", stats["merged_words"] > 0))
        checks.append(("veto seen", stats["vetoed"] > 0))
    if name in ("workload", "errors", "restart"):
        other, _, _, _ = run_engine(case.lines, "no_veto")
        checks.append(("veto changes the output", outputs != other))
    if name == "clean":
        checks.append(("no correction in a clean stream", stats["corrected_bits"] + stats["failed"] == 0))
    return checks


# Decoder cases

class TopCase:
    def __init__(self, name, seed, flipped=FLIPPED):
        self.name = name
        self.rng = random.Random(seed)
        self.encoder = StreamEncoder()
        self.channel = Channel(self.rng, flipped=flipped)
        self.model = Decoder()
        self.items = []
        self.truth = [[]]
        self.flips = 0
        self.marks = {}

    def add(self, item):
        self.items.append(item)
        apply_item(self.model, item)

    def mark(self, label):
        self.marks[label] = len(self.items) - 1

    def data(self, payload=None, flips=0, forced=None):
        if self.model.next_row_starts():
            self.encoder.start()
        if payload is None:
            payload = self.rng.getrandbits(PAYLOAD_BITS)
        real = self.encoder.encode(payload)
        received, reliability = self.channel.transmit(real, flips, forced)
        self.flips += flips.bit_count()
        self.truth[-1].append(real & PAYLOAD_MASK)
        self.add(("data", received, reliability))

    def rows(self, count, weights=None, payload=None):
        for _ in range(count):
            flips = self.channel.random_flips(weights) if weights else 0
            self.data(payload=payload, flips=flips)

    def designed_rows(self, count, schedule, footprint=(), weights=None):
        """Send rows with scheduled errors, random errors elsewhere outside the footprint."""
        for i in range(count):
            if i in schedule:
                flips, forced = schedule[i][:2]
                self.data(flips=flips, forced=forced)
            elif weights and i not in footprint:
                self.data(flips=self.channel.random_flips(weights))
            else:
                self.data()

    def packet(self, settings=None, clear=False, restart=False, status=False):
        self.add(("config", config_word(self.rng, settings, clear, restart, status), self.rng.getrandbits(256)))

    def idle(self, cycles):
        self.add(("idle", cycles))

    def dsp_reset(self):
        self.add(("dsp_reset",))

    def dsp_reset_live(self):
        self.add(("dsp_reset_live",))

    def dec_reset(self):
        self.add(("dec_reset",))
        self.truth.append([])

    def wait(self):
        self.add(("wait",))


def config_word(rng, settings, clear, restart, status):
    """Fill the bits that the decoder ignores with noise."""
    word = rng.getrandbits(128) & ~0xF
    if settings is not None:
        threshold, veto_enable, bypass = settings
        word &= ~(3 << 8 | 1 << 12 | 0xF << 16)
        word |= 1 | threshold << 8 | veto_enable << 12 | bypass << 16
    return word | int(clear) << 1 | int(restart) << 2 | int(status) << 3


def apply_item(model, item):
    kind = item[0]
    if kind == "data":
        model.data_row(item[1], item[2])
    elif kind == "config":
        model.config(item[1])
    elif kind == "idle":
        model.idle(item[1])
    elif kind in ("dsp_reset", "dsp_reset_live"):
        model.dsp_reset()
    elif kind == "dec_reset":
        model.dec_reset()
    elif kind == "wait":
        model.wait_quiet()
    else:
        raise ValueError(kind)


def run_top(items, mutant=None, engine_mutant=None):
    model = Decoder(mutant, engine_mutant)
    for item in items:
        apply_item(model, item)
    return model


def payload_lines(model):
    return [line for line in model.lines if line[0] != STATUS]


def status_lines(model):
    return [line[1] for line in model.lines if line[0] == STATUS]


def counter_lines(model):
    return [line[1] & ((1 << 96) - 1) for line in model.lines if line[0] == STATUS]


def with_packet(case, label, settings):
    items = list(case.items)
    index = case.marks[label]
    _, word, reliability = items[index]
    threshold, veto_enable, bypass = settings
    word &= ~(3 << 8 | 1 << 12 | 0xF << 16)
    word |= threshold << 8 | veto_enable << 12 | bypass << 16
    items[index] = ("config", word, reliability)
    return items


def top_workload():
    case = TopCase("workload", 201, flipped=(0.40, 0.30, 0.20, 0.10))
    case.rows(3800, TOP_WORKLOAD_FLIPS)
    case.rows(TERMINATION, TOP_WORKLOAD_FLIPS, payload=0)
    case.wait()
    case.packet(status=True)
    return case


def top_clean():
    case = TopCase("clean", 202)
    case.rows(1200)
    case.rows(TERMINATION, payload=0)
    case.wait()
    case.packet(status=True)
    return case


def top_errors():
    case = TopCase("errors", 203)
    schedule, last = pattern_schedule(case.rng, 245, 7)
    chain, footprint = four_pass_chain(case.rng, last + 250)
    schedule.update(chain)
    case.designed_rows(max(footprint) + 1, schedule)
    case.rows(TERMINATION, payload=0)
    case.wait()
    case.packet(status=True)
    return case


def top_status():
    case = TopCase("status", 204, flipped=MOSTLY_LOW)
    case.rows(300, TOP_WORKLOAD_FLIPS)
    for _ in range(10):
        case.packet(status=True)
    case.rows(800, TOP_WORKLOAD_FLIPS)
    for n in range(900):
        case.rows(1, TOP_WORKLOAD_FLIPS)
        if n % 5 == 4 or n % 7 == 0:
            case.packet(status=True)
        if n == 450:
            for _ in range(8):
                case.packet(status=True)
    case.wait()
    case.packet(status=True)

    # Merge a request that follows a settings write, then show the new settings
    case.packet(settings=(1, 0, 0b1010))
    case.packet(status=True)
    case.wait()
    case.packet(status=True)
    return case


def top_restart():
    case = TopCase("restart", 205, flipped=MOSTLY_LOW)
    case.rows(1100, TOP_WORKLOAD_FLIPS)
    case.packet(restart=True)
    case.rows(90, TOP_WORKLOAD_FLIPS)
    case.packet(restart=True)
    case.packet(restart=True)
    case.rows(30, TOP_WORKLOAD_FLIPS)
    case.packet(restart=True)
    case.idle(37)
    case.rows(10, TOP_WORKLOAD_FLIPS)
    case.packet(settings=(3, 0, 0))
    case.mark("deferred")
    case.rows(1140, TOP_WORKLOAD_FLIPS)
    case.wait()
    case.packet(status=True)
    return case


def top_dsp_reset():
    case = TopCase("dsp_reset", 206, flipped=MOSTLY_LOW)
    case.packet(settings=(2, 1, 0))
    case.rows(1200, TOP_WORKLOAD_FLIPS)
    case.dsp_reset()
    case.rows(30, TOP_WORKLOAD_FLIPS)
    case.dsp_reset()
    case.rows(1150, TOP_WORKLOAD_FLIPS)
    case.idle(20)
    case.rows(50, TOP_WORKLOAD_FLIPS)
    case.wait()
    case.packet(status=True)
    return case


def top_dsp_reset_traffic():
    """dsp_clk resets in full-rate traffic, each more than 64 rows after the last start.

    The rows that a reset finds in the FIFO are lost, and their count depends on the clock phases, so
    the payload of each stream that a reset ends is given for every count up to LOST_MAX."""
    case = TopCase("dsp_reset_traffic", 209, flipped=UNFLAGGED)
    case.packet(settings=(3, 1, 0))
    case.rows(1200, TWO_FLIPS)
    for _ in range(4):
        case.dsp_reset_live()
        case.rows(300, TWO_FLIPS)
    case.rows(TERMINATION, TWO_FLIPS, payload=0)
    case.wait()
    return case


def live_streams(items):
    """Split the items at each dsp_clk reset in traffic."""
    streams = [[]]
    for item in items:
        if item[0] == "dsp_reset_live":
            streams.append([])
        else:
            streams[-1].append(item)
    return streams


def stream_words(settings, items, lost):
    """Payload words of one stream that a dsp_clk reset ends with `lost` of its last rows in the FIFO.

    The next stream's start flushes the partial word, and its rows read nothing of the old stream,
    so the old stream's words depend on its own rows alone."""
    rows = [item for item in items if item[0] == "data"]
    if any(item[0] not in ("data", "config") for item in items) or lost > len(rows):
        raise RuntimeError("a stream ended by a dsp_clk reset in traffic holds only rows and settings")
    kept = items[:len(items) - lost] if lost else list(items)
    if any(item[0] != "data" for item in items[len(items) - lost:]):
        raise RuntimeError("the rows that a dsp_clk reset may take follow the stream's last packet")
    taken = len(rows) - lost
    flush = [("dsp_reset",)] + [("data", 0, 0)] * (TERMINATION + 1)
    model = run_top(settings + kept + flush)
    words = [word for kind, word in payload_lines(model)]
    return words[:(taken * PAYLOAD_BITS + 127) // 128]


def live_lines(case):
    """Output lines of a case with dsp_clk resets in traffic: the variants of each stream that a reset
    ends, then the lines that follow the last of them."""
    lines = []
    settings = []
    whole = []
    for items in live_streams(case.items)[:-1]:
        variants = [stream_words(settings, items, lost) for lost in range(LOST_MAX + 1)]
        whole.extend(variants[0])

        # The words that every variant shares lead, then each variant's own
        common = 0
        while all(len(words) > common and words[common] == variants[0][common] for words in variants):
            common += 1
        lines.extend((PAYLOAD, word) for word in variants[0][:common])
        lines.append((VARIANTS, LOST_MAX + 1))
        for lost, words in enumerate(variants):
            lines.append((VARIANT, lost))
            lines.extend((PAYLOAD, word) for word in words[common:])
        lines.append((VARIANTS_END, 0))
        settings = settings + [item for item in items if item[0] == "config"]

    # With no row lost, the streams' own words must be the case's, and the lines after them follow
    seen = 0
    for position, (kind, word) in enumerate(case.model.lines):
        if seen == len(whole):
            break
        if kind != PAYLOAD or word != whole[seen]:
            raise RuntimeError("the streams' own payload differs from the case's payload with no row lost")
        seen += 1
    else:
        position = len(case.model.lines)
    if seen != len(whole):
        raise RuntimeError("the case's payload is shorter than its streams' own")
    return lines + case.model.lines[position:]


def top_dec_reset():
    case = TopCase("dec_reset", 207)

    # Give every engine corrections, vetoes and failures, then change the settings
    chain, footprint = four_pass_chain(case.rng, 60)
    case.designed_rows(700, chain, footprint, TOP_WORKLOAD_FLIPS)
    case.packet(settings=(1, 0, 0b0010), restart=True)
    case.rows(600, TOP_WORKLOAD_FLIPS)
    case.dec_reset()
    case.rows(1300, TOP_WORKLOAD_FLIPS)
    case.wait()
    case.packet(status=True)
    return case


def top_config():
    case = TopCase("config", 208)
    case.rows(1100, TOP_WORKLOAD_FLIPS)
    case.wait()
    case.packet(settings=(3, 1, 0), clear=True, status=True)
    case.packet(settings=(2, 1, 0))
    case.mark("threshold")
    case.packet(restart=True)
    case.rows(300, TOP_WORKLOAD_FLIPS)
    case.packet(settings=(2, 0, 0), restart=True)
    case.mark("veto")
    case.rows(300, TOP_WORKLOAD_FLIPS)
    case.packet(settings=(2, 1, 0b0100))
    case.mark("bypass")
    case.idle(5)
    case.packet(restart=True)
    chain, footprint = four_pass_chain(case.rng, 60)
    case.designed_rows(1300, chain, footprint, TOP_WORKLOAD_FLIPS)
    case.wait()
    case.packet(status=True)
    return case


def check_top(case):
    model = case.model
    checks = []
    name = case.name
    payload = payload_lines(model)
    if name == "config":
        variants = (("threshold", (3, 1, 0)), ("veto", (2, 1, 0)), ("bypass", (2, 1, 0)))
        for label, settings in variants:
            other = run_top(with_packet(case, label, settings))
            checks.append((f"{label} change alters the payload", payload != payload_lines(other)))
            checks.append((f"{label} change alters the counters", counter_lines(model) != counter_lines(other)))
    if name == "errors":
        for engine in range(ENGINES):
            bypass = ("config", config_word(random.Random(engine), (3, 1, 1 << engine), False, False, False), 0)
            other = run_top([bypass] + case.items)
            checks.append((f"engine {engine} is needed for the payload", payload != payload_lines(other)))
    if name == "dec_reset":
        other = run_top(case.items, mutant="settings_survive_dec_reset")
        checks.append(("settings reset alters the payload", payload != payload_lines(other)))
        before = model.counters_at_reset[0]
        checks.append(("every counter counts before the reset", all(all(counter) for counter in before)))
        other = run_top(case.items, mutant="counters_survive_dec_reset")
        checks.append(("counter reset alters the reply", counter_lines(model) != counter_lines(other)))
    if name == "status":
        checks.append(("a request merges after a settings write", model.stats["merged_after_write"] > 0))
        other = run_top(case.items, mutant="no_status_merge")
        checks.append(("the merge alters the replies", status_lines(model) != status_lines(other)))
    if name == "restart":
        checks.append(("a restart waits for the start spacing", model.stats["deferred_rows"] > 0))
        other = run_top(with_packet(case, "deferred", (3, 1, 0)))
        checks.append(("a deferred start takes the latest settings", payload != payload_lines(other)))
    if name == "dsp_reset":
        checks.append(("a restart waits for the start spacing", model.stats["deferred_rows"] > 0))
    if name == "dsp_reset_traffic":
        # Each reset's start lands on the first row after it, every row is correctable when each stream
        # starts where the line side starts it, and a row lost to a reset changes its stream's payload
        resets = sum(1 for item in case.items if item[0] == "dsp_reset_live")
        checks.append(("one start per stream", model.stats["starts"] == resets + 1))
        checks.append(("no start deferred", model.stats["deferred_rows"] == 0))
        checks.append(("no residual error", top_residual(case)["rows"] == 0))
        # The bench finds the rows that each reset took by the one variant that matches
        settings = []
        distinct = True
        for items in live_streams(case.items)[:-1]:
            variants = [tuple(stream_words(settings, items, lost)) for lost in range(LOST_MAX + 1)]
            distinct = distinct and len(set(variants)) == len(variants)
            settings = settings + [item for item in items if item[0] == "config"]
        checks.append(("each count of lost rows gives its own payload", distinct))
    if name in ("workload", "errors", "status", "restart", "dsp_reset", "dec_reset", "config"):
        other = run_top(case.items, engine_mutant="no_veto")
        checks.append(("veto alters the payload", payload != payload_lines(other)))
    if name == "clean":
        checks.append(("no correction in a clean stream", sum(sum(c) for c in model.counters) == 0))
    if name != "dsp_reset_traffic":
        # The counters at the end depend on the rows that the resets take from the FIFO
        checks.append(("exact reply at the end", model.lines[-1][0] == STATUS))
    return checks


def top_residual(case):
    model = case.model
    position = Counter()
    residual = Counter()
    for segment, payload in model.out_rows:
        truth = case.truth[segment][position[segment]]
        position[segment] += 1
        wrong = (payload ^ truth).bit_count()
        residual["bits"] += wrong
        residual["rows"] += wrong > 0
    return residual


def write_top(case):
    base = os.path.join(TOP_DIR, case.name)
    with open(base + ".in.hex", "w") as handle:
        for item in case.items:
            kind = item[0]
            if kind == "data":
                handle.write(f"{DATA:02x}{0:02x}{item[2]:064x}{item[1]:032x}\n")
            elif kind == "config":
                handle.write(f"{CONFIG:02x}{0:02x}{item[2]:064x}{item[1]:032x}\n")
            elif kind == "idle":
                handle.write(f"{IDLE:02x}{item[1]:02x}{0:096x}\n")
            elif kind == "dsp_reset":
                handle.write(f"{DSP_RESET:02x}{0:098x}\n")
            elif kind == "dsp_reset_live":
                handle.write(f"{DSP_RESET_LIVE:02x}{0:098x}\n")
            elif kind == "dec_reset":
                handle.write(f"{DEC_RESET_ITEM:02x}{0:098x}\n")
            elif kind == "wait":
                handle.write(f"{WAIT:02x}{0:098x}\n")
        handle.write(f"{END:02x}{0:098x}\n")
    lines = case.model.lines
    if any(item[0] == "dsp_reset_live" for item in case.items):
        lines = live_lines(case)
    with open(base + ".out.hex", "w") as handle:
        for kind, word in lines:
            handle.write(f"{kind:02x}{word:032x}\n")
        handle.write(f"{END:02x}{0:032x}\n")
    for suffix, count in ((".in.hex", len(case.items)), (".out.hex", len(lines))):
        if count + 1 > TOP_DEPTH:
            raise RuntimeError(f"{case.name}{suffix} has {count + 1} lines, more than {TOP_DEPTH}")


def remove_stale(directory, names):
    for path in glob.glob(os.path.join(directory, "*.hex")):
        if os.path.basename(path).split(".")[0] not in names:
            os.remove(path)


def report(checks):
    failures = 0
    for label, passed in checks:
        print(f"    check {label}: {'ok' if passed else 'FAILED'}")
        failures += not passed
    return failures


def main():
    sys.stdout.reconfigure(line_buffering=True)
    os.makedirs(ENGINE_DIR, exist_ok=True)
    os.makedirs(TOP_DIR, exist_ok=True)
    failures = 0

    # Build, run and write the engine cases
    engine_builders = (engine_workload, engine_clean, engine_errors, engine_veto_off, engine_bypass,
                       engine_restart, engine_reset, engine_prestart)
    print("engine cases")
    for builder in engine_builders:
        case = builder()
        outputs, events, stats, residual = run_engine(case.lines)
        write_engine(case, outputs, events)
        rows = sum(1 for line in case.lines if line[0] == "row")
        resets = sum(1 for line in case.lines if line[0] == "reset")
        print(f"  {case.name}: {rows} rows, {resets} resets, {len(outputs)} out rows, "
              f"{case.flips} flipped bits, {stats['starts']} starts")
        print(f"    corrected {stats['corrected_bits']} bits ({stats['virtual_bits']} virtual, "
              f"{stats['merged_words']} merged words), vetoed {stats['vetoed']}, failed {stats['failed']} "
              f"(pre-start {stats['prestart_failed']}), bypassed {stats['bypassed']}")
        decisions = " ".join(f"{d}:{stats[f'decision{d}']}" for d in range(1, 8))
        print(f"    decisions {decisions}; residual {residual['bits']} bits in {residual['rows']} out rows")
        for note in case.notes:
            print(f"    note: {note}")
        failures += report(check_engine(case, outputs, events, stats))
    remove_stale(ENGINE_DIR, ENGINE_CASES)

    # Build, run and write the decoder cases
    top_builders = (top_workload, top_clean, top_errors, top_status, top_restart, top_dsp_reset,
                    top_dsp_reset_traffic, top_dec_reset, top_config)
    print("decoder cases")
    for builder in top_builders:
        case = builder()
        write_top(case)
        model = case.model
        stats = model.stats
        residual = top_residual(case)
        print(f"  {case.name}: {len(case.items)} items, {stats['rows']} rows, {stats['packets']} packets, "
              f"{case.flips} flipped bits, {stats['starts']} starts, {stats['payload_words']} payload words, "
              f"{model.exact_replies} exact replies")
        for e, engine in enumerate(model.engines):
            s = engine.stats
            print(f"    engine {e}: {s['rows']} rows, corrected {s['corrected_bits']}, vetoed {s['vetoed']}, "
                  f"failed {s['failed']} (pre-start {s['prestart_failed']}), bypassed {s['bypassed']}")
        for n, counters in enumerate(model.counters_at_reset):
            shown = ", ".join("/".join(str(count) for count in counter) for counter in counters)
            print(f"    counters before dec_clk reset {n + 1}: {shown}")
        if stats["merged_requests"]:
            print(f"    {stats['merged_requests']} quiet status requests merged")
        print(f"    residual {residual['bits']} payload bits in {residual['rows']} of {len(model.out_rows)} rows")
        failures += report(check_top(case))
    remove_stale(TOP_DIR, TOP_CASES)

    # Report the size of the case files
    total = 0
    for directory in (ENGINE_DIR, TOP_DIR):
        for path in glob.glob(os.path.join(directory, "*.hex")):
            total += os.path.getsize(path)
    print(f"case files: {total / 1e6:.2f} MB")

    if failures:
        print(f"gen_cases: {failures} checks FAILED")
        return 1
    print("gen_cases: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
