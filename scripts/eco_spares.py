#!/usr/bin/env python3
"""Metal-only ECO plan: a change's gates mapped onto spare cells by written rules"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_diff  # noqa: E402

# Spare group members by the function that the rules name, in the order they are taken.
SPARE_KINDS = {
    "NAND2": (["nand2_0", "nand2_1"], ["A", "B"]),
    "NOR2": (["nor2_0", "nor2_1"], ["A", "B"]),
    "INV": (["inv_0", "inv_1"], ["A"]),
    "BUF": (["buf_0", "buf_1"], ["A"]),
    "AO22": (["mux_0"], ["A1", "A2", "B1", "B2"]),
}
FUNCTIONS = {
    "NAND2": lambda a, b: not (a and b),
    "NOR2": lambda a, b: not (a or b),
    "INV": lambda a: not a,
    "BUF": lambda a: a,
    "AO22": lambda a1, a2, b1, b2: (a1 and a2) or (b1 and b2),
}


def fail(message):
    print(f"eco spares: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """An instance name without its escape and the suffix that synthesis gives a register."""
    return re.sub(r"\$.*$", "", name.lstrip("\\"))


def read_components(path):
    """Placed cells of a DEF: name -> (master, x, y) in um, and the DEF's database units."""
    places = {}
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1))
                places[name] = (match.group(2), int(match.group(4)) / units, int(match.group(5)) / units)
    if not places or units is None:
        fail(f"{path}: no placed components")
    return places


def held_nets(path):
    """Nets of a DEF with wiring on V5 and above."""
    held = set()
    name = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("    - "):
                name = re.sub(r"\\(.)", r"\1", line.split()[1])
            if re.search(r"\b(M6|M7|M8|M9|VIA56|VIA67|VIA78|VIA89)\b", line):
                held.add(name)
    return held


