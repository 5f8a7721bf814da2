#!/usr/bin/env python3
"""Compare points of a layout netlist against a synthesis of the RTL, on random words"""

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402


def fail(message):
    print(f"eco verify: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the layout")
    parser.add_argument("--synth", required=True, help="synthesis of the RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both designs")
    parser.add_argument("--ignore", action="append", default=[], help="output port that only the layout rewires")
    parser.add_argument("--same", action="append", default=[],
                        help="LAYOUT=SYNTH: a layout register that stands for a register of the synthesis")
    parser.add_argument("--expect", action="append", default=[],
                        help="a compare point that may differ or be new (the change itself)")
    parser.add_argument("--unused", default=None,
                        help="pattern of layout registers that have no place in the RTL (unused spares)")
    parser.add_argument("--width", type=int, default=2048)
    args = parser.parse_args()

    cells = eco_diff.read_liberty(args.lib)
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[f"port:{port}"] = int(level)
    layout = eco_diff.Model(eco_diff.Netlist(args.layout, args.top), cells, ["FILLER", "TAPCELL", "DECAP"])
    synth = eco_diff.Model(eco_diff.Netlist(args.synth, args.top), cells, ["FILLER", "TAPCELL", "DECAP"])
    layout.ordered = layout.order()
    synth.ordered = synth.order()

    # Registers of both by their RTL names; a layout register named in --same takes its partner's.
    def rtl_name(instance):
        return instance.split("$")[0]
    same = dict(item.split("=") for item in args.same)

    def key_of(key):
        if key.startswith("reg:"):
            parts = key.split(":")
            name = same.get(parts[1], rtl_name(parts[1]))
            return ":".join([parts[0], rtl_name(name)] + parts[2:])
        return key
    for model in (layout, synth):
        model.points = {key_of(k): v for k, v in model.points.items()}
        model.sources = {net: key_of(k) for net, k in model.sources.items()}
    print(f"eco verify: layout {len(layout.comb)} gates, {len(layout.points)} compare points; "
          f"synthesis {len(synth.comb)} gates, {len(synth.points)} compare points")

    # one round at even odds and rounds biased to ones and to zeros, which reach wide decodes
    mask = (1 << args.width) - 1
    differ = set()
    for seed, bias in [(1, 0.5), (2, 0.9), (3, 0.1), (4, 0.97), (5, 0.03)]:
        base = eco_diff.random_values(seed, args.width, bias)

        def values_of(key, base=base):
            if key in held:
                return mask if held[key] else 0
            if key.endswith(":QN"):
                return ~base(key[:-3]) & mask
            if key.endswith(":Q"):
                return base(key[:-2])
            return base(key)
        layout_values = layout.simulate(values_of, args.width)
        synth_values = synth.simulate(values_of, args.width)
        for key, net in synth.points.items():
            if key.startswith("port:") and key[5:].split("[")[0] in args.ignore:
                continue
            if key not in layout.points:
                differ.add(f"{key} (not in the layout)")
            elif layout_values[layout.points[key]] != synth_values[net]:
                differ.add(key)
        print(f"eco verify: round {seed} at {bias:.2f} simulated")
    # Unused spare registers hold a tied input and feed nothing, so they have no partner.
    def unused(key):
        return args.unused is not None and key.startswith("reg:") and fnmatch.fnmatch(key[4:], args.unused)
    extra = sorted(k for k in layout.points if k not in synth.points and not k.startswith("in:") and not unused(k)
                   and not (k.startswith("port:") and k[5:].split("[")[0] in args.ignore))
    spare_count = sum(1 for k in layout.points if unused(k))
    if args.unused is not None:
        print(f"eco verify: {spare_count} layout registers match {args.unused} and are left out")
    for key in extra:
        differ.add(f"{key} (not in the synthesis)")
    expected = set(args.expect)
    for key in sorted(differ):
        tag = "expected" if key.split(" ")[0] in expected else "UNEXPECTED"
        print(f"eco verify: {tag} difference at {key}")
    unexpected = [k for k in differ if k.split(" ")[0] not in expected]
    missing = [k for k in expected if not any(d.split(" ")[0] == k for d in differ)]
    if unexpected:
        fail(f"{len(unexpected)} compare points differ from the synthesis")
    if missing and args.expect:
        fail(f"expected differences that the netlists do not show: {', '.join(sorted(missing))}")
    print(f"eco verify: PASS, {len(synth.points)} compare points, {len(differ)} differences, all expected")


if __name__ == "__main__":
    main()
