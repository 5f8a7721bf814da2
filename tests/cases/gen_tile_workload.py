#!/usr/bin/env python3
# Tile workload replay: writes tests/cases/tile/workload_stimulus.hex, workload_expected.hex and workload_counts.hex
"""Record one tile's ports in the engine testbench's workload run, as tile testbench cases.

The engine testbench is built with the recorder of tests/cases/tile_port_recorder.sv bound to
every tile, and runs +test=workload. The recorder writes the pins that the named tile's input
registers take at each of its clock edges, with the outputs that the tile shows after that edge.
The expected drain words are the RTL's own words from that run, which the engine testbench checks
against the reference model through the result packets and the covariance it reads back.

The replay holds the engine's reset and the first batch, up to the tile's clock stop after it.
The tile's clock is gated off between those, and its registers then hold, so the cycles follow
each other in the replay.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
OUT_DIR = os.path.join(HERE, "tile")
RECORDER = os.path.join("tests", "cases", "tile_port_recorder.sv")
GENERATOR = os.path.join("tests", "cases", "gen_tile_workload.py")

PERIOD_NS = 1.111
OP_STEP = 3


def bench_limit(name):
    """A case limit of the tile testbench, a number or a shift of one."""
    with open(os.path.join(ROOT, "tb", "ekf_tile_tb.sv")) as handle:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)(?:\s*<<\s*(\d+))?\s*;" % name, handle.read())
    if match is None:
        fail("%s not found in tb/ekf_tile_tb.sv" % name)
    return int(match.group(1)) << int(match.group(2) or 0)


def fail(message):
    print("FAIL %s" % message)
    sys.exit(1)


def sources():
    """The engine's RTL and testbench as design.json lists them, with the simulation models."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = sorted(os.path.join("rtl", "models", name)
                    for name in os.listdir(os.path.join(ROOT, "rtl", "models")) if name.endswith(".sv"))
    files = design["files"] + models + design["bench"]["files"] + [RECORDER]
    for name in files:
        if not os.path.isfile(os.path.join(ROOT, name)):
            fail("missing source %s" % name)
    return design["bench"]["top"], files


