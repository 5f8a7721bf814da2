# FP32 vectors, one hex word a line: fma.hex a b c r (128 bits), div.hex a b q (96), sqrt.hex a r (64)
"""Write the arithmetic units' test vectors from the reference model."""

import os
import random
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ekf_fp  # noqa: E402

VECTORS_PER_FILE = 8192
SEED = 20261219
OUT_DIR = os.path.join(HERE, "fp")

FORMATS = {
    "fma": "128-bit word a[127:96] b[95:64] c[63:32] result[31:0]",
    "div": "96-bit word a[95:64] b[63:32] quotient[31:0]",
    "sqrt": "64-bit word a[63:32] result[31:0]",
}

SPECIALS = [
    0x00000000, 0x80000000,                  # zeros
    0x00000001, 0x807FFFFF, 0x00400000,      # subnormals
    0x00800000, 0x80800000, 0x00800001,      # min normal
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000,      # large
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0x7F800001, 0xFFC00001, 0x7FFFFFFF,  # NaNs with payloads
    0x3F800000, 0xBF800000, 0x40000000, 0x3F000000,
    0x3FFFFFFF, 0x3F7FFFFF, 0x1F800000, 0x5F800000,
]


def bits(sign, field, fraction):
    return (sign << 31) | (field << 23) | fraction


def random_normal(rng, low=1, high=254):
    return bits(rng.getrandbits(1), rng.randint(low, high), rng.getrandbits(23))


def power_of_two(exponent, sign=0):
    return bits(sign, exponent + 127, 0)


def near(rng, x, spread=3):
    """An encoding a few units in the last place from x, same sign."""
    return (x + rng.randint(-spread, spread)) & 0xFFFFFFFF


