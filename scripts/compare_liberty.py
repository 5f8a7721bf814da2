#!/usr/bin/env python3
# Timing model comparison

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
TIME_SCALES = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_SCALES = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

TOKEN = re.compile(r'\s+|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.arguments[0] if self.arguments else ""


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def unquote(word):
    return word[1:-1] if len(word) > 1 and word[0] == word[-1] == '"' else word


def tokenize(path, text):
    # Drop comments and line continuations, keeping the line count.
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " \n", text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: unreadable text {text[position:position + 20]!r}")
        word = match.group()
        if not word.isspace():
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.tokens = tokenize(path, file.read())
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise LibertyError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def arguments(self):
        words = []
        current = []
        while True:
            word, line = self.next()
            if word == ")":
                if current or words:
                    words.append(" ".join(current))
                return words
            if word == ",":
                words.append(" ".join(current))
                current = []
            elif word in "(){};:":
                self.fail(f"unexpected {word} in an argument list", line)
            else:
                current.append(unquote(word))

    def statement(self, parent):
        name, line = self.next()
        if name in "(){};:,":
            self.fail(f"unexpected {name}", line)
        word, line = self.next()
        if word == ":":
            value = []
            while self.peek() != ";":
                word, line = self.next()
                if word in "(){}:,":
                    self.fail(f"unexpected {word} in attribute {name}", line)
                value.append(unquote(word))
            self.next()
            parent.attributes.setdefault(name, " ".join(value))
            return
        if word != "(":
            self.fail(f"expected : or ( after {name}, found {word}", line)
        arguments = self.arguments()
        if self.peek() == "{":
            self.next()
            group = Group(name, arguments, line)
            while self.peek() != "}":
                self.statement(group)
            self.next()
            if self.peek() == ";":
                self.next()
            parent.groups.append(group)
        elif self.peek() == ";":
            self.next()
            parent.complex.setdefault(name, []).append(arguments)
        else:
            self.fail(f"expected ; or {{ after {name}(...)")

    def library(self):
        root = Group("file", [], 0)
        while self.position < len(self.tokens):
            self.statement(root)
        libraries = [group for group in root.groups if group.kind == "library"]
        if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
            raise LibertyError(f"{self.path}: expected exactly one library group")
        return libraries[0]


def numbers(path, group, strings):
    try:
        return [float(value) for text in strings for value in re.split(r"[\s,]+", text.strip()) if value]
    except ValueError:
        raise LibertyError(f"{path}:{group.line}: a value that is not a number in {group.kind}")


def scale(path, text, scales, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in scales:
        raise LibertyError(f"{path}: {what} {text!r} is not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


class Model:
    def __init__(self, path):
        self.path = path
        library = Parser(path).library()

        # units
        if "time_unit" not in library.attributes:
            raise LibertyError(f"{path}: no time_unit")
        self.time_unit = library.attributes["time_unit"]
        self.time_scale = scale(path, self.time_unit, TIME_SCALES, "time_unit")
        load = library.complex.get("capacitive_load_unit")
        if not load or len(load[0]) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        self.capacitance_scale = scale(path, "".join(load[0]), CAPACITANCE_SCALES, "capacitive_load_unit")

        # table templates
        self.templates = {}
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.templates[group.name()] = {key: numbers(path, group, group.complex[key][0])
                                                for key in ("index_1", "index_2", "index_3") if key in group.complex}

        self.pins = {}
        self.arcs = {}
        cells = [group for group in library.groups if group.kind == "cell"]
        if not cells:
            raise LibertyError(f"{path}: no cell")
        for cell in cells:
            self.read_pins(cell, cell.name())

    def read_pins(self, parent, cell):
        for group in parent.groups:
            if group.kind not in ("pin", "bus", "bundle"):
                continue
            for name in group.arguments:
                pin = f"{cell}/{name}"
                capacitance = group.attributes.get("capacitance")
                if capacitance is not None:
                    capacitance = numbers(self.path, group, [capacitance])[0] * self.capacitance_scale
                self.pins[pin] = (group.attributes.get("direction"), capacitance)
                for timing in group.groups:
                    if timing.kind == "timing":
                        self.read_arc(pin, timing)
            self.read_pins(group, cell)

    def read_arc(self, pin, timing):
        key = (pin,) + tuple(timing.attributes.get(name, "") for name in ARC_KEYS)
        occurrence = 1
        while key + (occurrence,) in self.arcs:
            occurrence += 1
        tables = {}
        for group in timing.groups:
            if group.kind in TABLES:
                tables[group.kind] = self.read_table(group)
        self.arcs[key + (occurrence,)] = tables

    def read_table(self, group):
        template = group.name()
        if template != "scalar" and template not in self.templates:
            raise LibertyError(f"{self.path}:{group.line}: no template {template}")
        indices = dict(self.templates.get(template, {}))
        for key in ("index_1", "index_2", "index_3"):
            if key in group.complex:
                indices[key] = numbers(self.path, group, group.complex[key][0])
        if "values" not in group.complex:
            raise LibertyError(f"{self.path}:{group.line}: {group.kind} without values")
        values = [value * self.time_scale for value in numbers(self.path, group, group.complex["values"][0])]
        size = 1
        for index in indices.values():
            size *= len(index)
        if len(values) != size:
            raise LibertyError(f"{self.path}:{group.line}: {group.kind} holds {len(values)} values, its indices {size}")
        return indices, values


def arc_text(key):
    pin, related, timing_type, sense, when, sdf_cond, occurrence = key
    words = [pin.split("/", 1)[1]]
    if related:
        words.append(f"from {related}")
    words.append(timing_type or "combinational")
    if sense:
        words.append(sense)
    if when:
        words.append(f'when "{when}"')
    if sdf_cond:
        words.append(f'sdf_cond "{sdf_cond}"')
    if occurrence > 1:
        words.append(f"(group {occurrence})")
    return " ".join(words)


def index_values(indices, position):
    """Give a table entry's index names and values, the first index varying slowest."""
    names = sorted(indices)
    values = []
    for name in reversed(names):
        size = len(indices[name])
        values.append((name, indices[name][position % size]))
        position //= size
    return list(reversed(values))


def position_text(indices, position):
    """Name a table entry by its index values."""
    parts = [f"{name} {value:g}" for name, value in index_values(indices, position)]
    return ", ".join(parts) if parts else "scalar"


def compare_arc(old, new):
    """Give the notes on an arc's tables and its largest difference, with where it lies."""
    notes = []
    largest = (0.0, None)
    for table in TABLES:
        if table in old and table not in new:
            notes.append(f"{table} only in the first file")
        elif table in new and table not in old:
            notes.append(f"{table} only in the second file")
        if table not in old or table not in new:
            continue
        (old_indices, old_values), (new_indices, new_values) = old[table], new[table]
        if old_indices != new_indices:
            notes.append(f"{table} indices differ")
            pairs = common_points(old_indices, old_values, new_indices, new_values)
            if not pairs:
                notes.append(f"{table} has no index point in both files")
                continue
        elif len(old_values) != len(new_values):
            notes.append(f"{table} has {len(old_values)} values against {len(new_values)}")
            continue
        else:
            pairs = list(enumerate(zip(old_values, new_values)))
        for position, (before, after) in pairs:
            difference = abs(after - before)
            if difference > largest[0]:
                where = f"{table} at {position_text(old_indices, position)}: {before:.3f} against {after:.3f} ps"
                largest = (difference, where)
    return notes, largest


def point_values(indices, values):
    """Give a table's positions and values by their index values."""
    return {tuple(round(value, 6) for name, value in index_values(indices, position)): (position, entry)
            for position, entry in enumerate(values)}


def common_points(old_indices, old_values, new_indices, new_values):
    """Pair the entries of two tables whose index values are equal, so that entries of different
    loads or slews are never compared."""
    if sorted(old_indices) != sorted(new_indices):
        return []
    old_points = point_values(old_indices, old_values)
    new_points = point_values(new_indices, new_values)
    return [(old_points[key][0], (old_points[key][1], new_points[key][1]))
            for key in old_points if key in new_points]


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty timing models arc by arc.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--out", required=True, help="file for the full list of arcs")
    arguments = parser.parse_args()

    print(f"liberty: {arguments.first} against {arguments.second}")
    try:
        old = Model(arguments.first)
        new = Model(arguments.second)
    except (OSError, UnicodeDecodeError, LibertyError) as error:
        print(f"liberty: {error}")
        print("LIBERTY FAIL")
        return 1
    print(f"liberty: time units {old.time_unit} and {new.time_unit}, differences in ps")

    listing = [f"# {arguments.first} against {arguments.second}, differences in ps"]
    prominent = []

    # pins
    pin_differences = 0
    for pin in sorted(set(old.pins) | set(new.pins)):
        if pin not in new.pins:
            prominent.append(f"MISSING pin {pin}: only in the first file")
            continue
        if pin not in old.pins:
            prominent.append(f"EXTRA pin {pin}: only in the second file")
            continue
        (old_direction, old_capacitance), (new_direction, new_capacitance) = old.pins[pin], new.pins[pin]
        if old_direction != new_direction:
            listing.append(f"pin {pin}: direction {old_direction} against {new_direction}")
            pin_differences += 1
        if old_capacitance != new_capacitance:
            listing.append(f"pin {pin}: capacitance {old_capacitance} against {new_capacitance} fF")
            pin_differences += 1

    # arcs
    compared = equal = 0
    worst = (0.0, None, None)
    for key in sorted(set(old.arcs) | set(new.arcs)):
        if key not in new.arcs:
            prominent.append(f"MISSING arc {key[0].split('/')[0]}: {arc_text(key)}: only in the first file")
            continue
        if key not in old.arcs:
            prominent.append(f"EXTRA arc {key[0].split('/')[0]}: {arc_text(key)}: only in the second file")
            continue
        compared += 1
        notes, (difference, where) = compare_arc(old.arcs[key], new.arcs[key])
        if not notes and difference == 0.0:
            equal += 1
            listing.append(f"equal    0.000 {arc_text(key)}")
            continue
        detail = "; ".join(notes + ([where] if where else []))
        listing.append(f"differs {difference:8.3f} {arc_text(key)}: {detail}")
        if where and difference > worst[0]:
            worst = (difference, arc_text(key), where)

    for line in prominent:
        print(f"liberty: {line}")
    listing.extend(prominent)
    def counted(start):
        return sum(line.startswith(start) for line in prominent)

    summary = [
        f"{count(compared, 'arc')} compared, {equal} equal, {compared - equal} differ",
        f"{count(counted('MISSING arc'), 'arc')} only in the first file, {counted('EXTRA arc')} only in the second",
        f"{count(pin_differences, 'pin direction or capacitance difference')}, "
        f"{count(counted('MISSING pin') + counted('EXTRA pin'), 'pin')} in one file only",
    ]
    if worst[1]:
        summary.append(f"largest difference {worst[0]:.3f} ps, {worst[1]}, {worst[2]}")
    else:
        summary.append("largest difference 0.000 ps")
    listing.extend(f"# {line}" for line in summary)
    try:
        with open(arguments.out, "w") as file:
            file.write("\n".join(listing) + "\n")
    except OSError as error:
        print(f"liberty: {error}")
        print("LIBERTY FAIL")
        return 1
    for line in summary:
        print(f"liberty: {line}")
    print(f"liberty: full list in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
