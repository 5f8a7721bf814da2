# Engine reference model
"""Bit-exact model of the engine at its ports: packets in, result packets and P out.

Every float is a binary32 encoding held in an int (or a uint32 array). A 64-bit word holds
the even-indexed float in its low half.
"""

import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ekf_fp  # noqa: E402
import factor_program  # noqa: E402

N_MAX = 88
M_MAX = 8
ROWS = 8
BANKS = 8
BANK_WORDS = 256
COV_WORDS = 2048
COV_LIMIT = 2024

PKT_CONFIG = 0x1
PKT_MEASURE = 0x2
RES_STATUS_TAG = 0xA
RES_TRAILER_TAG = 0xB

STATUS_OK = 0
STATUS_BAD_CONFIG = 1
STATUS_BAD_INPUT = 2
STATUS_BAD_PIVOT = 3
STATUS_NONFINITE = 4

ONE = ekf_fp.ONE
ZERO = ekf_fp.POS_ZERO
MASK32 = 0xFFFFFFFF


# Words and sizes

def word(low, high):
    """64-bit word from two binary32 encodings, low = even index."""
    return (low & MASK32) | ((high & MASK32) << 32)


def halves(value):
    return value & MASK32, (value >> 32) & MASK32


def f32(value):
    """binary32 encoding of a Python float (rounded, flushed)."""
    return ekf_fp.from_float(value)


def words_of(values):
    return [f32(v) for v in values]


def blocks(n):
    return (n + 3) // 4


def tile_index(a, b):
    return a * (a + 1) // 2 + b


def tile_count(n):
    nb = blocks(n)
    return nb * (nb + 1) // 2


def tile_blocks(t):
    """(a, b) of tile t."""
    a = 0
    while tile_index(a + 1, 0) <= t:
        a += 1
    return a, t - tile_index(a, 0)


def cov_address(t, w):
    return 8 * t + w


def bank_location(address):
    """(bank, bank address) of a covariance address."""
    return (address >> 3) & 7, ((address >> 6) << 3) | (address & 7)


# Packets

def config_packet(n, m, r_diag):
    """Configuration packet: header and four R words; r_diag holds up to 8 encodings."""
    r_full = list(r_diag) + [ZERO] * (ROWS - len(r_diag))
    header = (PKT_CONFIG << 60) | ((m & 0xF) << 8) | (n & 0x7F)
    return [header] + [word(r_full[2 * q], r_full[2 * q + 1]) for q in range(4)]


def measurement_packet(h_rows, y, n):
    """Measurement packet for the configured n: h_rows[i][k] and y[i] (i < 8) as encodings.

    Missing rows and columns are sent as +0, so h_rows may hold only the m real rows.
    """
    def h(i, k):
        if i < len(h_rows) and k < len(h_rows[i]):
            return h_rows[i][k]
        return ZERO

    def yv(i):
        return y[i] if i < len(y) else ZERO

    packet = [PKT_MEASURE << 60]
    for k in range(n):
        packet += [word(h(2 * q, k), h(2 * q + 1, k)) for q in range(4)]
    packet += [word(yv(2 * q), yv(2 * q + 1)) for q in range(4)]
    return packet


def status_word(code, n, m, batch):
    return (RES_STATUS_TAG << 60) | ((batch & 0xFFFF) << 32) | ((n & 0x7F) << 16) | ((m & 0xF) << 8) | (code & 0xF)


def trailer_word(nonfinite, batch):
    return (RES_TRAILER_TAG << 60) | ((batch & 0xFFFF) << 32) | (1 if nonfinite else 0)


def parse_result(words):
    """Split one result packet into a dict (code, n, m, batch, dx, nonfinite)."""
    status = words[0]
    assert status >> 60 == RES_STATUS_TAG, "not a status word"
    trailer = words[-1]
    assert trailer >> 60 == RES_TRAILER_TAG, "not a trailer word"
    dx = []
    for value in words[1:-1]:
        dx += list(halves(value))
    n = (status >> 16) & 0x7F
    return {
        "code": status & 0xF,
        "m": (status >> 8) & 0xF,
        "n": n,
        "batch": (status >> 32) & 0xFFFF,
        "dx": dx[:n] if 1 <= n <= N_MAX else [],
        "nonfinite": trailer & 1,
        "trailer_batch": (trailer >> 32) & 0xFFFF,
    }