def fma_cases(rng):
    cases = []

    # specials, cross product of a subset
    subset = SPECIALS[:2] + SPECIALS[2:5:2] + SPECIALS[5:7] + SPECIALS[8:9] + SPECIALS[11:15] + SPECIALS[17:21]
    for a in subset:
        for b in subset:
            for c in subset:
                cases.append((a, b, c))

    # specials mixed with random operands
    for _ in range(600):
        ops = [rng.choice(SPECIALS), random_normal(rng), random_normal(rng, 100, 154)]
        rng.shuffle(ops)
        cases.append(tuple(ops))

    # subnormal boundary: sums that end just below or at 2**-126
    min_normal = 0x00800000
    for _ in range(500):
        c = near(rng, min_normal, 4) | (rng.getrandbits(1) << 31)
        k = rng.randint(-2, 2)
        a = power_of_two(-75 + k, rng.getrandbits(1))
        b = bits(0, -76 - k + rng.randint(-1, 1) + 127, rng.getrandbits(23) if rng.random() < 0.5 else 0)
        cases.append((a, b, c))
    for _ in range(400):
        # products near 2**-126 with no addend
        a = bits(rng.getrandbits(1), 127 + rng.randint(-10, 10), rng.getrandbits(23))
        target = ekf_fp.div(min_normal, a & 0x7FFFFFFF)
        b = near(rng, target, 2) if ekf_fp.is_finite(target) and target else min_normal
        c = rng.choice([0x00000000, 0x80000000, 0x00000123])
        cases.append((a, b, c))
    cases.append((power_of_two(-75, 1), power_of_two(-76), min_normal))  # 2**-126 - 2**-151 ties up to 2**-126
    cases.append((power_of_two(-74, 1), power_of_two(-76), min_normal))  # 2**-126 - 2**-150 flushes
    cases.append((power_of_two(-74), power_of_two(-76), min_normal | 0x80000000))  # flushes to -0

    # overflow boundary
    max_normal = 0x7F7FFFFF
    for _ in range(400):
        c = near(rng, max_normal, 3) | (rng.getrandbits(1) << 31)
        a = power_of_two(51 + rng.randint(-2, 1), rng.getrandbits(1))
        b = bits(0, 52 + 127, rng.choice([0, 1, rng.getrandbits(23)]))
        cases.append((a, b, c))
    for _ in range(300):
        a = bits(rng.getrandbits(1), 127 + rng.randint(60, 64), rng.getrandbits(23))
        b = bits(rng.getrandbits(1), 127 + rng.randint(60, 64), rng.getrandbits(23))
        cases.append((a, b, rng.choice([0, 0x80000000, max_normal, 0xFF7FFFFF])))

    # ties: product of half an ulp onto a random addend
    for _ in range(700):
        c = random_normal(rng, 60, 190)
        field = (c >> 23) & 0xFF
        half_ulp_exp = field - 127 - 24
        split = rng.randint(-20, 20)
        a = power_of_two(half_ulp_exp // 2 + split, rng.getrandbits(1))
        b = power_of_two(half_ulp_exp - half_ulp_exp // 2 - split)
        cases.append((a, b, c))
    for _ in range(400):
        # 25-bit exact products: 12-bit by 13-bit significands
        a = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(11) << 12)
        b = bits(rng.getrandbits(1), rng.randint(100, 150), (rng.getrandbits(12) << 11) | (1 << 11))
        cases.append((a, b, rng.choice([0, 0x80000000])))

    # cancellation against the rounded product
    for _ in range(1000):
        a = random_normal(rng, 90, 160)
        b = random_normal(rng, 90, 160)
        product = ekf_fp.mul(a, b)
        c = ekf_fp.neg(near(rng, product, rng.choice([0, 1, 5])))
        cases.append((a, b, c))

    # products beyond 2**128 brought back into range by the addend
    for _ in range(300):
        a = bits(rng.getrandbits(1), 127 + 64, rng.getrandbits(23))
        b = bits(0, 127 + 64 + rng.randint(-1, 0), rng.getrandbits(23))
        c = (0x7F7FFFFF - rng.randint(0, 8)) | ((a >> 31) ^ rng.choice([1, 1, 0])) << 31
        cases.append((a, b, c))

    # products below 2**-126 against normal addends
    for _ in range(400):
        a = bits(rng.getrandbits(1), rng.randint(1, 60), rng.getrandbits(23))
        b = bits(rng.getrandbits(1), rng.randint(1, 60), rng.getrandbits(23))
        c = rng.choice([near(rng, 0x00800000, 2), random_normal(rng, 1, 40), random_normal(rng, 1, 254), 0x80000000])
        cases.append((a, b, c | (rng.getrandbits(1) << 31)))

    # far alignment: a product just under half an ulp of a power of two, crossing the binade
    for _ in range(400):
        exponent = rng.randint(-100, 100)
        c = power_of_two(exponent, rng.getrandbits(1))
        k = rng.randint(-30, 0)
        a = power_of_two(exponent - 25 - k, (c >> 31) ^ 1)
        b = bits(0, 127 + k, rng.choice([0, 1, 0x7FFFFF, rng.getrandbits(23)]))
        cases.append((a, b, near(rng, c, 1) if rng.random() < 0.3 else c))

    # products exactly halfway between two floats, where a tiny addend of the other sign decides
    cases += [
        (0x3FF50000, 0x3F8000C0, 0xA0000000),
        (0x3FE70000, 0x3F800340, 0xA0000000),
        (0x3F9AC000, 0x3F800500, 0xA0000000),
        (0x3FE00000, 0x3F80029A, 0xA0000000),
    ]
    ties = 0
    while ties < 300:
        fraction_a = sum(1 << rng.randrange(23) for _ in range(rng.randint(1, 4)))
        fraction_b = sum(1 << rng.randrange(23) for _ in range(rng.randint(1, 4)))
        product = (0x800000 | fraction_a) * (0x800000 | fraction_b)
        width = product.bit_length() - 24
        if width < 2 or product & ((1 << width) - 1) != 1 << (width - 1):
            continue
        sign = rng.getrandbits(1)
        a = bits(sign, rng.randint(100, 150), fraction_a)
        b = bits(0, rng.randint(100, 150), fraction_b)
        c = bits(sign ^ 1, rng.randint(1, 40), rng.getrandbits(23))
        cases.append((a, b, c))
        ties += 1

    # random in a moderate range, then any bits
    while len(cases) < VECTORS_PER_FILE - 1000:
        cases.append((random_normal(rng, 80, 170), random_normal(rng, 80, 170), random_normal(rng, 60, 190)))
    while len(cases) < VECTORS_PER_FILE:
        cases.append((rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)))
    return [(a, b, c, ekf_fp.fma(a, b, c)) for a, b, c in cases[:VECTORS_PER_FILE]]


