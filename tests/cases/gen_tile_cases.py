#!/usr/bin/env python3
# Tile testbench cases: writes tests/cases/tile/NAME_stimulus.hex, NAME_expected.hex and NAME_counts.hex
"""Cycle plans and expected drain words for the runs of the tile testbench.

Each run is a list of jobs, placed cycle by cycle as the sequencer would place them, with
stalls, grant gaps, ignored commands and one reset. The expected drain words come from the
specification's step formulas and from the tile's command table, computed with the reference
arithmetic. A stimulus line holds the pins of one cycle (352 bits), an expected line the
final-word flag, the job number and the word.
"""

import argparse
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
OUT_DIR = os.path.join(HERE, "tile")
sys.path.insert(0, os.path.join(ROOT, "model"))

import ekf_fp as fp  # noqa: E402


def package_lanes():
    """LANES as the RTL package sets it, since the bench instantiates the tile without override."""
    with open(os.path.join(ROOT, "rtl", "ekf_pkg.sv")) as handle:
        match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise RuntimeError("LANES not found in rtl/ekf_pkg.sv")
    return int(match.group(1))


OP_LOAD_BUS = 1
OP_LOAD_P = 2
OP_STEP = 3

SHAPE_COL = 0
SHAPE_COLX = 1
SHAPE_JOS = 2

BSEL_P = 0
BSEL_ROW = 1
BSEL_PAR = 2

STIMULUS_BITS = 352

# batch shape, with one padded block row and column
N = 9
M = 6
NB = (N + 3) // 4
NC = 4 * NB


def random_float(rng):
    """A normal float between 2^-6 and 2^6 with a random sign."""
    sign = rng.getrandbits(1)
    exponent = rng.randint(-6, 6)
    return (sign << 31) | ((127 + exponent) << 23) | rng.getrandbits(23)


def garbage(rng):
    """A value that poisons any product it enters, so it must never reach a sum."""
    return rng.choice([fp.POS_INF, fp.NEG_INF, fp.QNAN, 0x7F812345, random_float(rng)])


def matrix(rng, rows, columns, valid_rows, valid_columns):
    """Random rows x columns matrix, +0 outside the valid corner."""
    return [[random_float(rng) if i < valid_rows and k < valid_columns else fp.POS_ZERO
             for k in range(columns)] for i in range(rows)]


def word(low, high):
    return (high << 32) | low


def step_arg(rng, shape, first=0, init=0, last=0, bsel=None, prow=None, phalf=None,
             par=None, diag=None, ypar=None, swap_a=0, swap_b=0, swap_p=0):
    """STEP argument, with random values in the fields that the shape ignores."""
    def pick(value, bits):
        return rng.getrandbits(bits) if value is None else value

    arg = shape
    arg |= first << 2
    arg |= init << 3
    arg |= last << 4
    arg |= pick(bsel, 2) << 5
    arg |= pick(prow, 2) << 7
    arg |= pick(phalf, 1) << 9
    arg |= pick(par, 1) << 10
    arg |= pick(diag, 1) << 11
    arg |= swap_a << 12
    arg |= swap_b << 13
    arg |= swap_p << 14
    arg |= pick(ypar, 1) << 15
    return arg


class Job:
    def __init__(self, name, shape):
        self.name = name
        self.shape = shape
        self.commands = []
        self.words = []

    def load_bus(self, rng, slots, p_mode=False):
        """Slot writes [(code, word)] spread over one or more LOAD_BUS beats on random lanes."""
        slots = list(slots)
        rng.shuffle(slots)
        while slots:
            count = rng.randint(1, min(4, len(slots)))
            beat, slots = slots[:count], slots[count:]
            lanes = rng.sample(range(4), count)
            arg = (1 << 16) if p_mode else 0
            data = [rng.getrandbits(64) for _ in range(4)]
            for lane in range(4):
                arg |= rng.getrandbits(3) << (4 * lane)
            for lane, (code, value) in zip(lanes, beat):
                arg &= ~(0xF << (4 * lane))
                arg |= (8 | code) << (4 * lane)
                data[lane] = value
            self.commands.append(dict(op=OP_LOAD_BUS, arg=arg, bus=data))

    def load_p(self, slot, value, transpose, valid_rows, valid_columns):
        arg = slot | (valid_rows << 3) | (valid_columns << 6)
        self.commands.append(dict(op=OP_LOAD_P, arg=arg, xbar=value, transpose=transpose))

    def step(self, rng, slots, last, **fields):
        arg = step_arg(rng, self.shape, last=int(last), **fields)
        self.commands.append(dict(op=OP_STEP, arg=arg, slots=slots, last=last))


