#!/usr/bin/env python3
# Engine testbench scripts: stimulus and expected words of every bench run, from the reference model
"""Write tests/cases/bench/NAME.hex, one script for each run of tb/ekf_engine_tb.sv.

A script is a list of 128-bit records, op[127:120] flags[119:96] arg[95:64] data[63:0], that
the testbench reads with $readmemh and plays in order. Measurement beats carry the data the
testbench drives, result and covariance read records carry the words the model expects.
"""

import argparse
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
OUT_DIR = os.path.join(HERE, "bench")

# record operations (the testbench's OP_* values)
OP_MEAS = 0x01
OP_RESULT = 0x02
OP_SYNC = 0x03
OP_COV_WRITE = 0x04
OP_COV_READ = 0x05
OP_SYMMETRY = 0x06
OP_RES_READY = 0x07
OP_RSP_READY = 0x08
OP_HOLD = 0x09
OP_RESET_ASSERT = 0x0A
OP_RESET_RELEASE = 0x0B
OP_LIMIT = 0x0C
OP_NOTE = 0x0D
OP_WAITING = 0x0E
OP_TRAILER = 0x0F
OP_END = 0xFF

# record flags
TIMED = 1 << 0
FIRST = 1 << 1
STATUS_TIMED = 1 << 1
SAME_EDGE = 1 << 0
IN_BATCH = 1 << 1
LOST = 1 << 2
AFTER_HEADER = 1 << 3
BESIDE = 1 << 4
OPEN = 1 << 5
OFFER = 1 << 1
RES_PENDING = 1 << 2
RSP_PENDING = 1 << 3
READY_BEFORE = 1 << 4
NO_RESULT = 1 << 5
RES_CUT = 1 << 6
RESULT_TRIGGER = 1 << 7
COV_AT_E2 = 1 << 8
MORE = 1 << 0
CYCLES_ONLY = 1 << 0
COV_ONLY = 1 << 1
TAKE = 1 << 0

# result stream modes
READY_LOW = 0
READY_HIGH = 1
READY_RANDOM = 2
READY_BURSTS = 3
READY_COUNT = 4

# Where rst_n falls inside a cycle: the clock edge it is placed from (the rising edge, the
# falling edge, or the next rising edge) and the picoseconds from it.
FALL_AFTER_RISE = 0
FALL_AFTER_FALL = 1
FALL_BEFORE_RISE = 2
JUST_AFTER_RISE = (FALL_AFTER_RISE, 1)
THIRD_OF_CYCLE = (FALL_AFTER_RISE, 333)
JUST_BEFORE_FALL = (FALL_AFTER_FALL, -1)
JUST_AFTER_FALL = (FALL_AFTER_FALL, 1)
SETUP_BEFORE_RISE = (FALL_BEFORE_RISE, -300)
JUST_BEFORE_RISE = (FALL_BEFORE_RISE, -1)

# status codes
OK = 0
BAD_CONFIG = 1
BAD_INPUT = 2
BAD_PIVOT = 3
NONFINITE = 4

WORDS_STORED = 2024
CLAIM_ADDR = 2047
POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
NEG_ZERO = 0x80000000

# Cycles within which a held header must be taken once P is free or the trailer is taken, and
# the cycles that a handoff holds the next header, several times an n = 24 batch.
TAKE_CYCLES = 64
HANDOFF_WAIT = 6000


