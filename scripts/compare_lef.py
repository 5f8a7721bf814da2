#!/usr/bin/env python3
# Abstract comparison

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


TOKEN = re.compile(r'"[^"]*"|;|[^\s;"]+')


def tokenize(path):
    with open(path) as file:
        text = file.read()
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in TOKEN.finditer(line):
            if match.group().startswith("#"):
                break
            tokens.append((match.group(), number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LefError(f"{self.path}:{line}: {message}")

    def done(self):
        return self.position >= len(self.tokens)

    def next(self):
        if self.done():
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return None if self.done() else self.tokens[self.position][0]

    def statement(self):
        """Words up to the next semicolon."""
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        word, line = self.next()
        if word != "END":
            self.fail(f"expected END {name}, found {word}", line)
        if name:
            found, line = self.next()
            if found != name:
                self.fail(f"expected END {name}, found END {found}", line)


def numbers(reader, words, line):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        reader.fail(f"not a number in {' '.join(words)}", line)


def read_shape(reader, keyword, line):
    words = reader.statement()
    if words[:1] == ["MASK"]:
        keyword = " ".join([keyword] + words[:2])
        words = words[2:]
    values = numbers(reader, words, line)
    if keyword.startswith("RECT") and len(values) != 4:
        reader.fail("RECT needs four numbers", line)
    if keyword.startswith("POLYGON") and (len(values) < 6 or len(values) % 2):
        reader.fail("POLYGON needs three or more points", line)
    return (keyword,) + values


def read_geometry(reader):
    """Layers and their shapes, in order, up to END."""
    layers = []
    while True:
        word, line = reader.next()
        if word == "END":
            return layers
        if word == "LAYER":
            words = reader.statement()
            if not words:
                reader.fail("LAYER without a name", line)
            layers.append((words[0], []))
        elif word in ("RECT", "POLYGON"):
            if not layers:
                reader.fail(f"{word} before any LAYER", line)
            layers[-1][1].append(read_shape(reader, word, line))
        elif word == "VIA":
            if not layers:
                layers.append(("", []))
            layers[-1][1].append(("VIA",) + tuple(reader.statement()))
        elif word == "WIDTH":
            reader.statement()
        else:
            reader.fail(f"unparsed statement {word}", line)


def read_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        word, line = reader.next()
        if word == "END":
            found, line = reader.next()
            if found != name:
                reader.fail(f"expected END {name}, found END {found}", line)
            return pin
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(reader.statement())
        elif word == "PORT":
            pin["ports"].append(read_geometry(reader))
        else:
            reader.fail(f"unparsed statement {word} in PIN {name}", line)


def read_macro(reader, name):
    macro = {"attributes": {}, "pins": {}, "obs": None}
    while True:
        word, line = reader.next()
        if word == "END":
            found, line = reader.next()
            if found != name:
                reader.fail(f"expected END {name}, found END {found}", line)
            return macro
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            words = reader.statement()
            if word in ("ORIGIN", "SIZE"):
                words = list(numbers(reader, [value for value in words if value != "BY"], line))
            macro["attributes"][word] = words
        elif word == "PIN":
            pin_name, line = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} given twice", line)
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            if macro["obs"] is not None:
                reader.fail("a second OBS", line)
            macro["obs"] = read_geometry(reader)
        else:
            reader.fail(f"unparsed statement {word} in MACRO {name}", line)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        word, line = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif word == "UNITS":
            while reader.peek() != "END":
                reader.statement()
            reader.expect_end("UNITS")
        elif word == "MACRO":
            name, line = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.next()
            if not reader.done():
                reader.fail("text after END LIBRARY")
        else:
            reader.fail(f"unparsed statement {word}", line)
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def text(values):
    if values is None:
        return "none"
    return " ".join(str(value) for value in values)


def shape_text(shape):
    return shape[0] + " " + text(shape[1:])


def compare_geometry(label, old, new, report):
    """Compare two lists of layers with their shapes, in order."""
    if len(old) != len(new):
        report(f"{label}: {len(old)} layer statements against {len(new)}")
    for index, ((old_layer, old_shapes), (new_layer, new_shapes)) in enumerate(zip(old, new), 1):
        where = f"{label} layer {index}"
        if old_layer != new_layer:
            report(f"{where}: LAYER {old_layer} against LAYER {new_layer}")
            continue
        where = f"{label} LAYER {old_layer}"
        if len(old_shapes) != len(new_shapes):
            report(f"{where}: {len(old_shapes)} shapes against {len(new_shapes)}")
        for number, (old_shape, new_shape) in enumerate(zip(old_shapes, new_shapes), 1):
            if old_shape != new_shape:
                report(f"{where} shape {number}: {shape_text(old_shape)} against {shape_text(new_shape)}")


def obs_by_layer(obs):
    layers = {}
    for layer, shapes in obs or []:
        layers.setdefault(layer, []).extend(shapes)
    return layers


def compare_macro(name, old, new, report, report_obs, report_other=None, report_place=None):
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
        old_value = old["attributes"].get(key)
        new_value = new["attributes"].get(key)
        if old_value != new_value:
            outline = report_other is None or key in ("ORIGIN", "SIZE")
            if report_place is not None and key == "SIZE":
                report_place(f"{name} {key}: {text(old_value)} against {text(new_value)}")
                continue
            (report if outline else report_other)(f"{name} {key}: {text(old_value)} against {text(new_value)}")

    for pin in sorted(set(old["pins"]) - set(new["pins"])):
        report(f"{name} PIN {pin}: only in the first file")
    for pin in sorted(set(new["pins"]) - set(old["pins"])):
        report(f"{name} PIN {pin}: only in the second file")
    for pin in sorted(set(old["pins"]) & set(new["pins"])):
        old_pin = old["pins"][pin]
        new_pin = new["pins"][pin]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if old_pin[key] != new_pin[key]:
                report(f"{name} PIN {pin} {key}: {old_pin[key] or 'none'} against {new_pin[key] or 'none'}")
        if len(old_pin["ports"]) != len(new_pin["ports"]):
            report(f"{name} PIN {pin}: {len(old_pin['ports'])} ports against {len(new_pin['ports'])}")
        for number, (old_port, new_port) in enumerate(zip(old_pin["ports"], new_pin["ports"]), 1):
            compare_geometry(f"{name} PIN {pin} PORT {number}", old_port, new_port, report_place or report)

    # Obstructions are compared layer by layer, whatever order the writer lists the layers in.
    old_obs = obs_by_layer(old["obs"])
    new_obs = obs_by_layer(new["obs"])
    for layer in sorted(set(old_obs) - set(new_obs)):
        report_obs(f"{name} OBS LAYER {layer}: only in the first file")
    for layer in sorted(set(new_obs) - set(old_obs)):
        report_obs(f"{name} OBS LAYER {layer}: only in the second file")
    for layer in sorted(set(old_obs) & set(new_obs)):
        compare_geometry(f"{name} OBS", [(layer, old_obs[layer])], [(layer, new_obs[layer])], report_obs)


EDGES = ("north", "south", "west", "east")


def pin_edge(pin, width, height):
    """The edge of the outline that a pin's shapes reach, and the pin's place along it."""
    xs = []
    ys = []
    for port in pin["ports"]:
        for layer, shapes in port:
            for shape in shapes:
                if shape[0].startswith(("RECT", "POLYGON")):
                    xs.extend(shape[1::2])
                    ys.extend(shape[2::2])
    if not xs:
        return None, None
    low_x, high_x, low_y, high_y = min(xs), max(xs), min(ys), max(ys)
    if high_y == height:
        return "north", (low_x, high_x)
    if low_y == 0:
        return "south", (low_x, high_x)
    if low_x == 0:
        return "west", (low_y, high_y)
    if high_x == width:
        return "east", (low_y, high_y)
    return None, None


def pins_by_edge(macro):
    """Pin names along each edge of the outline, from west to east and from south to north."""
    size = macro["attributes"].get("SIZE")
    if not size or len(size) != 2:
        return None
    edges = {edge: [] for edge in EDGES}
    for name, pin in macro["pins"].items():
        edge, place = pin_edge(pin, *size)
        if edge:
            edges[edge].append((place, name))
    return {edge: [name for place, name in sorted(pins)] for edge, pins in edges.items()}


def compare_pin_order(name, old, new, report):
    """Compare the order of the pins along each edge, and give the first file's count on each."""
    old_edges = pins_by_edge(old)
    new_edges = pins_by_edge(new)
    if old_edges is None or new_edges is None:
        report(f"{name}: no SIZE to find the edges by")
        return None
    for edge in EDGES:
        old_names, new_names = old_edges[edge], new_edges[edge]
        if old_names == new_names:
            continue
        for position, (old_name, new_name) in enumerate(zip(old_names, new_names), 1):
            if old_name != new_name:
                report(f"{name} {edge} edge pin {position}: {old_name} against {new_name}")
                break
        else:
            report(f"{name} {edge} edge: {len(old_names)} pins against {len(new_names)}")
    return ", ".join(f"{edge} {len(old_edges[edge])}" for edge in EDGES)


def main():
    parser = argparse.ArgumentParser(description="Compare the pins, outline and obstructions of two LEF abstracts.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--pins-and-outline", action="store_true",
                        help="judge the outline, the pins and their order along each edge, and list other differences")
    parser.add_argument("--ports-sides-and-order", action="store_true",
                        help="judge the pins, their sides and their order along each edge, and list the outline, "
                             "the moved pins and other differences")
    arguments = parser.parse_args()

    try:
        old = read_lef(arguments.first)
        new = read_lef(arguments.second)
    except (OSError, LefError) as error:
        print(f"lef: {error}")
        print("LEF FAIL")
        return 1

    differences = []
    obs_differences = []
    judge_order = arguments.pins_and_outline or arguments.ports_sides_and_order
    other_differences = [] if judge_order else None
    moved = [] if arguments.ports_sides_and_order else None
    edge_counts = {}
    for name in sorted(set(old) - set(new)):
        differences.append(f"MACRO {name}: only in the first file")
    for name in sorted(set(new) - set(old)):
        differences.append(f"MACRO {name}: only in the second file")
    for name in sorted(set(old) & set(new)):
        compare_macro(name, old[name], new[name], differences.append, obs_differences.append,
                      None if other_differences is None else other_differences.append,
                      None if moved is None else moved.append)
        if judge_order:
            edge_counts[name] = compare_pin_order(name, old[name], new[name], differences.append)

    for line in differences:
        print(f"lef: {line}")
    for line in other_differences or []:
        print(f"lef: {line}")
    for line in obs_differences:
        print(f"lef: {line}")
    for line in moved or []:
        print(f"lef: moved: {line}")
    for name, counts in edge_counts.items():
        if counts:
            print(f"lef: {name} pins along the edges of the first file: {counts}")
    pins = sum(len(macro["pins"]) for macro in old.values())
    print(f"lef: {len(old)} macros, {pins} pins in {arguments.first}, {count(len(differences), 'pin or outline difference')}")

    # Obstructions only report: the checks fail on the pins and the outline.
    if other_differences:
        print(f"lef: other statements differ, {count(len(other_differences), 'difference')}")
    elif other_differences is not None:
        print("lef: other statements equal")
    if moved is not None:
        print(f"lef: outline and pin places differ, {count(len(moved), 'difference')}, listed above")
    if obs_differences:
        print(f"lef: OBS differs, {count(len(obs_differences), 'difference')}")
    else:
        print("lef: OBS equal")
    print("LEF PASS" if not differences else "LEF FAIL")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
