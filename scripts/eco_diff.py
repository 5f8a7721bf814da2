#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a resynthesised one"""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco diff: FAIL: {message}")
    sys.exit(1)


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """Yield (name, body) for each group of a kind, matching braces."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("}", index)
            opening = text.find("{", index, brace)
            if opening >= 0:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = brace + 1
        yield match.group(1).strip(), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for name, body in groups(text, "cell"):
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "input",
                             function.group(1) if function else None)
            for bus, bus_body in groups(body, "bus"):
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                pins[bus] = (direction.group(1) if direction else "input", None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def compile_function(text, inputs):
    """Turn a Liberty function into a Python expression over a dict of ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|1|0", text)
    output = []
    previous = None
    for token in tokens:
        operand = re.match(r"[A-Za-z_]", token) or token in "01" or token == "("
        if operand and previous is not None and (previous == ")" or re.match(r"[A-Za-z_0-9]", previous)):
            output.append("&")
        if token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token == "!":
            output.append("~")
        elif token == "'":
            # the ASAP7 libraries write complements in front only
            raise ValueError(f"function {text!r} uses a postfix complement")
        elif token == "1":
            output.append("MASK")
        elif token == "0":
            output.append("0")
        elif token in "()":
            output.append(token)
        else:
            if token not in inputs:
                raise ValueError(f"function {text!r} names {token}")
            output.append(f"v[{token!r}]")
        previous = token
    return " ".join(output)


# Verilog netlists

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, constant, word, index, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("id", word)
        elif index is not None:
            yield ("index", index.replace(" ", ""))
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self, path, module=None):
        self.ports = {}          # name -> (direction, [bits])
        self.vectors = {}        # name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [nets]})
        self.assigns = []        # (left net, right net)
        self.read(path, module)

    def bits(self, name, index=None):
        if index is not None:
            if ":" in index:
                msb, lsb = (int(x) for x in index[1:-1].split(":"))
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [f"{name}{index}"]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def read(self, path, module):
        tokens = list(tokenize(read_text(path)))
        position = 0
        found = False
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id" and value == "module":
                name = tokens[position + 1][1]
                end = position
                while tokens[end] != ("id", "endmodule"):
                    end += 1
                if module is None or name == module:
                    self.module = name
                    self.parse_module(tokens[position + 2:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            fail(f"{path} holds no module {module}")

    def parse_module(self, tokens):
        position = 0
        # port list
        while tokens[position] != ("sym", ";"):
            position += 1
        position += 1
        declared = {}
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "id" and value in ("input", "output", "inout", "wire"):
                position += 1
                index = None
                if tokens[position][0] == "index":
                    index = tokens[position][1]
                    position += 1
                names = []
                while tokens[position] != ("sym", ";"):
                    if tokens[position][0] == "id":
                        names.append(tokens[position][1])
                    position += 1
                for name in names:
                    if index is not None:
                        msb, lsb = (int(x) for x in index[1:-1].split(":"))
                        self.vectors[name] = (msb, lsb)
                    if value != "wire":
                        declared[name] = value
                position += 1
            elif kind == "id" and value == "assign":
                position += 1
                left, position = self.expression(tokens, position)
                if tokens[position] != ("sym", "="):
                    fail(f"assign without '=' near {left}")
                right, position = self.expression(tokens, position + 1)
                if len(left) != len(right):
                    fail(f"assign of unequal widths near {left[:1]}")
                self.assigns.extend(zip(left, right))
                position += 1
            elif kind == "id":
                cell = value
                position += 1
                if tokens[position] == ("sym", "#"):
                    fail(f"parameters on an instance of {cell}")
                instance = tokens[position][1]
                position += 1
                if tokens[position] != ("sym", "("):
                    fail(f"unparsed statement at {cell} {instance}")
                position += 1
                pins = {}
                while tokens[position] != ("sym", ")"):
                    if tokens[position] == ("sym", ","):
                        position += 1
                        continue
                    if tokens[position] != ("sym", "."):
                        fail(f"positional connection on {instance}")
                    pin = tokens[position + 1][1]
                    position += 2
                    if tokens[position] != ("sym", "("):
                        fail(f"unparsed pin {pin} of {instance}")
                    position += 1
                    if tokens[position] == ("sym", ")"):
                        nets = []
                    else:
                        nets, position = self.expression(tokens, position)
                    if tokens[position] != ("sym", ")"):
                        fail(f"unparsed connection of {instance}/{pin}")
                    position += 1
                    pins[pin] = nets
                position += 1
                if tokens[position] != ("sym", ";"):
                    fail(f"no ';' after {instance}")
                position += 1
                self.instances[instance] = (cell, pins)
            else:
                fail(f"unparsed token {value!r}")
        for name, direction in declared.items():
            self.ports[name] = (direction, self.bits(name))

    def expression(self, tokens, position):
        kind, value = tokens[position]
        if tokens[position] == ("sym", "{"):
            nets = []
            position += 1
            while tokens[position] != ("sym", "}"):
                if tokens[position] == ("sym", ","):
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                nets.extend(part)
            return nets, position + 1
        if kind == "const":
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))], position + 1
        if kind == "id":
            if position + 1 < len(tokens) and tokens[position + 1][0] == "index":
                return self.bits(value, tokens[position + 1][1]), position + 2
            return self.bits(value), position + 1
        fail(f"unparsed expression at {value!r}")


