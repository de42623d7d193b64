#!/usr/bin/env python3
# ============================================================================
# make_vectors.py: codeword streams and solver results for the bench
# ============================================================================

import argparse
import os
import random

import rs_reference as rs

NO_ABORT = 255


def make_codeword(generator, errors, positions=()):
    message_bits = [generator.randrange(2) for _ in range(rs.MESSAGE_LENGTH * rs.SYMBOL_BITS)]
    sent = rs.encode(rs.message_from_bits(message_bits))
    received = list(sent)
    chosen = list(positions)
    others = [k for k in range(rs.CODE_LENGTH) if k not in chosen]
    chosen += generator.sample(others, max(0, errors - len(chosen)))
    for k in chosen[:errors]:
        received[k] ^= generator.randrange(1, rs.FIELD_SIZE)
    return sent, received


def overflow_codeword(generator):
    """Adds a multiple of (x - alpha^0)...(x - alpha^32), so only S_33 is nonzero."""
    sent, received = make_codeword(generator, 0)
    pattern = [1]
    for i in range(rs.PARITY_LENGTH - 1):
        root = rs.alpha_power(i)
        product = [0] * (len(pattern) + 1)
        for j, coefficient in enumerate(pattern):
            product[j + 1] ^= coefficient
            product[j] ^= rs.multiply(coefficient, root)
        pattern = product
    for power, coefficient in enumerate(pattern):
        received[rs.CODE_LENGTH - 1 - power] ^= coefficient
    return sent, received


def plan(generator):
    """One entry per codeword and its stimulus."""
    entries = []

    def add(errors, forward=1, abort=NO_ABORT, gap=None, rate=60, hold=0, solve=85,
            ready=70, trap=0, positions=(), special=None):
        entries.append(dict(errors=errors, forward=forward, abort=abort,
                            gap=generator.randrange(40, 140) if gap is None else gap,
                            rate=rate, hold=hold, solve=solve, ready=ready, trap=trap,
                            positions=positions, special=special))

    # Every correctable count, with the first, OAM and last symbols hit
    for errors in range(rs.CORRECTABLE + 1):
        edges = (0, 1, 325, 359) if errors >= 4 and errors % 2 == 0 else ()
        add(errors, positions=edges)

    # Failed codewords, forwarded
    for errors in (18, 19, 20, 23, 26, 34, 60):
        add(errors)
    add(0, special="overflow")
    # One short of its roots, so it must fail
    add(3, special="short degree")

    # Codewords that are not forwarded
    for errors in (0, 5, 17, 20, 3, 0, 25, 9):
        add(errors, forward=0)

    # Aborts between normal codewords
    add(4, abort=1)
    add(7)
    add(9, abort=90)
    add(12)
    add(2, abort=179)
    add(0)

    # The sink stops just after the read-out has left a forwarded codeword,
    # and seven codewords that are not forwarded follow it
    add(6, gap=0, rate=100, ready=100, hold=2000, trap=1)
    for index in range(7):
        add(generator.choice([0, 9, 19]), forward=0, gap=0, rate=100, ready=100)
    for index in range(3):
        add(generator.randrange(0, 18), gap=0, rate=100, ready=70)

    # Long back-pressure with back-to-back codewords, so the slots fill up
    for index in range(18):
        errors = generator.choice([0, 1, 3, 8, 17, 21])
        forward = 0 if index in (5, 6, 11) else 1
        add(errors, forward=forward, gap=generator.randrange(0, 6), rate=100,
            hold=3500 if index == 0 else 0, ready=70)

    # Slow solver and random back-pressure: several solved slots wait
    for index in range(14):
        add(generator.randrange(0, 18), gap=generator.randrange(0, 4), rate=100,
            solve=500, ready=40)

    # Eight codewords that are not forwarded wait for a late first result,
    # so every slot is full while the read-out has passed all of them
    for index in range(9):
        add(generator.choice([0, 4, 20]), forward=0, gap=0, rate=100,
            solve=3000 if index == 0 else 85, ready=70)
    for index in range(3):
        add(generator.randrange(0, 18), gap=generator.randrange(0, 4), rate=100, ready=70)

    # Idle pipeline, always ready, for latency
    for index in range(8):
        add(generator.randrange(0, 18), gap=300, rate=60, solve=85, ready=100)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)

    entries = plan(generator)
    pairs, control, results, expect, blocks = [], [], [], [], []
    for entry in entries:
        if entry["special"] == "overflow":
            sent, received = overflow_codeword(generator)
        else:
            sent, received = make_codeword(generator, entry["errors"], entry["positions"])
        result = rs.solve(received)
        if entry["special"] == "short degree":
            result["degree"] -= 1
        good, repaired = rs.correct(received, result)
        if entry["errors"] <= rs.CORRECTABLE and entry["special"] is None:
            assert good and repaired == sent, "reference failed to correct"

        for p in range(rs.CODE_LENGTH // 2):
            pairs.append(received[2 * p] | received[2 * p + 1] << 10)

        stamp = generator.randrange(4096)
        word = (stamp
                | entry["forward"] << 12
                | entry["abort"] << 13
                | entry["gap"] << 21
                | entry["rate"] << 31
                | entry["hold"] << 38
                | entry["solve"] << 52
                | entry["ready"] << 64
                | entry["trap"] << 71)
        control.append(word)

        packed = 0
        for j, coefficient in enumerate(result["lambda"]):
            packed |= coefficient << (10 * j)
        for j, coefficient in enumerate(result["omega"]):
            packed |= coefficient << (180 + 10 * j)
        packed |= (result["degree"] & 0x3F) << 350
        packed |= int(result["overflow"]) << 356
        results.append(packed)

        errors_counted = result["degree"] if good else 0
        expect.append(int(good) | errors_counted << 1 | repaired[325] << 6)
        if good:
            blocks.extend(rs.blocks_from_symbols(repaired))
        else:
            blocks.extend([rs.ERROR_BLOCK] * 50)

    def write(name, values, digits):
        with open(os.path.join(arguments.out, name), "w") as handle:
            for value in values:
                handle.write(f"{value:0{digits}x}\n")

    write("count.hex", [len(entries)], 4)
    write("pairs.hex", pairs, 5)
    write("control.hex", control, 18)
    write("results.hex", results, 90)
    write("expect.hex", expect, 4)
    write("blocks.hex", blocks, 17)
    print(f"codewords {len(entries)}")


if __name__ == "__main__":
    main()