def slot_counts(lanes):
    groups_col = -(-16 // lanes)
    groups_colx = -(-18 // lanes)
    return {SHAPE_COL: groups_col, SHAPE_COLX: groups_colx, SHAPE_JOS: 2 * groups_col}


class Store:
    """Symmetric P with padding, and its stored lower tiles with garbage in padding."""

    def __init__(self, rng):
        self.value = [[fp.POS_ZERO] * NC for _ in range(NC)]
        for row in range(N):
            for column in range(row + 1):
                self.value[row][column] = random_float(rng)
                self.value[column][row] = self.value[row][column]
        self.tiles = {}
        for a in range(NB):
            for b in range(a + 1):
                tile = []
                for r in range(4):
                    for c in range(4):
                        row, column = 4 * a + r, 4 * b + c
                        if row < N and column < N:
                            tile.append(self.value[row][column])
                        else:
                            tile.append(garbage(rng))
                self.tiles[(a, b)] = tile

    def words(self, a, b):
        tile = self.tiles[(a, b)]
        return [word(tile[2 * w], tile[2 * w + 1]) for w in range(8)]

    def mask(self, a, b):
        return min(4, N - 4 * a), min(4, N - 4 * b)


def h_column_slots(h, k):
    return [(q, word(h[2 * q][k], h[2 * q + 1][k])) for q in range(4)]


def hp_job(rng, lanes, store, h, pair):
    """Step 1: HP columns 2p and 2p+1 with the P tiles of block column p div 2."""
    job = Job("HP pair %d" % pair, SHAPE_COL)
    block_column = pair // 2
    slots = slot_counts(lanes)[SHAPE_COL]

    def tile_loads(block_row, words):
        if block_row >= block_column:
            source = store.words(block_row, block_column)
            transpose = 0
        else:
            source = store.words(block_column, block_row)
            transpose = 1
        rows, columns = store.mask(block_row, block_column)
        for w in words:
            job.load_p(w, source[w], transpose, rows, columns)

    tile_loads(0, range(8))
    job.load_bus(rng, h_column_slots(h, 0))
    for k in range(NC):
        job.step(rng, slots, k == NC - 1, first=int(k == 0), init=0, bsel=BSEL_P,
                 prow=k % 4, phalf=pair % 2, swap_a=1, swap_p=int(k % 4 == 0))
        if k + 1 < NC:
            job.load_bus(rng, h_column_slots(h, k + 1))
        next_block = k // 4 + 1
        if next_block < NB:
            tile_loads(next_block, [2 * (k % 4), 2 * (k % 4) + 1])

    for i in range(8):
        sums = []
        for column in (2 * pair, 2 * pair + 1):
            acc = fp.POS_ZERO
            for k in range(NC):
                acc = fp.fma(h[i][k], store.value[k][column], acc)
            sums.append(acc)
        job.words.append(word(*sums))
    return job


def s_job(rng, lanes, h, hp, pair):
    """Step 2: S rows 2s and 2s+1, HP row-words with parity select."""
    job = Job("S pair %d" % pair, SHAPE_COL)
    slots = slot_counts(lanes)[SHAPE_COL]
    job.load_bus(rng, h_column_slots(h, 0))
    for k in range(NC):
        if k % 2 == 0:
            job.load_bus(rng, [(4, word(hp[2 * pair][k], hp[2 * pair][k + 1])),
                               (5, word(hp[2 * pair + 1][k], hp[2 * pair + 1][k + 1]))])
        job.step(rng, slots, k == NC - 1, first=int(k == 0), init=0, bsel=BSEL_PAR,
                 par=k % 2, swap_a=1, swap_b=int(k % 2 == 0))
        if k + 1 < NC:
            job.load_bus(rng, h_column_slots(h, k + 1))

    for w in range(8):
        sums = []
        for row in (2 * pair, 2 * pair + 1):
            acc = fp.POS_ZERO
            for k in range(NC):
                acc = fp.fma(h[w][k], hp[row][k], acc)
            sums.append(acc)
        job.words.append(word(*sums))
    return job


def k_job(rng, lanes, sinv, hp, pair):
    """Step 4: K^T columns 2p and 2p+1."""
    job = Job("K pair %d" % pair, SHAPE_COL)
    slots = slot_counts(lanes)[SHAPE_COL]
    for j in range(8):
        job.load_bus(rng, [(q, word(sinv[2 * q][j], sinv[2 * q + 1][j])) for q in range(4)]
                     + [(4, word(hp[j][2 * pair], hp[j][2 * pair + 1]))])
        job.step(rng, slots, j == 7, first=int(j == 0), init=0, bsel=BSEL_ROW,
                 swap_a=1, swap_b=1)

    for w in range(8):
        sums = []
        for column in (2 * pair, 2 * pair + 1):
            acc = fp.POS_ZERO
            for j in range(8):
                acc = fp.fma(sinv[w][j], hp[j][column], acc)
            sums.append(acc)
        job.words.append(word(*sums))
    return job


def d_job(rng, lanes, n_half, kt, hp, y, pair):
    """Steps 5 and 6: D columns 2p and 2p+1 from HP, and dx[2p], dx[2p+1]."""
    job = Job("D pair %d" % pair, SHAPE_COLX)
    slots = slot_counts(lanes)[SHAPE_COLX]
    job.load_bus(rng, [(i, word(hp[i][2 * pair], hp[i][2 * pair + 1])) for i in range(8)],
                 p_mode=True)
    for j in range(8):
        job.load_bus(rng, [(q, word(n_half[2 * q][j], n_half[2 * q + 1][j])) for q in range(4)]
                     + [(4, word(kt[j][2 * pair], kt[j][2 * pair + 1])),
                        (6, word(y[2 * (j // 2)], y[2 * (j // 2) + 1]))])
        job.step(rng, slots, j == 7, first=int(j == 0), init=int(j == 0), bsel=BSEL_ROW,
                 ypar=j % 2, swap_a=1, swap_b=1, swap_p=int(j == 0))

    for w in range(8):
        sums = []
        for column in (2 * pair, 2 * pair + 1):
            acc = hp[w][column]
            for j in range(8):
                acc = fp.fma(n_half[w][j], kt[j][column], acc)
            sums.append(acc)
        job.words.append(word(*sums))
    sums = []
    for column in (2 * pair, 2 * pair + 1):
        acc = fp.POS_ZERO
        for j in range(8):
            acc = fp.fma(y[j], kt[j][column], acc)
        sums.append(acc)
    job.words.append(word(*sums))
    return job


def exchange_job(rng, lanes, sinv, hp):
    """Three K-like steps where the third swap, with no load, brings back the first B word."""
    job = Job("B side exchange", SHAPE_COL)
    slots = slot_counts(lanes)[SHAPE_COL]
    b_words = [(hp[0][0], hp[0][1]), (hp[1][0], hp[1][1]), (hp[0][0], hp[0][1])]
    for j in range(3):
        loads = [(q, word(sinv[2 * q][j], sinv[2 * q + 1][j])) for q in range(4)]
        if j < 2:
            loads.append((4, word(*b_words[j])))
        job.load_bus(rng, loads)
        job.step(rng, slots, j == 2, first=int(j == 0), init=0, bsel=BSEL_ROW,
                 swap_a=1, swap_b=1)

    for w in range(8):
        sums = []
        for c in range(2):
            acc = fp.POS_ZERO
            for j in range(3):
                acc = fp.fma(sinv[w][j], b_words[j][c], acc)
            sums.append(acc)
        job.words.append(word(*sums))
    return job


def joseph_job(rng, lanes, store, kt, d, a, b):
    """Step 7 on tile (a, b): eight k-steps of the Joseph update."""
    diagonal = a == b
    job = Job("JOS tile (%d,%d)" % (a, b), SHAPE_JOS)
    slots = slot_counts(lanes)[SHAPE_JOS]
    rows, columns = store.mask(a, b)
    for w, value in enumerate(store.words(a, b)):
        job.load_p(w, value, 0, rows, columns)

    def block_slots(block, base):
        return [(base, word(kt[k][4 * block], kt[k][4 * block + 1])),
                (base + 1, word(kt[k][4 * block + 2], kt[k][4 * block + 3])),
                (base + 2, word(d[k][4 * block], d[k][4 * block + 1])),
                (base + 3, word(d[k][4 * block + 2], d[k][4 * block + 3]))]

    for k in range(8):
        # a diagonal tile gets its block once, into A
        job.load_bus(rng, block_slots(a, 0))
        if not diagonal:
            job.load_bus(rng, block_slots(b, 4))
        job.step(rng, slots, k == 7, first=int(k == 0), init=int(k == 0), diag=int(diagonal),
                 swap_a=1, swap_b=int(not diagonal), swap_p=int(k == 0))

    tile = []
    for r in range(4):
        for c in range(4):
            row, column = 4 * a + r, 4 * b + c
            acc = store.value[row][column]
            for k in range(8):
                normal = (fp.neg(kt[k][row]), d[k][column])
                swapped = (fp.neg(d[k][row]), kt[k][column])
                if diagonal and c > r:
                    normal, swapped = swapped, normal
                acc = fp.fma(normal[0], normal[1], acc)
                acc = fp.fma(swapped[0], swapped[1], acc)
            tile.append(acc)
    if diagonal:
        for r in range(4):
            for c in range(4):
                assert tile[4 * r + c] == tile[4 * c + r], "diagonal tile not symmetric"
    job.words = [word(tile[2 * w], tile[2 * w + 1]) for w in range(8)]
    return job


# Command-level jobs. Their words come from the operand registers as the command table
# defines them. Every buffer that a step swaps in is loaded in full since the previous swap,
# so a job never depends on the state that the jobs before it left.

def power_of_two(sign, exponent):
    return (sign << 31) | ((exponent + 127) << 23)


def special_value(rng):
    """An operand from the corners of the arithmetic, or an ordinary number."""
    sign = rng.getrandbits(1)
    kind = rng.random()
    if kind < 0.06:
        return fp.zero(sign)
    if kind < 0.12:
        return (sign << 31) | rng.randint(1, fp.FRACTION_MASK)
    if kind < 0.17:
        return fp.inf(sign)
    if kind < 0.21:
        return rng.choice([fp.QNAN, 0x7F800001, 0xFFFFFFFF, 0x7FA00000 | rng.getrandbits(21),
                           0xFF800000 | rng.randint(1, fp.FRACTION_MASK)])
    if kind < 0.26:
        return (sign << 31) | rng.choice([0x7F7FFFFF, 0x00800000, 0x00800001, fp.ONE, 0x7F000000,
                                          0x00FFFFFF, 0x3FFFFFFF])
    if kind < 0.40:
        # large or small exponents, for overflow and for results near 2^-126
        exponent = rng.choice([rng.randint(60, 127), rng.randint(-126, -60)])
        return (sign << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)
    if kind < 0.55:
        # short significands, so that exact products land on ties
        exponent = rng.randint(-20, 20)
        return (sign << 31) | ((exponent + 127) << 23) | (rng.getrandbits(12) << 11)
    exponent = rng.randint(-30, 30)
    return (sign << 31) | ((exponent + 127) << 23) | rng.getrandbits(23)


def near_one(rng):
    """A number a few ulps from a power of two. Two of them make a product whose lowest
    bits hold a small integer, so its exact cancellation leaves only those bits."""
    exponent = rng.randint(-10, 10)
    return (rng.getrandbits(1) << 31) | ((exponent + 127) << 23) | rng.randint(1, 40)


def addend_for(rng, a, b):
    """An addend that cancels, ties, underflows or just meets the product a b."""
    product = fp.mul(a, b)
    kind = rng.random()
    finite = fp.is_finite(product) and (product & 0x7F800000) != 0
    if finite and kind < 0.25:
        # exact cancellation of the rounded product, leaving the rounding error
        return fp.neg(product)
    if finite and kind < 0.40:
        # near cancellation with a few low bits changed
        return fp.neg(product) ^ rng.getrandbits(rng.randint(1, 22))
    if finite and kind < 0.55:
        # half an ulp of the product, a tie when the product is exact
        field = (product >> 23) & 0xFF
        if field > 24:
            half = ((field - 24) << 23) | (rng.choice([0, 0, 1, 0x7FFFFF]) if rng.random() < 0.3 else 0)
            return half | (rng.getrandbits(1) << 31)
    if finite and kind < 0.62:
        # the negated product as the spec's zero rules see it
        return fp.zero(rng.getrandbits(1))
    return special_value(rng)


class Operands:
    """Load and compute sides of A, B and P as the command table defines them."""

    def __init__(self):
        self.load = {"A": [None] * 8, "B": [None] * 8, "P": [None] * 16}
        self.compute = {"A": [None] * 8, "B": [None] * 8, "P": [None] * 16}

    def load_bus(self, arg, bus):
        for lane in range(4):
            if arg >> (4 * lane + 3) & 1:
                code = arg >> (4 * lane) & 7
                low, high = bus[lane] & 0xFFFFFFFF, bus[lane] >> 32
                if arg >> 16 & 1:
                    self.load["P"][2 * code:2 * code + 2] = [low, high]
                elif code < 4:
                    self.load["A"][2 * code:2 * code + 2] = [low, high]
                else:
                    self.load["B"][2 * code - 8:2 * code - 6] = [low, high]

    def load_p(self, arg, value, transpose):
        slot, rows, columns = arg & 7, arg >> 3 & 7, arg >> 6 & 7
        low, high = value & 0xFFFFFFFF, value >> 32
        if transpose:
            # stored row r', columns c' and c'+1 go to rows c' and c'+1 of column r'
            stored_row, stored_column = slot // 2, 2 * (slot % 2)
            places = [(stored_column, stored_row, low), (stored_column + 1, stored_row, high)]
        else:
            places = [(slot // 2, 2 * (slot % 2), low), (slot // 2, 2 * (slot % 2) + 1, high)]
        for row, column, element in places:
            masked = row >= rows or column >= columns
            self.load["P"][4 * row + column] = fp.POS_ZERO if masked else element

    def swap(self, name):
        self.load[name], self.compute[name] = self.compute[name], self.load[name]
        # the old compute side is not reloaded by the job, so it counts as unknown
        self.load[name] = [None] * len(self.load[name])


def run_step(operands, accumulator, arg):
    """Apply one STEP to the accumulator, with the multiply-adds of the command table."""
    shape = arg & 3
    first, init, bsel = arg >> 2 & 1, arg >> 3 & 1, arg >> 5 & 3
    prow, phalf, par, diag, ypar = arg >> 7 & 3, arg >> 9 & 1, arg >> 10 & 1, arg >> 11 & 1, arg >> 15 & 1
    for name, bit in (("A", 12), ("B", 13), ("P", 14)):
        if arg >> bit & 1:
            operands.swap(name)
    a, b, p = operands.compute["A"], operands.compute["B"], operands.compute["P"]

    def start(element):
        if init and element < 16:
            return p[element]
        return fp.POS_ZERO

    def operand_b(column):
        if bsel == 0:
            return p[4 * prow + 2 * phalf + column]
        if bsel == 2:
            return b[2 * column + par]
        return b[column]

    if shape in (0, 1):
        for element in range(18 if shape == 1 else 16):
            column = element % 2
            multiplier = a[element // 2] if element < 16 else b[4 + ypar]
            addend = start(element) if first else accumulator[element]
            used = [multiplier, operand_b(column), addend]
            assert None not in used, "step reads an operand that the job did not load"
            accumulator[element] = fp.fma(multiplier, operand_b(column), addend)
    else:
        source = a if diag else b
        for element in range(16):
            row, column = element // 4, element % 4
            pairs = [(a[row], source[4 + column]), (a[4 + row], source[column])]
            if diag and column > row:
                pairs.reverse()
            addend = start(element) if first else accumulator[element]
            for left, right in pairs:
                assert None not in (left, right, addend), "step reads an operand that the job did not load"
                addend = fp.fma(fp.neg(left), right, addend)
            accumulator[element] = addend


class ModelJob(Job):
    """A job whose words come from the command table."""

    def __init__(self, name, shape):
        super().__init__(name, shape)
        self.operands = Operands()
        self.accumulator = [None] * 18

    def load_bus(self, rng, slots, p_mode=False):
        before = len(self.commands)
        super().load_bus(rng, slots, p_mode)
        for command in self.commands[before:]:
            self.operands.load_bus(command["arg"], command["bus"])

    def load_p(self, slot, value, transpose, valid_rows, valid_columns):
        super().load_p(slot, value, transpose, valid_rows, valid_columns)
        command = self.commands[-1]
        self.operands.load_p(command["arg"], value, transpose)

    def step(self, rng, slots, last, **fields):
        super().step(rng, slots, last, **fields)
        run_step(self.operands, self.accumulator, self.commands[-1]["arg"])
        if last:
            count = 9 if self.shape == SHAPE_COLX else 8
            self.words = [word(self.accumulator[2 * w], self.accumulator[2 * w + 1]) for w in range(count)]


def full_p_load(rng, job, values):
    """All sixteen P elements over the bus in P mode, then crossbar words over some slots."""
    job.load_bus(rng, [(slot, word(values[2 * slot], values[2 * slot + 1])) for slot in range(8)],
                 p_mode=True)
    for _ in range(rng.randint(0, 10)):
        job.load_p(rng.randrange(8), word(special_value(rng), special_value(rng)), rng.getrandbits(1),
                   rng.randint(0, 4), rng.randint(0, 4))


def operand_job(rng, lanes, index, shape, special, steps):
    """Random loads of every slot and mode, then k-steps of one shape with random fields."""
    job = ModelJob("%s %s %d" % ("values" if special else "operands",
                                 ("COL", "COLX", "JOS")[shape], index), shape)
    slots = slot_counts(lanes)[shape]
    value = special_value if special else random_float
    if special and index % 5 == 0:
        value = near_one
    for k in range(steps):
        a = [value(rng) for _ in range(8)]
        b = [value(rng) for _ in range(8)]
        p = [value(rng) for _ in range(16)]
        if special and k == 0:
            # addends that meet the products of the first multiply-adds
            for element in range(16):
                if shape == SHAPE_JOS:
                    row, column = element // 4, element % 4
                    p[element] = addend_for(rng, fp.neg(a[row]), b[4 + column])
                else:
                    p[element] = addend_for(rng, a[element // 2], b[element % 2])
            if value is near_one:
                p = [fp.neg(fp.mul(a[e // 2], b[e % 2])) if shape != SHAPE_JOS
                     else fp.mul(a[e // 4], b[4 + e % 4]) for e in range(16)]
        full_p_load(rng, job, p)
        job.load_bus(rng, [(q, word(a[2 * q], a[2 * q + 1])) for q in range(4)]
                     + [(4 + q, word(b[2 * q], b[2 * q + 1])) for q in range(4)])
        job.step(rng, slots, k == steps - 1, first=int(k == 0), init=rng.getrandbits(1) if k else 1,
                 bsel=BSEL_ROW if value is near_one else rng.choice([0, 1, 2]),
                 diag=0 if value is near_one else None, swap_a=1, swap_b=1, swap_p=1)
    return job


def granted_by(cycle, words):
    """The cycle of the last grant when the words are granted as soon as they are shown."""
    last = cycle - 1
    for entry in words:
        last = max(last + 1, entry["available"])
    return last


def schedule(rng, jobs):
    """Place the commands cycle by cycle as a sequencer would, and plan the grants."""
    commands = []
    for index, job in enumerate(jobs):
        for command in job.commands:
            commands.append(dict(command, job=index))

    # reset in the middle of a Joseph round, best while the previous drain is still out
    reset_job = next(i for i, job in enumerate(jobs) if job.name.startswith("JOS tile") and i > 0)
    reset_from = [i for i, command in enumerate(commands)
                  if command["job"] == reset_job and command["op"] == OP_STEP][3]
    restart = next(i for i, command in enumerate(commands) if command["job"] == reset_job)
    reset_left = 0
    reset_offset = rng.randint(0, 20)
    dropped = 0

    cycles = []
    next_command = 0
    remaining = 0
    current = None
    pending = []
    expected = []
    stall_burst = 0
    grant_deadline = None
    owed = 0
    cycle = 0
    tail = 0
    while next_command < len(commands) or remaining or pending or tail < 24:
        if next_command >= len(commands) and not remaining and not pending:
            tail += 1

        # stall bursts, also inside steps
        if stall_burst:
            stall_burst -= 1
            stall = 1
        elif rng.random() < 0.06:
            stall_burst = rng.randint(0, 3) if rng.random() < 0.8 else rng.randint(5, 9)
            stall = 1
        else:
            stall = 0

        # Reset drops the running step, the operations in flight and the drain. The
        # interrupted job then starts again.
        drain_out = next_command > restart + reset_offset and pending
        if reset_from is not None and (drain_out or (next_command == reset_from and remaining)):
            reset_from = None
            reset_left = rng.randint(1, 3)
        resetting = reset_left > 0
        if resetting:
            reset_left -= 1

        # next command, when the schedule allows it
        issued = None
        gap = rng.random() < 0.1
        if resetting:
            pass
        elif next_command < len(commands):
            command = commands[next_command]
            if command["op"] != OP_STEP:
                ready = not gap
            else:
                ready = remaining == 0 and not gap
                if command["last"] and pending:
                    # The copy of this drain comes at the earliest 8 cycles after the final
                    # issue, and the words still pending must all be granted by then.
                    deadline = cycle + command["slots"] - 1 + 8
                    # wait while the previous deadline still runs, since it would be lost
                    ready = ready and grant_deadline is None and granted_by(cycle, pending) <= deadline
                    if ready:
                        grant_deadline = deadline
                        owed = len(pending)
            if ready:
                issued = command
        if issued is not None:
            next_command += 1
            if issued["op"] == OP_STEP:
                remaining = issued["slots"]
                current = issued

        # issue one slot of the running step
        if resetting:
            remaining = 0
        if remaining and not stall:
            remaining -= 1
            if remaining == 0 and current["last"]:
                job = current["job"]
                available = cycle + 9
                for number, value in enumerate(jobs[job].words):
                    pending.append(dict(available=available, value=value, job=job,
                                        final=number == len(jobs[job].words) - 1))

        # grant available words, with gaps
        wb_valid = bool(pending) and pending[0]["available"] <= cycle
        grant = 0
        if grant_deadline is not None:
            # grant as late as the deadline allows, so the last word can leave with the copy
            wanted = granted_by(cycle + 1, pending[:owed]) > grant_deadline
        else:
            wanted = rng.random() < 0.6
        if wb_valid and wanted and not resetting:
            grant = 1
            expected.append(pending.pop(0))
            if grant_deadline is not None:
                owed -= 1
                if owed == 0:
                    grant_deadline = None
        if resetting:
            dropped += len(pending)
            pending = []
            grant_deadline = None
            next_command = restart

        # valid data may sit on the inputs without a load command
        op = issued["op"] if issued is not None else None
        bus_valid = int(op == OP_LOAD_BUS or rng.random() < 0.5)
        xbar_valid = int(op == OP_LOAD_P or rng.random() < 0.5)
        cycles.append(dict(command=issued, stall=stall, grant=grant, wb_valid=int(wb_valid),
                           bus_valid=bus_valid, xbar_valid=xbar_valid, reset=int(resetting)))
        cycle += 1
        if cycle > 200000:
            raise RuntimeError("schedule does not finish")
    if reset_from is not None:
        raise RuntimeError("the reset found no place")
    return cycles, expected, dropped


def pack(rng, entry):
    """Pin values of one cycle, packed as the testbench reads them."""
    command = entry["command"]
    bits = 0
    if command is not None:
        bits |= 1
        bits |= command["op"] << 1
        bits |= command["arg"] << 3
    else:
        # a command with cmd_valid low must be ignored, whatever its fields
        bits |= rng.choice([0, 1, 2, 3, 3]) << 1
        bits |= rng.getrandbits(17) << 3
    bits |= entry["stall"] << 23
    bits |= entry["xbar_valid"] << 24
    if command is not None and command["op"] == OP_LOAD_P:
        bits |= command["transpose"] << 25
        bits |= command["xbar"] << 26
    else:
        bits |= rng.getrandbits(65) << 25
    bits |= entry["bus_valid"] << 90
    if command is not None and command["op"] == OP_LOAD_BUS:
        bus = 0
        for lane, value in enumerate(command["bus"]):
            bus |= value << (64 * lane)
        bits |= bus << 91
    else:
        bits |= rng.getrandbits(256) << 91
    bits |= entry["grant"] << 347
    bits |= entry["wb_valid"] << 348
    bits |= entry["reset"] << 349
    return bits


def formula_jobs(rng, lanes):
    """Jobs of steps 1, 2, 4, 5 and 6 and 7, with expected words from the step formulas."""
    store = Store(rng)
    h = matrix(rng, 8, NC, M, N)
    hp = matrix(rng, 8, NC, M, N)
    sinv = matrix(rng, 8, 8, 8, 8)
    n_half = matrix(rng, 8, 8, 8, 8)
    kt = matrix(rng, 8, NC, 8, N)
    d = matrix(rng, 8, NC, 8, N)
    y = [random_float(rng) if i < M else fp.POS_ZERO for i in range(8)]
    return store, kt, d, [
        hp_job(rng, lanes, store, h, 4),
        hp_job(rng, lanes, store, h, 1),
        s_job(rng, lanes, h, hp, 1),
        k_job(rng, lanes, sinv, hp, 2),
        exchange_job(rng, lanes, sinv, hp),
        d_job(rng, lanes, n_half, kt, hp, y, 3),
        joseph_job(rng, lanes, store, kt, d, 2, 2),
        joseph_job(rng, lanes, store, kt, d, 2, 1),
        joseph_job(rng, lanes, store, kt, d, 1, 1),
        joseph_job(rng, lanes, store, kt, d, 1, 0),
    ]


def build_run(name, rng, lanes):
    store, kt, d, jobs = formula_jobs(rng, lanes)
    shapes = (SHAPE_COL, SHAPE_COLX, SHAPE_JOS)
    if name == "steps":
        # the step formulas, then operand loads of every kind between them
        extra = [operand_job(rng, lanes, index, shapes[index % 3], False, rng.randint(1, 3))
                 for index in range(12)]
        for index, job in enumerate(extra):
            jobs.insert(2 + 2 * index, job)
    else:
        # corner values through every port of the multiply-add
        jobs = [operand_job(rng, lanes, index, shapes[index % 3], True, 1 if index % 4 else 2)
                for index in range(90)]
        jobs.insert(40, joseph_job(rng, lanes, store, kt, d, 2, 2))
    return jobs


RUNS = {"steps": 1, "values": 2}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit of one expected word, to see the testbench fail")
    options = parser.parse_args()

    lanes = package_lanes()
    os.makedirs(options.out, exist_ok=True)
    for name, seed in RUNS.items():
        rng = random.Random(seed * 10 + lanes)
        jobs = build_run(name, rng, lanes)
        cycles, expected, dropped = schedule(rng, jobs)
        if options.flip:
            expected[len(expected) // 2]["value"] ^= 1 << 7

        prefix = os.path.join(options.out, name)
        with open(prefix + "_stimulus.hex", "w") as handle:
            for entry in cycles:
                handle.write("%0*x\n" % (STIMULUS_BITS // 4, pack(rng, entry)))
        with open(prefix + "_expected.hex", "w") as handle:
            for entry in expected:
                handle.write("%01x%02x%016x\n" % (int(entry["final"]), entry["job"] & 0xFF, entry["value"]))
        with open(prefix + "_counts.hex", "w") as handle:
            handle.write("%08x\n%08x\n" % (len(cycles), len(expected)))

        stalls = sum(entry["stall"] for entry in cycles)
        resets = [number for number, entry in enumerate(cycles) if entry["reset"]]
        print("%s: lanes %d, %d jobs, %d cycles, %d stall cycles, %d words checked"
              % (name, lanes, len(jobs), len(cycles), stalls, len(expected)))
        print("  reset in cycles %d to %d drops %d drain words" % (resets[0], resets[-1], dropped))


if __name__ == "__main__":
    main()
