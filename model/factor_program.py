# Factor unit program
"""The factor unit's op list, its issue order and its cycle count.

An op is Op(kind, dest, a, b, c, negate, sticky):

  kind    "fma"   dest = fma(-a if negate else a, b, c)
          "sqrt"  dest = sqrt(a)
          "div"   dest = div(a, b)
          "check" pivot check of a (finite and > 0, else BAD_PIVOT and stop); no dest
  sticky  the result is checked for NaN or infinity (sets the non-finite flag)

Operands and destinations are register names, numbered by REGISTER_INDEX (7 bits):

  X[i][j]  i >= j   0..35    S, then L, then Sinv (index i*(i+1)/2 + j)
  W[i][j]  i > j   36..63    inverse of L below the diagonal (36 + i*(i-1)/2 + j); W[i][i] is r[i]
  r[i]             64..71    reciprocals of the diagonal of L
  R[i]             72..79    diagonal of R (1.0 for padding rows), read only
  ONE, MINUS_HALF, MINUS_ZERO   80, 81, 82   constants 1.0, -0.5, -0.0
  N[i][j]  i >= j  88..123   -S/2, write only; each value goes to the H/K spare words

Every chain accumulates in its destination register (the W chain's t in W[i][j], the Sinv
chain's a in X[i][j]). text_program() lists the ops in the order of their definition;
program() lists the same ops in the issue order used by the unit, which keeps every
register's read and write order, so both give identical values.
"""

import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ekf_fp  # noqa: E402

SIZE = 8

# Issue to first use. The unit reads its operands into registers that feed the FMA and the
# divider directly, so a result is usable one cycle after the units' own latencies (5 and 15).
FMA_LATENCY = 6
DEFAULT_Q = 16

# The unit parks N values in the W registers until the N words are sent, so a W write waits
# until this many cycles after the last N result.
N_WORDS_OUT = 6

Op = collections.namedtuple("Op", "kind dest a b c negate sticky")


def tri(i, j):
    return i * (i + 1) // 2 + j


def x(i, j):
    return "X[%d][%d]" % (i, j)


def w(i, j):
    return "r[%d]" % i if i == j else "W[%d][%d]" % (i, j)


def n_out(i, j):
    return "N[%d][%d]" % (i, j)


def r(i):
    return "r[%d]" % i


ONE = "ONE"
MINUS_HALF = "MINUS_HALF"
MINUS_ZERO = "MINUS_ZERO"
CONSTANTS = {ONE: ekf_fp.ONE, MINUS_HALF: ekf_fp.MINUS_HALF, MINUS_ZERO: ekf_fp.NEG_ZERO}


def _register_index():
    index = {}
    for i in range(SIZE):
        for j in range(i + 1):
            index[x(i, j)] = tri(i, j)
            index[n_out(i, j)] = 88 + tri(i, j)
            if j < i:
                index[w(i, j)] = 36 + i * (i - 1) // 2 + j
        index[r(i)] = 64 + i
        index["R[%d]" % i] = 72 + i
    index[ONE] = 80
    index[MINUS_HALF] = 81
    index[MINUS_ZERO] = 82
    return index


REGISTER_INDEX = _register_index()


def fma(dest, a, b, c, negate=False, sticky=False):
    return Op("fma", dest, a, b, c, negate, sticky)


def text_program():
    """The ops in the order of their definition."""
    ops = []

    # add R to the diagonal
    for i in range(SIZE):
        ops.append(fma(x(i, i), x(i, i), ONE, "R[%d]" % i))

    # form N = -S/2; its check stands for the check of S, since -S/2 is finite exactly when S is
    for j in range(SIZE):
        for i in range(j, SIZE):
            ops.append(fma(n_out(i, j), x(i, j), MINUS_HALF, MINUS_ZERO, sticky=True))

    # factor by columns
    for j in range(SIZE):
        ops.append(Op("check", None, x(j, j), None, None, False, False))
        ops.append(Op("sqrt", x(j, j), x(j, j), None, None, False, False))
        ops.append(Op("div", r(j), ONE, x(j, j), None, False, True))
        for i in range(j + 1, SIZE):
            ops.append(fma(x(i, j), x(i, j), r(j), MINUS_ZERO))
        for i in range(j + 1, SIZE):
            for k in range(j + 1, i + 1):
                ops.append(fma(x(i, k), x(i, j), x(k, j), x(i, k), negate=True))

    # invert L by rows
    for i in range(SIZE):
        for j in range(i):
            ops.append(fma(w(i, j), x(i, j), w(j, j), MINUS_ZERO))
            for k in range(j + 1, i):
                ops.append(fma(w(i, j), x(i, k), w(k, j), w(i, j)))
            ops.append(fma(w(i, j), r(i), w(i, j), MINUS_ZERO, negate=True))

    # form Sinv = W^T W in X
    for j in range(SIZE):
        for i in range(j, SIZE):
            ops.append(fma(x(i, j), w(i, i), w(i, j), MINUS_ZERO))
            for k in range(i + 1, SIZE):
                ops.append(fma(x(i, j), w(k, i), w(k, j), x(i, j)))
    return ops


