# ============================================================================
# check_results.py: error patterns from the solver's locator and evaluator
# ============================================================================

import json
import os
import sys

from model import rs_code


def unpack(text, count):
    word = int(text, 16)
    return [(word >> (10 * index)) & 0x3FF for index in range(count)]


def corrections(locator, evaluator):
    """Chien search over the 360 positions and Forney, keyed by line position."""
    slope = rs_code.derivative(locator)
    found = {}
    for exponent in range(rs_code.CODE_LENGTH):
        location_inverse = rs_code.alpha_power(-exponent)
        if rs_code.evaluate(locator, location_inverse) == 0:
            numerator = rs_code.multiply(rs_code.alpha_power(exponent),
                                         rs_code.evaluate(evaluator, location_inverse))
            denominator = rs_code.evaluate(slope, location_inverse)
            value = rs_code.multiply(numerator, rs_code.inverse(denominator)) if denominator else None
            found[rs_code.CODE_LENGTH - 1 - exponent] = value
    return found


def main():
    directory = sys.argv[1]
    with open(os.path.join(directory, "patterns.json")) as handle:
        patterns = json.load(handle)
    with open(os.path.join(directory, "results.txt")) as handle:
        results = [line.split() for line in handle if line.strip()]

    failures = 0
    corrected = 0
    heavy = 0
    heavy_low_degree = 0
    heavy_accepted = 0
    seen = {"a": 0, "b": 0}
    for fields in results:
        direction = "ab"[int(fields[0])]
        index = int(fields[1])
        locator = unpack(fields[2], rs_code.CORRECTABLE + 1)
        evaluator = unpack(fields[3], rs_code.CORRECTABLE)
        degree = int(fields[4])
        overflow = int(fields[5])
        seen[direction] += 1
        pattern = patterns[direction][index]
        if pattern is None:
            continue
        pattern = {int(position): value for position, value in pattern.items()}

        if len(pattern) > rs_code.CORRECTABLE:
            heavy += 1
            if not overflow:
                heavy_low_degree += 1
                if len(corrections(locator, evaluator)) == degree:
                    heavy_accepted += 1
            continue

        found = corrections(locator, evaluator) if not overflow else {}
        if overflow or degree != len(pattern) or found != pattern:
            print("ERROR direction %s case %d: %d errors, degree %d, overflow %d, %d recovered"
                  % (direction, index, len(pattern), degree, overflow,
                     sum(found.get(position) == value for position, value in pattern.items())))
            failures += 1
        else:
            corrected += 1

    for direction in "ab":
        if seen[direction] != len(patterns[direction]):
            print("ERROR direction %s: %d results for %d cases"
                  % (direction, seen[direction], len(patterns[direction])))
            failures += 1

    print("patterns: %d recovered exactly, %d beyond t (%d with L <= 17, %d of those with L roots)"
          % (corrected, heavy, heavy_low_degree, heavy_accepted))
    if failures:
        print("FAIL patterns: %d" % failures)
        sys.exit(1)
    print("PASS patterns")


if __name__ == "__main__":
    main()
