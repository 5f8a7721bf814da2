# Engine model checks
"""Checks of the engine model: accuracy, an independent scalar rerun, symmetry, padding,
status codes, packet formats and the factor program's issue order."""

import math
import os
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, ".."))

import ekf_fp  # noqa: E402
import ekf_model as em  # noqa: E402
import factor_program  # noqa: E402

fma = ekf_fp.fma
neg = ekf_fp.neg
f32 = em.f32


def bits(values):
    return [int(v) for v in numpy.asarray(values, dtype=numpy.float32).view(numpy.uint32).ravel()]


def floats(words):
    return numpy.asarray(words, dtype=numpy.uint32).view(numpy.float32).astype(numpy.float64)


def random_case(rng, n, m, scale=1.0):
    a = rng.normal(size=(n, n)) / math.sqrt(n)
    p = (a @ a.T + 0.1 * numpy.eye(n)) * scale
    p32 = numpy.tril(p.astype(numpy.float32))
    p32 = p32 + numpy.tril(p32, -1).T
    h = rng.normal(size=(m, n)).astype(numpy.float32)
    y = rng.normal(size=m).astype(numpy.float32)
    r = rng.uniform(0.5, 1.5, size=m).astype(numpy.float32)
    return p32, h, y, r


def load(engine, p32, h, y, r):
    n, m = p32.shape[0], h.shape[0]
    engine.write_p([bits(row) for row in p32])
    engine.configure(n, m, bits(r))
    return engine.measure([bits(row) for row in h], bits(y))


# Independent scalar rerun of the seven steps, written from the step definitions

