# ============================================================================
# rs_code.py: GF(2^10) arithmetic and the RS(360,326) code
# ============================================================================

SYMBOL_BITS      = 10
FIELD_ORDER      = 1023
FIELD_POLYNOMIAL = 0x409
CODE_LENGTH      = 360
MESSAGE_LENGTH   = 326
PARITY_LENGTH    = 34
CORRECTABLE      = 17

# ----------------------------------------------------------------------------
# Field arithmetic
# ----------------------------------------------------------------------------

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * (FIELD_ORDER + 1)

_value = 1
for _exponent in range(FIELD_ORDER):
    EXP[_exponent] = _value
    EXP[_exponent + FIELD_ORDER] = _value
    LOG[_value] = _exponent
    _value <<= 1
    if _value & (1 << SYMBOL_BITS):
        _value ^= FIELD_POLYNOMIAL


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^10)")
    return EXP[FIELD_ORDER - LOG[a]]


def alpha_power(exponent):
    return EXP[exponent % FIELD_ORDER]


def multiply_slow(a, b):
    product = 0
    for i in range(SYMBOL_BITS):
        if (b >> i) & 1:
            product ^= a << i
    for i in range(2 * SYMBOL_BITS - 2, SYMBOL_BITS - 1, -1):
        if (product >> i) & 1:
            product ^= FIELD_POLYNOMIAL << (i - SYMBOL_BITS)
    return product


def evaluate(coefficients, x):
    """Evaluate a polynomial given lowest order first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = multiply(result, x) ^ coefficient
    return result


# ----------------------------------------------------------------------------
# Generator polynomial, lowest order first
# ----------------------------------------------------------------------------

def _generator():
    polynomial = [1]
    for i in range(PARITY_LENGTH):
        root = alpha_power(i)
        shifted = [0] + polynomial
        for k in range(len(polynomial)):
            shifted[k] ^= multiply(polynomial[k], root)
        polynomial = shifted
    return polynomial


GENERATOR = _generator()


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

def encode(message):
    """Return the 360 symbols in line order for 326 message symbols.

    Symbol k is the coefficient of x^(359-k), so the parity symbols
    326 to 359 are the remainder of m(x) x^34 divided by g(x).
    """
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must have %d symbols" % MESSAGE_LENGTH)
    remainder = [0] * PARITY_LENGTH
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY_LENGTH):
                remainder[i] ^= multiply(feedback, GENERATOR[PARITY_LENGTH - 1 - i])
    return list(message) + remainder


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

def syndromes(received):
    result = []
    for i in range(PARITY_LENGTH):
        root = alpha_power(i)
        accumulator = 0
        for symbol in received:
            accumulator = multiply(accumulator, root) ^ symbol
        result.append(accumulator)
    return result


def berlekamp_massey(syndrome):
    """Return the locator (lowest order first) and its length L."""
    locator = [1] + [0] * PARITY_LENGTH
    previous = [1] + [0] * PARITY_LENGTH
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY_LENGTH):
        discrepancy = syndrome[step]
        for i in range(1, length + 1):
            discrepancy ^= multiply(locator[i], syndrome[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = multiply(discrepancy, inverse(previous_discrepancy))
        updated = list(locator)
        for i in range(PARITY_LENGTH + 1 - shift):
            updated[i + shift] ^= multiply(scale, previous[i])
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = updated
    return locator, length


def evaluator(syndrome, locator):
    """Omega(x) = S(x) Lambda(x) mod x^34, lowest order first."""
    omega = [0] * PARITY_LENGTH
    for i in range(PARITY_LENGTH):
        for j in range(min(i, len(locator) - 1) + 1):
            omega[i] ^= multiply(syndrome[i - j], locator[j])
    return omega


def derivative(polynomial):
    """Formal derivative over GF(2): only odd terms survive."""
    return [polynomial[i] if i % 2 == 1 else 0 for i in range(1, len(polynomial))]


class Decoded:
    """Result of one decode, as the receive path sees it."""

    def __init__(self, symbols, good, degree, roots, positions, syndrome):
        self.symbols   = symbols
        self.good      = good
        self.degree    = degree
        self.roots     = roots
        self.positions = positions
        self.syndrome  = syndrome

    @property
    def corrected(self):
        return len(self.positions) if self.good else 0


def decode(received):
    """Decode 360 symbols in line order.

    The verdict is good when the locator length L is at most 17 and the
    locator has exactly L distinct roots among the 360 code positions.
    Symbols are returned corrected only for a good verdict.
    """
    syndrome = syndromes(received)
    if not any(syndrome):
        return Decoded(list(received), True, 0, 0, [], syndrome)

    locator, degree = berlekamp_massey(syndrome)
    if degree > CORRECTABLE:
        return Decoded(list(received), False, degree, 0, [], syndrome)

    # Root scan over the valid positions
    locator = locator[:CORRECTABLE + 1]
    positions = []
    for exponent in range(CODE_LENGTH):
        if evaluate(locator, alpha_power(-exponent)) == 0:
            positions.append(exponent)
    if len(positions) != degree:
        return Decoded(list(received), False, degree, len(positions), [], syndrome)

    # Forney, first consecutive root alpha^0
    omega = evaluator(syndrome, locator)[:CORRECTABLE]
    slope = derivative(locator)
    corrected = list(received)
    for exponent in positions:
        location = alpha_power(exponent)
        location_inverse = alpha_power(-exponent)
        numerator = multiply(location, evaluate(omega, location_inverse))
        value = multiply(numerator, inverse(evaluate(slope, location_inverse)))
        corrected[CODE_LENGTH - 1 - exponent] ^= value
    return Decoded(corrected, True, degree, len(positions), positions, syndrome)