def f32(value):
    """Encoding of the nearest binary32 value."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value32(encoding):
    return struct.unpack("<f", struct.pack("<I", encoding & 0xFFFFFFFF))[0]


def pack(low, high):
    return (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)


def blocks(n):
    return (n + 3) // 4


def tile_count(n):
    nb = blocks(n)
    return nb * (nb + 1) // 2


def tile_blocks(t):
    """Block row and column (a, b) of tile index t."""
    a = 0
    while (a + 1) * (a + 2) // 2 <= t:
        a += 1
    return a, t - a * (a + 1) // 2


class Engine:
    """The reference model, seen as packets in, result words and P words out."""

    def __init__(self):
        sys.path.insert(0, os.path.join(ROOT, "model"))
        import ekf_model
        self.model = ekf_model.EkfModel()

    def packet(self, words):
        return list(self.model.packet(words))

    def cov_write(self, addr, word):
        self.model.cov_write(addr, word)

    def cov_read(self, addr):
        return self.model.cov_read(addr)

    def reset(self):
        self.model.reset()


class Script:
    """Records of one run, kept in step with the model."""

    def __init__(self, name, seed, engine_class):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = engine_class()
        self.records = []
        self.accepted = 0
        self.config_n = 0
        self.statuses = []

    def record(self, op, flags=0, arg=0, data=0):
        self.records.append((op, flags, arg, data))

    def note(self, text):
        text = text.encode("ascii")
        chunks = [text[i:i + 8] for i in range(0, len(text), 8)]
        for index, chunk in enumerate(chunks):
            more = MORE if index < len(chunks) - 1 else 0
            self.record(OP_NOTE, more, 0, int.from_bytes(chunk.ljust(8, b"\0"), "big"))

    def limit(self, cycles):
        self.record(OP_LIMIT, 0, cycles)

    def sync(self, idle=0):
        self.record(OP_SYNC, 0, idle)

    def wait_cycles(self, cycles):
        self.record(OP_SYNC, CYCLES_ONLY, cycles)

    def cov_sync(self):
        """Wait for the covariance requests and responses alone."""
        self.record(OP_SYNC, COV_ONLY)

    def res_ready(self, mode, words=0):
        """Result stream mode; READY_COUNT takes the given number of words and then holds."""
        self.record(OP_RES_READY, 0, mode, words)

    def rsp_ready(self, mode):
        self.record(OP_RSP_READY, 0, mode)

    def hold(self, meas, cov):
        self.record(OP_HOLD, 0, int(meas) | (int(cov) << 1))

    def waiting(self, cycles, queued):
        """Check that the header offered once only `queued` beats remain is not taken for `cycles`."""
        self.record(OP_WAITING, 0, cycles, queued)

    def taken(self, cycles):
        """Check that a beat is taken within `cycles` once the covariance requests are in."""
        self.record(OP_WAITING, TAKE, cycles)

    def trailer_waiting(self):
        """Wait until the trailer of the result packet under way waits on the result stream."""
        self.record(OP_TRAILER)

    # measurement stream
    def offer(self, words, gaps=None, timed=False, header=True):
        """Queue one packet's beats, meas_first on the header, without giving them to the model."""
        for index, word in enumerate(words):
            flags = TIMED if timed and index == 0 else 0
            if header and index == 0:
                flags |= FIRST
            gap = gaps[index] if gaps else 0
            self.record(OP_MEAS, flags, gap, word)
        self.accepted += len(words)

    def stray(self, words):
        """Beats without meas_first where a header is expected, which the engine drops."""
        self.offer(words, header=False)

    def account(self, words, timed=False, expect=True, status=None, trailer=None):
        """Give an offered packet to the model and queue the result words it gives."""
        results = self.engine.packet(words)
        if words[0] >> 60 == 1:
            self.config_n = words[0] & 0x7F
        if results:
            code = results[0] & 0xF
            self.statuses.append(code)
            if status is not None and code != status:
                raise RuntimeError(f"{self.name}: batch ended {code}, the case is meant to give {status}")
            if trailer is not None and (results[-1] & 1) != trailer:
                raise RuntimeError(f"{self.name}: trailer flag {results[-1] & 1}, the case is meant to give {trailer}")
            if expect:
                for index, word in enumerate(results):
                    flags = 0
                    if timed and index == 0:
                        flags |= STATUS_TIMED
                    if timed and index == len(results) - 1:
                        flags |= TIMED
                    self.record(OP_RESULT, flags, 0, word)
        return results

    def send(self, words, gaps=None, timed=False, expect=True, status=None, trailer=None):
        """Queue one packet's beats and the result words the model gives for it."""
        self.offer(words, gaps=gaps, timed=timed)
        return self.account(words, timed=timed, expect=expect, status=status, trailer=trailer)

    def configuration(self, n, m, r):
        words = [(1 << 60) | ((m & 0xF) << 8) | (n & 0x7F)]
        r = list(r) + [f32(1.0)] * (8 - len(r))
        return words + [pack(r[2 * q], r[2 * q + 1]) for q in range(4)]

    def configure(self, n, m, r):
        self.send(self.configuration(n, m, r))

    def measurement(self, h, y):
        """Packet with the stored n columns; h[i][k] and y[i] are encodings, rows 0..7."""
        words = [2 << 60]
        for k in range(self.config_n):
            words += [pack(h[2 * q][k], h[2 * q + 1][k]) for q in range(4)]
        words += [pack(y[2 * q], y[2 * q + 1]) for q in range(4)]
        return words

    def batch(self, h, y, gaps=None, timed=False, status=None, trailer=None):
        words = self.measurement(h, y)
        return self.send(words, gaps=gaps, timed=timed, status=status, trailer=trailer)

    def batch_then_request(self, h, y, addr, write=None, status=None):
        """Batch with a covariance request offered in the cycle after its header is accepted.

        The request waits for the end of the batch, so the model serves it after the batch. Its
        record goes ahead of the packet's beats, which the testbench queues together with it.
        """
        position = len(self.records)
        results = self.batch(h, y, status=status)
        if write is None:
            record = (OP_COV_READ, AFTER_HEADER, addr, self.engine.cov_read(addr))
        else:
            self.engine.cov_write(addr, write)
            record = (OP_COV_WRITE, AFTER_HEADER, addr, write)
        self.records.insert(position, record)
        return results

    # covariance port
    def cov_write(self, addr, word, flags=0):
        self.record(OP_COV_WRITE, flags, addr, word)
        self.engine.cov_write(addr, word)

    def cov_read(self, addr, flags=0):
        self.record(OP_COV_READ, flags, addr, self.engine.cov_read(addr))

    def read_words(self, addrs):
        for addr in addrs:
            self.cov_read(addr)

    def read_tiles(self, tiles):
        self.read_words(range(8 * tiles))

    def symmetry(self, n):
        self.record(OP_SYMMETRY, 0, n)

    def write_p(self, p, n, padding=0):
        """Write every tile of n from the symmetric matrix p (encodings), padding elsewhere."""
        for t in range(tile_count(n)):
            a, b = tile_blocks(t)
            for w in range(8):
                row = 4 * a + w // 2
                halves = []
                for column in (4 * b + 2 * (w % 2), 4 * b + 2 * (w % 2) + 1):
                    halves.append(p[row][column] if row < n and column < n else padding)
                self.cov_write(8 * t + w, pack(halves[0], halves[1]))

    def claim(self, value=1, flags=0):
        self.cov_write(CLAIM_ADDR, value, flags)

    def propagate(self, addrs, flags, step=0.0625):
        """Read words of P and write them back with `step` added to the diagonal elements."""
        for addr in addrs:
            self.cov_read(addr, flags)
            a, b = tile_blocks(addr // 8)
            w = addr % 8
            row = 4 * a + w // 2
            halves = []
            for half in range(2):
                column = 4 * b + 2 * (w % 2) + half
                element = (self.engine.cov_read(addr) >> (32 * half)) & 0xFFFFFFFF
                halves.append(f32(value32(element) + step) if row == column else element)
            self.cov_write(addr, pack(halves[0], halves[1]), flags)

    # reset
    def reset_model(self):
        self.engine.reset()
        self.config_n = 0

    def reset_assert(self, flags, trigger=0, delay=0, fall=THIRD_OF_CYCLE):
        """Reset after `trigger` beats (or the result stream's count) and `delay` more edges."""
        anchor, picoseconds = fall
        self.record(OP_RESET_ASSERT, flags, trigger, ((picoseconds & 0xFFFF) << 48) | (anchor << 32) | delay)
        self.reset_model()

    def reset_release(self, edges):
        self.record(OP_RESET_RELEASE, 0, edges)

    # random values
    def normal(self, scale=1.0):
        return f32(self.rng.gauss(0.0, scale))

    def positive(self, low, high):
        return f32(self.rng.uniform(low, high))

    def covariance(self, n, scale=1.0):
        """Random symmetric positive definite matrix, 4*blocks(n) square, zero outside n."""
        size = 4 * blocks(n)
        a = [[self.rng.gauss(0.0, 1.0) for _ in range(n)] for _ in range(n)]
        p = [[0] * size for _ in range(size)]
        for i in range(n):
            for j in range(i + 1):
                value = sum(a[i][k] * a[j][k] for k in range(n)) / n * 0.5
                if i == j:
                    value += self.rng.uniform(0.5, 1.5)
                p[i][j] = f32(value * scale)
                p[j][i] = p[i][j]
        return p

    def jacobian(self, n, m, scale=1.0, padding=0):
        """Random H (8 rows, n columns) and y; rows m..7 hold the padding value."""
        h = [[self.normal(scale) if i < m else padding for _ in range(n)] for i in range(8)]
        y = [self.normal(1.0) if i < m else padding for i in range(8)]
        return h, y

    def r_diagonal(self, m):
        return [self.positive(0.5, 2.0) for _ in range(m)]

    def gaps(self, count, chance, longest, dry_at=None, dry=0):
        gaps = [self.rng.randint(1, longest) if self.rng.random() < chance else 0 for _ in range(count)]
        gaps[0] = 0
        if dry_at is not None:
            gaps[dry_at] = dry
        return gaps

    def write(self, directory):
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write(f"// testbench script {self.name}, written by tests/cases/gen_bench_cases.py\n")
            handle.write("// record: op[127:120] flags[119:96] arg[95:64] data[63:0]\n")
            for op, flags, arg, data in self.records + [(OP_END, 0, 0, 0)]:
                handle.write(f"{op:02x}{flags:06x}{arg:08x}{data:016x}\n")
        return path


# runs

def run_workload(engine_class):
    """Back-to-back 8-row batches on an 88-state covariance at full stream rate."""
    s = Script("workload", 1, engine_class)
    s.limit(300000)
    s.note("workload: loading P, n = 88")
    s.write_p(s.covariance(88), 88)
    s.configure(88, 8, s.r_diagonal(8))
    s.note("workload: four 8-row batches back to back")
    for _ in range(4):
        h, y = s.jacobian(88, 8, scale=0.3)
        s.batch(h, y, timed=True, status=OK)
    s.sync()
    s.note("workload: reading P")
    s.read_tiles(tile_count(88))
    s.symmetry(88)
    return s


def run_limits(engine_class):
    """Smallest and largest n and m, and rejected configurations."""
    s = Script("limits", 2, engine_class)
    s.limit(120000)

    # no configuration since reset
    s.note("limits: measurement before any configuration")
    s.batch([[0] * 0] * 8, [f32(1.0)] * 8, status=BAD_CONFIG)
    s.note("limits: words of unknown type")
    for kind in (0x0, 0x3, 0xF):
        s.send([(kind << 60) | 0x0123456789])

    # headers of both types, and a payload word, all without meas_first
    s.note("limits: words without meas_first where a header is expected")
    s.stray([(2 << 60), (1 << 60) | (8 << 8) | 88, f32(1.0)])

    # n = 1, stale values in the padding of tile 0
    s.note("limits: n = 1, m = 1")
    p = s.covariance(1)
    for row in range(4):
        for column in range(4):
            if row >= 1 or column >= 1:
                p[row][column] = s.normal(5.0)
    for w in range(8):
        s.cov_write(w, pack(p[w // 2][2 * (w % 2)], p[w // 2][2 * (w % 2) + 1]))
    s.configure(1, 1, s.r_diagonal(1))
    h, y = s.jacobian(1, 1, padding=QNAN)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(1)
    s.read_tiles(1)
    s.note("limits: n = 1, m = 8")
    s.configure(1, 8, s.r_diagonal(8))
    h, y = s.jacobian(1, 8)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(1)
    s.read_tiles(1)

    # rejected configurations
    for n, m in ((89, 8), (5, 0), (5, 9), (127, 1), (0, 1)):
        s.note(f"limits: rejected n = {n}, m = {m}")
        s.configure(n, m, s.r_diagonal(8))
        h, y = s.jacobian(n, 8)
        s.batch(h, y, status=BAD_CONFIG)
    s.sync()
    s.read_tiles(1)

    # n = 88 with one row
    s.note("limits: n = 88, m = 1")
    s.write_p(s.covariance(88), 88)
    s.configure(88, 1, s.r_diagonal(1))
    h, y = s.jacobian(88, 1, padding=POS_INF)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(88)
    s.read_tiles(tile_count(88))

    # the unused words
    s.note("limits: words past the last tile")
    for addr in (2024, 2035, 2047):
        s.cov_write(addr, 0x3F8000003F800000)
        s.cov_read(addr)
    return s


def run_backpressure(engine_class):
    """Result stream back-pressure, a measurement stream that runs dry, configuration mid-batch."""
    s = Script("backpressure", 3, engine_class)
    s.limit(150000)
    n = 28
    s.note("backpressure: loading P, n = 28")
    s.write_p(s.covariance(n), n)
    s.configure(n, 8, s.r_diagonal(8))

    # random res_ready
    s.note("backpressure: res_ready at random")
    s.res_ready(READY_RANDOM)
    for _ in range(2):
        h, y = s.jacobian(n, 8, scale=0.3)
        s.batch(h, y, status=OK)

    # long stalls, so that the next header waits for the previous trailer
    s.note("backpressure: res_ready low for long stretches")
    s.res_ready(READY_BURSTS)
    for _ in range(3):
        h, y = s.jacobian(n, 8, scale=0.3)
        s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)

    # Each header waits until the trailer ahead of it has been taken, so res_ready is raised
    # after a fixed time.
    s.note("backpressure: res_ready low through an OK, an error and an OK batch")
    s.res_ready(READY_LOW)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    h, y = s.jacobian(n, 8, scale=0.3)
    h[3][n - 1] = NEG_INF
    s.batch(h, y, status=BAD_INPUT)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.wait_cycles(6000)
    s.res_ready(READY_HIGH)
    s.sync()
    s.symmetry(n)

    # The second header waits through the whole of the first batch's result packet.
    s.note("backpressure: res_ready low through two OK batches")
    s.res_ready(READY_LOW)
    for _ in range(2):
        h, y = s.jacobian(n, 8, scale=0.3)
        s.batch(h, y, status=OK)
    s.wait_cycles(8000)
    s.res_ready(READY_HIGH)
    s.sync()
    s.symmetry(n)

    # gaps in meas_valid
    s.note("backpressure: measurement stream with gaps and a dry spell")
    s.res_ready(READY_HIGH)
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.send(words, gaps=s.gaps(len(words), 0.3, 4, dry_at=len(words) // 2, dry=150), status=OK)
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.send(words, gaps=s.gaps(len(words), 0.1, 40, dry_at=len(words) - 2, dry=300), status=OK)
    s.sync()
    s.symmetry(n)

    # configuration packets right behind measurement packets
    s.note("backpressure: configuration packets sent mid-batch")
    s.res_ready(READY_RANDOM)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.configure(n, 5, s.r_diagonal(5))
    h, y = s.jacobian(n, 5, scale=0.3, padding=QNAN)
    s.batch(h, y, status=OK)
    s.configure(17, 8, s.r_diagonal(8))
    h, y = s.jacobian(17, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.res_ready(READY_HIGH)
    s.symmetry(n)
    s.note("backpressure: reading P")
    s.read_tiles(tile_count(n))

    # two HP rounds with the S jobs in the second
    for size in (20, 24):
        s.note(f"backpressure: n = {size}, S jobs in the last HP round")
        s.configure(size, 8, s.r_diagonal(8))
        h, y = s.jacobian(size, 8, scale=0.3)
        s.batch(h, y, status=OK)
        s.sync()
        s.symmetry(size)
        s.read_tiles(tile_count(size))
    return s


def run_covport(engine_class):
    """Covariance port between batches, at the first beat of a batch, and into padding."""
    s = Script("covport", 4, engine_class)
    s.limit(200000)
    n = 87

    # +inf in every padding element at n = 87
    s.note("covport: loading P, n = 87, +inf in the padding")
    p = s.covariance(n)
    s.write_p(p, n, padding=POS_INF)
    s.read_words([0, 1, 7, 8 * 231, 8 * 252 + 6, 8 * 252 + 7, 2023])
    for addr in (2024, 2030, 2047):
        s.cov_write(addr, 0x4000000040000000)
        s.cov_read(addr)
    s.configure(n, 8, s.r_diagonal(8))

    # a write accepted with the first beat is seen by the batch
    s.note("covport: write at the edge of the first measurement beat")
    s.sync()
    value = s.normal(0.05)
    s.cov_write(8 * 1 + 0, pack(value, s.normal(0.05)), flags=SAME_EDGE)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)
    s.note("covport: reading P")
    s.read_tiles(tile_count(n))

    # a read issued during a batch waits for its end
    s.note("covport: read issued during a batch")
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.cov_read(8 * 2 + 1, flags=IN_BATCH)
    s.sync()
    s.symmetry(n)

    # a smaller n leaves stale values in its padding
    s.note("covport: n = 13, read at the edge of the first beat")
    s.configure(13, 3, s.r_diagonal(3))
    s.sync()
    s.cov_read(8 * 9 + 5, flags=SAME_EDGE)
    h, y = s.jacobian(13, 3, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(13)
    s.read_tiles(16)
    s.read_words(sorted(s.rng.sample(range(128, WORDS_STORED), 40)))

    # the review's case: n = 1, m = 1, write with the first beat
    s.note("covport: n = 1, m = 1, write at the edge of the first beat")
    s.configure(1, 1, s.r_diagonal(1))
    s.sync()
    s.cov_write(0, pack(f32(2.0), 0), flags=SAME_EDGE)
    h, y = s.jacobian(1, 1)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(1)
    s.read_tiles(3)

    # At n = 14 the last block has two padding rows and columns, which hold +inf here and must
    # still be read as +0. A write offered in the cycle after the header waits for the batch.
    n = 14
    s.note("covport: n = 14, +inf in the padding, write offered in the cycle after the header")
    s.write_p(s.covariance(n), n, padding=POS_INF)
    s.configure(n, 8, s.r_diagonal(8))
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch_then_request(h, y, 8 * 4 + 3, write=pack(s.normal(0.05), s.normal(0.05)), status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))
    s.note("covport: read offered in the cycle after the header")
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch_then_request(h, y, 8 * 4 + 3, status=OK)
    s.sync()
    s.read_tiles(tile_count(n))
    return s


def run_errors(engine_class):
    """Status codes of the batch checks."""
    s = Script("errors", 5, engine_class)
    s.limit(100000)
    n = 8
    p = s.covariance(n)

    def restore():
        s.write_p(p, n)

    def rows(columns, values):
        h = [[0] * columns for _ in range(8)]
        for i, row in enumerate(values):
            for k, value in enumerate(row):
                h[i][k] = value
        return h

    def check_p(size):
        s.sync()
        s.symmetry(size)
        s.read_tiles(tile_count(size))

    s.note("errors: loading P, n = 8")
    restore()

    # infinite pivot
    s.note("errors: infinite pivot, H = [2^64, 0, 0, 0], R = 1")
    s.configure(4, 1, [f32(1.0)])
    h = rows(4, [[f32(2.0 ** 64)]])
    s.batch(h, [f32(1.0)] + [0] * 7, status=BAD_PIVOT)
    check_p(n)

    # configuration values
    cases = (
        ("NaN in R", 2, [f32(1.0), QNAN], BAD_CONFIG),
        ("+inf in R", 1, [POS_INF], BAD_CONFIG),
        ("negative R", 3, [f32(1.0), f32(-0.5), f32(1.0)], BAD_CONFIG),
        ("R = -0", 1, [NEG_ZERO], OK),
        ("negative subnormal R", 2, [f32(1.0), 0x80000001], OK),
        ("NaN in an unused R", 2, [f32(1.0), f32(1.0), QNAN, QNAN, QNAN, QNAN, QNAN, QNAN], OK),
    )
    for text, m, r, status in cases:
        s.note(f"errors: {text}")
        s.configure(n, m, r)
        h, y = s.jacobian(n, m, scale=0.3)
        s.batch(h, y, status=status)
        check_p(n)
    restore()

    # measurement values
    s.configure(n, 3, s.r_diagonal(3))
    s.note("errors: infinity in H")
    h, y = s.jacobian(n, 3, scale=0.3)
    h[2][5] = POS_INF
    s.batch(h, y, status=BAD_INPUT)
    check_p(n)
    s.note("errors: -inf in y")
    h, y = s.jacobian(n, 3, scale=0.3)
    y[0] = NEG_INF
    s.batch(h, y, status=BAD_INPUT)
    check_p(n)
    s.note("errors: subnormal H and y")
    h, y = s.jacobian(n, 3, scale=0.3)
    for k in range(0, n, 2):
        h[k % 3][k] = 0x00000001 + k
    y[1] = 0x80400000
    s.batch(h, y, status=OK)
    check_p(n)
    s.note("errors: NaN in H and y rows past m")
    h, y = s.jacobian(n, 3, scale=0.3, padding=QNAN)
    h[7][0] = POS_INF
    s.batch(h, y, status=OK)
    check_p(n)

    # The products of steps 1 and 2 end while the stream waits before y, so the bad y is only
    # seen after them.
    s.note("errors: NaN in y after a long wait for the y words")
    h, y = s.jacobian(n, 3, scale=0.3)
    y[2] = QNAN
    words = s.measurement(h, y)
    gaps = [0] * len(words)
    gaps[-4] = 600
    s.send(words, gaps=gaps, status=BAD_INPUT)
    check_p(n)

    # negative pivots from an indefinite P
    def indefinite(diagonal):
        q = [row[:] for row in p]
        for i, value in diagonal.items():
            for k in range(n):
                q[i][k] = 0
                q[k][i] = 0
            q[i][i] = f32(value)
        return q

    s.note("errors: negative first pivot")
    s.write_p(indefinite({0: -4.0}), n)
    s.configure(4, 1, [f32(1.0)])
    s.batch(rows(4, [[f32(1.0)]]), [f32(1.0)] + [0] * 7, status=BAD_PIVOT)
    check_p(n)
    s.note("errors: negative second pivot")
    s.write_p(indefinite({0: 2.0, 1: -3.0}), n)
    s.configure(4, 2, [f32(1.0), f32(1.0)])
    s.batch(rows(4, [[f32(1.0)], [0, f32(1.0)]]), [f32(1.0), f32(1.0)] + [0] * 6, status=BAD_PIVOT)
    check_p(n)

    # overflow in dx
    s.note("errors: dx overflows")
    restore()
    s.configure(4, 1, [f32(0.001)])
    s.batch(rows(4, [[f32(0.5)]]), [f32(3.0e38)] + [0] * 7, status=NONFINITE)
    check_p(n)
    s.note("errors: dx overflows in an odd column")
    s.batch(rows(4, [[0, f32(0.5)]]), [f32(3.0e38)] + [0] * 7, status=NONFINITE)
    check_p(n)

    # The smallest normal pivot has the largest reciprocal, 2^63, which is still finite.
    s.note("errors: smallest pivot, R = 2^-126 and a zero H row")
    s.configure(4, 1, [0x00800000])
    s.batch(rows(4, [[0, 0, 0, 0]]), [f32(1.0)] + [0] * 7, status=OK)
    check_p(n)

    # overflow in P after step 7, reported by the trailer
    s.note("errors: P overflows in step 7")
    q = indefinite({0: 1.0, 1: -3.0e38})
    q[1][0] = q[0][1] = f32(-1.0e19)
    s.write_p(q, n)
    s.configure(4, 1, [f32(1.0)])
    s.batch(rows(4, [[f32(1.0)]]), [f32(1.0)] + [0] * 7, status=OK, trailer=1)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))
    s.note("errors: P overflows in step 7 at an even column")
    q = indefinite({0: 1.0, 2: -3.0e38})
    q[2][0] = q[0][2] = f32(-1.0e19)
    s.write_p(q, n)
    s.batch(rows(4, [[f32(1.0)]]), [f32(1.0)] + [0] * 7, status=OK, trailer=1)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # back to normal
    s.note("errors: normal batch after the errors")
    restore()
    s.configure(n, 8, s.r_diagonal(8))
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    check_p(n)
    return s


# Cycles from the last beat of an n = 16 packet to a reset in the factor unit's program and in
# the gain and difference jobs (the status word is ready 940 to 960 cycles after that beat), the
# edges that rst_n stays low, and where in the cycle it falls.
RESET_DELAYS = (
    ("factor program", 500, 2, THIRD_OF_CYCLE),
    ("gain and difference jobs", 840, 2, JUST_AFTER_FALL),
)

# Edges from the second y word of an n = 0 packet, sent at full rate, to the first cycle in
# which its BAD_CONFIG status word waits on the result stream.
STATUS_EDGES = 8


def run_reset(engine_class):
    """Reset in mid-traffic, at an accepting edge, with a response or a status word waiting, and the first accesses after it."""
    s = Script("reset", 6, engine_class)
    s.limit(120000)
    n = 16
    r = s.r_diagonal(8)
    s.note("reset: loading P, n = 16")
    s.write_p(s.covariance(n), n)
    s.configure(n, 8, r)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()

    # The tracker goes on offering the interrupted packet through the reset, with meas_first low,
    # and the engine takes and drops those beats up to the next header. Rows 1 and 3 of H hold
    # tiny values whose words read as measurement and configuration headers by their top bits,
    # so that only meas_first tells the dropped beats apart.
    s.note("reset: in the middle of a packet, the rest of it offered after release")
    trigger = s.accepted + 7
    h, y = s.jacobian(n, 8, scale=0.3)
    for k in range(n):
        h[1][k] = 0x20000000 + k
        h[3][k] = 0x10000000 + k
    s.offer(s.measurement(h, y))
    s.reset_assert(0, trigger, fall=JUST_AFTER_RISE)
    s.configure(n, 8, r)
    s.cov_read(8 * 3 + 2)
    s.reset_release(6)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # Both ports are ready when rst_n falls. The engine takes a configuration word at each of the
    # first two edges with rst_n low (E1 and E2), a covariance write at E1 or, offered one cycle
    # later, at E2, and nothing after. The writes store the words already held, so P is the same
    # whether they land or not, and the three configuration words left are dropped after release.
    for fall, where, edge in ((SETUP_BEFORE_RISE, "0.3 ns", 0), (JUST_BEFORE_RISE, "1 ps", COV_AT_E2)):
        s.note(f"reset: {where} before an edge at which both ports accept")
        s.sync()
        s.hold(True, True)
        s.offer(s.configuration(n, 2, r[:2]))
        for addr in (8 * 5 + 6, 8 * 5 + 7):
            s.cov_write(addr, s.engine.cov_read(addr))
        s.cov_read(8 * 5 + 7)
        s.reset_assert(OFFER | READY_BEFORE | edge, fall=fall)
        s.configure(n, 4, r[:4])
        s.reset_release(5)
        h, y = s.jacobian(n, 4, scale=0.3)
        s.batch(h, y, status=OK)
        s.sync()
        s.symmetry(n)

    # a covariance response waiting
    s.note("reset: with a covariance response waiting")
    s.rsp_ready(READY_LOW)
    s.record(OP_COV_READ, LOST, 8 * 6 + 1, 0)
    s.reset_assert(RSP_PENDING, fall=JUST_BEFORE_FALL)
    s.rsp_ready(READY_HIGH)
    s.batch([[0] * 0] * 8, [f32(1.0)] * 8, status=BAD_CONFIG)
    s.cov_read(8 * 6 + 1)
    s.reset_release(4)
    s.configure(n, 8, r)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # Reset while the factor unit runs and while the gain and difference jobs broadcast their
    # operands, each time before step 7 starts, so P keeps its old values. The next packets
    # go in from the first accepting edge.
    for phase, delay, edges, fall in RESET_DELAYS:
        s.note(f"reset: during the {phase}, traffic right after release")
        s.res_ready(READY_LOW)
        h, y = s.jacobian(n, 8, scale=0.3)
        s.offer(s.measurement(h, y))
        s.reset_assert(NO_RESULT, s.accepted, delay, fall=fall)
        s.res_ready(READY_HIGH)
        s.configure(n, 8, r)
        h, y = s.jacobian(n, 8, scale=0.3)
        s.batch(h, y, status=OK)
        s.reset_release(edges)
        s.sync()
        s.symmetry(n)
        s.read_tiles(tile_count(n))

    # The state manager takes the status word and three dx words, and reset falls while the
    # fourth waits. Step 7 may have begun, so P is loaded again, and the next packet must start
    # with res_first.
    s.note("reset: in the middle of a result packet's dx words")
    s.res_ready(READY_COUNT, 4)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.reset_assert(RESULT_TRIGGER | RES_CUT | RES_PENDING, delay=3, fall=SETUP_BEFORE_RISE)
    s.res_ready(READY_HIGH)
    s.reset_release(3)
    s.write_p(s.covariance(n), n)
    s.configure(n, 8, r)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # A rejected batch ends with its packet, so its status word shows when the y words were
    # taken. Reset falls in the first cycle of that word, and a y word taken a cycle late
    # leaves no word waiting.
    s.note("reset: in the first cycle of a status word, y words at full rate")
    s.configure(0, 8, r)
    s.sync()
    s.res_ready(READY_LOW)
    s.send(s.measurement([[]] * 8, [f32(1.0)] * 8), expect=False, status=BAD_CONFIG)
    s.reset_assert(RES_PENDING, s.accepted - 2, STATUS_EDGES)
    s.res_ready(READY_HIGH)
    s.reset_release(4)
    return s


def run_claim(engine_class):
    """Claims of P on the covariance port against measurement packets, and their races."""
    s = Script("claim", 7, engine_class)
    s.limit(100000)
    n = 16
    r = s.r_diagonal(8)
    s.note("claim: loading P, n = 16")
    s.write_p(s.covariance(n), n)
    s.configure(n, 8, r)

    # the header waits while the claimant reads and writes P
    s.note("claim: header offered while P is claimed")
    s.sync()
    s.claim()
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.offer(words)
    s.waiting(200, len(words))
    s.cov_read(CLAIM_ADDR, BESIDE | OPEN)
    s.propagate(range(8 * tile_count(n)), BESIDE | OPEN)
    s.claim(0, BESIDE | OPEN)
    s.taken(TAKE_CYCLES)
    s.account(words, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # A header accepted at the claiming write's edge, or at the edge after it, is taken, and the
    # batch waits for the release with the port open.
    for offset in (0, 1):
        s.note(f"claim: header {offset} edges after the claiming write")
        s.sync()
        h, y = s.jacobian(n, 8, scale=0.3)
        words = s.measurement(h, y)
        s.record(OP_COV_WRITE, SAME_EDGE, (offset << 16) | CLAIM_ADDR, 1)
        s.offer(words)
        s.propagate([8 * t + w for t in (0, 2, 5, 9) for w in range(8)], BESIDE | OPEN)
        s.cov_read(CLAIM_ADDR, BESIDE | OPEN)
        s.claim(0, BESIDE | OPEN)
        s.account(words, status=OK)
        s.sync()
        s.symmetry(n)
        s.read_tiles(tile_count(n))

    # Only bit 0 of the written word counts, a second claim changes nothing, and one release
    # frees P.
    s.note("claim: P claimed twice, released once")
    s.sync()
    s.claim(0xFFFFFFFFFFFFFFFF)
    s.claim(1)
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.offer(words)
    s.waiting(100, len(words))
    s.claim(0xFFFFFFFFFFFFFFFE, BESIDE | OPEN)
    s.taken(TAKE_CYCLES)
    s.account(words, status=OK)
    s.sync()

    # a release of a free P leaves no credit for the next claim
    s.note("claim: release of a free P, then a claim")
    s.claim(0)
    s.claim(1)
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.offer(words)
    s.waiting(100, len(words))
    s.claim(0, BESIDE | OPEN)
    s.taken(TAKE_CYCLES)
    s.account(words, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # the header right after the reset is taken at the first accepting edge
    s.note("claim: reset drops a claim")
    s.claim(1)
    s.sync()
    s.reset_assert(0)
    s.configure(n, 8, r)
    s.reset_release(4)
    s.taken(TAKE_CYCLES)
    s.cov_read(CLAIM_ADDR)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))
    return s


def run_handoff(engine_class):
    """Result back-pressure with a propagation between two batches."""
    s = Script("handoff", 8, engine_class)
    s.limit(100000)
    n = 24
    r = s.r_diagonal(8)
    s.note("handoff: loading P, n = 24")
    s.write_p(s.covariance(n), n)
    s.configure(n, 8, r)
    s.sync()

    # The state manager takes the status word and two dx words, and the rest only after a
    # propagation has read P and written it back. The next header waits for the trailer, well
    # past the end of the batch (about 1,800 cycles from its first beat), and the covariance
    # port serves the propagation meanwhile.
    s.note("handoff: result held after two dx words, next packet offered")
    s.res_ready(READY_COUNT, 3)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    h, y = s.jacobian(n, 8, scale=0.3)
    words = s.measurement(h, y)
    s.offer(words)
    s.waiting(HANDOFF_WAIT, len(words))
    s.propagate(range(8 * tile_count(n)), BESIDE | OPEN)
    s.cov_sync()
    s.res_ready(READY_HIGH)
    s.taken(TAKE_CYCLES)
    s.account(words, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))

    # held at the trailer, with a configuration packet ahead of the next measurement packet
    s.note("handoff: trailer held, configuration and packet offered")
    s.res_ready(READY_COUNT, 1 + (n + 1) // 2)
    h, y = s.jacobian(n, 8, scale=0.3)
    s.batch(h, y, status=OK)
    configuration = s.configuration(n, 5, r[:5])
    s.offer(configuration)
    h, y = s.jacobian(n, 5, scale=0.3, padding=QNAN)
    words = s.measurement(h, y)
    s.offer(words)
    s.trailer_waiting()
    s.waiting(100, len(configuration) + len(words))
    addrs = [8 * t + w for t in range(1, tile_count(n), 4) for w in range(8)]
    s.propagate(addrs, BESIDE | OPEN, step=0.25)
    s.cov_sync()
    s.res_ready(READY_HIGH)
    s.taken(TAKE_CYCLES)
    s.account(configuration)
    s.account(words, status=OK)
    s.sync()
    s.symmetry(n)
    s.read_tiles(tile_count(n))
    return s


def run_random(engine_class, seed):
    """Random mixture of configurations, batches, stalls and covariance traffic."""
    s = Script(f"random_{seed}", 100 + seed, engine_class)
    s.limit(200000)
    s.note(f"random {seed}")
    n = s.rng.randint(1, 40)
    p = s.covariance(n)
    s.write_p(p, n)
    for step in range(9):
        choice = s.rng.random()
        if choice < 0.15:
            n = s.rng.choice([s.rng.randint(1, 48), s.rng.randint(1, 12)])
            s.sync()
            s.note(f"random: loading P, n = {n}")
            p = s.covariance(n)
            s.write_p(p, n)
        m = s.rng.randint(1, 8)
        s.res_ready(s.rng.choice([READY_HIGH, READY_RANDOM, READY_BURSTS]))
        s.note(f"random: batch {step}, n = {n}, m = {m}")
        s.configure(n, m, s.r_diagonal(m))
        for _ in range(s.rng.randint(1, 3)):
            h, y = s.jacobian(n, m, scale=s.rng.choice([0.1, 0.3, 1.0]), padding=s.rng.choice([0, QNAN, f32(7.0)]))
            if s.rng.random() < 0.1:
                h[s.rng.randrange(m)][s.rng.randrange(n)] = s.rng.choice([POS_INF, NEG_INF, QNAN])
            words = s.measurement(h, y)
            gaps = s.gaps(len(words), 0.2, 6) if s.rng.random() < 0.5 else None
            s.send(words, gaps=gaps)
            if s.rng.random() < 0.2:
                s.send([(0x7 << 60) | s.rng.getrandbits(32)])
        s.sync()
        s.res_ready(READY_HIGH)
        s.symmetry(n)

        # covariance traffic between batches
        s.rsp_ready(s.rng.choice([READY_HIGH, READY_RANDOM]))
        for _ in range(s.rng.randint(0, 6)):
            t = s.rng.randrange(tile_count(n))
            a, b = tile_blocks(t)
            if a != b:
                s.cov_write(8 * t + s.rng.randrange(8), pack(s.normal(0.01), s.normal(0.01)))
            s.cov_read(8 * t + s.rng.randrange(8))
        s.sync()
        s.rsp_ready(READY_HIGH)
    s.read_tiles(tile_count(n))
    return s


RUNS = {
    "workload": run_workload,
    "limits": run_limits,
    "backpressure": run_backpressure,
    "covport": run_covport,
    "errors": run_errors,
    "reset": run_reset,
    "claim": run_claim,
    "handoff": run_handoff,
    "random_1": lambda engine_class: run_random(engine_class, 1),
    "random_2": lambda engine_class: run_random(engine_class, 2),
}


def main(argv=None, engine_class=Engine):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUT_DIR, help="output folder (default tests/cases/bench)")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs or RUNS:
        script = RUNS[name](engine_class)
        path = script.write(args.out)
        counts = {code: script.statuses.count(code) for code in sorted(set(script.statuses))}
        print(f"{name}: {len(script.records)} records, batch status counts {counts}, {os.path.relpath(path, ROOT)}")


if __name__ == "__main__":
    main()
