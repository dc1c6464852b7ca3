# =============================================================================
# rs_decoder.py - two-error RS(255,251) decoder over 0x11D
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Field tables
# -----------------------------------------------------------------------------

# The decoder keeps its own tables so that a field error in the encoder of the
# reference model shows up in the round-trip tests instead of cancelling out.
FIELD_POLYNOMIAL = 0x11D
CODE_LENGTH      = 255
PARITY_BYTES     = 4
CLEAN            = "clean"
CORRECTED        = "corrected"
UNCORRECTABLE    = "uncorrectable"

EXPONENT = [0] * 512
LOGARITHM = [0] * 256

element = 1
for power in range(255):
    EXPONENT[power] = element
    LOGARITHM[element] = power
    element <<= 1
    if element & 0x100:
        element ^= FIELD_POLYNOMIAL
for power in range(255, 512):
    EXPONENT[power] = EXPONENT[power - 255]


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXPONENT[LOGARITHM[a] + LOGARITHM[b]]


def divide(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXPONENT[(LOGARITHM[a] - LOGARITHM[b]) % 255]


def alpha_power(power):
    return EXPONENT[power % 255]


def evaluate(polynomial, x):
    # polynomial[i] is the coefficient of x^i
    result = 0
    for coefficient in reversed(polynomial):
        result = multiply(result, x) ^ coefficient
    return result


# -----------------------------------------------------------------------------
# Syndromes
# -----------------------------------------------------------------------------

def syndromes(codeword):
    """S_j = r(alpha^j), j = 0..3; codeword[0] is the coefficient of x^254."""
    if len(codeword) != CODE_LENGTH:
        raise ValueError("codeword must hold 255 bytes")
    values = []
    for j in range(PARITY_BYTES):
        root = alpha_power(j)
        accumulator = 0
        for byte in codeword:
            accumulator = multiply(accumulator, root) ^ byte
        values.append(accumulator)
    return values


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

@dataclass
class DecodeResult:
    status: str
    positions: list = field(default_factory=list)
    codeword: list = field(default_factory=list)


def berlekamp_massey(syndrome):
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(len(syndrome)):
        discrepancy = syndrome[n]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= multiply(locator[i], syndrome[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = divide(discrepancy, previous_discrepancy)
        update = [0] * shift + [multiply(scale, c) for c in previous]
        candidate = locator + [0] * max(0, len(update) - len(locator))
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= n:
            previous = locator
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def decode(codeword):
    """Return clean, corrected (with byte indexes) or uncorrectable."""
    received = list(codeword)
    syndrome = syndromes(received)
    if not any(syndrome):
        return DecodeResult(CLEAN, [], received)

    locator, length = berlekamp_massey(syndrome)
    if length > PARITY_BYTES // 2 or len(locator) - 1 != length:
        return DecodeResult(UNCORRECTABLE, [], received)

    # Chien search, byte index i carries x^(254 - i)
    positions = []
    for index in range(CODE_LENGTH):
        inverse_locator = alpha_power(-(CODE_LENGTH - 1 - index))
        if evaluate(locator, inverse_locator) == 0:
            positions.append(index)
    if len(positions) != length:
        return DecodeResult(UNCORRECTABLE, [], received)

    # Forney, first consecutive root alpha^0
    evaluator = [0] * PARITY_BYTES
    for i, s in enumerate(syndrome):
        for j, c in enumerate(locator):
            if i + j < PARITY_BYTES:
                evaluator[i + j] ^= multiply(s, c)
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    for index in positions:
        locator_value = alpha_power(CODE_LENGTH - 1 - index)
        inverse_locator = alpha_power(-(CODE_LENGTH - 1 - index))
        denominator = evaluate(derivative, inverse_locator)
        if denominator == 0:
            return DecodeResult(UNCORRECTABLE, [], list(codeword))
        magnitude = multiply(locator_value, divide(evaluate(evaluator, inverse_locator), denominator))
        received[index] ^= magnitude

    if any(syndromes(received)):
        return DecodeResult(UNCORRECTABLE, [], list(codeword))
    return DecodeResult(CORRECTED, positions, received)
