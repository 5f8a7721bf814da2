#!/usr/bin/env python3
"""Wiring of a metal-only ECO, spliced into its start DEF and held to it"""

import argparse
import json
import re
import sys

# Cuts and metals that a metal-only change keeps.
HELD_LAYERS = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
VIA_NAME = re.compile(r"^VIA(\d)(\d)$")
METAL_NAME = re.compile(r"^(M\d|Pad)$")


def fail(message):
    print(f"eco splice: FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Def:
    """A DEF as its text before NETS, its net entries in order, and its text after them."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            lines = handle.read().split("\n")
        starts = [i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
        ends = [i for i, line in enumerate(lines) if line == "END NETS"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            fail(f"{path}: no single NETS section")
        self.head = lines[:starts[0]]
        self.tail = lines[ends[0]:]
        self.nets = {}
        self.order = []
        entry = []
        for number, line in enumerate(lines[starts[0] + 1:ends[0]], starts[0] + 2):
            if not entry and not line.startswith("    - "):
                fail(f"{path} line {number}: a net entry should start here: {line[:60]}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                net = Net(entry, f"{path} line {number}")
                if net.name in self.nets:
                    fail(f"{path}: net {net.name} appears twice")
                self.nets[net.name] = net
                self.order.append(net.name)
                entry = []
        if entry:
            fail(f"{path}: the last net entry has no end")
        count = int(lines[starts[0]].split()[1])
        if count != len(self.order):
            fail(f"{path}: NETS says {count} nets and holds {len(self.order)}")

    def write(self, path, nets, order):
        with open(path, "w") as handle:
            handle.write("\n".join(self.head) + "\n")
            handle.write(f"NETS {len(order)} ;\n")
            for name in order:
                handle.write("\n".join(nets[name].text()) + "\n")
            handle.write("\n".join(self.tail))


class Net:
    """One net entry: its connections and properties, and its routing statements."""

    def __init__(self, lines, where):
        self.lines = lines
        self.modified = False
        self.name = unescape(lines[0].split()[1])
        text = "\n".join(lines)
        at = text.find("+ ROUTED ")
        if at < 0:
            self.header = text.rstrip()[:-1].rstrip()
            self.statements = []
        else:
            self.header = text[:at].rstrip()
            body = text[at + len("+ ROUTED "):].rstrip()
            if not body.endswith(";"):
                fail(f"{where}: routing of {self.name} has no end")
            body = body[:-1].rstrip()
            self.statements = [part.strip() for part in re.split(r"\n\s*NEW ", body)]
        for statement in self.statements:
            if held(statement) is None:
                fail(f"{where}: can't read the routing statement '{statement}' of {self.name}")

    def text(self):
        if not self.modified:
            return self.lines
        if not self.statements:
            return [self.header + " ;"]
        out = self.header.split("\n")
        out.append(f"      + ROUTED {self.statements[0]}")
        out.extend(f"      NEW {statement}" for statement in self.statements[1:])
        out[-1] += " ;"
        return out


def layer_of(statement):
    """The layer that a routing statement draws on: a via's cut (V1 for VIA12) or a wire's metal, or
    None for a statement that this script can't read."""
    tokens = statement.split()
    if not tokens or not METAL_NAME.match(tokens[0]):
        return None
    for token in tokens[1:]:
        if token in ("(", ")", "*", "RECT") or re.match(r"^-?\d+$", token):
            continue
        via = VIA_NAME.match(token)
        return None if via is None else f"V{via.group(1)}"
    return tokens[0]


def held(statement):
    """True for a statement on a held layer, False for one on M1 to M5 or V1 to V4, None if unread."""
    layer = layer_of(statement)
    return None if layer is None else layer in HELD_LAYERS


def groups(lines):
    """The text after NETS with each group's members as a set, since the DEF writer may order them
    differently from the start."""
    text = "\n".join(lines)
    return re.sub(r"(?ms)^    - (\S+)(.*?);", lambda m: m.group(1) + " " + " ".join(sorted(m.group(2).split())), text)


def read_plan(path):
    with open(path) as handle:
        plan = json.load(handle)
    nets = {}
    for kind in ("new", "read", "cut"):
        for name in plan["nets"][kind]:
            if name in nets:
                fail(f"{path}: net {name} is both {nets[name]} and {kind}")
            nets[name] = kind
    return nets


def compare_outside(start, other, changed, label):
    """Everything but the changed nets' entries must be the start's, byte for byte."""
    if start.head != other.head:
        fail(f"{label}: the text ahead of NETS differs from the start (components, pins or rows)")
    if start.tail != other.tail and groups(start.tail) != groups(other.tail):
        fail(f"{label}: the text after NETS differs from the start (groups)")
    kept = [name for name in start.order if name not in changed]
    for name in kept:
        if name not in other.nets:
            fail(f"{label}: net {name} of the start is missing")
        if other.nets[name].lines != start.nets[name].lines:
            fail(f"{label}: net {name} is not among the changed nets, and its entry differs from the start")
    for name, kind in changed.items():
        if kind != "new" and name not in start.nets:
            fail(f"{label}: net {name} is listed as {kind} but the start lacks it")
        if kind == "new" and name in start.nets:
            fail(f"{label}: net {name} is listed as new but the start has it")
        if name not in other.nets:
            fail(f"{label}: changed net {name} is missing")
    extra = [name for name in other.order if name not in start.nets and name not in changed]
    if extra:
        fail(f"{label}: nets that the plan does not name: {', '.join(extra[:5])}")
    print(f"eco splice: {label}: {len(kept)} nets and every section but the changed nets equal the start")


def check_edit(args):
    start = Def(args.start)
    edited = Def(args.edited)
    changed = read_plan(args.plan)
    compare_outside(start, edited, changed, "edit")
    for name, kind in sorted(changed.items()):
        if kind == "new":
            if edited.nets[name].statements:
                fail(f"edit: new net {name} already has wiring")
        elif edited.nets[name].statements != start.nets[name].statements:
            fail(f"edit: the wiring of {kind} net {name} changed before routing")
    print(f"eco splice: edit: held shapes equal the start; {len(changed)} nets change their pins")


def splice(args):
    start = Def(args.start)
    edited = Def(args.edited)
    routed = Def(args.routed)
    changed = read_plan(args.plan)
    compare_outside(start, edited, changed, "edit")
    nets = dict(start.nets)
    order = list(start.order)
    layers = {}
    for name, kind in sorted(changed.items()):
        if name not in routed.nets:
            fail(f"routed: changed net {name} is missing")
        branch = routed.nets[name].statements
        pins = edited.nets[name].header.count("(") - edited.nets[name].header.count("( PIN ")
        if not branch and (kind != "cut" or pins > 1):
            fail(f"routed: {kind} net {name} has no new wiring")
        for statement in branch:
            if held(statement):
                fail(f"routed: {kind} net {name} takes a held layer: {statement}")
            layers.setdefault(layer_of(statement), set()).add(name)
        net = Net(edited.nets[name].lines, edited.path)
        net.modified = True
        if kind == "read":
            net.statements = start.nets[name].statements + branch
        elif kind == "cut":
            kept = [s for s in start.nets[name].statements if held(s)]
            net.statements = kept + branch
        else:
            net.statements = branch
            order.append(name)
        nets[name] = net
        print(f"eco splice: {kind} net {name}: {len(branch)} new statements"
              + (f", {len(start.nets[name].statements)} of the start kept" if kind == "read" else ""))
    start.write(args.out, nets, order)
    final = Def(args.out)
    compare_outside(start, final, changed, "final")
    for name, kind in changed.items():
        old = start.nets[name].statements if name in start.nets else []
        new = final.nets[name].statements
        if kind == "read" and new[:len(old)] != old:
            fail(f"final: read net {name} lost wiring of the start")
        if [s for s in old if held(s)] != [s for s in new if held(s)]:
            fail(f"final: the held shapes of {kind} net {name} differ from the start")
    for layer in sorted(layers):
        print(f"eco splice: {layer}: {len(layers[layer])} nets gain wiring")
    print(f"eco splice: {args.out} written, {len(changed)} nets changed, held layers as the start")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["check-edit", "splice"])
    parser.add_argument("--start", required=True, help="the DEF that the ECO starts from")
    parser.add_argument("--edited", required=True, help="the start with the new connections, not routed")
    parser.add_argument("--plan", required=True, help="the changed nets, by kind")
    parser.add_argument("--routed", help="the routing session's DEF")
    parser.add_argument("--out", help="the spliced DEF")
    args = parser.parse_args()
    if args.command == "check-edit":
        check_edit(args)
    else:
        if not args.routed or not args.out:
            fail("splice needs --routed and --out")
        splice(args)


if __name__ == "__main__":
    main()