def sources(op):
    return [s for s in (op.a, op.b, op.c) if s is not None]


def latency(op, q):
    if op.kind == "fma":
        return FMA_LATENCY
    if op.kind in ("sqrt", "div"):
        return q
    return 1


def dependences(ops, q):
    """Predecessors of each op as {earlier op: minimum issue distance}."""
    last_writer = {}
    readers = collections.defaultdict(list)
    edges = [dict() for _ in ops]

    def need(index, pred, distance):
        edges[index][pred] = max(edges[index].get(pred, 0), distance)

    for index, op in enumerate(ops):
        # read after write
        for s in sources(op):
            if s in last_writer:
                need(index, last_writer[s], latency(ops[last_writer[s]], q))

        # write after read, and writes landing in order
        if op.dest is not None:
            for reader in readers[op.dest]:
                if reader != index:
                    need(index, reader, 1)
            if op.dest in last_writer:
                pred = last_writer[op.dest]
                need(index, pred, max(1, latency(ops[pred], q) - latency(op, q) + 1))

        # W registers are free once the N words are out
        if writes_w(op):
            for pred, other in enumerate(ops[:index]):
                if writes_n(other):
                    need(index, pred, FMA_LATENCY + N_WORDS_OUT)

        for s in sources(op):
            readers[s].append(index)
        if op.dest is not None:
            last_writer[op.dest] = index
            readers[op.dest] = []
    return edges


def writes_w(op):
    return op.dest is not None and op.dest.startswith("W")


def writes_n(op):
    return op.dest is not None and op.dest.startswith("N")


def schedule(ops, q=DEFAULT_Q):
    """Greedy list schedule in program order; returns the ops in issue order."""
    edges = dependences(ops, q)
    successors = collections.defaultdict(list)
    for index, preds in enumerate(edges):
        for pred in preds:
            successors[pred].append(index)

    # rank each op by its longest latency path to the end
    rank = [0] * len(ops)
    for index in reversed(range(len(ops))):
        tail = 0
        for succ in successors[index]:
            tail = max(tail, edges[succ][index] + rank[succ])
        rank[index] = max(tail, latency(ops[index], q))

    issue_time = {}
    order = []
    unit_free = 0
    cycle = 0
    waiting = set(range(len(ops)))
    while waiting:
        # pick the ready op with the longest tail
        best = None
        for index in waiting:
            op = ops[index]
            if op.kind in ("sqrt", "div") and cycle < unit_free:
                continue
            ready = True
            for pred, distance in edges[index].items():
                if pred not in issue_time or issue_time[pred] + distance > cycle:
                    ready = False
                    break
            if ready and (best is None or (rank[index], -index) > (rank[best], -best)):
                best = index
        if best is not None:
            issue_time[best] = cycle
            order.append(best)
            waiting.remove(best)
            if ops[best].kind in ("sqrt", "div"):
                unit_free = cycle + q
        cycle += 1
    return [ops[index] for index in order]


_CACHE = {}


def program(q=DEFAULT_Q):
    """The op list in issue order for a divide and square-root latency q."""
    if q not in _CACHE:
        _CACHE[q] = schedule(text_program(), q)
    return _CACHE[q]


