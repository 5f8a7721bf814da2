# FP32 arithmetic of the engine
"""Binary32 fma, mul, add, div and sqrt on 32-bit encodings.

Round to nearest even, inputs and results flushed to zero, one canonical NaN.
"""

import math
import struct

import numpy

QNAN = 0x7FC00000
POS_ZERO = 0x00000000
NEG_ZERO = 0x80000000
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
ONE = 0x3F800000
MINUS_HALF = 0xBF000000

SIGN_BIT = 0x80000000
FRACTION_MASK = 0x007FFFFF
EXPONENT_BIAS = 127
PRECISION = 24

# Class codes of a decoded operand
ZERO = 0
FINITE = 1
INF = 2
NAN = 3


def decode(x):
    """Return (class, sign, significand, exponent); value = significand * 2**exponent."""
    x &= 0xFFFFFFFF
    sign = x >> 31
    field = (x >> 23) & 0xFF
    fraction = x & FRACTION_MASK

    # flush subnormal inputs
    if field == 0:
        return ZERO, sign, 0, 0
    if field == 0xFF:
        return (NAN if fraction else INF), sign, 0, 0
    return FINITE, sign, fraction | (1 << 23), field - EXPONENT_BIAS - 23


def zero(sign):
    return NEG_ZERO if sign else POS_ZERO


def inf(sign):
    return NEG_INF if sign else POS_INF


def round_pack(sign, significand, exponent, sticky=False):
    """Round sign * (significand + s) * 2**exponent to binary32, 0 <= s < 1, s > 0 iff sticky.

    The caller must give at least PRECISION + 2 significand bits whenever sticky is set.
    """
    if significand == 0:
        return zero(sign)

    # keep 24 bits, collect round and sticky bits
    shift = significand.bit_length() - PRECISION
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        round_up = rest > half or (rest == half and (sticky or kept & 1))
    else:
        assert not sticky, "sticky needs guard bits"
        kept = significand << -shift
        round_up = False
    exponent += shift
    if round_up:
        kept += 1
        if kept >> PRECISION:
            kept >>= 1
            exponent += 1

    # flush tiny results, saturate large ones
    field = exponent + 23 + EXPONENT_BIAS
    if field < 1:
        return zero(sign)
    if field > 254:
        return inf(sign)
    return (sign << 31) | (field << 23) | (kept & FRACTION_MASK)


def fma(a, b, c):
    """round(a * b + c) with one rounding."""
    class_a, sign_a, sig_a, exp_a = decode(a)
    class_b, sign_b, sig_b, exp_b = decode(b)
    class_c, sign_c, sig_c, exp_c = decode(c)
    sign_p = sign_a ^ sign_b

    # propagate NaN and catch invalid products
    if NAN in (class_a, class_b, class_c):
        return QNAN
    if (class_a == INF and class_b == ZERO) or (class_a == ZERO and class_b == INF):
        return QNAN

    # infinite product or addend
    if class_a == INF or class_b == INF:
        if class_c == INF and sign_c != sign_p:
            return QNAN
        return inf(sign_p)
    if class_c == INF:
        return inf(sign_c)

    # zero product or zero addend
    if class_a == ZERO or class_b == ZERO:
        if class_c == ZERO:
            return zero(sign_p & sign_c)
        return c & 0xFFFFFFFF
    product = sig_a * sig_b
    exp_p = exp_a + exp_b
    if class_c == ZERO:
        return round_pack(sign_p, product, exp_p)

    # add exactly on a common exponent
    base = min(exp_p, exp_c)
    term_p = product << (exp_p - base)
    term_c = sig_c << (exp_c - base)
    total = (-term_p if sign_p else term_p) + (-term_c if sign_c else term_c)
    if total == 0:
        return POS_ZERO
    return round_pack(1 if total < 0 else 0, abs(total), base)


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def add(a, b):
    return fma(a, ONE, b)


def neg(a):
    return (a ^ SIGN_BIT) & 0xFFFFFFFF


