# ============================================================================
# make_vectors.py: key_solver bench vectors and expected results
# ============================================================================

import argparse
import json
import os
import random

from model import rs_code

LOCATOR_TERMS   = rs_code.CORRECTABLE + 1
EVALUATOR_TERMS = rs_code.CORRECTABLE
AUXILIARY_TERMS = rs_code.CORRECTABLE

multiply = rs_code.multiply


# ----------------------------------------------------------------------------
# Solver as built
# ----------------------------------------------------------------------------

def solve(syndrome):
    """Berlekamp-Massey with 18 locator and 17 auxiliary terms kept.

    The auxiliary polynomial is held already shifted, and the discrepancy
    reads S_(r-m) modulo 34 as the syndrome ring does.  Returns the
    locator, the evaluator and the length L.
    """
    locator = [1] + [0] * (LOCATOR_TERMS - 1)
    auxiliary = [1] + [0] * (AUXILIARY_TERMS - 1)
    length = 0
    inverse = 1
    for step in range(rs_code.PARITY_LENGTH):
        discrepancy = 0
        for m in range(LOCATOR_TERMS):
            discrepancy ^= multiply(locator[m], syndrome[(step - m) % rs_code.PARITY_LENGTH])
        scale = multiply(discrepancy, inverse)
        updated = [locator[0]] + [locator[j] ^ multiply(scale, auxiliary[j - 1])
                                  for j in range(1, LOCATOR_TERMS)]
        if discrepancy and 2 * length <= step:
            auxiliary = locator[:AUXILIARY_TERMS]
            length = step + 1 - length
            inverse = rs_code.inverse(discrepancy)
        else:
            auxiliary = [0] + auxiliary[:-1]
        locator = updated
    evaluator = rs_code.evaluator(syndrome, locator)[:EVALUATOR_TERMS]
    return locator, evaluator, length


def check_against_model(syndrome, locator, length):
    """With L <= 17 the kept terms lose nothing, so the model's full solve agrees."""
    full_locator, full_length = rs_code.berlekamp_massey(syndrome)
    if length <= rs_code.CORRECTABLE:
        assert full_length == length
        assert full_locator[:LOCATOR_TERMS] == locator
        assert not any(full_locator[LOCATOR_TERMS:])
    else:
        assert full_length > rs_code.CORRECTABLE


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def error_counts(rng, count):
    """Fixed corner counts first, then mostly correctable counts."""
    counts = [0, rs_code.CORRECTABLE, 1, rs_code.CORRECTABLE + 1, 25]
    while len(counts) < count:
        if rng.random() < 0.8:
            counts.append(rng.randint(0, rs_code.CORRECTABLE))
        else:
            counts.append(rng.randint(rs_code.CORRECTABLE + 1, 25))
    return counts[:count]


def make_case(rng, errors):
    message = [rng.randrange(1024) for _ in range(rs_code.MESSAGE_LENGTH)]
    received = rs_code.encode(message)
    pattern = {}
    for position in rng.sample(range(rs_code.CODE_LENGTH), errors):
        pattern[position] = rng.randrange(1, 1024)
        received[position] ^= pattern[position]
    return rs_code.syndromes(received), pattern


def special_syndromes(rng):
    """Syndromes that no small error pattern gives: the longest length and noise."""
    longest = [0] * (rs_code.PARITY_LENGTH - 1) + [rng.randrange(1, 1024)]
    noise = [rng.randrange(1024) for _ in range(rs_code.PARITY_LENGTH)]
    return [longest, noise]


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return word


def record(syndrome, slot):
    locator, evaluator, length = solve(syndrome)
    check_against_model(syndrome, locator, length)
    overflow = int(length > rs_code.CORRECTABLE)
    word = pack(syndrome, 10)
    word |= pack(locator, 10) << 340
    word |= pack(evaluator, 10) << 520
    word |= length << 690
    word |= overflow << 696
    word |= slot << 697
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=300)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    patterns = {}
    for direction in "ab":
        lines = []
        patterns[direction] = []
        for errors in error_counts(rng, arguments.cases - 2):
            syndrome, pattern = make_case(rng, errors)
            lines.append("%0175x" % record(syndrome, rng.randrange(8)))
            patterns[direction].append({str(position): value for position, value in pattern.items()})
        for syndrome in special_syndromes(rng):
            lines.append("%0175x" % record(syndrome, rng.randrange(8)))
            patterns[direction].append(None)
        with open(os.path.join(arguments.out, "cases_%s.memh" % direction), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "patterns.json"), "w") as handle:
        json.dump(patterns, handle)
    print("vectors: %d cases per direction, seed %d" % (arguments.cases, arguments.seed))


if __name__ == "__main__":
    main()
