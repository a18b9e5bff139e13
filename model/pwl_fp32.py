"""Bit-exact binary32 arithmetic of the solver lanes, on 32-bit integer encodings."""

import struct
import sys
from fractions import Fraction

SIGN = 0x80000000
CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000
MINUS_ONE = 0xBF800000

HIDDEN = 1 << 23
FRACTION_MASK = HIDDEN - 1


# fields

def sign_of(x):
    return (x >> 31) & 1


def exponent_of(x):
    return (x >> 23) & 0xFF


def fraction_of(x):
    return x & FRACTION_MASK


def is_nan(x):
    return exponent_of(x) == 0xFF and fraction_of(x) != 0


def is_infinite(x):
    return exponent_of(x) == 0xFF and fraction_of(x) == 0


def is_finite(x):
    return exponent_of(x) != 0xFF


def is_zero(x):
    """Zero after flushing, so subnormal encodings count."""
    return exponent_of(x) == 0


def negate(x):
    return (x ^ SIGN) & 0xFFFFFFFF


def flush(x):
    """Read a subnormal operand as a zero of its own sign."""
    if exponent_of(x) == 0:
        return x & SIGN
    return x


# exact values

def to_fraction(x):
    """Exact value of a finite encoding after flushing."""
    x = flush(x)
    if not is_finite(x):
        raise ValueError("not finite: 0x%08X" % x)
    if exponent_of(x) == 0:
        return Fraction(0)
    magnitude = Fraction(HIDDEN | fraction_of(x)) * Fraction(2) ** (exponent_of(x) - 150)
    return -magnitude if sign_of(x) else magnitude


def bits_to_float(x):
    """Host float of an encoding; exact, because every binary32 value is a double."""
    if is_nan(x):
        return float("nan")
    if is_infinite(x):
        return float("-inf") if sign_of(x) else float("inf")
    value = float(to_fraction(x))
    if value == 0.0 and sign_of(x):
        return -0.0
    return value


def round_integer(sign, magnitude, scale):
    """Round sign * magnitude * 2**scale (magnitude > 0) to binary32.

    The rounding is to nearest even at 24 bits with an unbounded exponent, and the rounded value is then
    flushed to zero below 2**-126 or taken to infinity at 2**128 and above.
    """
    shift = magnitude.bit_length() - 24
    if shift > 0:
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (significand & 1)):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                shift += 1
    else:
        significand = magnitude << -shift
    exponent = scale + shift + 23
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((exponent + 127) << 23) | (significand - HIDDEN)


def from_fraction(value):
    """Nearest binary32 of an exact rational, with the same rounding and flushing as the datapath."""
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator

    # scale to an integer with at least 26 bits of quotient, keep a sticky bit for the remainder
    scale = numerator.bit_length() - denominator.bit_length() - 30
    if scale >= 0:
        quotient, remainder = divmod(numerator, denominator << scale)
    else:
        quotient, remainder = divmod(numerator << -scale, denominator)
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return round_integer(sign, magnitude, scale - 1)


def float_to_bits(value):
    """Encoding of a host float, rounded and flushed as the datapath would."""
    value = float(value)
    if value != value:
        return CANONICAL_NAN
    if value in (float("inf"), float("-inf")):
        return NEGATIVE_INFINITY if value < 0 else POSITIVE_INFINITY
    if value == 0.0:
        return NEGATIVE_ZERO if struct.pack(">d", value)[0] & 0x80 else POSITIVE_ZERO
    return from_fraction(Fraction(value))


# fused multiply-add

def _decode(x):
    """(sign, significand, scale) of a finite flushed encoding, value = significand * 2**scale."""
    exponent = exponent_of(x)
    if exponent == 0:
        return sign_of(x), 0, 0
    return sign_of(x), HIDDEN | fraction_of(x), exponent - 150


def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    a, b, c = flush(a), flush(b), flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    product_sign = sign_of(a) ^ sign_of(b)
    if is_infinite(a) or is_infinite(b):
        if is_zero(a) or is_zero(b):
            return CANONICAL_NAN
        if is_infinite(c) and sign_of(c) != product_sign:
            return CANONICAL_NAN
        return (product_sign << 31) | POSITIVE_INFINITY
    if is_infinite(c):
        return c

    _, a_significand, a_scale = _decode(a)
    _, b_significand, b_scale = _decode(b)
    c_sign, c_significand, c_scale = _decode(c)
    product = a_significand * b_significand
    product_scale = a_scale + b_scale

    if product == 0 and c_significand == 0:
        if product_sign == c_sign:
            return product_sign << 31
        return POSITIVE_ZERO

    # align both terms on the smaller scale and add exactly
    scale = min(product_scale, c_scale) if product and c_significand else (
        product_scale if product else c_scale)
    total = 0
    if product:
        term = product << (product_scale - scale)
        total += -term if product_sign else term
    if c_significand:
        term = c_significand << (c_scale - scale)
        total += -term if c_sign else term

    if total == 0:
        return POSITIVE_ZERO
    sign = 1 if total < 0 else 0
    return round_integer(sign, abs(total), scale)