def div_cases(rng):
    cases = []

    # specials, full cross product
    for a in SPECIALS:
        for b in SPECIALS:
            cases.append((a, b))

    # reciprocals, as the engine uses
    for _ in range(1200):
        cases.append((ekf_fp.ONE, random_normal(rng)))
    for field in range(1, 255):
        cases.append((ekf_fp.ONE, bits(0, field, rng.getrandbits(23))))

    # exact quotients
    for _ in range(400):
        q = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(12) << 11)
        b = bits(rng.getrandbits(1), rng.randint(100, 150), rng.getrandbits(11) << 12)
        cases.append((ekf_fp.mul(q, b), b))

    # subnormal boundary
    for _ in range(600):
        b = bits(0, 127 + rng.randint(-20, 20), rng.getrandbits(23))
        a = near(rng, ekf_fp.mul(0x00800000, b), 3)
        cases.append((a | (rng.getrandbits(1) << 31), b | (rng.getrandbits(1) << 31)))

    # overflow boundary
    for _ in range(600):
        b = bits(0, 127 + rng.randint(-20, 0), rng.getrandbits(23))
        a = ekf_fp.mul(0x7F7FFFFF, b)
        a = near(rng, a, 3) if ekf_fp.is_finite(a) else 0x7F7FFFFF
        cases.append((a | (rng.getrandbits(1) << 31), b))

    # quotients close to 1
    for _ in range(600):
        a = random_normal(rng, 120, 134)
        cases.append((a, near(rng, a, 4)))

    # quotients a few 2**-40 ulps from a rounding midpoint: for odd b and small odd t take
    # the 25-bit odd M with M * b = t (mod 2**25), then a = (M * b - t) / 2**25
    hard = []
    while len(hard) < 800:
        sig_b = (1 << 23) | rng.getrandbits(23) | 1
        t = rng.choice([-1, 1]) * (2 * rng.randint(0, 50) + 1)
        midpoint = (t * pow(sig_b, -1, 1 << 25)) % (1 << 25)
        sig_a, rest = divmod(midpoint * sig_b - t, 1 << 25)
        if midpoint < (1 << 24) or rest or not (1 << 23) <= sig_a < (1 << 24):
            continue
        field_b = rng.randint(60, 190)
        field_a = field_b + rng.randint(-20, 20)
        hard.append((bits(rng.getrandbits(1), field_a, sig_a & 0x7FFFFF), bits(rng.getrandbits(1), field_b, sig_b & 0x7FFFFF)))
    cases += hard

    # random in a moderate range, then any bits
    while len(cases) < VECTORS_PER_FILE - 1000:
        cases.append((random_normal(rng, 60, 190), random_normal(rng, 60, 190)))
    while len(cases) < VECTORS_PER_FILE:
        cases.append((rng.getrandbits(32), rng.getrandbits(32)))
    return [(a, b, ekf_fp.div(a, b)) for a, b in cases[:VECTORS_PER_FILE]]


def sqrt_cases(rng):
    cases = list(SPECIALS)

    # every exponent, both fraction extremes
    for field in range(0, 256):
        cases += [bits(0, field, 0), bits(0, field, 0x7FFFFF), bits(0, field, rng.getrandbits(23))]
        cases.append(bits(1, field, rng.getrandbits(23)))

    # perfect squares and their neighbours
    for _ in range(800):
        root = bits(0, rng.randint(64, 190), rng.getrandbits(11) << 12)
        square = ekf_fp.mul(root, root)
        cases += [square, near(rng, square, 1)]

    # radicands whose roots lie closest to a rounding midpoint, from every significand
    for shift in (23, 24):
        significand = numpy.arange(1 << 23, 1 << 24, dtype=numpy.int64)
        scaled = significand << shift
        root = numpy.sqrt(scaled.astype(numpy.float64)).astype(numpy.int64)
        root -= (root * root > scaled)
        root += ((root + 1) * (root + 1) <= scaled)
        distance = numpy.abs(4 * scaled - (2 * root + 1) ** 2)
        for index in numpy.argsort(distance, kind="stable")[:500]:
            field = 2 * rng.randint(1, 126) + (shift % 2)
            cases.append(bits(0, field, int(significand[index]) & 0x7FFFFF))

    # random positive, then any bits
    while len(cases) < VECTORS_PER_FILE - 1000:
        cases.append(random_normal(rng) & 0x7FFFFFFF)
    while len(cases) < VECTORS_PER_FILE:
        cases.append(rng.getrandbits(32))
    return [(a, ekf_fp.sqrt(a)) for a in cases[:VECTORS_PER_FILE]]


def write(name, rows):
    path = os.path.join(OUT_DIR, name + ".hex")
    with open(path, "w") as handle:
        for row in rows:
            handle.write("".join("%08x" % word for word in row) + "\n")
    print("wrote %s: %d vectors, %s" % (os.path.relpath(path, os.path.join(HERE, "..", "..")), len(rows), FORMATS[name]))


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    rng = random.Random(SEED)
    print("generating FP32 vectors, seed %d" % SEED)
    write("fma", fma_cases(rng))
    write("div", div_cases(rng))
    write("sqrt", sqrt_cases(rng))


if __name__ == "__main__":
    main()
