#!/usr/bin/env python3
# Reference model self-check

import argparse
import itertools
import random
import sys

# Keep compiled bytecode out of the source folder
sys.dont_write_bytecode = True

import bch
from engine import Engine
from top import Decoder
from zipper import (PAYLOAD_BITS, PAYLOAD_MASK, ROW_BITS, WINDOW, Channel, StreamEncoder, mark)


def direct_syndromes(word):
    """Syndromes straight from their definition, without the byte tables."""
    s1 = 0
    s3 = 0
    for j in range(255):
        if word >> j & 1:
            s1 ^= bch.EXP[254 - j]
            s3 ^= bch.EXP[(3 * (254 - j)) % 255]
    return s1, s3, word.bit_count() & 1


def evaluate(poly, x):
    total = 0
    power = 1
    for k in range(poly.bit_length()):
        if poly >> k & 1:
            total ^= power
        power = bch.gf_mul(power, x)
    return total


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, label, passed, detail=""):
        state = "ok" if passed else "FAILED"
        print(f"  {label}: {state}{'  ' + detail if detail else ''}")
        self.failures += not passed


def check_code(checker, rng):
    print("component code")
    checker.expect("g(x) has degree 16 and roots alpha, alpha^3",
                   bch.PARITY_DEGREE == 16 and evaluate(bch.GENERATOR, 2) == 0
                   and evaluate(bch.GENERATOR, bch.EXP[3]) == 0)

    # Encode random messages and test them against the definition
    good = True
    for _ in range(300):
        message = rng.getrandbits(bch.MESSAGE_BITS)
        word = bch.encode(message)
        good &= direct_syndromes(word) == (0, 0, 0) and bch.syndromes(word) == (0, 0, 0)
        good &= word & bch.MESSAGE_MASK == message
    checker.expect("300 random codewords are systematic with zero syndromes", good)

    # Every pattern of up to two errors on one codeword
    codeword = bch.encode(rng.getrandbits(bch.MESSAGE_BITS))
    patterns = 0
    wrong = 0
    for count in range(3):
        for positions in itertools.combinations(range(bch.CODE_BITS), count):
            received = codeword
            for position in positions:
                received ^= 1 << position
            decision, located = bch.decode(received)
            patterns += 1
            if located != list(positions):
                wrong += 1
    checker.expect("every pattern of up to two errors is located", wrong == 0,
                   f"{patterns} patterns, {wrong} wrong")

    # Three errors are always detected
    missed = 0
    decisions = {3: 0, 6: 0}
    for _ in range(20000):
        positions = rng.sample(range(bch.CODE_BITS), 3)
        received = codeword
        for position in positions:
            received ^= 1 << position
        decision, located = bch.decode(received)
        if located is not None:
            missed += 1
        else:
            decisions[decision] = decisions.get(decision, 0) + 1
    checker.expect("20000 random triple errors are flagged", missed == 0,
                   f"decision 3: {decisions[3]}, decision 6: {decisions[6]}")

    # Four errors either fail or land on another codeword
    aliases = 0
    bad = 0
    for _ in range(5000):
        received = codeword
        for position in rng.sample(range(bch.CODE_BITS), 4):
            received ^= 1 << position
        _, located = bch.decode(received)
        if located is not None:
            aliases += 1
            for position in located:
                received ^= 1 << position
            bad += direct_syndromes(received) != (0, 0, 0)
    checker.expect("four-error aliases end on a codeword", bad == 0,
                   f"{aliases} of 5000 alias")


def check_streams(checker, rng):
    print("zipper streams")
    encoder = StreamEncoder()
    channel = Channel(rng)

    # A clean stream leaves one engine unchanged
    engine = Engine()
    sent = []
    same = True
    for i in range(800):
        real = encoder.encode(rng.getrandbits(PAYLOAD_BITS))
        sent.append(real)
        output, event = engine.push(int(i == 0), 0x01, 0, real)
        same &= event == (0, 0, 0)
        if output is not None:
            same &= output[3] == sent[i - WINDOW]
    checker.expect("a clean stream passes one engine unchanged", same)

    # Sparse low-reliability errors are all cleared by one engine
    encoder.start()
    engine = Engine()
    sent = []
    residual = 0
    flips_total = 0
    for i in range(1200):
        real = encoder.encode(rng.getrandbits(PAYLOAD_BITS))
        sent.append(real)
        flips = 1 << rng.randrange(ROW_BITS) if i % 5 == 0 else 0
        flips_total += flips.bit_count()
        received, reliability = channel.transmit(real, flips, {k: 0 for k in range(ROW_BITS) if flips >> k & 1})
        output, _ = engine.push(int(i == 0), 0x01, mark(reliability, 3), received)
        if output is not None:
            residual += (output[3] ^ sent[i - WINDOW]).bit_count()
    checker.expect("sparse errors are cleared by one engine", residual == 0 and flips_total > 0,
                   f"{flips_total} flips, {residual} left")

    # Four chained engines leave fewer errors than one
    encoder.start()
    decoder = Decoder()
    single = Engine()
    truth = []
    left_single = 0
    for i in range(2400):
        payload = rng.getrandbits(PAYLOAD_BITS) if i < 1300 else 0
        real = encoder.encode(payload)
        truth.append(real)
        received, reliability = channel.transmit(real, channel.random_flips((50, 30, 15, 5)))
        decoder.data_row(received, reliability)
        output, _ = single.push(int(i == 0), 0x01, mark(reliability, 3), received)
        if output is not None and i - WINDOW < 1300:
            left_single += ((output[3] ^ truth[i - WINDOW]) & PAYLOAD_MASK).bit_count()
    left_four = sum((payload ^ (truth[k] & PAYLOAD_MASK)).bit_count() for k, (_, payload) in enumerate(decoder.out_rows)
                    if k < 1300)
    checker.expect("four engines leave fewer payload errors than one", left_four < left_single,
                   f"one engine {left_single}, four engines {left_four}")


def run_checks(seed):
    checker = Checker()
    rng = random.Random(seed)
    check_code(checker, rng)
    check_streams(checker, rng)
    return checker.failures


def main():
    parser = argparse.ArgumentParser(description="Check the zipper reference model.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="run only with a corrupted S3, which must fail")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    if not args.inject_fault:
        failures = run_checks(args.seed)
        print(f"model checks: {'PASS' if failures == 0 else f'FAIL ({failures})'}")

    # Corrupt S3 and make sure the same checks notice
    print("fault injection: S3 corrupted by 0x01")
    bch.syndrome_fault = 0x01
    injected = run_checks(args.seed)
    bch.syndrome_fault = 0
    if injected:
        print(f"fault injection: {injected} checks failed, as they must")
    else:
        print("fault injection: no check failed, so the checks are too weak")

    if args.inject_fault:
        return 1 if injected else 0
    return 0 if failures == 0 and injected else 1


if __name__ == "__main__":
    sys.exit(main())
