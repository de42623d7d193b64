#!/usr/bin/env python3
# ============================================================================
# make_vectors.py: reference codewords for the encoder testbench
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import rs_code  # noqa: E402


def messages(generator, count):
    """Edge patterns first, then random messages."""
    size = rs_code.MESSAGE_LENGTH
    yield [0] * size
    yield [0x3FF] * size
    yield [1] + [0] * (size - 1)
    yield [0] * (size - 1) + [1]
    for _ in range(count):
        yield [generator.randrange(1024) for _ in range(size)]


def main():
    parser = argparse.ArgumentParser(description="Reference codewords for the encoder testbench")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    lines = []
    total = 0
    for message in messages(generator, arguments.count):
        codeword = rs_code.encode(message)
        if any(rs_code.syndromes(codeword)):
            raise SystemExit("model codeword has nonzero syndromes")
        lines.extend("%03x" % symbol for symbol in codeword)
        total += 1

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d codewords written to %s" % (total, arguments.output))


if __name__ == "__main__":
    main()