def record(build, instance, threads):
    """Build the engine testbench with the recorder and play its workload run."""
    top, files = sources()
    os.makedirs(build, exist_ok=True)
    binary = os.path.join(build, "obj", top)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", top,
               "--Mdir", os.path.join(build, "obj"), "-o", top] + files
    print("building %s with the tile port recorder in %s" % (top, build))
    with open(os.path.join(build, "build.log"), "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail("the testbench does not build, see %s" % log.name)

    trace = os.path.join(os.path.abspath(build), "trace.txt")
    if os.path.exists(trace):
        os.remove(trace)
    print("playing +test=workload, recording %s" % instance)
    start = time.time()
    with open(os.path.join(build, "run.log"), "w") as log:
        subprocess.run([os.path.abspath(binary), "+test=workload", "+tile_instance=%s" % instance,
                        "+tile_trace=%s" % trace, "+period_ns=%g" % PERIOD_NS],
                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(build, "run.log")) as log:
        lines = [line.rstrip("\n") for line in log if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail("the workload run did not pass, see %s" % os.path.join(build, "run.log"))
    if not os.path.isfile(trace):
        fail("the recorder wrote no trace for %s" % instance)
    print("workload run passed in %.1f s" % (time.time() - start))
    return trace


def is_step(line):
    """A STEP command outside reset, in a stimulus line."""
    return not line >> 349 & 1 and line & 1 and (line >> 1 & 3) == OP_STEP


def read_trace(path):
    edges = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if len(fields) != 5:
                fail("bad trace line: %s" % text.strip())
            edges.append(dict(time=float(fields[0]), line=int(fields[1], 16), wb_valid=int(fields[2]),
                              final=int(fields[3]), word=int(fields[4], 16)))
    return edges


def replay(edges):
    """The reset and the first batch, as stimulus lines and expected entries."""
    for edge in edges:
        edge["cycle"] = round(edge["time"] / PERIOD_NS)
        edge["reset"] = edge["line"] >> 349 & 1
        if edge["line"] >> 350 & 1:
            fail("scan pins active at %.3f ns" % edge["time"])

    first_reset = next((i for i, edge in enumerate(edges) if edge["reset"]), None)
    if first_reset is None:
        fail("the trace holds no reset")

    first_step = next((i for i in range(first_reset, len(edges)) if is_step(edges[i]["line"])), None)
    if first_step is None:
        fail("the trace holds no STEP command")

    # the batch ends where the tile's clock next stops
    end = first_step + 1
    while end < len(edges) and edges[end]["cycle"] == edges[end - 1]["cycle"] + 1:
        end += 1
    kept = edges[first_reset:end]

    stimulus = []
    expected = []
    job = 0
    idle_grants = 0
    for edge in kept:
        line = edge["line"] | edge["wb_valid"] << 348
        stimulus.append(line)
        if line >> 347 & 1:
            final = edge["wb_valid"] and edge["final"]
            if not edge["wb_valid"]:
                idle_grants += 1
            expected.append((int(final), job & 0xFF, edge["word"]))
            if final:
                job += 1
    if kept[-1]["wb_valid"]:
        fail("drain words are still out where the batch's clock stops")
    gaps = sum(1 for a, b in zip(kept, kept[1:]) if b["cycle"] != a["cycle"] + 1)
    return stimulus, expected, job, idle_grants, gaps, kept


def write(out, name, stimulus, expected):
    header = "// written by %s from the engine testbench's workload run; do not edit\n" % GENERATOR
    prefix = os.path.join(out, name)
    with open(prefix + "_stimulus.hex", "w") as handle:
        handle.write(header)
        for line in stimulus:
            handle.write("%088x\n" % line)
    with open(prefix + "_expected.hex", "w") as handle:
        handle.write(header)
        for final, job, value in expected:
            handle.write("%01x%02x%016x\n" % (final, job, value))
    with open(prefix + "_counts.hex", "w") as handle:
        handle.write(header)
        handle.write("%08x\n%08x\n" % (len(stimulus), len(expected)))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "tile_workload"),
                        help="folder for the testbench build and the trace")
    parser.add_argument("--out", default=OUT_DIR)
    parser.add_argument("--instance", default="dut.u_tile0")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--trace", help="use this trace instead of running the testbench")
    parser.add_argument("--flip", action="store_true",
                        help="flip one bit of one expected word, to see the testbench fail")
    options = parser.parse_args()

    trace = options.trace or record(options.build, options.instance, options.threads)
    stimulus, expected, jobs, idle_grants, gaps, kept = replay(read_trace(trace))
    max_cycles, max_words = bench_limit("MAX_CYCLES"), bench_limit("MAX_WORDS")
    if len(stimulus) > max_cycles or len(expected) > max_words:
        fail("%d cycles and %d words exceed the testbench's %d and %d"
             % (len(stimulus), len(expected), max_cycles, max_words))
    if options.flip:
        final, job, value = expected[len(expected) // 2]
        expected[len(expected) // 2] = (final, job, value ^ 1 << 7)

    os.makedirs(options.out, exist_ok=True)
    write(options.out, "workload", stimulus, expected)
    resets = sum(1 for edge in kept if edge["reset"])
    steps = sum(1 for line in stimulus if is_step(line))
    print("workload: %d cycles (%d in reset, %d clock stops joined), %d STEP commands, %d jobs drained"
          % (len(stimulus), resets, gaps, steps, jobs))
    print("  %d words checked, %d grants while no word is shown, engine cycles %d to %d"
          % (len(expected), idle_grants, kept[0]["cycle"], kept[-1]["cycle"]))


if __name__ == "__main__":
    main()
