#!/usr/bin/env python3
# Factor unit test cases
"""Write the factor unit bench's case file from the FP32 model and the factor program.

The file holds one lowercase hex word a line: the number of cases, then for each case a
record of 160 64-bit words:
  0         control: [0] back-pressure on the N port, [1] compare the cycle count,
            [2] expected bad_pivot, [3] expected nonfinite, [31:16] the program's cycle
            count in the model, [63:32] the N words expected (bit k = word k)
  1..64     32 S drain words in the order sent, each as (pair << 3 | word, data)
  65..68    R pairs (R[2p], R[2p+1])
  69..100   expected N words, column by column, four a column (word k = 4 column + row / 2)
  101..132  expected Sinv columns: column c, word w = (Sinv[2w][c], Sinv[2w+1][c])
"""

import argparse
import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ekf_fp  # noqa: E402
import factor_program as fp  # noqa: E402

SIZE = 8
RECORD = 160
UPPER_FILL = 0x7FA00000


def f32(value):
    return ekf_fp.from_float(value)


def word(low, high):
    return (low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32)


def rom_latency():
    """The divide latency the committed ROM was generated for (its title line)."""
    path = os.path.join(ROOT, "rtl", "ekf_factor_rom.sv")
    with open(path) as handle:
        title = handle.readline()
    match = re.search(r"Q = (\d+)", title)
    if not match:
        sys.exit("gen_factor_cases: no latency in the title of %s" % path)
    return int(match.group(1))