def simulate(ops, q=DEFAULT_Q):
    """Issue the ops in order on one FMA pipe and one divide unit; return the cycle count.

    Every op waits until its sources are written, a divide or square root also until the
    unit is free, a W write until the N words are out, and a write never lands before an
    earlier write to the same register. The count runs from the first issue to the cycle in
    which the last result is usable.
    """
    ready = collections.defaultdict(int)
    unit_free = 0
    cycle = 0
    finish = 0
    n_out_done = 0
    w_seen = False
    for op in ops:
        start = cycle
        if writes_n(op):
            assert not w_seen, "an N op follows a W op"
        if writes_w(op):
            w_seen = True
            start = max(start, n_out_done)
        for s in sources(op):
            start = max(start, ready[s])
        if op.kind in ("sqrt", "div"):
            start = max(start, unit_free)
        if op.dest is not None:
            start = max(start, ready[op.dest] - latency(op, q) + 1)
            ready[op.dest] = start + latency(op, q)
        if op.kind in ("sqrt", "div"):
            unit_free = start + q
        if writes_n(op):
            n_out_done = max(n_out_done, start + FMA_LATENCY + N_WORDS_OUT)
        finish = max(finish, start + latency(op, q))
        cycle = start + 1
    return finish


def execute(ops, s_lower, r_diag):
    """Run an op list on S (dict (i, j) -> word, i >= j) and R; return (registers, status)."""
    regs = dict(CONSTANTS)
    for (i, j), value in s_lower.items():
        regs[x(i, j)] = value
    for i in range(SIZE):
        regs["R[%d]" % i] = r_diag[i]
    sticky = False
    for op in ops:
        if op.kind == "check":
            pivot = regs[op.a]
            if not ekf_fp.is_finite(pivot) or pivot & ekf_fp.SIGN_BIT or (pivot & 0x7FFFFFFF) == 0:
                return regs, "bad_pivot", sticky
            continue
        if op.kind == "fma":
            a = ekf_fp.neg(regs[op.a]) if op.negate else regs[op.a]
            value = ekf_fp.fma(a, regs[op.b], regs[op.c])
        elif op.kind == "sqrt":
            value = ekf_fp.sqrt(regs[op.a])
        else:
            value = ekf_fp.div(regs[op.a], regs[op.b])
        if op.sticky and not ekf_fp.is_finite(value):
            sticky = True
        regs[op.dest] = value
    return regs, "ok", sticky


def writer_table(ops):
    """For each op, named by its fields and occurrence, the writers its sources and dest follow."""
    count = collections.Counter()
    last_writer = {}
    table = {}
    for op in ops:
        count[op] += 1
        key = (op, count[op])
        table[key] = tuple(last_writer.get(s) for s in sources(op)), last_writer.get(op.dest)
        if op.dest is not None:
            last_writer[op.dest] = key
    return table


def check_order(q):
    """Confirm the issue order reads every register version the text order reads."""
    text = text_program()
    issue = program(q)
    assert writer_table(text) == writer_table(issue), "issue order changes a value"

    # compare values on random positive definite inputs
    rng = random.Random(q)
    for _ in range(5):
        s_lower = random_spd(rng)
        r_diag = [ekf_fp.from_float(rng.uniform(0.1, 2.0)) for _ in range(SIZE)]
        assert execute(text, s_lower, r_diag) == execute(issue, s_lower, r_diag), "issue order gives other values"


def random_spd(rng):
    rows = [[rng.uniform(-1, 1) for _ in range(12)] for _ in range(SIZE)]
    s_lower = {}
    for i in range(SIZE):
        for j in range(i + 1):
            s_lower[(i, j)] = ekf_fp.from_float(sum(a * b for a, b in zip(rows[i], rows[j])))
    return s_lower


KIND_CODE = {"fma": 0, "sqrt": 1, "div": 2, "check": 3}


def encode(op):
    """ROM fields of an op: (kind, dest, a, b, c, negate, sticky); an unused field is 127."""
    def index(name):
        return 127 if name is None else REGISTER_INDEX[name]
    return (KIND_CODE[op.kind], index(op.dest), index(op.a), index(op.b), index(op.c), int(op.negate), int(op.sticky))


def counts(ops):
    return collections.Counter(op.kind for op in ops)


def main():
    # list the issue order on request
    if len(sys.argv) == 3 and sys.argv[1] == "--list":
        for position, op in enumerate(program(int(sys.argv[2]))):
            print("%3d %-5s %-10s %-10s %-10s %-10s %s%s" % (
                position, op.kind, op.dest, op.a, op.b, op.c, "neg " if op.negate else "", "sticky" if op.sticky else ""))
        return

    text = text_program()
    print("factor program: %d ops (%s)" % (len(text), ", ".join("%s %d" % item for item in sorted(counts(text).items()))))
    for q in (DEFAULT_Q, 9):
        issue = program(q)
        check_order(q)
        print("Q = %2d: text order %4d cycles, issue order %4d cycles (order checked)" % (
            q, simulate(text, q), simulate(issue, q)))


if __name__ == "__main__":
    main()
