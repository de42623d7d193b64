# ============================================================================
# make_vectors.py: syndrome_unit bench words and their syndromes
# ============================================================================

import argparse
import os
import random

from model import rs_code


def received_word(rng, index):
    """A codeword with 0 to 25 symbol errors, or every tenth word random."""
    if index % 10 == 9:
        return [rng.randrange(1024) for _ in range(rs_code.CODE_LENGTH)]
    message = [rng.randrange(1024) for _ in range(rs_code.MESSAGE_LENGTH)]
    received = rs_code.encode(message)
    errors = rng.randint(0, rs_code.CORRECTABLE) if rng.random() < 0.8 else rng.randint(18, 25)
    for position in rng.sample(range(rs_code.CODE_LENGTH), errors):
        received[position] ^= rng.randrange(1, 1024)
    return received


def pack(values):
    word = 0
    for index, value in enumerate(values):
        word |= value << (10 * index)
    return word


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--words", type=int, default=200)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    os.makedirs(arguments.out, exist_ok=True)
    words = []
    syndromes = []
    for index in range(arguments.words):
        received = received_word(rng, index)
        words.append("%0900x" % pack(received))
        syndromes.append("%085x" % pack(rs_code.syndromes(received)))
    with open(os.path.join(arguments.out, "words.memh"), "w") as handle:
        handle.write("\n".join(words) + "\n")
    with open(os.path.join(arguments.out, "syndromes.memh"), "w") as handle:
        handle.write("\n".join(syndromes) + "\n")
    print("vectors: %d words, seed %d" % (arguments.words, arguments.seed))


if __name__ == "__main__":
    main()