# Simulation on random words

CONSTANTS = ("1'b0", "1'b1")


class Model:
    """A netlist's logic between registers, ports and blocks, as functions of named inputs."""

    def __init__(self, netlist, cells, physical):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}       # net -> (instance, pin)
        self.loads = defaultdict(list)
        self.points = {}       # key -> net: register data pins, block inputs, output ports
        self.sources = {}      # net -> key: register outputs, block outputs, input ports
        self.comb = []
        self.compiled = {}
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[left] = right
        for name, (cell, pins) in netlist.instances.items():
            if any(cell.startswith(prefix) for prefix in physical):
                continue
            if cell not in cells:
                fail(f"no library view of {cell} ({name})")
            view = cells[cell]
            for pin, nets in pins.items():
                if pin not in view["pins"]:
                    fail(f"{cell} has no pin {pin} ({name})")
                direction = view["pins"][pin][0]
                for bit, net in enumerate(reversed(nets)):
                    net = self.resolve(net)
                    label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if direction == "output":
                        self.driver[net] = (name, label)
                    else:
                        self.loads[net].append((name, label))
            if view["sequential"] or not any(v[1] for v in view["pins"].values() if v[0] == "output"):
                self.add_boundary(name, cell, pins, view)
            else:
                self.comb.append(name)
        for port, (direction, nets) in netlist.ports.items():
            for bit, net in enumerate(reversed(nets)):
                label = port if len(nets) == 1 else f"{port}[{bit}]"
                if direction == "input":
                    self.sources[net] = f"port:{label}"
                    self.driver[net] = ("port", label)
                else:
                    self.points[f"port:{label}"] = self.resolve(net)
                    self.loads[self.resolve(net)].append(("port", label))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def add_boundary(self, name, cell, pins, view):
        for pin, nets in pins.items():
            direction = view["pins"][pin][0]
            for bit, net in enumerate(reversed(nets)):
                net = self.resolve(net)
                label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                if direction == "output":
                    if pin in ("QN", "Q"):
                        self.sources[net] = f"reg:{name}:{pin}"
                    else:
                        self.sources[net] = f"out:{name}/{label}"
                elif pin in ("D",):
                    self.points[f"reg:{name}"] = net
                elif pin in ("SI", "SE", "CLK", "clk", "ENA"):
                    continue
                else:
                    self.points[f"in:{name}/{label}"] = net

    def order(self):
        """Comb instances in an order where every input is known before use."""
        cells = self.cells
        netlist = self.netlist
        known = set(self.sources) | set(CONSTANTS)
        waiting = {}
        users = defaultdict(list)
        ready = []
        for name in self.comb:
            cell, pins = netlist.instances[name]
            view = cells[cell]["pins"]
            inputs = {self.resolve(n) for p, ns in pins.items() if view[p][0] != "output" for n in ns}
            missing = {n for n in inputs if n not in known}
            if missing:
                waiting[name] = len(missing)
                for net in missing:
                    users[net].append(name)
            else:
                ready.append(name)
        ordered = []
        while ready:
            name = ready.pop()
            ordered.append(name)
            cell, pins = netlist.instances[name]
            view = cells[cell]["pins"]
            for pin, nets in pins.items():
                if view[pin][0] == "output":
                    for net in nets:
                        net = self.resolve(net)
                        if net in known:
                            continue
                        known.add(net)
                        for user in users.pop(net, []):
                            waiting[user] -= 1
                            if waiting[user] == 0:
                                ready.append(user)
        if len(ordered) != len(self.comb):
            stuck = [n for n in self.comb if waiting.get(n, 0) > 0][:5]
            undriven = [n for n in users if n not in self.driver][:5]
            fail(f"{len(self.comb) - len(ordered)} gates not ordered (a loop or an undriven net): {stuck}, undriven {undriven}")
        return ordered

    def simulate(self, values_of, width):
        mask = (1 << width) - 1
        value = {"1'b0": 0, "1'b1": mask}
        for net, key in self.sources.items():
            value[net] = values_of(key)
        for name in self.ordered:
            cell, pins = self.netlist.instances[name]
            view = self.cells[cell]["pins"]
            inputs = {p: value[self.resolve(ns[0])] for p, ns in pins.items() if view[p][0] != "output" and ns}
            for pin, nets in pins.items():
                direction, function = view[pin]
                if direction != "output" or not nets:
                    continue
                key = (cell, pin)
                if key not in self.compiled:
                    self.compiled[key] = compile(compile_function(function, view), cell, "eval")
                result = eval(self.compiled[key], {"MASK": mask}, {"v": inputs}) & mask
                value[self.resolve(nets[0])] = result
        return value


