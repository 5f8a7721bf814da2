# FP32 arithmetic against exact rationals
"""Check ekf_fp against a reference built on fractions.Fraction and integer square roots."""

import math
import os
import struct
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(HERE, ".."))

import ekf_fp  # noqa: E402

VECTOR_DIR = os.path.join(ROOT, "tests", "cases", "fp")
MIN_VECTORS = 4000
CANONICAL_NAN = 0x7FC00000
SMALLEST_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)


# Reference operand view: a Python float (exact for every binary32 value)

def value_of(word):
    x = struct.unpack(">f", word.to_bytes(4, "big"))[0]
    if x != 0 and abs(x) < 2.0 ** -126:
        return math.copysign(0.0, x)
    return x


def encode(x):
    """Encode a float64 that is exactly a binary32 value, zero or infinity."""
    return int.from_bytes(struct.pack(">f", x), "big")


def reference_round(q):
    """Round a nonzero Fraction to the nearest 24-bit float, ties to even, then flush or overflow."""
    negative = q < 0
    magnitude = -q if negative else q

    # find e with 2**e <= magnitude < 2**(e+1) by stepping
    e = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** e > magnitude:
        e -= 1
    while Fraction(2) ** (e + 1) <= magnitude:
        e += 1

    # scale to 24 integer bits and round the fraction part
    scaled = magnitude / Fraction(2) ** (e - 23)
    whole = math.floor(scaled)
    part = scaled - whole
    if part > Fraction(1, 2) or (part == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = whole * Fraction(2) ** (e - 23)

    if rounded < SMALLEST_NORMAL:
        return encode(-0.0 if negative else 0.0)
    if rounded >= OVERFLOW:
        return encode(-math.inf if negative else math.inf)
    result = float(rounded)
    return encode(-result if negative else result)


def reference_fma(a, b, c):
    x, y, z = value_of(a), value_of(b), value_of(c)
    if math.isnan(x) or math.isnan(y) or math.isnan(z):
        return CANONICAL_NAN

    # let float64 handle infinities and signed zeros, which it does exactly
    if math.isinf(x) or math.isinf(y) or math.isinf(z):
        special = x * y + z
        return CANONICAL_NAN if math.isnan(special) else encode(special)
    exact = Fraction(x) * Fraction(y) + Fraction(z)
    if exact == 0:
        product_negative = math.copysign(1.0, x) * math.copysign(1.0, y) < 0
        both_zero_negative = x * y == 0 and z == 0 and product_negative and math.copysign(1.0, z) < 0
        return encode(-0.0 if both_zero_negative else 0.0)
    return reference_round(exact)


def reference_div(a, b):
    x, y = value_of(a), value_of(b)
    if math.isnan(x) or math.isnan(y):
        return CANONICAL_NAN
    negative = (math.copysign(1.0, x) < 0) != (math.copysign(1.0, y) < 0)
    if (x == 0 and y == 0) or (math.isinf(x) and math.isinf(y)):
        return CANONICAL_NAN
    if math.isinf(x) or y == 0:
        return encode(-math.inf if negative else math.inf)
    if x == 0 or math.isinf(y):
        return encode(-0.0 if negative else 0.0)
    return reference_round(Fraction(x) / Fraction(y))


def reference_sqrt(a):
    x = value_of(a)
    if math.isnan(x) or (x < 0):
        return CANONICAL_NAN
    if x == 0 or math.isinf(x):
        return encode(x)

    # pick e with 4**e <= x < 4**(e+1), then take 24 root bits by isqrt
    v = Fraction(x)
    e = 0
    while Fraction(4) ** e > v:
        e -= 1
    while Fraction(4) ** (e + 1) <= v:
        e += 1
    scaled = v * Fraction(4) ** (23 - e)
    assert scaled.denominator == 1
    root = math.isqrt(scaled.numerator)

    # round by comparing the radicand with the square of the midpoint
    midpoint_square = Fraction(2 * root + 1, 2) ** 2
    if scaled > midpoint_square or (scaled == midpoint_square and root % 2 == 1):
        root += 1
    return reference_round(root * Fraction(2) ** (e - 23))


# Typed-in values

KNOWN = [
    ("div", (0x3F800000, 0x40400000), 0x3EAAAAAB),   # 1/3
    ("div", (0x3F800000, 0x40E00000), 0x3E124925),   # 1/7
    ("div", (0x40000000, 0x40400000), 0x3F2AAAAB),   # 2/3
    ("div", (0x3F800000, 0x41200000), 0x3DCCCCCD),   # 1/10
    ("div", (0x3F800000, 0x00000000), 0x7F800000),   # 1/0
    ("div", (0xBF800000, 0x00000000), 0xFF800000),   # -1/0
    ("div", (0x3F800000, 0x80000000), 0xFF800000),   # 1/-0
    ("div", (0x00000000, 0x00000000), 0x7FC00000),   # 0/0
    ("div", (0x7F800000, 0xFF800000), 0x7FC00000),   # inf/inf
    ("div", (0x3F800000, 0x7F800000), 0x00000000),   # 1/inf
    ("div", (0xBF800000, 0x7F800000), 0x80000000),   # -1/inf
    ("div", (0x3F800000, 0x00400000), 0x7F800000),   # 1/subnormal is 1/0
    ("div", (0x3F800000, 0x7F7FFFFF), 0x00000000),   # 1/max flushes
    ("div", (0x7F7FFFFF, 0x3F000000), 0x7F800000),   # max/0.5 overflows
    ("div", (0x7F800001, 0x3F800000), 0x7FC00000),   # NaN payload dropped
    ("sqrt", (0x40000000,), 0x3FB504F3),             # sqrt 2
    ("sqrt", (0x40400000,), 0x3FDDB3D7),             # sqrt 3
    ("sqrt", (0x41100000,), 0x40400000),             # sqrt 9
    ("sqrt", (0x3F800000,), 0x3F800000),             # sqrt 1
    ("sqrt", (0x80000000,), 0x80000000),             # sqrt -0
    ("sqrt", (0x80400000,), 0x80000000),             # sqrt of negative subnormal is -0
    ("sqrt", (0xBF800000,), 0x7FC00000),             # sqrt -1
    ("sqrt", (0xFF800000,), 0x7FC00000),             # sqrt -inf
    ("sqrt", (0x7F800000,), 0x7F800000),             # sqrt inf
    ("sqrt", (0x00800000,), 0x20000000),             # sqrt 2**-126
    ("sqrt", (0x7F7FFFFF,), 0x5F7FFFFF),             # sqrt max
    ("fma", (0x3F800000, 0x3F800000, 0xBF800000), 0x00000000),   # 1*1-1 = +0
    ("fma", (0x80000000, 0x3F800000, 0x80000000), 0x80000000),   # -0*1 + -0
    ("fma", (0x00000000, 0x3F800000, 0x80000000), 0x00000000),   # +0*1 + -0
    ("fma", (0x80000000, 0x80000000, 0x80000000), 0x00000000),   # -0*-0 + -0
    ("fma", (0x7F800000, 0x00000000, 0x3F800000), 0x7FC00000),   # inf*0
    ("fma", (0x7F800000, 0x00400000, 0x3F800000), 0x7FC00000),   # inf*subnormal
    ("fma", (0x7F800000, 0x3F800000, 0xFF800000), 0x7FC00000),   # inf - inf
    ("fma", (0x7F800000, 0xBF800000, 0xFF800000), 0xFF800000),   # -inf - inf
    ("fma", (0x3F800000, 0x3F800000, 0x7F800000), 0x7F800000),   # 1 + inf
    ("fma", (0x3F800001, 0x3F800001, 0xBF800000), 0x34800000),   # 2**-22 + 2**-46 ties to even
    ("fma", (0x3F800001, 0x3F800001, 0x00000000), 0x3F800002),   # 1 + 2**-22 + 2**-46 rounds down
    ("fma", (0x3FFFFFFF, 0x3FFFFFFF, 0x00000000), 0x407FFFFE),   # (2 - 2**-23)**2
    ("fma", (0x3F800000, 0x33800000, 0x3F800000), 0x3F800000),   # 1 + 2**-24 ties to even, down
    ("fma", (0x3F800000, 0x33800000, 0x3F800001), 0x3F800002),   # tie to even, up
    ("fma", (0x3F800000, 0x33800001, 0x3F800000), 0x3F800001),   # just above the tie
    ("fma", (0x7F7FFFFF, 0x3F800000, 0x73000000), 0x7F800000),   # max + half ulp ties to 2**128
    ("fma", (0x7F7FFFFF, 0x3F800000, 0x72FFFFFF), 0x7F7FFFFF),   # max + under half ulp
    ("fma", (0x9A000000, 0x19800000, 0x00800000), 0x00800000),   # 2**-126 - 2**-151 kept
    ("fma", (0x9A800000, 0x19800000, 0x00800000), 0x00000000),   # 2**-126 - 2**-150 flushed
    ("fma", (0x1A800000, 0x19800000, 0x80800000), 0x80000000),   # flushed with the exact sign
    ("fma", (0x20000000, 0x20000000, 0x80000000), 0x00800000),   # 2**-63 squared
    ("fma", (0x1FFFFFFF, 0x1FFFFFFF, 0x00000000), 0x00000000),   # just below 2**-126 flushes
    ("fma", (0x3F800000, 0x00400000, 0x80000000), 0x00000000),   # subnormal operand is zero
    ("fma", (0x7FC00001, 0x00000000, 0x7F800000), 0x7FC00000),   # NaN first
]

FUNCTIONS = {"fma": ekf_fp.fma, "div": ekf_fp.div, "sqrt": ekf_fp.sqrt}
REFERENCES = {"fma": reference_fma, "div": reference_div, "sqrt": reference_sqrt}
OPERANDS = {"fma": 3, "div": 2, "sqrt": 1}


def read_vectors(name):
    path = os.path.join(VECTOR_DIR, name + ".hex")
    width = 8 * (OPERANDS[name] + 1)
    rows = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            assert len(text) == width, "bad line width in %s: %r" % (path, text)
            rows.append([int(text[i:i + 8], 16) for i in range(0, width, 8)])
    return rows


def test_known_values():
    failures = 0
    for name, operands, expected in KNOWN:
        for label, function in (("model", FUNCTIONS[name]), ("reference", REFERENCES[name])):
            got = function(*operands)
            if got != expected:
                failures += 1
                print("  %s %s(%s) = %08x, expected %08x" % (label, name, ", ".join("%08x" % x for x in operands), got, expected))
    assert failures == 0, "%d typed-in values wrong" % failures
    print("typed-in values: %d pass" % len(KNOWN))


def test_vectors():
    for name in ("fma", "div", "sqrt"):
        rows = read_vectors(name)
        assert len(rows) >= MIN_VECTORS, "%s.hex has only %d vectors" % (name, len(rows))
        failures = 0
        for row in rows:
            operands, expected = row[:-1], row[-1]
            model = FUNCTIONS[name](*operands)
            reference = REFERENCES[name](*operands)
            if model != expected or reference != expected:
                failures += 1
                if failures <= 10:
                    print("  %s(%s): file %08x model %08x reference %08x" % (
                        name, ", ".join("%08x" % x for x in operands), expected, model, reference))
        assert failures == 0, "%s: %d of %d vectors disagree" % (name, failures, len(rows))
        print("%s.hex: %d vectors agree with model and reference" % (name, len(rows)))


def test_mul_add():
    for a, b in ((0x3F800001, 0xBF800001), (0x00800000, 0x3F000000), (0x40000000, 0x80000000)):
        assert ekf_fp.mul(a, b) == reference_fma(a, b, 0x80000000)
        assert ekf_fp.add(a, b) == reference_fma(a, 0x3F800000, b)
    assert ekf_fp.mul(0x80000000, 0x3F800000) == 0x80000000
    assert ekf_fp.add(0x80000000, 0x80000000) == 0x80000000
    print("mul and add: pass")


def test_fma_array():
    import numpy
    rows = numpy.array(read_vectors("fma"), dtype=numpy.uint32)
    got = ekf_fp.fma_array(rows[:, 0], rows[:, 1], rows[:, 2])
    wrong = int((got != rows[:, 3]).sum())
    assert wrong == 0, "fma_array: %d of %d vectors wrong" % (wrong, len(rows))

    # random operands, cancellation and tiny sums against the scalar model
    rng = numpy.random.default_rng(7)
    count = 4000

    def normal(low, high):
        return ((rng.integers(0, 2, count, dtype=numpy.uint32) << 31)
                | (rng.integers(low, high, count, dtype=numpy.uint32) << 23)
                | rng.integers(0, 1 << 23, count, dtype=numpy.uint32))

    cases = [(normal(1, 255), normal(1, 255), normal(1, 255)),
             (normal(50, 80), normal(50, 80), normal(0, 3)),
             (normal(0, 256), normal(0, 256), normal(0, 256))]
    a, b = normal(100, 150), normal(100, 150)
    c = ekf_fp.fma_array(a, b, numpy.full(count, ekf_fp.NEG_ZERO, dtype=numpy.uint32)) ^ numpy.uint32(ekf_fp.SIGN_BIT)
    cases.append((a, b, (c.astype(numpy.int64) + rng.integers(-3, 4, count)).astype(numpy.uint32)))
    for a, b, c in cases:
        got = ekf_fp.fma_array(a, b, c)
        for i in range(count):
            assert int(got[i]) == ekf_fp.fma(int(a[i]), int(b[i]), int(c[i])), "fma_array differs at %08x %08x %08x" % (a[i], b[i], c[i])
    print("fma_array: %d vectors and %d random cases agree" % (len(rows), count * len(cases)))


if __name__ == "__main__":
    test_known_values()
    test_mul_add()
    test_vectors()
    test_fma_array()
    print("test_fp: PASS")