def multiply(x, y):
    """x * y on the FMA, with a -0 addend so that a zero product keeps its sign."""
    return fma(x, y, NEGATIVE_ZERO)


def add(x, y):
    return fma(x, ONE, y)


def subtract(x, y):
    """x - y, issued as fma(y, -1.0, x)."""
    return fma(y, MINUS_ONE, x)


def multiply_subtract(x, y, z):
    """x - y * z, issued as fma(-y, z, x)."""
    return fma(negate(y), z, x)


# reciprocal

def recip(x):
    """1/x truncated to 24 bits, flushed below 2**-126."""
    x = flush(x)
    if is_nan(x):
        return CANONICAL_NAN
    sign = sign_of(x) << 31
    if is_infinite(x):
        return sign
    if is_zero(x):
        return sign | POSITIVE_INFINITY

    exponent = exponent_of(x)
    significand = HIDDEN | fraction_of(x)
    if significand == HIDDEN:
        result_exponent = 254 - exponent
        quotient = HIDDEN
    else:
        result_exponent = 253 - exponent
        quotient = (1 << 47) // significand
    if result_exponent <= 0:
        return sign
    return sign | (result_exponent << 23) | (quotient - HIDDEN)


# compares, as IEEE compares on flushed values (any NaN compares false)

def less(x, y):
    x, y = flush(x), flush(y)
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) < _order_key(y)


def less_equal(x, y):
    x, y = flush(x), flush(y)
    if is_nan(x) or is_nan(y):
        return False
    return _order_key(x) <= _order_key(y)


def _order_key(x):
    """Integer that orders non-NaN encodings by value, with both zeros equal."""
    magnitude = x & 0x7FFFFFFF
    return -magnitude if sign_of(x) else magnitude


# self-test