def is_bad_r(value):
    """R check: NaN, infinite or negative; -0 and flushed negative subnormals pass."""
    if not ekf_fp.is_finite(value):
        return True
    return bool(value & ekf_fp.SIGN_BIT) and (value & 0x7F800000) != 0


# Engine

class Engine:
    """The engine's state: P banks, configuration, stream parser and batch counter."""

    def __init__(self):
        self.p_banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.trace = None
        self.reset()

    def reset(self):
        """Reset: configuration n = 0, m = 0, batch number 0, streams empty; P is kept."""
        self.n = 0
        self.m = 0
        self.r_words = [ZERO] * ROWS
        self.batch = 0
        self.pending = []
        self.expect = 0
        self.kind = None
        self.results = []

    # Measurement stream

    def meas(self, value):
        """Take one meas_ word; return the result words it completes (a whole packet or none)."""
        value &= (1 << 64) - 1

        # start a packet
        if self.kind is None:
            kind = value >> 60
            if kind == PKT_CONFIG:
                self.kind, self.expect, self.pending = PKT_CONFIG, 4, [value]
            elif kind == PKT_MEASURE:
                self.kind, self.expect, self.pending = PKT_MEASURE, 4 * self.n + 4, [value]
            return []

        # collect the payload
        self.pending.append(value)
        self.expect -= 1
        if self.expect > 0:
            return []
        kind, packet = self.kind, self.pending
        self.kind, self.pending = None, []
        if kind == PKT_CONFIG:
            self._configure(packet)
            return []
        out = self._batch(packet)
        self.results += out
        return out

    def _configure(self, packet):
        header = packet[0]
        self.n = header & 0x7F
        self.m = (header >> 8) & 0xF
        self.r_words = []
        for value in packet[1:]:
            self.r_words += list(halves(value))

    def feed(self, words):
        out = []
        for value in words:
            out += self.meas(value)
        return out

    # Convenience

    def configure(self, n, m, r_diag):
        self.feed(config_packet(n, m, r_diag))

    def measure(self, h_rows, y):
        """Send one measurement packet for the stored n; return its result words."""
        return self.feed(measurement_packet(h_rows, y, self.n))

    # Covariance port

    def cov_read(self, address):
        address &= 0x7FF
        if address >= COV_LIMIT:
            return 0
        bank, offset = bank_location(address)
        return self.p_banks[bank][offset]

    def cov_write(self, address, data):
        address &= 0x7FF
        if address >= COV_LIMIT:
            return
        bank, offset = bank_location(address)
        self.p_banks[bank][offset] = data & ((1 << 64) - 1)

    def tile_word(self, t, w):
        return self.cov_read(cov_address(t, w))

    def read_tile(self, t):
        """The 16 elements of tile t, e = 4r + c."""
        elements = []
        for w in range(8):
            elements += list(halves(self.tile_word(t, w)))
        return elements

    def write_p(self, matrix, n=None):
        """Write every tile of an n x n matrix of encodings through the covariance port.

        Diagonal tiles take both halves from the matrix; padding positions get +0.
        """
        n = len(matrix) if n is None else n
        for t in range(tile_count(n)):
            a, b = tile_blocks(t)
            for w in range(8):
                pair = []
                for c in (2 * (w % 2), 2 * (w % 2) + 1):
                    row, col = 4 * a + w // 2, 4 * b + c
                    pair.append(matrix[row][col] if row < n and col < n else ZERO)
                self.cov_write(cov_address(t, w), word(pair[0], pair[1]))

    def read_p(self, n=None, upper_from_diagonal_tiles=False):
        """n x n matrix of encodings; the upper triangle mirrors the stored lower one.

        With upper_from_diagonal_tiles, elements above the diagonal inside a diagonal tile
        are the stored upper elements instead.
        """
        n = self.n if n is None else n
        stored = self.stored_matrix(n)
        out = [[0] * n for _ in range(n)]
        for row in range(n):
            for col in range(n):
                if row >= col or (upper_from_diagonal_tiles and row // 4 == col // 4):
                    out[row][col] = int(stored[row][col])
                else:
                    out[row][col] = int(stored[col][row])
        return out

    def stored_matrix(self, n):
        """nc x nc array of the stored elements; positions above the diagonal tiles are 0."""
        nb = blocks(n)
        nc = 4 * nb
        stored = numpy.zeros((nc, nc), dtype=numpy.uint32)
        for t in range(tile_count(n)):
            a, b = tile_blocks(t)
            stored[4 * a:4 * a + 4, 4 * b:4 * b + 4] = numpy.array(self.read_tile(t), dtype=numpy.uint32).reshape(4, 4)
        return stored

    # Batch

    def _batch(self, packet):
        n, m, batch = self.n, self.m, self.batch
        self.batch = (self.batch + 1) & 0xFFFF
        code, dx, nonfinite = self._run(packet, n, m)
        words = [status_word(code, n, m, batch)]
        if 1 <= n <= N_MAX:
            dx = list(dx) + [ZERO] * (n % 2)
            words += [word(dx[2 * p], dx[2 * p + 1]) for p in range((n + 1) // 2)]
        words.append(trailer_word(nonfinite, batch))
        return words

    def _run(self, packet, n, m):
        """Status, dx (n encodings) and the trailer flag of one batch; updates P when OK."""
        self.trace = {"n": n, "m": m}
        zeros = [ZERO] * n if 1 <= n <= N_MAX else []

        # check the configuration
        if not (1 <= n <= N_MAX) or not (1 <= m <= M_MAX):
            return self._finish(STATUS_BAD_CONFIG, zeros)
        if any(is_bad_r(self.r_words[i]) for i in range(m)):
            return self._finish(STATUS_BAD_CONFIG, zeros)

        # unpack H and y, rows >= m and columns >= n as +0
        nc = 4 * blocks(n)
        h = numpy.zeros((ROWS, nc), dtype=numpy.uint32)
        for k in range(n):
            column = []
            for q in range(4):
                column += list(halves(packet[1 + 4 * k + q]))
            h[:m, k] = column[:m]
        y = numpy.zeros(ROWS, dtype=numpy.uint32)
        tail = []
        for q in range(4):
            tail += list(halves(packet[1 + 4 * n + q]))
        y[:m] = tail[:m]
        r_diag = [self.r_words[i] if i < m else ONE for i in range(ROWS)]

        # check the inputs
        if not all(ekf_fp.is_finite(int(v)) for v in h[:m, :n].ravel()) or not all(ekf_fp.is_finite(int(v)) for v in y[:m]):
            return self._finish(STATUS_BAD_INPUT, zeros)

        result = compute(self.stored_matrix(n), h, y, r_diag, n)
        self.trace.update(result)
        if result["status"] != STATUS_OK:
            return self._finish(result["status"], zeros)

        # write step 7 results back to every tile
        p_new = result["p"]
        nonfinite = False
        for t in range(tile_count(n)):
            a, b = tile_blocks(t)
            for w in range(8):
                row = 4 * a + w // 2
                cols = (4 * b + 2 * (w % 2), 4 * b + 2 * (w % 2) + 1)
                pair = [int(p_new[row][col]) for col in cols]
                for col, value in zip(cols, pair):
                    if row < n and col < n and not ekf_fp.is_finite(value):
                        nonfinite = True
                self.cov_write(cov_address(t, w), word(pair[0], pair[1]))
        dx = [int(v) for v in result["dx"][:n]]
        return self._finish(STATUS_OK, dx, nonfinite)

    def _finish(self, code, dx, nonfinite=False):
        self.trace["status"] = code
        return code, dx, nonfinite


# Numerics of the seven steps

def fma(a, b, c):
    return ekf_fp.fma_array(a, b, c)


def negate(a):
    return numpy.asarray(a, dtype=numpy.uint32) ^ numpy.uint32(ekf_fp.SIGN_BIT)


def operand_matrix(stored, n):
    """P as step 1 reads it: lower tiles as stored, upper off-diagonal tiles transposed,
    diagonal tiles as stored (all 16 elements), padding rows and columns +0."""
    nc = stored.shape[0]
    full = stored.copy()
    for a in range(nc // 4):
        for b in range(a + 1, nc // 4):
            full[4 * a:4 * a + 4, 4 * b:4 * b + 4] = stored[4 * b:4 * b + 4, 4 * a:4 * a + 4].T
    full[n:, :] = 0
    full[:, n:] = 0
    return full


def any_nonfinite(values):
    values = numpy.asarray(values, dtype=numpy.uint32)
    return bool(((values & numpy.uint32(0x7F800000)) == numpy.uint32(0x7F800000)).any())


def compute(stored, h, y, r_diag, n):
    """Steps 1 to 7 on nc x nc stored P, 8 x nc H, y and R; returns the intermediate arrays."""
    nc = stored.shape[0]
    p_operand = operand_matrix(stored, n)
    out = {}

    # step 1: HP
    hp = numpy.zeros((ROWS, nc), dtype=numpy.uint32)
    for k in range(nc):
        hp = fma(h[:, k:k + 1], p_operand[k:k + 1, :], hp)
    out["hp"] = hp

    # step 2: S, lower triangle used; R is added by the factor program
    s = numpy.zeros((ROWS, ROWS), dtype=numpy.uint32)
    for k in range(nc):
        s = fma(h[None, :, k], hp[:, k:k + 1], s)
    out["s"] = s

    # step 3: factor program
    s_lower = {(i, j): int(s[i][j]) for i in range(ROWS) for j in range(i + 1)}
    regs, pivot, sticky = factor_program.execute(factor_program.text_program(), s_lower, r_diag)
    out["factor_registers"] = regs
    if pivot != "ok":
        out["status"] = STATUS_BAD_PIVOT
        return out
    sinv = numpy.zeros((ROWS, ROWS), dtype=numpy.uint32)
    n_half = numpy.zeros((ROWS, ROWS), dtype=numpy.uint32)
    for i in range(ROWS):
        for j in range(i + 1):
            sinv[i][j] = sinv[j][i] = regs[factor_program.x(i, j)]
            n_half[i][j] = n_half[j][i] = regs[factor_program.n_out(i, j)]
    out["sinv"] = sinv
    out["n_half"] = n_half
    out["r"] = [regs[factor_program.r(i)] for i in range(ROWS)]

    # step 4: K^T
    kt = numpy.zeros((ROWS, nc), dtype=numpy.uint32)
    for j in range(ROWS):
        kt = fma(sinv[:, j:j + 1], hp[j:j + 1, :], kt)
    out["kt"] = kt

    # step 5: D
    d = hp.copy()
    for j in range(ROWS):
        d = fma(n_half[:, j:j + 1], kt[j:j + 1, :], d)
    out["d"] = d

    # step 6: dx
    dx = numpy.zeros(nc, dtype=numpy.uint32)
    for j in range(ROWS):
        dx = fma(numpy.full(nc, y[j], dtype=numpy.uint32), kt[j], dx)
    out["dx"] = dx

    # stop on the sticky flag
    if sticky or any_nonfinite(kt) or any_nonfinite(d) or any_nonfinite(dx):
        out["status"] = STATUS_NONFINITE
        return out

    out["p"] = joseph(stored, kt, d, n)
    out["status"] = STATUS_OK
    return out


def joseph(stored, kt, d, n, mirror=True):
    """Step 7 on every stored element; diagonal tiles add in mirrored order above the diagonal."""
    nc = stored.shape[0]
    acc = stored.copy()
    acc[n:, :] = 0
    acc[:, n:] = 0
    rows = numpy.arange(nc)[:, None]
    cols = numpy.arange(nc)[None, :]
    mirrored = (rows // 4 == cols // 4) & (cols > rows) & mirror
    for k in range(kt.shape[0]):
        first = fma(negate(kt[k][:, None]), d[k][None, :], acc)
        first_mirrored = fma(negate(d[k][:, None]), kt[k][None, :], acc)
        acc_normal = fma(negate(d[k][:, None]), kt[k][None, :], first)
        acc_mirrored = fma(negate(kt[k][:, None]), d[k][None, :], first_mirrored)
        acc = numpy.where(mirrored, acc_mirrored, acc_normal)
    return acc


class EkfModel(Engine):
    """The engine with a packet-level call."""

    def packet(self, words):
        return self.feed(words)