class Search:
    """Nets of the start netlist by the function they compute of a few named registers."""

    def __init__(self, model):
        self.model = model
        self.registers = defaultdict(list)
        for key in model.sources.values():
            if key.startswith("reg:"):
                _, instance, pin = key.split(":")
                self.registers[plain(instance)].append((instance, pin))

    def register_bits(self, name):
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        names = [name]
        if match:
            base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            names = [f"{base}[{i}]" for i in range(lsb, msb + 1)]
        for bit in names:
            if bit not in self.registers:
                fail(f"no register {bit} in the start netlist")
        return names

    def find(self, label, rule):
        support = []
        for variable, register in rule["support"].items():
            support.append((variable, self.register_bits(register)))
        count = sum(len(bits) for _, bits in support)
        width = max(64, 1 << count)
        mask = (1 << width) - 1

        # exhaustive words for the support, one pattern per bit position
        state = {}
        position = 0
        for variable, bits in support:
            for bit in bits:
                word = 0
                for pattern in range(width):
                    if (pattern >> position) & 1:
                        word |= 1 << pattern
                state[bit] = word
                position += 1
        target = 0
        for pattern in range(width):
            values = {}
            position = 0
            for variable, bits in support:
                number = 0
                for index in range(len(bits)):
                    number |= ((pattern >> position) & 1) << index
                    position += 1
                values[variable] = number if len(bits) > 1 else bool(number)
            if eval(rule["function"], {}, values):
                target |= 1 << pattern

        # Two rounds with the other registers and ports at random keep only the nets that depend
        # on the support alone.
        rounds = []
        for seed in (11, 12):
            others = eco_diff.random_values(seed, width, 0.5)

            def values_of(key, others=others):
                if key.startswith("reg:"):
                    _, instance, pin = key.split(":")
                    name = plain(instance)
                    if name in state:
                        return state[name] if pin == "Q" else ~state[name] & mask
                return others(key)
            rounds.append(self.model.simulate(values_of, width))
        same = [net for net, word in rounds[0].items() if rounds[1].get(net) == word and net in self.model.driver]
        positive = sorted(net for net in same if rounds[0][net] == target)
        negative = sorted(net for net in same if rounds[0][net] == ~target & mask)
        print(f"eco spares: leaf {label}: {len(positive)} nets give it, {len(negative)} its complement")
        return positive, negative


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="the change as leaves, gates and outputs")
    parser.add_argument("--netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan-log", required=True, help="layout log with the start's scan stitch lines")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.rules) as handle:
        rules = json.load(handle)
    cells = eco_diff.read_liberty(args.lib)
    netlist = eco_diff.Netlist(args.netlist, rules["top"])
    model = eco_diff.Model(netlist, cells, ["FILLER", "TAPCELL", "DECAP"])
    model.ordered = model.order()
    places = read_components(args.def_file)
    above_m5 = held_nets(args.def_file)
    print(f"eco spares: {len(places)} placed cells, {len(above_m5)} nets with wiring above M5")

    # spare groups and the place of the change
    groups = defaultdict(dict)
    for name, (master, x, y) in places.items():
        match = re.match(r"^spare_(\d+)_(\w+)$", name)
        if match and match.group(2) != "tie":
            groups[int(match.group(1))][match.group(2)] = (name, master, x, y)
    anchors = []
    instances_by_plain = {plain(name): name for name in netlist.instances}
    for anchor in rules["anchors"]:
        if anchor not in instances_by_plain:
            fail(f"anchor {anchor} is not in the start netlist")
        _, x, y = places[instances_by_plain[anchor]]
        anchors.append((x, y))
    centre = (sum(a[0] for a in anchors) / len(anchors), sum(a[1] for a in anchors) / len(anchors))

    def group_centre(group):
        members = groups[group].values()
        return (sum(m[2] for m in members) / len(members), sum(m[3] for m in members) / len(members))
    order = sorted(groups, key=lambda g: distance(group_centre(g), centre))
    print(f"eco spares: the change centres on ({centre[0]:.1f}, {centre[1]:.1f}) um; nearest groups "
          + ", ".join(f"spare_{g:02d} at {distance(group_centre(g), centre):.1f} um" for g in order[:4]))

    # Take spares of each kind from the nearest groups first; the register is the nearest group's
    # first scan flop.
    taken = set()

    def take(kind, near=None):
        members, _ = SPARE_KINDS[kind]
        ranking = order
        if near is not None:
            if near not in instances_by_plain:
                fail(f"gate anchor {near} is not in the start netlist")
            spot = places[instances_by_plain[near]][1:]
            ranking = sorted(groups, key=lambda g: distance(group_centre(g), spot))
        for group in ranking:
            for member in members:
                if member in groups[group] and groups[group][member][0] not in taken:
                    taken.add(groups[group][member][0])
                    return groups[group][member][0], group
        fail(f"no spare {kind} left")
    register_spare = groups[order[0]]["flop_0"][0]
    taken.add(register_spare)
    register_place = places[register_spare][1:]

    # A pin as CELL/PIN, where CELL may be driver(CELL/PIN): the cell that drives that pin's net.
    def pin_net(text):
        match = re.match(r"^driver\((.*)\)/(\w+)$", text)
        if match:
            _, _, net = pin_net(match.group(1))
            name, _ = model.driver[net]
            if name == "port":
                fail(f"{text}: a port drives that net")
            pin = match.group(2)
        else:
            instance, pin = text.rsplit("/", 1)
            name = instances_by_plain.get(instance)
            if name is None:
                fail(f"no cell {instance}")
        nets = netlist.instances[name][1].get(pin)
        if not nets:
            fail(f"{text} is not connected")
        return name, pin, model.resolve(nets[0])

    # leaves: existing nets found by their function, or by the pin they drive now
    search = Search(model)
    leaves = {}
    inverted = {}
    cut_pins = {}
    for label, rule in rules["leaves"].items():
        if "pin" in rule:
            name, pin, net = pin_net(rule["pin"])
            leaves[label] = net
            cut_pins[rule["pin"]] = (name, pin, net)
            print(f"eco spares: leaf {label}: net {net} on {name}/{pin}")
            continue
        positive, negative = search.find(label, rule)
        choices = positive or negative
        if not choices:
            fail(f"leaf {label}: no net computes {rule['function']}")

        # the copy whose driver lies nearest the change
        def driver_distance(net):
            instance, _ = model.driver[net]
            if instance == "port" or instance not in places:
                return 1e9
            return distance(places[instance][1:], register_place)
        best = min(choices, key=driver_distance)
        leaves[label] = best
        if not positive:
            inverted[label] = best
        print(f"eco spares: leaf {label}: net {best}{' (complement)' if not positive else ''}, driven by "
              f"{model.driver[best][0]} {driver_distance(best):.1f} um from the register")
    leaves[rules["register_output"]] = f"{args.prefix}_{rules['register_output']}"

    # Gates: an inverter first for each leaf that only exists as its complement, which the rules'
    # gates then read in the leaf's place.
    renamed = {label: f"{label}_inverted" for label in inverted}
    gates = [[renamed[label], "INV", [label], None] for label in inverted]
    gates += [[gate[0], gate[1], [renamed.get(source, source) for source in gate[2]], gate[3] if len(gate) > 3 else None]
              for gate in rules["gates"]]
    nets = dict(leaves)

    # Check the rules: the gates must compute each output's expression for every value of the
    # leaves, which hold the values that their rules name.
    labels = [label for label in leaves]
    for pattern in range(1 << len(labels)):
        value = {label: bool((pattern >> i) & 1) for i, label in enumerate(labels)}
        leaf_values = dict(value)
        for gate in rules["gates"]:
            output, kind, inputs = gate[:3]
            value[output] = FUNCTIONS[kind](*[value[i] for i in inputs])
        for output, expression in rules["check"].items():
            expected = eval(expression, {}, leaf_values)
            if bool(expected) != value[output]:
                fail(f"the gates give {output} = {value[output]} where {expression} is {bool(expected)} "
                     f"for {value}")
    print(f"eco spares: the gates give {', '.join(rules['check'])} as written, for all {1 << len(labels)} "
          f"values of {len(labels)} leaves")

    # map each gate onto a spare
    connect = []
    used = []
    masters = {}
    new_nets = set()
    read_nets = set()
    for output, kind, inputs, near in gates:
        spare, group = take(kind, near)
        _, pins = SPARE_KINDS[kind]
        net = f"{args.prefix}_{output}"
        nets[output] = net
        new_nets.add(net)
        used.append({"spare": spare, "group": group, "gate": output, "kind": kind})
        masters[spare] = places[spare][0]
        for pin, source in zip(pins, inputs):
            connect.append([spare, pin, source])
        connect.append([spare, "Y", output])
    for item in connect:
        label = item[2]
        if label not in nets:
            fail(f"gate input {label} is neither a leaf nor a gate")
        item[2] = nets[label]

    # the register's data, and the rewired inputs of existing cells
    register_net = nets[rules["outputs"]["register/D"]]
    connect.append([register_spare, "D", register_net])
    connect.append([register_spare, "QN", nets[rules["register_output"]]])
    new_nets.add(nets[rules["register_output"]])
    masters[register_spare] = places[register_spare][0]
    cut = set()
    for target, label in rules["outputs"].items():
        if target == "register/D":
            continue
        instance, pin, old = cut_pins[target] if target in cut_pins else pin_net(target)
        connect.append([instance, pin, nets[label]])
        cut.add(old)
        masters[instance] = places[instance][0]
    for spare, pin, net in connect:
        if net not in new_nets and not net.startswith(args.prefix + "_"):
            read_nets.add(net)

    # scan: the register joins the chain link nearest it, between two flops joined directly
    scan = None
    chain_lines = []
    with open(args.scan_log) as handle:
        chain_lines = [line.rstrip("\n") for line in handle if line.startswith("scan stitch: chain ")]
    if rules.get("scan"):
        best = None
        for name, (cell, pins) in netlist.instances.items():
            if not cell.startswith("SDFH") or name.startswith("spare_") or name not in places:
                continue
            net = model.resolve(pins["SI"][0])
            instance, pin = model.driver.get(net, ("", ""))
            if instance == "port" or pin != "QN" or not netlist.instances[instance][0].startswith("SDFH"):
                continue
            if net in above_m5 or net in read_nets or net in cut:
                continue
            gap = distance(places[name][1:], register_place)
            if best is None or gap < best[0]:
                best = (gap, name, instance, net, model.resolve(pins["SE"][0]))
        if best is None:
            fail("no chain link between two flops joined directly")
        gap, after_name, before_name, link_net, enable_net = best

        # Follow the chain from the link to its scan output for the chain's number.
        # Each step takes the next flop's scan input or the scan output, through buffers only.
        def next_in_chain(net):
            front = [net]
            for _ in range(6):
                following = []
                for item in front:
                    for instance, label in model.loads.get(item, []):
                        if instance == "port" and label.startswith("scan_out"):
                            return "port", label
                        if instance != "port" and label == "SI":
                            return "flop", instance
                    for instance, label in model.loads.get(item, []):
                        if instance != "port" and netlist.instances[instance][0].startswith(("BUF", "HB")):
                            following.append(model.resolve(netlist.instances[instance][1]["Y"][0]))
                front = following
            fail(f"the chain ends at {net} without a scan input or output")
        net = model.resolve(netlist.instances[after_name][1]["QN"][0])
        for _ in range(100000):
            kind, item = next_in_chain(net)
            if kind == "port":
                port = item
                break
            net = model.resolve(netlist.instances[item][1]["QN"][0])
        chain = int(re.search(r"\[(\d+)\]", port).group(1))
        connect.append([register_spare, "SI", link_net])
        connect.append([register_spare, "SE", enable_net])
        connect.append([after_name, "SI", nets[rules["register_output"]]])
        cut.add(link_net)
        read_nets.add(enable_net)
        read_nets.discard(link_net)
        scan = {"chain": chain, "before": before_name, "after": after_name, "link": link_net,
                "enable": enable_net, "distance_um": round(gap, 2)}
        print(f"eco spares: the register joins chain {chain} between {before_name} and {after_name} "
              f"({gap:.1f} um away), scan enable from {enable_net}")
        updated = []
        for line in chain_lines:
            match = re.match(r"^(scan stitch: chain (\d+) .*?holds )(\d+)( .*)$", line)
            if not match:
                fail(f"can't read the scan line '{line}'")
            count = int(match.group(3))
            if int(match.group(2)) == chain:
                count += 1
            updated.append(f"{match.group(1)}{count}{match.group(4)}")
        chain_lines = updated
    read_nets -= cut
    read_nets -= new_nets

    # Every input of a spare taken into use leaves its group's tie net, which is then cut too.
    ties = []
    for spare in sorted(masters):
        if not spare.startswith("spare_"):
            continue
        cell, pins = netlist.instances[spare]
        for pin, pin_nets in sorted(pins.items()):
            if pin_nets and re.match(r"^spare_\d+_tie_lo$", model.resolve(pin_nets[0])):
                if any(c[0] == spare and c[1] == pin for c in connect):
                    ties.append([spare, pin, model.resolve(pin_nets[0])])
                    cut.add(model.resolve(pin_nets[0]))

    # Each read net branches from its driver's output, whose pin leaves the router room beside the
    # held via; an input pin can be shut in by it. A net driven by a port or a block branches from
    # the cell pin nearest its new pins.
    attach = {}
    new_pins = defaultdict(list)
    for spare, pin, net in connect:
        if net in read_nets:
            new_pins[net].append(f"{spare}/{pin}")
    for net in sorted(read_nets):
        spots = [places[p.split("/")[0]][1:] for p in new_pins[net]]
        options = []
        instance, pin = model.driver[net]
        if instance != "port":
            options.append((instance, pin))
        options += [(i, p) for i, p in model.loads.get(net, []) if i != "port"]
        options = [(i, p) for i, p in options if i in places and not i.startswith("spare_")
                   and places[i][0] not in ("ekf_tile", "fakeram_256x64")]
        if not options:
            fail(f"read net {net} has no cell pin to branch from")
        if options[0] == model.driver[net]:
            attach[net] = options[0]
        else:
            attach[net] = min(options, key=lambda o: min(distance(places[o[0]][1:], s) for s in spots))
        print(f"eco spares: read net {net} branches from {attach[net][0]}/{attach[net][1]}")

    plan = {
        "nets": {"new": sorted(new_nets), "read": sorted(read_nets), "cut": sorted(cut)},
        "spares": used + [{"spare": register_spare, "group": order[0], "gate": "register", "kind": "SDFH"}],
        "ties": ties, "scan": scan, "scan_lines": chain_lines, "register": rules["register"],
        "register_spare": register_spare, "leaves": leaves, "connect": connect,
        "attach": {net: list(pin) for net, pin in attach.items()},
        "new_pins": dict(new_pins), "cells": masters,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    with open(args.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_spares.py from {args.rules} and {args.def_file}\n")
        handle.write("set plan [dict create]\n")
        handle.write("dict set plan connect [list " + " ".join(
            "{" + "} {".join(item) + "}" for item in connect) + "]\n")
        for kind in ("new", "read", "cut"):
            handle.write(f"dict set plan nets {kind} [list " + " ".join(
                "{" + n + "}" for n in sorted(plan["nets"][kind])) + "]\n")
        handle.write("dict set plan cells [list " + " ".join(
            "{" + k + "} {" + v + "}" for k, v in sorted(masters.items())) + "]\n")
        handle.write("dict set plan attach [dict create]\n")
        for net, (instance, pin) in sorted(attach.items()):
            handle.write(f"dict set plan attach {{{net}}} [list {{{instance}}} {{{pin}}}]\n")
        handle.write("dict set plan new_pins [dict create]\n")
        for net, pins in sorted(new_pins.items()):
            handle.write(f"dict set plan new_pins {{{net}}} [list " + " ".join("{" + p + "}" for p in pins) + "]\n")
    for item in used:
        print(f"eco spares: {item['spare']} serves as {item['gate']} ({item['kind']})")
    print(f"eco spares: {register_spare} serves as {rules['register']}")
    for spare, pin, net in ties:
        print(f"eco spares: tie broken at {spare}/{pin} ({net})")
    for line in chain_lines:
        print(line)
    print(f"eco spares: {len(used) + 1} spares, {len(new_nets)} new nets, {len(read_nets)} read, {len(cut)} cut")


if __name__ == "__main__":
    main()