KNOWN = [
    # operation, operands, expected
    ("fma", (0x3F800000, 0x3F800000, 0x3F800000), 0x40000000),
    ("fma", (0x40400000, 0x40800000, 0xC1400000), 0x00000000),  # 3*4-12 is +0
    ("fma", (0x3F800000, 0x3F800000, 0xBF800000), 0x00000000),  # cancellation gives +0
    ("fma", (0x00000000, 0x40A00000, 0x80000000), 0x00000000),  # +0 and -0 give +0
    ("fma", (0x80000000, 0x40A00000, 0x80000000), 0x80000000),  # -0 and -0 keep -0
    ("fma", (0x80000000, 0x80000000, 0x00000000), 0x00000000),
    ("fma", (0x80000000, 0x00000000, 0x00000000), 0x00000000),
    ("fma", (0x80000000, 0x00000000, 0x80000000), 0x80000000),
    ("multiply", (0x00000000, 0xC0400000), 0x80000000),        # -0 product through -0 addend
    ("multiply", (0x00000000, 0x40400000), 0x00000000),
    ("multiply", (0x80000000, 0xC0400000), 0x00000000),
    # ties at 24 bits
    ("add", (0x3F800000, 0x33800000), 0x3F800000),  # 1 + 2^-24 ties to even (down)
    ("add", (0x3F800001, 0x33800000), 0x3F800002),  # odd significand ties up
    ("add", (0x3F800000, 0x33C00000), 0x3F800001),  # 1 + 1.5*2^-24 rounds up
    ("add", (0x4B7FFFFF, 0x3F000000), 0x4B800000),  # 16777215 + 0.5 ties up to 2^24
    ("add", (0x4B7FFFFE, 0x3F000000), 0x4B7FFFFE),  # 16777214 + 0.5 ties down
    ("subtract", (0x3F800000, 0x33800000), 0x3F7FFFFF),  # 1 - 2^-24 is exact
    ("subtract", (0x3F800000, 0x33000000), 0x3F800000),  # 1 - 2^-25 ties to 1.0
    ("fma", (0x3F800001, 0x3F800001, 0x00000000), 0x3F800002),  # (1+u)^2, 2u^2 term below half
    ("fma", (0x3F800001, 0x3F800001, 0xBF800000), 0x34800000),  # 2^-22 + 2^-46 ties to even
    ("fma", (0x3FFFFFFF, 0x3FFFFFFF, 0xC0800000), 0xB5000000),  # -2^-21 + 2^-46 ties to even
    ("fma", (0x3FFFFFFF, 0x3FFFFFFF, 0xC07FFFFF), 0xB47FFFFF),  # a rounded product would give -2^-22
    # flush to zero at 2^-126
    ("multiply", (0x00800000, 0x3F000000), 0x00000000),  # 2^-127 flushes
    ("multiply", (0x80800000, 0x3F000000), 0x80000000),  # with the exact sign
    ("multiply", (0x00800000, 0x3F800000), 0x00800000),  # 2^-126 stays
    ("multiply", (0x00FFFFFF, 0x3F7FFFFF), 0x00FFFFFE),
    ("multiply", (0x00800001, 0x3F7FFFFF), 0x00800000),  # rounds up to 2^-126 and stays
    ("multiply", (0x00800000, 0x3F7FFFFF), 0x00000000),  # 2^-126 (1 - 2^-24) flushes
    ("multiply", (0x01000000, 0x3EFFFFFF), 0x00000000),
    ("fma", (0x00800000, 0x3F7FFFFF, 0x00000000), 0x00000000),
    ("fma", (0x00800001, 0x3F800000, 0x80800000), 0x00000000),  # difference 2^-149 flushes to +0
    ("fma", (0x80800001, 0x3F800000, 0x00800000), 0x80000000),  # and keeps a negative sign
    ("multiply", (0x00000001, 0x7F000000), 0x00000000),  # subnormal operand read as +0
    ("multiply", (0x80400000, 0x7F000000), 0x80000000),  # subnormal operand read as -0
    ("add", (0x00400000, 0x80000000), 0x00000000),  # +0 (flushed) plus -0
    ("add", (0x80400000, 0x80000000), 0x80000000),
    # overflow and specials
    ("multiply", (0x7F7FFFFF, 0x40000000), 0x7F800000),
    ("multiply", (0xFF7FFFFF, 0x40000000), 0xFF800000),
    ("add", (0x7F7FFFFF, 0x73000000), 0x7F800000),  # ties up to 2^128
    ("add", (0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF),
    ("fma", (0x7F800000, 0x00000000, 0x3F800000), CANONICAL_NAN),
    ("fma", (0x7F800000, 0x00400000, 0x3F800000), CANONICAL_NAN),  # inf times flushed subnormal
    ("fma", (0x7F800000, 0x3F800000, 0xFF800000), CANONICAL_NAN),
    ("fma", (0xFF800000, 0xBF800000, 0x7F800000), 0x7F800000),
    ("fma", (0x3F800000, 0x3F800000, 0xFF800000), 0xFF800000),
    ("fma", (0x7FC00001, 0x3F800000, 0x3F800000), CANONICAL_NAN),
    ("fma", (0x3F800000, 0xFFFFFFFF, 0x3F800000), CANONICAL_NAN),
    ("fma", (0x7F800000, 0x3F800000, 0x7FA00000), CANONICAL_NAN),  # signalling NaN addend
    # reciprocal, truncated
    ("recip", (0x3F800000,), 0x3F800000),
    ("recip", (0x40000000,), 0x3F000000),
    ("recip", (0xC0800000,), 0xBE800000),
    ("recip", (0x40400000,), 0x3EAAAAAA),  # 1/3 truncates (nearest would be 0x3EAAAAAB)
    ("recip", (0x40A00000,), 0x3E4CCCCC),  # 1/5 truncates (nearest 0x3E4CCCCD)
    ("recip", (0x3F7FFFFF,), 0x3F800000),  # 1/(1-2^-24) truncates to 1.0
    ("recip", (0x3FFFFFFF,), 0x3F000000),
    ("recip", (0x41200000,), 0x3DCCCCCC),
    ("recip", (0x00800000,), 0x7E800000),  # 2^-126 gives 2^126
    ("recip", (0x00FFFFFF,), 0x7E000000),
    ("recip", (0x7F000000,), 0x00000000),  # 2^-127 flushes
    ("recip", (0x7E800000,), 0x00800000),  # 2^126 gives 2^-126
    ("recip", (0x7E800001,), 0x00000000),  # just above 2^126 flushes
    ("recip", (0x7F7FFFFF,), 0x00000000),
    ("recip", (0x00000000,), 0x7F800000),
    ("recip", (0x80000000,), 0xFF800000),
    ("recip", (0x80000001,), 0xFF800000),  # subnormal read as -0
    ("recip", (0x7F800000,), 0x00000000),
    ("recip", (0xFF800000,), 0x80000000),
    ("recip", (0xFFC00000,), CANONICAL_NAN),
    # compares
    ("less", (0x80000000, 0x00000000), 0),
    ("less_equal", (0x80000000, 0x00000000), 1),
    ("less", (0x00000001, 0x00000000), 0),  # flushed subnormal equals zero
    ("less", (0xBF800000, 0x3F800000), 1),
    ("less", (0xC0000000, 0xBF800000), 1),
    ("less", (0xFF800000, 0xFF7FFFFF), 1),
    ("less", (CANONICAL_NAN, 0x3F800000), 0),
    ("less_equal", (0x3F800000, CANONICAL_NAN), 0),
]

OPERATIONS = {
    "fma": fma,
    "multiply": multiply,
    "add": add,
    "subtract": subtract,
    "multiply_subtract": multiply_subtract,
    "recip": recip,
    "less": lambda x, y: int(less(x, y)),
    "less_equal": lambda x, y: int(less_equal(x, y)),
}



def read_vectors(path):
    """Lines 'operation operand... expected' in hexadecimal; '#' starts a comment."""
    vectors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in OPERATIONS:
                raise ValueError("%s:%d: unknown operation %s" % (path, number, words[0]))
            values = tuple(int(word, 16) for word in words[1:])
            vectors.append((words[0], values[:-1], values[-1]))
    return vectors


def _reference_fma(a, b, c):
    """Slow second opinion for finite operands, through exact fractions."""
    exact = to_fraction(a) * to_fraction(b) + to_fraction(c)
    if exact == 0:
        return None
    return from_fraction(exact)


def _random_check(count, seed):
    import random
    generator = random.Random(seed)
    failures = 0
    for _ in range(count):
        operands = []
        for _ in range(3):
            exponent = generator.choice([generator.randint(100, 154), generator.randint(1, 254), 0])
            operands.append((generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23))
        expected = _reference_fma(*operands)
        if expected is None:
            continue
        got = fma(*operands)
        if got != expected:
            failures += 1
            print("random fma %08X %08X %08X: got %08X, fractions give %08X" % (*operands, got, expected))
    for _ in range(count):
        x = (generator.getrandbits(1) << 31) | (generator.randint(1, 252) << 23) | generator.getrandbits(23)
        exact = 1 / to_fraction(x)
        got = recip(x)
        # truncation: |got| <= |1/x| < |got| + one unit in its last place
        magnitude = abs(to_fraction(got))
        unit = Fraction(2) ** (exponent_of(got) - 150)
        if not (magnitude <= abs(exact) < magnitude + unit) or sign_of(got) != sign_of(x):
            failures += 1
            print("random recip %08X: got %08X" % (x, got))
    return failures


def self_test(paths=()):
    vectors = list(KNOWN)
    for path in paths:
        vectors.extend(read_vectors(path))
    failures = 0
    for name, operands, expected in vectors:
        got = OPERATIONS[name](*operands)
        if got != expected:
            failures += 1
            print("FAIL %s(%s) = %08X, expected %08X" % (
                name, ", ".join("%08X" % value for value in operands), got, expected))
    failures += _random_check(2000, 1)

    # host conversions
    for value, bits in ((1.0, ONE), (-0.0, NEGATIVE_ZERO), (0.1, 0x3DCCCCCD), (1e-40, 0x00000000),
                        (-1e-40, 0x80000000), (3.4028235e38, 0x7F7FFFFF), (1e39, 0x7F800000)):
        if float_to_bits(value) != bits:
            failures += 1
            print("FAIL float_to_bits(%r) = %08X, expected %08X" % (value, float_to_bits(value), bits))
    for bits in (ONE, 0x3DCCCCCD, 0x00800000, 0xFF7FFFFF, NEGATIVE_ZERO):
        if float_to_bits(bits_to_float(bits)) != bits:
            failures += 1
            print("FAIL round trip %08X" % bits)

    print("pwl_fp32 self-test: %d vectors, %d failures" % (len(vectors), failures))
    return failures == 0


if __name__ == "__main__":
    sys.exit(0 if self_test(sys.argv[1:]) else 1)
