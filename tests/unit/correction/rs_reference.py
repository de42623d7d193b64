# ============================================================================
# rs_reference.py: RS(360,326) reference over GF(2^10)
# ============================================================================

SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_ORDER = FIELD_SIZE - 1
PRIMITIVE = 0x409
CODE_LENGTH = 360
MESSAGE_LENGTH = 326
PARITY_LENGTH = 34
CORRECTABLE = 17

# ----------------------------------------------------------------------------
# Field tables
# ----------------------------------------------------------------------------

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * FIELD_SIZE
_element = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _element
    EXP[_power + FIELD_ORDER] = _element
    LOG[_element] = _power
    _element <<= 1
    if _element & FIELD_SIZE:
        _element ^= PRIMITIVE


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return EXP[(FIELD_ORDER - LOG[a]) % FIELD_ORDER]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def evaluate(coefficients, x):
    """Polynomial with coefficients[i] at x^i."""
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def generator():
    polynomial = [1]
    for i in range(PARITY_LENGTH):
        root = alpha_power(i)
        product = [0] * (len(polynomial) + 1)
        for j, coefficient in enumerate(polynomial):
            product[j + 1] ^= coefficient
            product[j] ^= multiply(coefficient, root)
        polynomial = product
    return polynomial


GENERATOR = generator()


def encode(message):
    """Symbols in line order: symbol k is the coefficient of x^(359-k)."""
    remainder = list(message) + [0] * PARITY_LENGTH
    for k in range(MESSAGE_LENGTH):
        factor = remainder[k]
        if factor:
            for j in range(PARITY_LENGTH + 1):
                remainder[k + j] ^= multiply(GENERATOR[PARITY_LENGTH - j], factor)
    return list(message) + remainder[MESSAGE_LENGTH:]


def syndromes(received):
    return [evaluate(received[::-1], alpha_power(i)) for i in range(PARITY_LENGTH)]


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY_LENGTH):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, inverse(previous_discrepancy))
        update = list(locator) + [0] * max(0, len(previous) + shift - len(locator))
        for i, coefficient in enumerate(previous):
            update[i + shift] ^= multiply(scale, coefficient)
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    return locator, length


def solve(received):
    """Solver result as the key solver hands it over."""
    syndrome = syndromes(received)
    locator, length = berlekamp_massey(syndrome)
    evaluator = [0] * PARITY_LENGTH
    for i, s in enumerate(syndrome):
        for j, coefficient in enumerate(locator):
            if i + j < PARITY_LENGTH:
                evaluator[i + j] ^= multiply(s, coefficient)
    return {
        "lambda": (locator + [0] * (CORRECTABLE + 1))[:CORRECTABLE + 1],
        "omega": evaluator[:CORRECTABLE],
        "degree": length,
        "overflow": length > CORRECTABLE,
    }


def correct(received, result):
    """Verdict and repaired symbols, from the formal derivative of Lambda."""
    locator = result["lambda"]
    omega = result["omega"]
    derivative = [locator[j] if j % 2 else 0 for j in range(1, len(locator))]
    repaired = list(received)
    roots = 0
    for power in range(CODE_LENGTH):
        x = alpha_power(-power)
        if evaluate(locator, x) != 0:
            continue
        roots += 1
        location = alpha_power(power)
        slope = evaluate(derivative, x)
        value = multiply(multiply(location, evaluate(omega, x)), inverse(slope) if slope else 0)
        repaired[CODE_LENGTH - 1 - power] ^= value
    good = not result["overflow"] and result["degree"] <= CORRECTABLE and roots == result["degree"]
    return good, repaired


# ----------------------------------------------------------------------------
# Line format
# ----------------------------------------------------------------------------

def message_from_bits(bits):
    return [sum(bits[10 * k + b] << b for b in range(SYMBOL_BITS)) for k in range(MESSAGE_LENGTH)]


def bits_from_symbols(symbols):
    return [(symbol >> b) & 1 for symbol in symbols for b in range(SYMBOL_BITS)]


def blocks_from_symbols(symbols):
    bits = bits_from_symbols(symbols[:MESSAGE_LENGTH])
    return [sum(bits[65 * j + i] << i for i in range(65)) for j in range(50)]


ERROR_BLOCK = 1 | (0x1E << 1) | sum(0x1E << (9 + 7 * c) for c in range(8))
