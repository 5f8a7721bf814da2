#!/usr/bin/env python3
# Tile unit test cases
"""Cycle plans and expected drain words for the tile testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ekf_fp as fp  # noqa: E402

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
FAULTS = ("none", "wrong-word", "early-step", "drain-overwrite", "double-slot")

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


# The expected words come from the step formulas, not from the command semantics, so a wrong
# operand mapping in the tile shows up as a wrong word.
def build_jobs(rng, lanes):
    store = Store(rng)
    h = matrix(rng, 8, NC, M, N)
    hp = matrix(rng, 8, NC, M, N)
    sinv = matrix(rng, 8, 8, 8, 8)
    n_half = matrix(rng, 8, 8, 8, 8)
    kt = matrix(rng, 8, NC, 8, N)
    d = matrix(rng, 8, NC, 8, N)
    y = [random_float(rng) if i < M else fp.POS_ZERO for i in range(8)]
    return [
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


def schedule(rng, jobs, fault):
    """Place the commands cycle by cycle as a sequencer would, and plan the grants."""
    commands = []
    for index, job in enumerate(jobs):
        for command in job.commands:
            commands.append(dict(command, job=index))

    # pick the command that a fault run breaks
    steps = [i for i, command in enumerate(commands) if command["op"] == OP_STEP]
    loads = [i for i, command in enumerate(commands) if command["op"] == OP_LOAD_BUS]
    early_step = steps[len(steps) // 3] if fault == "early-step" else None
    double_slot = loads[len(loads) // 3] if fault == "double-slot" else None
    held_job = 1 if fault == "drain-overwrite" else None
    if double_slot is not None:
        arg = commands[double_slot]["arg"]
        arg |= (8 | (arg & 7)) << 4
        arg |= 8
        commands[double_slot]["arg"] = arg

    # reset in the middle of a Joseph round, best while the previous drain is still out
    reset_job = next(i for i, job in enumerate(jobs) if job.shape == SHAPE_JOS and i > 0)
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
    released_hold = False
    grant_deadline = None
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
            stall_burst = rng.randint(0, 3)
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
            if next_command == early_step:
                ready = remaining == 1
            elif command["op"] != OP_STEP:
                ready = not gap
            else:
                ready = remaining == 0 and not gap
                if command["last"] and pending and held_job is None:
                    # The copy of this drain comes at the earliest 8 cycles after the final
                    # issue, and the words still pending must all be granted by then.
                    deadline = cycle + command["slots"] - 1 + 8
                    start = max(cycle, pending[0]["available"])
                    ready = ready and len(pending) <= deadline - start + 1
                    if ready:
                        grant_deadline = deadline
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
                if held_job is not None and job > held_job:
                    released_hold = True

        # grant available words, with gaps
        wb_valid = bool(pending) and pending[0]["available"] <= cycle
        grant = 0
        holding = held_job is not None and not released_hold and pending and pending[0]["job"] == held_job
        if grant_deadline is not None:
            # grant as late as the deadline allows, so the last word can leave with the copy
            owed = next(i for i, entry in enumerate(pending) if entry["final"]) + 1
            wanted = owed >= grant_deadline - cycle + 1
        else:
            wanted = rng.random() < 0.6
        if wb_valid and not holding and wanted and not resetting:
            grant = 1
            expected.append(pending.pop(0))
            if expected[-1]["final"]:
                grant_deadline = None
        if resetting:
            dropped += len(pending)
            pending = []
            grant_deadline = None
            next_command = restart

        # valid data may sit on the inputs without a load command
        op = issued["op"] if issued is not None else None
        bus_valid = int(op == OP_LOAD_BUS or rng.random() < 0.3)
        xbar_valid = int(op == OP_LOAD_P or rng.random() < 0.3)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lanes", type=int, default=2, choices=(1, 2, 3))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", default="none", choices=FAULTS)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rng = random.Random(options.seed * 10 + options.lanes)
    jobs = build_jobs(rng, options.lanes)
    cycles, expected, dropped = schedule(rng, jobs, options.fault)
    if options.fault == "wrong-word":
        expected[len(expected) // 2]["value"] ^= 1 << 7

    os.makedirs(options.out, exist_ok=True)
    with open(os.path.join(options.out, "stimulus.hex"), "w") as handle:
        for entry in cycles:
            handle.write("%0*x\n" % (STIMULUS_BITS // 4, pack(rng, entry)))
    with open(os.path.join(options.out, "expected.hex"), "w") as handle:
        for entry in expected:
            handle.write("%01x%02x%016x\n" % (int(entry["final"]), entry["job"], entry["value"]))
    with open(os.path.join(options.out, "counts.hex"), "w") as handle:
        handle.write("%08x\n%08x\n" % (len(cycles), len(expected)))
    with open(os.path.join(options.out, "jobs.txt"), "w") as handle:
        for index, job in enumerate(jobs):
            handle.write("%d %s\n" % (index, job.name))

    stalls = sum(entry["stall"] for entry in cycles)
    resets = [number for number, entry in enumerate(cycles) if entry["reset"]]
    print("lanes %d: %d jobs, %d cycles, %d stall cycles, fault %s"
          % (options.lanes, len(jobs), len(cycles), stalls, options.fault))
    print("  reset in cycles %d to %d drops %d drain words, %d words checked"
          % (resets[0], resets[-1], dropped, len(expected)))
    for index, job in enumerate(jobs):
        print("  job %d: %s, %d commands, %d words" % (index, job.name, len(job.commands), len(job.words)))


if __name__ == "__main__":
    main()
