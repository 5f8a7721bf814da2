# Batch cycle estimate
"""Cycle estimate of one batch (m = 8, n = 88) under the sequencer's schedule, per lane count.

The estimate runs phase by phase at the level of k-steps. For every step window it counts the
words each bank port, the broadcast lanes and each tile's command slot must carry, and adds a
stall wherever a window needs more cycles than it has. Pipeline terms:

  bank address edge to tile operand register      4 edges
  FMA result usable by an op issued               5 cycles later
  last issue to first drain word transferred      FMA + 2 (write completes, copy to drain)
  drain word transferred to bank write edge       1
  one word per bank port and per tile port per cycle, four 64-bit broadcast lanes,
  one command per tile per cycle
"""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import factor_program  # noqa: E402

N = 88
M = 8
TILES = 8
BUS_LANES = 4
BANK_TO_OPERAND = 4
FMA_LATENCY = 5
DRAIN_START = FMA_LATENCY + 2
WRITE_EDGE = 1
STREAM_WORDS_PER_COLUMN = 4
GOAL = 10000


def tile_index(a, b):
    return a * (a + 1) // 2 + b


def tile_blocks(t):
    a = int((math.isqrt(8 * t + 1) - 1) // 2)
    return a, t - tile_index(a, 0)


class Phase:
    """One row of the table: cycles and the tightest resource seen."""

    def __init__(self, name):
        self.name = name
        self.cycles = 0
        self.stall = 0
        self.checks = []

    def check(self, resource, used, available):
        self.checks.append((used / available if available else 0.0, resource, used, available))
        return max(0, used - available)

    def resources(self):
        """Every resource with its worst use."""
        worst = {}
        for ratio, resource, used, available in self.checks:
            if resource not in worst or ratio > worst[resource][0]:
                worst[resource] = (ratio, used, available)
        return worst

    def tightest(self):
        if not self.checks:
            return ""
        ratio, resource, used, available = max(self.checks)
        return "%s %d/%d" % (resource, used, available)


def first_column(lanes):
    """Header beat at cycle 0 to the first HP k-step issue."""
    phase = Phase("first H column")

    # H column 0 arrives in beats 1..4; the front end writes each word one edge later
    last_write = STREAM_WORDS_PER_COLUMN + WRITE_EDGE

    # read the two words of hb1 after their writes, then four edges to the operand register
    last_read = last_write + 2
    operand = last_read + BANK_TO_OPERAND

    # the P tile loads of round 0 take the same command slots, so the two A loads move by 2
    command_shift = 2
    phase.cycles = operand + 1 + command_shift
    phase.note = "column 0 written, read, on the operand register, STEP"
    return phase


def hp_rounds(lanes, nb, np_):
    """Phase A, HP jobs: rounds of nc k-steps with P tiles every four k-steps."""
    phase = Phase("phase A, HP rounds")
    steps = 4 * nb
    t = math.ceil(16 / lanes)
    rounds = math.ceil(np_ / TILES)
    window = 4 * t

    for r in range(rounds):
        jobs = [p for p in range(TILES * r, min(TILES * (r + 1), np_))]
        blocks_j = sorted(set(p // 2 for p in jobs))
        for big_k in range(nb):
            # P words per bank for this window's tiles (one read serves both tiles of a pair)
            words = [0] * TILES
            for j in blocks_j:
                a, b = max(big_k, j), min(big_k, j)
                words[tile_index(a, b) % TILES] += 8
            # tile port: 8 P words; commands: 4 STEP, 8 LOAD_P, 2 LOAD_BUS per k-step
            phase.stall += max(phase.check("P bank words per 4 k-steps", max(words), window),
                               phase.check("tile port words per 4 k-steps", 8, window),
                               phase.check("tile commands per 4 k-steps", 4 + 8 + 4 * 2, window))

        # H column per k-step from hb0 and hb1, two words each, plus front end writes
        stream_columns = t / STREAM_WORDS_PER_COLUMN if r == 0 else 0
        phase.check("hb port words per k-step", 2 + math.ceil(2 * stream_columns), t)

        # bus: the H column, and in the last round the S jobs' HP words (8 per 2 k-steps)
        s_words = 4 if r == rounds - 1 and np_ % TILES in (2, 4) else 0
        phase.check("bus words per k-step", 4 + s_words, BUS_LANES * t)

        # drains of the previous round (32 words a bank), S reads in the last (2 a k-step)
        phase.check("db port words per round", 4 * 8 + (2 * steps if r == rounds - 1 else 0), steps * t)
        phase.cycles += steps * t
    phase.cycles += phase.stall
    phase.note = "%d rounds x %d k-steps x %d; S jobs on tiles 4..7 in the last round" % (rounds, steps, t)
    return phase


def s_tail(lanes, nb, np_):
    """S jobs: k-steps that wait for the last HP round's own column pairs."""
    phase = Phase("phase A, S tail")
    t = math.ceil(16 / lanes)
    steps = 4 * nb
    last_round_pairs = np_ - TILES * (math.ceil(np_ / TILES) - 1)
    share_last_round = np_ % TILES in (2, 4)

    # per two k-steps the S tiles read 8 HP row-words from one D bank
    phase.check("db port words per 2 S k-steps", 8, 2 * t)

    # the last round's first pair: 8 drain writes, then 8 reads, then the operand path
    ready = DRAIN_START + WRITE_EDGE + 8 + 8 + BANK_TO_OPERAND + 1
    waiting = 2 * last_round_pairs if share_last_round else steps
    phase.cycles = ready + waiting * t
    phase.note = "%d k-steps wait for the last round: %d + %d x %d" % (waiting, ready, waiting, t)
    return phase


def s_to_factor():
    """S drains into the factor unit, one word a cycle, then the start pulse."""
    phase = Phase("S drain to factor")
    words = 4 * 8
    phase.cycles = DRAIN_START + words + 1
    phase.check("factor s_ port words", words, words)
    phase.note = "%d words at one a cycle" % words
    return phase


def factor(q):
    phase = Phase("phase B, factor unit")
    ops = factor_program.program(q)
    cycles = factor_program.simulate(ops, q)
    phase.cycles = cycles + 1
    phase.check("factor issue slots", len(ops), cycles)
    phase.note = "%d ops, Q = %d" % (len(ops), q)
    return phase


def factor_to_c():
    """done pulse to the first K j-step: Sinv column through the broadcast registers."""
    phase = Phase("phase B to C")
    phase.cycles = BANK_TO_OPERAND + 1
    phase.note = "Sinv column 0 on the bus"
    return phase


def waves(lanes, np_):
    """Phase C: K jobs then D jobs dealt over the tiles, wave by wave."""
    phase = Phase("phase C, K and D waves")
    t = math.ceil(16 / lanes)
    t18 = math.ceil(18 / lanes)
    jobs = [("K", p) for p in range(np_)] + [("D", p) for p in range(np_)]
    count = math.ceil(len(jobs) / TILES)
    wave_jobs = [jobs[TILES * w:TILES * (w + 1)] for w in range(count)]
    detail = []

    for w, group in enumerate(wave_jobs):
        k_jobs = [p for kind, p in group if kind == "K"]
        d_jobs = [p for kind, p in group if kind == "D"]
        period = t18 if d_jobs else t
        length = 8 * period

        # per j-step: hb reads (N column, K^T words), db reads (HP words), bus words
        hb = [0, 0]
        db = [0, 0]
        for p in k_jobs:
            db[p % 2] += 1
        if d_jobs:
            hb[0] += 2
            hb[1] += 2
        for p in d_jobs:
            hb[p % 2] += 1
        bus = (4 if k_jobs else 0) + len(k_jobs) + (4 + 1 if d_jobs else 0) + len(d_jobs)
        overflow = [8 * phase.check("hb port words per j-step", max(hb), period),
                    8 * phase.check("db port words per j-step", max(db), period)]

        # per wave: drains of the previous wave, D-job P inits of the next wave
        previous = wave_jobs[w - 1] if w > 0 else []
        following = wave_jobs[w + 1] if w + 1 < count else []
        hb_wave = [8 * x for x in hb]
        db_wave = [8 * x for x in db]
        for kind, p in previous:
            if kind == "K":
                hb_wave[p % 2] += 8
            else:
                db_wave[p % 2] += 8
                hb_wave[p % 2] += 1
        init_words = 0
        for kind, p in following:
            if kind == "D":
                db_wave[p % 2] += 8
                init_words += 8
        overflow.append(phase.check("hb port words per wave", max(hb_wave), length))
        overflow.append(phase.check("db port words per wave", max(db_wave), length))
        overflow.append(phase.check("bus words per wave", 8 * bus + init_words, BUS_LANES * length) // BUS_LANES)

        # tile commands per j-step: STEP, A in two loads, B (and y) in one, P init spread
        # in the last wave the P tiles of the first Joseph round take the spare slot
        commands = 1 + 2 + 1 + (1 if any(kind == "D" for kind, _ in following) or not following else 0)
        overflow.append(8 * phase.check("tile commands per j-step", commands, period))

        # one stall covers every resource at once
        stall = max(overflow)
        phase.stall += stall
        phase.cycles += length + stall
        detail.append("%s%d" % ("".join(sorted(set(kind for kind, _ in group))), length + stall))
    phase.note = "%d waves: %s" % (count, " ".join(detail))
    return phase


def block_sets(nt):
    rounds = math.ceil(nt / TILES)
    sets = []
    for r in range(rounds):
        blocks_used = set()
        for t in range(TILES * r, min(TILES * (r + 1), nt)):
            a, b = tile_blocks(t)
            blocks_used.update((a, b))
        sets.append(sorted(blocks_used))
    return sets


def c_to_d(lanes, nt):
    """Last wave to the first Joseph step: round 0's first beats share hb with the last wave."""
    phase = Phase("phase C to D")
    t18 = math.ceil(18 / lanes)
    beats = len(block_sets(nt)[0])
    hb_busy = 2 + 4
    phase.cycles = max(0, beats - (t18 - hb_busy)) + 1
    phase.check("hb port words in the last j-step", hb_busy + beats, t18 + phase.cycles - 1)

    # step 7 may write P only once the last wave's D and dx words are checked
    status_known = DRAIN_START + 4 * 8 + WRITE_EDGE
    first_p_write = phase.cycles + 8 * 2 * math.ceil(16 / lanes) + DRAIN_START + WRITE_EDGE
    phase.check("status cycle before first P write", status_known, first_p_write)
    phase.note = "%d beats for k = 0; status at +%d, first P write at +%d" % (beats, status_known, first_p_write)
    return phase


def joseph_rounds(lanes, nt, nb):
    """Phase D: rounds of eight consecutive tiles, 8 JOS k-steps each."""
    phase = Phase("phase D, Joseph rounds")
    t = math.ceil(16 / lanes)
    step = 2 * t
    sets = block_sets(nt)
    worst = 0
    for blocks_used in sets:
        beats = len(blocks_used)
        worst = max(worst, beats)
        # hb also serves the result stream's dx reads (nb words a bank), here all in round 0
        dx_reads = math.ceil(nb / 8) if blocks_used is sets[0] else 0
        stall = 8 * phase.check("buffer bank words per k-step", beats + dx_reads, step)
        phase.check("bus beats per k-step", beats, step)

        # own P bank: 8 reads of the next tile, 8 writes of the last one; commands per round
        phase.check("P bank words per round", 16, 8 * step)
        phase.check("tile commands per round", 8 + 8 + 2 * 8, 8 * step)
        phase.stall += stall
        phase.cycles += 8 * step + stall
    phase.note = "%d rounds x 8 k-steps x %d, up to %d blocks a round" % (len(sets), step, worst)
    return phase


def final_drain():
    phase = Phase("last P write")
    phase.cycles = DRAIN_START + 8 + WRITE_EDGE
    phase.note = "8 words into each bank"
    return phase


def estimate(lanes, q=factor_program.DEFAULT_Q, n=N):
    nb = math.ceil(n / 4)
    np_ = 2 * nb
    nt = nb * (nb + 1) // 2
    phases = [
        first_column(lanes),
        hp_rounds(lanes, nb, np_),
        s_tail(lanes, nb, np_),
        s_to_factor(),
        factor(q),
        factor_to_c(),
        waves(lanes, np_),
        c_to_d(lanes, nt),
        joseph_rounds(lanes, nt, nb),
        final_drain(),
    ]
    return phases


def print_table(lanes, phases):
    total = sum(phase.cycles for phase in phases)
    print()
    print("LANES = %d" % lanes)
    print("  %-24s %7s %6s  %-34s %s" % ("phase", "cycles", "stall", "tightest resource", "detail"))
    for phase in phases:
        print("  %-24s %7d %6d  %-34s %s" % (
            phase.name, phase.cycles, phase.stall, phase.tightest(), getattr(phase, "note", "")))
    print("  %-24s %7d" % ("total", total))
    if "--resources" in sys.argv:
        for phase in phases:
            for resource, (ratio, used, available) in sorted(phase.resources().items()):
                print("    %-24s %-36s %4d / %4d" % (phase.name, resource, used, available))
    return total


def write_rst(path, tables):
    # Write the phase table for the specification, one column per LANES.
    names = [phase.name for phase in tables[1]]
    lines = [
        ".. Generated by model/ekf_schedule.py --rst; do not edit.",
        "",
        ".. list-table:: Batch cycle estimate at m = %d, n = %d" % (M, N),
        "   :header-rows: 1",
        "",
        "   * - Phase",
    ]
    for lanes in (1, 2, 3):
        lines.append("     - LANES = %d" % lanes)
    for index, name in enumerate(names):
        lines.append("   * - %s" % name)
        for lanes in (1, 2, 3):
            lines.append("     - {:,}".format(tables[lanes][index].cycles))
    lines.append("   * - total")
    for lanes in (1, 2, 3):
        lines.append("     - {:,}".format(sum(phase.cycles for phase in tables[lanes])))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote", path)


def main():
    numbers = [int(arg) for arg in sys.argv[1:] if arg.isdigit()]
    q = numbers[0] if numbers else factor_program.DEFAULT_Q
    print("batch cycle estimate, m = %d, n = %d, divide and square root latency Q = %d" % (M, N, q))
    totals = {}
    tables = {}
    for lanes in (1, 2, 3):
        tables[lanes] = estimate(lanes, q)
        totals[lanes] = print_table(lanes, tables[lanes])
    if "--rst" in sys.argv:
        write_rst(sys.argv[sys.argv.index("--rst") + 1], tables)
    print()
    margin = (GOAL - totals[2]) / GOAL
    print("LANES = 2: %d cycles, %.1f%% under the %d-cycle goal" % (totals[2], 100 * margin, GOAL))

    # sensitivity to bubbles the estimate assumes away
    nb = math.ceil(N / 4)
    boundaries = math.ceil(2 * nb / TILES) + math.ceil(4 * nb / TILES) + math.ceil(nb * (nb + 1) // 2 / TILES)
    steps = math.ceil(2 * nb / TILES) * 4 * nb + math.ceil(4 * nb / TILES) * 8 + math.ceil(nb * (nb + 1) // 2 / TILES) * 8
    print("a bubble cycle at each of the %d round and wave starts adds %d cycles; one per k-step adds %d" % (
        boundaries, boundaries, steps))
    if totals[2] >= GOAL:
        print("FAIL: LANES = 2 misses the batch time")
        sys.exit(1)
    if margin < 0.02:
        print("WARNING: margin under 2%")


if __name__ == "__main__":
    main()