def div(a, b):
    """Correctly rounded a / b."""
    class_a, sign_a, sig_a, exp_a = decode(a)
    class_b, sign_b, sig_b, exp_b = decode(b)
    sign = sign_a ^ sign_b

    # special operands
    if class_a == NAN or class_b == NAN:
        return QNAN
    if class_a == class_b and class_a in (ZERO, INF):
        return QNAN
    if class_a == INF or class_b == ZERO:
        return inf(sign)
    if class_a == ZERO or class_b == INF:
        return zero(sign)

    # divide with 50 extra quotient bits and a sticky remainder
    extra = 50
    quotient, remainder = divmod(sig_a << extra, sig_b)
    return round_pack(sign, quotient, exp_a - exp_b - extra, remainder != 0)


def sqrt(a):
    """Correctly rounded square root."""
    class_a, sign_a, sig_a, exp_a = decode(a)

    # special operands
    if class_a == NAN:
        return QNAN
    if class_a == ZERO:
        return zero(sign_a)
    if sign_a:
        return QNAN
    if class_a == INF:
        return POS_INF

    # make the exponent even and widen the radicand
    if exp_a & 1:
        sig_a <<= 1
        exp_a -= 1
    widen = 32
    radicand = sig_a << widen
    root = math.isqrt(radicand)
    return round_pack(0, root, (exp_a - widen) // 2, root * root != radicand)


def to_float(x):
    """Python float of an encoding (exact)."""
    return struct.unpack("<f", struct.pack("<I", x & 0xFFFFFFFF))[0]


def from_float(value):
    """Encoding of a Python float for test inputs (binary32 rounding, subnormals flushed)."""
    with numpy.errstate(over="ignore"):
        bits = int(numpy.float32(value).view(numpy.uint32))
    if (bits >> 23) & 0xFF == 0:
        return bits & SIGN_BIT
    if is_nan(bits):
        return QNAN
    return bits


def is_nan(x):
    return (x & 0x7F800000) == 0x7F800000 and (x & FRACTION_MASK) != 0


def is_inf(x):
    return (x & 0x7FFFFFFF) == POS_INF


def is_finite(x):
    return (x & 0x7F800000) != 0x7F800000


# Array form of fma for the engine model's large steps

_TINY_LIMIT = 2.0 ** -126
_TINY_TIE = 2.0 ** -126 - 2.0 ** -151


def _flushed(words):
    words = numpy.asarray(words, dtype=numpy.uint32)
    return numpy.where((words & 0x7F800000) == 0, words & numpy.uint32(SIGN_BIT), words)


def fma_array(a, b, c):
    """Element-wise fma on uint32 arrays, bit-identical to fma().

    The product of two binary32 values is exact in binary64. The binary64 sum and its exact
    error (TwoSum) then decide the one rounding to binary32: a sum that lands on a binary32
    midpoint is moved one binary64 step toward the error first, so the cast rounds the exact
    value. Results below 2**-126 are rounded and flushed by hand.
    """
    with numpy.errstate(all="ignore"):
        x = _flushed(a).view(numpy.float32).astype(numpy.float64)
        y = _flushed(b).view(numpy.float32).astype(numpy.float64)
        z = _flushed(c).view(numpy.float32).astype(numpy.float64)
        product = x * y
        total = product + z

        # exact error of the sum
        virtual = total - product
        error = (product - (total - virtual)) + (z - virtual)
        finite = numpy.isfinite(total)
        error = numpy.where(finite, error, 0.0)

        # step off binary32 midpoints toward the exact value
        bits64 = total.view(numpy.uint64)
        midpoint = (bits64 & numpy.uint64((1 << 29) - 1)) == numpy.uint64(1 << 28)
        nudge = midpoint & (error != 0.0)
        toward = numpy.where(error > 0.0, numpy.inf, -numpy.inf)
        total = numpy.where(nudge, numpy.nextafter(total, toward), total)

        result = total.astype(numpy.float32).view(numpy.uint32)

        # round and flush tiny results with an unbounded exponent
        magnitude = numpy.abs(total)
        tiny = finite & (magnitude < _TINY_LIMIT) & (total != 0.0)
        keeps = (magnitude > _TINY_TIE) | ((magnitude == _TINY_TIE) & (error * total >= 0.0))
        sign = numpy.where(total < 0.0, numpy.uint32(SIGN_BIT), numpy.uint32(0))
        tiny_result = sign | numpy.where(keeps, numpy.uint32(0x00800000), numpy.uint32(0))
        result = numpy.where(tiny, tiny_result, result)

        # canonical NaN
        result = numpy.where(numpy.isnan(total), numpy.uint32(QNAN), result)
    return result.astype(numpy.uint32)