def random_values(seed, width, bias):
    """Deterministic random words for each input key, with a share of ones."""
    cache = {}

    def values_of(key):
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            generator = random.Random(digest)
            if bias == 0.5:
                word = generator.getrandbits(width)
            else:
                word = 0
                for bit in range(width):
                    if generator.random() < bias:
                        word |= 1 << bit
            cache[key] = word
        return cache[key]
    return values_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in both designs")
    parser.add_argument("--ignore", action="append", default=[],
                        help="output port that the layout rewires (scan outputs)")
    parser.add_argument("--physical", action="append", default=["FILLER", "TAPCELL", "DECAP"])
    parser.add_argument("--prefix", default="eco", help="start of the new cells' names")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    parser.add_argument("--tcl", help="the patch as a Tcl dict, for the layout script")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    print(f"eco diff: {len(cells)} library cells")
    held = {}
    for item in args.hold:
        port, level = item.split("=")
        held[f"port:{port}"] = int(level)

    old = Model(Netlist(args.old, args.top), cells, args.physical)
    new = Model(Netlist(args.new, args.top), cells, args.physical)
    print(f"eco diff: old {len(old.comb)} gates, {len(old.points)} compare points; "
          f"new {len(new.comb)} gates, {len(new.points)} compare points")
    old.ordered = old.order()
    new.ordered = new.order()

    # Simulate both on the same words for each register, block output and port: one round at
    # even odds and rounds biased to ones and to zeros, which reach wide decodes.
    rounds = [(1, 0.5), (2, 0.9), (3, 0.1), (4, 0.97)]
    old_values = []
    new_values = []
    for seed, bias in rounds:
        base = random_values(seed, args.width, bias)
        mask = (1 << args.width) - 1

        def values_of(key, base=base, mask=mask):
            if key in held:
                return mask if held[key] else 0
            if key.endswith(":QN"):
                return ~base(key[:-3]) & mask
            if key.endswith(":Q"):
                return base(key[:-2])
            return base(key)
        old_values.append(old.simulate(values_of, args.width))
        new_values.append(new.simulate(values_of, args.width))
        print(f"eco diff: round {seed} at {bias:.2f} simulated")

    def signature(values, net):
        return tuple(v[net] for v in values)

    # compare points that differ, or that the old netlist lacks
    changed = []
    added = []
    for key, net in sorted(new.points.items()):
        if key.startswith("port:") and key[5:].split("[")[0] in args.ignore:
            continue
        if key not in old.points:
            if key.startswith("reg:"):
                added.append(key)
                continue
            fail(f"new compare point {key} that no register explains")
        if signature(new_values, net) != signature(old_values, old.points[key]):
            changed.append(key)
    lost = sorted(k for k in old.points if k not in new.points and not k.startswith("in:"))
    for key in lost:
        print(f"eco diff: point {key} only in the old netlist")
    print(f"eco diff: {len(changed)} compare points differ, {len(added)} registers added")
    for key in changed + added:
        print(f"eco diff:   {key}")

    # Index the old netlist's nets by signature. Nets that hardly ever change are left out,
    # since a wide decode may look constant on random words.
    mask = (1 << args.width) - 1
    old_by_signature = {}
    for net in old.driver:
        if net not in old_values[0]:
            continue
        words = signature(old_values, net)
        if any(bin(w).count("1") < args.width // 64 or bin(w ^ mask).count("1") < args.width // 64 for w in words):
            continue
        old_by_signature.setdefault(words, net)

    # Copy the changed cones from the new netlist, stopping at registers, ports, blocks and at
    # nets that the old netlist already has.
    new_registers = {key[4:] for key in added}
    created = {}
    mapping = {}
    connections = []

    def copy(net):
        if net in mapping:
            return mapping[net]
        if net in CONSTANTS:
            mapping[net] = net
            return net
        source = new.sources.get(net)
        if source is not None:
            if source.startswith("reg:"):
                register = source.split(":")[1]
                if register in new_registers:
                    mapping[net] = f"eco_{sanitize(register)}_{source.split(':')[2]}"
                    return mapping[net]
                pin = source.split(":")[2]
                old_net = find_output(old, register, pin)
                mapping[net] = old_net
                return old_net
            if source.startswith("port:"):
                old_net = find_port(old, source[5:])
                mapping[net] = old_net
                return old_net
            if source.startswith("out:"):
                instance, label = source[4:].split("/")
                old_net = find_output(old, instance, label)
                mapping[net] = old_net
                return old_net
        words = signature(new_values, net)
        if words in old_by_signature:
            mapping[net] = old_by_signature[words]
            return mapping[net]
        instance, _ = new.driver[net]
        cell, pins = new.netlist.instances[instance]
        view = cells[cell]["pins"]
        name = f"{args.prefix}_{len(created)}"
        created[name] = None
        output_nets = {}
        for pin, nets in pins.items():
            if view[pin][0] == "output" and nets:
                output_nets[pin] = f"{name}_{pin}"
                mapping[new.resolve(nets[0])] = output_nets[pin]
        inputs = {}
        for pin, nets in pins.items():
            if view[pin][0] != "output":
                inputs[pin] = copy(new.resolve(nets[0]))
        created[name] = {"cell": cell, "from": instance, "inputs": inputs, "outputs": output_nets}
        return mapping[net]

    for key in changed:
        register = key[4:] if key.startswith("reg:") else None
        if register is None:
            fail(f"changed point {key} is not a register's data input")
        connections.append({"register": register, "pin": "D", "net": copy(new.points[key])})
    registers = []
    for key in added:
        register = key[4:]
        cell, pins = new.netlist.instances[register]
        root = clock_root(new, new.resolve(pins["CLK"][0]))
        neighbour = pick_neighbour(old, register, root, {r["neighbour"] for r in registers})
        registers.append({"register": register, "cell": cell, "d": copy(new.points[key]),
                          "qn": f"eco_{sanitize(register)}_QN", "clock": root, "neighbour": neighbour})
        print(f"eco diff: register {register} on {root}, beside {neighbour}")

    # Old gates that only fed the replaced data inputs are dead once those are rewired.
    dead = []
    replaced = {(c["register"], "D") for c in connections}
    pending = [old.points[f"reg:{c['register']}"] for c in connections]
    removed_loads = defaultdict(set)
    for c in connections:
        removed_loads[old.points[f"reg:{c['register']}"]].add((c["register"], "D"))
    reused = set(mapping.values())
    while pending:
        net = pending.pop()
        loads = [l for l in old.loads.get(net, []) if l not in removed_loads[net]]
        if loads or net in reused or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        if instance == "port" or instance in dead or instance not in old.comb:
            continue
        cell, pins = old.netlist.instances[instance]
        view = cells[cell]["pins"]
        outputs = [old.resolve(n) for p, ns in pins.items() if view[p][0] == "output" for n in ns]
        if any([l for l in old.loads.get(o, []) if l not in removed_loads[o]] or o in reused for o in outputs):
            continue
        dead.append(instance)
        for pin, nets in pins.items():
            if view[pin][0] != "output":
                for n in nets:
                    n = old.resolve(n)
                    removed_loads[n].add((instance, pin))
                    pending.append(n)

    patch = {"changed": changed, "added": added, "created": created, "connections": connections,
             "registers": registers, "dead": sorted(dead)}
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# written by scripts/eco_diff.py from {args.old} and {args.new}\n")
            handle.write(f"set patch {tcl_value(patch)}\n")
    print(f"eco diff: {len(created)} gates to add, {len(connections)} data inputs to rewire, "
          f"{len(registers)} registers to add, {len(dead)} old gates left without a load")
    print(f"eco diff: patch written to {args.out}")


def clock_root(model, net):
    """Follow a clock net up through buffers and inverters to a port or a clock gate."""
    for _ in range(64):
        driver = model.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        cell, pins = model.netlist.instances[instance]
        if not re.match(r"(BUF|INV|CKINV|HB)", cell):
            return f"cell:{instance}"
        inputs = [n for p, n in pins.items() if p == "A"]
        net = model.resolve(inputs[0][0])
    fail(f"clock net {net} has no root within 64 buffers")


def pick_neighbour(model, register, root, taken):
    """A register of the old netlist in the same unit and on the same clock, for place and chain."""
    unit = register.rsplit(".", 1)[0] if "." in register else ""
    stem = re.sub(r"\[\d+\].*$", "", register)
    best = None
    for name, (cell, pins) in sorted(model.netlist.instances.items()):
        if "CLK" not in pins or not cell.startswith("SDFH") or name in taken:
            continue
        if unit and not name.startswith(unit + "."):
            continue
        if clock_root(model, model.resolve(pins["CLK"][0])) != root:
            continue
        shared = len(os.path.commonprefix([name, stem]))
        if best is None or shared > best[0]:
            best = (shared, name)
    if best is None:
        fail(f"no register of the old netlist beside {register} on {root}")
    return best[1]


def tcl_value(value):
    """A Tcl word for a patch value: dicts and lists nest, names go in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in sorted(value.items())) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s]", text) or not text:
        fail(f"name {text!r} can't stand in braces")
    return "{" + text + "}"


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def find_output(model, instance, pin):
    if instance not in model.netlist.instances:
        fail(f"the old netlist has no {instance}")
    cell, pins = model.netlist.instances[instance]
    base = pin.split("[")[0]
    if base not in pins:
        # a register may hold its output on the other polarity
        fail(f"{instance} has no pin {pin} in the old netlist")
    nets = pins[base]
    if "[" in pin:
        bit = int(pin.split("[")[1][:-1])
        return model.resolve(list(reversed(nets))[bit])
    return model.resolve(nets[0])


def find_port(model, label):
    name = label.split("[")[0]
    if name not in model.netlist.ports:
        fail(f"the old netlist has no port {name}")
    nets = model.netlist.ports[name][1]
    if "[" in label:
        bit = int(label.split("[")[1][:-1])
        return model.resolve(list(reversed(nets))[bit])
    return model.resolve(nets[0])


if __name__ == "__main__":
    main()