def s_from_h(h_rows, p_matrix, n):
    """S = H P H^T by the chains of steps 1 and 2 (padded to whole 4-column blocks)."""
    nc = 4 * ((n + 3) // 4)

    def h(i, k):
        return h_rows[i][k] if k < n else ekf_fp.POS_ZERO

    def p(k, c):
        return p_matrix[k][c] if k < n and c < n else ekf_fp.POS_ZERO

    # step 1
    hp = [[0] * nc for _ in range(SIZE)]
    for i in range(SIZE):
        for c in range(nc):
            acc = ekf_fp.POS_ZERO
            for k in range(nc):
                acc = ekf_fp.fma(h(i, k), p(k, c), acc)
            hp[i][c] = acc

    # step 2, every element (the unit keeps only the lower triangle)
    s = [[0] * SIZE for _ in range(SIZE)]
    for i in range(SIZE):
        for j in range(SIZE):
            acc = ekf_fp.POS_ZERO
            for k in range(nc):
                acc = ekf_fp.fma(hp[i][k], h(j, k), acc)
            s[i][j] = acc
    return s


def random_spd(rng, n):
    rows = [[rng.uniform(-1, 1) for _ in range(n)] for _ in range(n)]
    return [[f32(sum(a * b for a, b in zip(rows[i], rows[j])) / n + (1.0 if i == j else 0.0)) for j in range(n)] for i in range(n)]


def random_h(rng, n, m):
    return [[f32(rng.uniform(-1, 1)) if i < m else ekf_fp.POS_ZERO for k in range(n)] for i in range(SIZE)]


def make_case(name, s, r_diag, rng, back_pressure=False):
    """Expected results of one case from the factor program."""
    q = rom_latency()
    ops = fp.program(q)
    s_lower = {(i, j): s[i][j] for i in range(SIZE) for j in range(i + 1)}
    regs, status, sticky = fp.execute(ops, s_lower, r_diag)

    # N words whose two floats were formed
    n_words = []
    n_mask = 0
    for column in range(SIZE):
        for row_pair in range(4):
            pair = [regs.get(fp.n_out(max(row, column), min(row, column))) for row in (2 * row_pair, 2 * row_pair + 1)]
            if None in pair:
                n_words.append(0)
            else:
                n_mask |= 1 << len(n_words)
                n_words.append(word(pair[0], pair[1]))

    # Sinv columns from X by symmetry
    sinv = []
    for column in range(SIZE):
        for row_pair in range(4):
            low = regs[fp.x(max(2 * row_pair, column), min(2 * row_pair, column))]
            high = regs[fp.x(max(2 * row_pair + 1, column), min(2 * row_pair + 1, column))]
            sinv.append(word(low, high))

    # drain words in a shuffled order, upper halves filled with a NaN pattern
    drains = []
    for pair in range(4):
        for index in range(SIZE):
            rows = (2 * pair, 2 * pair + 1)
            values = [s[row][index] if row >= index else UPPER_FILL for row in rows]
            drains.append(((pair << 3) | index, word(values[0], values[1])))
    rng.shuffle(drains)

    # count the cycles of the ops that ran
    ran = ops
    if status == "bad_pivot":
        checks = [index for index, op in enumerate(ops) if op.kind == "check"]
        stop = next(index for index in checks if fp.execute(ops[:index + 1], s_lower, r_diag)[1] == "bad_pivot")
        ran = ops[:stop + 1]
    cycles = fp.simulate(ran, q)
    control = int(back_pressure)
    control |= int(not back_pressure) << 1
    control |= int(status == "bad_pivot") << 2
    control |= int(sticky) << 3
    control |= cycles << 16
    control |= n_mask << 32

    record = [control]
    for address, data in drains:
        record += [address, data]
    record += [word(r_diag[2 * p], r_diag[2 * p + 1]) for p in range(4)]
    record += n_words
    record += sinv
    record += [0] * (RECORD - len(record))
    print("gen_factor_cases: %-16s status %-9s nonfinite %d, %2d N words, model %d cycles" % (
        name, status, sticky, bin(n_mask).count("1"), cycles))
    return record


def build_cases(rng):
    cases = []

    # random well-conditioned batches
    for index, n in enumerate((4, 9, 16, 88)):
        h_rows = random_h(rng, n, SIZE)
        s = s_from_h(h_rows, random_spd(rng, n), n)
        r_diag = [f32(rng.uniform(0.05, 1.0)) for _ in range(SIZE)]
        cases.append(make_case("random_n%d" % n, s, r_diag, rng, back_pressure=index == 1))

    # nearly dependent rows of H
    n = 12
    base = [rng.uniform(-1, 1) for _ in range(n)]
    h_rows = [[f32(base[k] + 1e-3 * rng.uniform(-1, 1)) for k in range(n)] for _ in range(SIZE)]
    identity = [[ekf_fp.ONE if i == j else ekf_fp.POS_ZERO for j in range(n)] for i in range(n)]
    s = s_from_h(h_rows, identity, n)
    cases.append(make_case("ill_conditioned", s, [f32(1e-4)] * SIZE, rng))

    # negative pivot in column 4
    h_rows = random_h(rng, 8, SIZE)
    s = s_from_h(h_rows, random_spd(rng, 8), 8)
    s[4][4] = f32(-0.25)
    cases.append(make_case("negative_pivot", s, [ekf_fp.POS_ZERO] * SIZE, rng))

    # infinite pivot from a huge Jacobian entry
    h_rows = random_h(rng, 4, SIZE)
    h_rows[0][0] = f32(2.0 ** 64)
    s = s_from_h(h_rows, random_spd(rng, 4), 4)
    cases.append(make_case("infinite_pivot", s, [ekf_fp.ONE] * SIZE, rng))

    # NaN in R
    h_rows = random_h(rng, 8, SIZE)
    s = s_from_h(h_rows, random_spd(rng, 8), 8)
    r_diag = [f32(0.5)] * SIZE
    r_diag[2] = ekf_fp.QNAN
    cases.append(make_case("nan_in_r", s, r_diag, rng))

    # three real rows, padding rows with R = 1
    m = 3
    h_rows = random_h(rng, 10, m)
    s = s_from_h(h_rows, random_spd(rng, 10), 10)
    r_diag = [f32(0.1) if i < m else ekf_fp.ONE for i in range(SIZE)]
    cases.append(make_case("padding_m3", s, r_diag, rng, back_pressure=True))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--output", default=os.path.join(ROOT, "build", "factor", "factor_cases.hex"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected Sinv bit (the bench must fail)")
    args = parser.parse_args()

    cases = build_cases(random.Random(args.seed))

    # spoil one expected value on request
    if args.corrupt:
        cases[0][101] ^= 1
        print("gen_factor_cases: corrupted the first expected Sinv word of case 0")

    os.makedirs(os.path.dirname(args.output), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("%016x\n" % len(cases))
        for record in cases:
            for value in record:
                handle.write("%016x\n" % value)
    print("gen_factor_cases: wrote %d cases to %s" % (len(cases), args.output))


if __name__ == "__main__":
    main()