def scalar_batch(engine, n, m, h, y, r):
    nb = (n + 3) // 4
    nc = 4 * nb

    def p_elem(row, col):
        if row >= n or col >= n:
            return 0
        a, b = row // 4, col // 4
        if a < b:
            a, b, row, col = b, a, col, row
        t = a * (a + 1) // 2 + b
        value = engine.cov_read(8 * t + 2 * (row % 4) + (col % 4) // 2)
        return (value >> (32 * (col % 2))) & 0xFFFFFFFF

    def hv(i, k):
        return h[i][k] if i < m and k < n else 0

    yv = [y[i] if i < m else 0 for i in range(8)]
    rv = [r[i] if i < m else ekf_fp.ONE for i in range(8)]

    # steps 1 and 2
    hp = [[0] * nc for _ in range(8)]
    for i in range(8):
        for c in range(nc):
            acc = 0
            for k in range(nc):
                acc = fma(hv(i, k), p_elem(k, c), acc)
            hp[i][c] = acc
    s = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i + 1):
            acc = 0
            for k in range(nc):
                acc = fma(hp[i][k], hv(j, k), acc)
            s[i][j] = acc
        s[i][i] = fma(s[i][i], ekf_fp.ONE, rv[i])
    sticky = any(not ekf_fp.is_finite(s[i][j]) for i in range(8) for j in range(i + 1))

    # step 3, plain loops
    nh = [[fma(s[max(i, j)][min(i, j)], ekf_fp.MINUS_HALF, ekf_fp.NEG_ZERO) for j in range(8)] for i in range(8)]
    lo = [row[:] for row in s]
    rr = [0] * 8
    for j in range(8):
        pivot = lo[j][j]
        if not ekf_fp.is_finite(pivot) or pivot >> 31 or pivot == 0:
            return 3, None
        lo[j][j] = ekf_fp.sqrt(pivot)
        rr[j] = ekf_fp.div(ekf_fp.ONE, lo[j][j])
        sticky |= not ekf_fp.is_finite(rr[j])
        for i in range(j + 1, 8):
            lo[i][j] = fma(lo[i][j], rr[j], ekf_fp.NEG_ZERO)
        for i in range(j + 1, 8):
            for k in range(j + 1, i + 1):
                lo[i][k] = fma(neg(lo[i][j]), lo[k][j], lo[i][k])
    wm = [[0] * 8 for _ in range(8)]
    for i in range(8):
        wm[i][i] = rr[i]
        for j in range(i):
            t = fma(lo[i][j], wm[j][j], ekf_fp.NEG_ZERO)
            for k in range(j + 1, i):
                t = fma(lo[i][k], wm[k][j], t)
            wm[i][j] = fma(neg(rr[i]), t, ekf_fp.NEG_ZERO)
    sinv = [[0] * 8 for _ in range(8)]
    for j in range(8):
        for i in range(j, 8):
            acc = fma(wm[i][i], wm[i][j], ekf_fp.NEG_ZERO)
            for k in range(i + 1, 8):
                acc = fma(wm[k][i], wm[k][j], acc)
            sinv[i][j] = sinv[j][i] = acc

    # steps 4 to 6
    kt = [[0] * nc for _ in range(8)]
    d = [[0] * nc for _ in range(8)]
    dx = [0] * nc
    for c in range(nc):
        for i in range(8):
            acc = 0
            for j in range(8):
                acc = fma(sinv[i][j], hp[j][c], acc)
            kt[i][c] = acc
        for i in range(8):
            acc = hp[i][c]
            for j in range(8):
                acc = fma(nh[i][j], kt[j][c], acc)
            d[i][c] = acc
        acc = 0
        for j in range(8):
            acc = fma(yv[j], kt[j][c], acc)
        dx[c] = acc
    values = [v for row in kt + d for v in row] + dx
    if sticky or not all(ekf_fp.is_finite(v) for v in values):
        return 4, None

    # step 7 on every tile element
    tiles = {}
    for a in range(nb):
        for b in range(a + 1):
            for r_ in range(4):
                for c_ in range(4):
                    row, col = 4 * a + r_, 4 * b + c_
                    if row < n and col < n:
                        t = a * (a + 1) // 2 + b
                        word = engine.cov_read(8 * t + 2 * r_ + c_ // 2)
                        acc = (word >> (32 * (c_ % 2))) & 0xFFFFFFFF
                    else:
                        acc = 0
                    for k in range(8):
                        if a == b and c_ > r_:
                            acc = fma(neg(d[k][row]), kt[k][col], acc)
                            acc = fma(neg(kt[k][row]), d[k][col], acc)
                        else:
                            acc = fma(neg(kt[k][row]), d[k][col], acc)
                            acc = fma(neg(d[k][row]), kt[k][col], acc)
                    tiles[(row, col)] = acc
    return 0, (dx[:n], tiles)


# Tests

def test_accuracy():
    """Agree with a float64 Joseph update to a small relative error."""
    rng = numpy.random.default_rng(11)
    for n, m in ((88, 8), (10, 3), (1, 1)):
        p32, h, y, r = random_case(rng, n, m)
        engine = em.Engine()
        result = em.parse_result(load(engine, p32, h, y, r))
        assert result["code"] == em.STATUS_OK
        pd, hd, rd = p32.astype(numpy.float64), h.astype(numpy.float64), r.astype(numpy.float64)
        s = hd @ pd @ hd.T + numpy.diag(rd)
        k = pd @ hd.T @ numpy.linalg.inv(s)
        ikh = numpy.eye(n) - k @ hd
        joseph = ikh @ pd @ ikh.T + k @ numpy.diag(rd) @ k.T
        p_model = floats(engine.read_p())
        dx_model = floats(result["dx"])
        p_error = numpy.abs(p_model - joseph).max() / numpy.abs(joseph).max()
        dx_error = numpy.abs(dx_model - k @ y.astype(numpy.float64)).max() / numpy.abs(k @ y).max()
        print("  n = %2d, m = %d: relative error P %.1e, dx %.1e" % (n, m, p_error, dx_error))
        assert p_error < 1e-5 and dx_error < 1e-5
    print("accuracy against float64 Joseph update: pass")


def test_scalar_rerun():
    """Agree bit for bit with a scalar rerun of the step definitions."""
    rng = numpy.random.default_rng(5)
    for n, m in ((1, 1), (5, 2), (7, 8), (9, 3), (12, 8)):
        p32, h, y, r = random_case(rng, n, m)
        engine = em.Engine()
        engine.write_p([bits(row) for row in p32])
        h_words = [bits(row) for row in h]
        y_words, r_words = bits(y), bits(r)
        code, expected = scalar_batch(engine, n, m, h_words, y_words, r_words)
        engine.configure(n, m, r_words)
        result = em.parse_result(engine.measure(h_words, y_words))
        assert result["code"] == code == 0
        assert result["dx"] == expected[0], "dx differs at n = %d" % n
        stored = engine.stored_matrix(n)
        for (row, col), value in expected[1].items():
            assert int(stored[row][col]) == value, "P[%d][%d] differs at n = %d" % (row, col, n)
        print("  n = %2d, m = %d: %d P elements and %d dx agree" % (n, m, len(expected[1]), n))
    print("scalar rerun: pass")


def test_diagonal_symmetry():
    """DR-05: m = 1, P = 1, products 2**-24 then 2**-23 stay symmetric only with mirroring."""
    one = ekf_fp.ONE
    stored = numpy.zeros((4, 4), dtype=numpy.uint32)
    stored[0][0] = stored[1][1] = stored[1][0] = stored[0][1] = one
    kt = numpy.zeros((8, 4), dtype=numpy.uint32)
    d = numpy.zeros((8, 4), dtype=numpy.uint32)

    # lower (1, 0) subtracts KT[1] D[0] = -2**-24 first, then D[1] KT[0] = -2**-23
    kt[0][0], kt[0][1] = one, one
    d[0][0], d[0][1] = f32(-2.0 ** -24), f32(-2.0 ** -23)
    mirrored = em.joseph(stored, kt, d, 2)
    plain = em.joseph(stored, kt, d, 2, mirror=False)
    print("  mirrored: P10 %08x P01 %08x; plain: P10 %08x P01 %08x" % (
        mirrored[1][0], mirrored[0][1], plain[1][0], plain[0][1]))
    assert mirrored[1][0] == mirrored[0][1] == f32(1 + 2.0 ** -23)
    assert plain[1][0] != plain[0][1], "the plain order should show the asymmetry"

    # every diagonal tile after random batches
    rng = numpy.random.default_rng(2)
    engine = em.Engine()
    for n, m in ((88, 8), (30, 5), (13, 1)):
        p32, h, y, r = random_case(rng, n, m)
        for _ in range(2):
            load(engine, p32, h, y, r)
            p32 = floats(engine.read_p()).astype(numpy.float32)
            stored = engine.stored_matrix(n)
            for a in range((n + 3) // 4):
                block = stored[4 * a:4 * a + 4, 4 * a:4 * a + 4]
                assert (block == block.T).all(), "diagonal tile %d not symmetric" % a
    print("diagonal tile symmetry (DR-05): pass")


def test_padding():
    """DR-10: +inf in padding at n = 87 gives no NaN, and step 7 writes +0 to padding."""
    rng = numpy.random.default_rng(8)
    n, m = 87, 8
    p32, h, y, r = random_case(rng, n, m)
    engine = em.Engine()
    engine.write_p([bits(row) for row in p32])

    # put +inf into both halves of padding row 87 and column 87
    inf_pair = em.word(ekf_fp.POS_INF, ekf_fp.POS_INF)
    t_row = em.tile_index(21, 0)
    t_diag = em.tile_index(21, 21)
    engine.cov_write(em.cov_address(t_row, 6), inf_pair)
    engine.cov_write(em.cov_address(t_row, 7), inf_pair)
    for w in range(8):
        old = engine.cov_read(em.cov_address(t_diag, w))
        if w // 2 == 3:
            engine.cov_write(em.cov_address(t_diag, w), inf_pair)
        elif w % 2 == 1:
            engine.cov_write(em.cov_address(t_diag, w), (old & 0xFFFFFFFF) | (ekf_fp.POS_INF << 32))
    engine.configure(n, m, bits(r))
    result = em.parse_result(engine.measure([bits(row) for row in h], bits(y)))
    assert result["code"] == em.STATUS_OK and result["nonfinite"] == 0
    assert all(ekf_fp.is_finite(v) for v in result["dx"])
    stored = engine.stored_matrix(n)
    assert not ((stored & 0x7F800000) == 0x7F800000).any(), "a stored element is not finite"
    padding = [int(stored[row][col]) for row in range(88) for col in range(88)
               if (row >= n or col >= n) and row // 4 >= col // 4]
    assert padding and all(v == 0 for v in padding), "padding not +0 after the batch"

    # lower n: old values in the new padding are ignored and cleared
    engine.configure(85, m, bits(r))
    result = em.parse_result(engine.measure([bits(row[:85]) for row in h], bits(y)))
    assert result["code"] == em.STATUS_OK
    stored = engine.stored_matrix(85)
    assert all(int(stored[row][col]) == 0 for row in range(88) for col in range(88)
               if (row >= 85 or col >= 85) and row // 4 >= col // 4)
    print("padding (DR-10): pass")


def expect_code(engine, h, y, code, label, p=None):
    if p is not None:
        engine.write_p(p)
    before = [engine.cov_read(a) for a in range(em.COV_WORDS)]
    words = engine.measure(h, y)
    result = em.parse_result(words)
    assert result["code"] == code, "%s: code %d, expected %d" % (label, result["code"], code)
    if code != em.STATUS_OK:
        assert all(v == 0 for v in result["dx"]), label + ": dx not zero"
        assert result["nonfinite"] == 0
        assert before == [engine.cov_read(a) for a in range(em.COV_WORDS)], label + ": P changed"
    print("  %-40s code %d" % (label, code))
    return result


def test_status_codes():
    one, zero = ekf_fp.ONE, ekf_fp.POS_ZERO
    engine = em.Engine()
    identity = [[one if i == j else zero for j in range(4)] for i in range(4)]
    h = [[one, zero, zero, zero], [zero, one, zero, zero]]
    y = [one, one]

    # measurement before any configuration
    expect_code(engine, [], [], em.STATUS_BAD_CONFIG, "no configuration (n = 0, m = 0)", identity)

    # configuration out of range
    for n, m in ((0, 1), (89, 1), (127, 8), (4, 0), (4, 9), (4, 15)):
        engine.configure(n, m, [one] * 8)
        hh = [[one] * n] * min(m, 8)
        expect_code(engine, hh, [one] * min(m, 8), em.STATUS_BAD_CONFIG, "n = %d, m = %d" % (n, m), identity)
    for value, label in ((ekf_fp.QNAN, "NaN"), (ekf_fp.POS_INF, "+inf"), (f32(-1.0), "-1")):
        engine.configure(4, 2, [one, value])
        expect_code(engine, h, y, em.STATUS_BAD_CONFIG, "R[1] = " + label, identity)
    engine.configure(4, 1, [one, ekf_fp.QNAN])
    expect_code(engine, h[:1], y[:1], em.STATUS_OK, "R[1] = NaN beyond m = 1", identity)
    for value, label in ((ekf_fp.NEG_ZERO, "-0"), (0x80000001, "negative subnormal")):
        engine.configure(4, 2, [one, value])
        expect_code(engine, h, y, em.STATUS_OK, "R[1] = " + label, identity)

    # inputs not finite
    engine.configure(4, 2, [one, one])
    expect_code(engine, [[one, ekf_fp.POS_INF, zero, zero], h[1]], y, em.STATUS_BAD_INPUT, "H[0][1] = +inf", identity)
    expect_code(engine, h, [one, ekf_fp.QNAN], em.STATUS_BAD_INPUT, "y[1] = NaN", identity)
    expect_code(engine, h + [[ekf_fp.QNAN] * 4], y + [ekf_fp.QNAN], em.STATUS_OK, "NaN in rows beyond m", identity)
    engine.configure(4, 2, [ekf_fp.QNAN, one])
    expect_code(engine, [[ekf_fp.QNAN] * 4, h[1]], y, em.STATUS_BAD_CONFIG, "bad R and bad H: BAD_CONFIG first", identity)

    # pivots
    engine.configure(4, 2, [zero, one])
    expect_code(engine, [[zero] * 4, h[1]], y, em.STATUS_BAD_PIVOT, "zero pivot", identity)
    engine.configure(4, 1, [one])
    expect_code(engine, [[f32(2.0 ** 64), zero, zero, zero]], [one], em.STATUS_BAD_PIVOT, "infinite pivot (DR-07)", identity)
    engine.configure(4, 2, [zero, zero])
    expect_code(engine, [h[0], h[0]], y, em.STATUS_BAD_PIVOT, "singular S, second pivot +0", identity)

    # non-finite dx: K = 1e15, y = 1e30
    engine.configure(4, 1, [zero])
    expect_code(engine, [[f32(1e-15), zero, zero, zero]], [f32(1e30)], em.STATUS_NONFINITE, "dx overflows", identity)

    # OK batch whose update overflows: trailer flag
    engine.write_p([[one, f32(1e19)], [f32(1e19), f32(-3.4e38)]])
    engine.configure(2, 1, [zero])
    result = expect_code(engine, [[one, zero]], [one], em.STATUS_OK, "P update overflows")
    assert result["nonfinite"] == 1
    assert engine.read_p()[1][1] == ekf_fp.NEG_INF
    print("status codes: pass")


def test_packets():
    one = ekf_fp.ONE
    engine = em.Engine()

    # configuration packet layout
    r = [f32(1.0 + i) for i in range(8)]
    packet = em.config_packet(5, 3, r)
    assert packet[0] == (1 << 60) | (3 << 8) | 5 and len(packet) == 5
    assert packet[2] == r[2] | (r[3] << 32)

    # discarded words, reserved header bits
    assert engine.feed([0x0 << 60 | 123, 0xF << 60, 0x3 << 60]) == []
    engine.feed([packet[0] | (0xABC << 20)] + packet[1:])
    assert (engine.n, engine.m) == (5, 3) and engine.r_words == r

    # measurement packet length, status word, odd n, batch numbers
    h = [[f32(0.1 * (i + k)) for k in range(5)] for i in range(3)]
    y = [one, one, one]
    engine.write_p([[one if i == j else 0 for j in range(5)] for i in range(5)])
    mp = em.measurement_packet(h, y, 5)
    assert len(mp) == 1 + 4 * 5 + 4
    assert mp[1] == em.word(h[0][0], h[1][0]) and mp[2] == em.word(h[2][0], 0)
    words = engine.feed(mp[:-1])
    assert words == []
    words = engine.feed(mp[-1:])
    assert len(words) == 1 + 3 + 1
    status, trailer = words[0], words[-1]
    assert status == (0xA << 60) | (0 << 32) | (5 << 16) | (3 << 8) | 0, hex(status)
    assert trailer == (0xB << 60) | (0 << 32)
    assert words[3] >> 32 == 0, "high half of the last dx word must be +0"
    words = engine.measure(h, y)
    assert (words[0] >> 32) & 0xFFFF == 1 and (words[-1] >> 32) & 0xFFFF == 1

    # a bad configuration still takes 1 + 4n + 4 beats and sends no dx for n out of range
    engine.configure(100, 3, [one] * 8)
    bad = em.measurement_packet(h, y, 100)
    assert len(bad) == 405
    assert engine.feed(bad[:-1]) == []
    words = engine.feed(bad[-1:])
    assert len(words) == 2 and words[0] & 0xF == em.STATUS_BAD_CONFIG
    assert (words[0] >> 16) & 0x7F == 100 and (words[0] >> 32) & 0xFFFF == 2

    # n in range, m out of range: dx words present as zeros
    engine.configure(3, 9, [one] * 8)
    words = engine.measure(h, y)
    assert len(words) == 1 + 2 + 1 and words[1] == words[2] == 0 and (words[0] >> 8) & 0xF == 9

    # reset keeps P, clears configuration and batch number
    p_before = [engine.cov_read(a) for a in range(40)]
    engine.reset()
    words = engine.feed([em.PKT_MEASURE << 60] + [0] * 4)
    assert words == [em.status_word(em.STATUS_BAD_CONFIG, 0, 0, 0), em.trailer_word(False, 0)]
    assert p_before == [engine.cov_read(a) for a in range(40)]

    # covariance addresses
    engine.cov_write(2024, 0x1234)
    engine.cov_write(2047, 0x1234)
    assert engine.cov_read(2024) == 0 and engine.cov_read(2047) == 0
    engine.cov_write(8 * 13 + 5, 0x55)
    assert engine.p_banks[13 % 8][8 * (13 // 8) + 5] == 0x55
    print("packet formats: pass")


def test_factor_order():
    """The issue order keeps every value; a swapped pair must be caught."""
    for q in (16, 9):
        factor_program.check_order(q)
    ops = list(factor_program.program(16))
    first = next(i for i, op in enumerate(ops) if op.kind == "div")
    scale = next(i for i, op in enumerate(ops) if op.kind == "fma" and op.b == "r[0]")
    ops[first], ops[scale] = ops[scale], ops[first]
    table_text = factor_program.writer_table(factor_program.text_program())
    assert factor_program.writer_table(ops) != table_text, "a swapped order went unnoticed"
    print("factor issue order: pass")


def main():
    test_packets()
    test_status_codes()
    test_padding()
    test_diagonal_symmetry()
    test_factor_order()
    test_scalar_rerun()
    test_accuracy()
    print("test_model: PASS")


if __name__ == "__main__":
    main()
