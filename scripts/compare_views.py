#!/usr/bin/env python3
"""Compare two hand-off folders: Liberty views, LEF abstract, netlist ports and constraints."""

import argparse
import bisect
import difflib
import re
import sys
from pathlib import Path

TOP = "frc"
CORNERS = ("ss", "tt", "ff")
LIBERTIES = [f"frc_{corner}.lib" for corner in CORNERS] + [f"frc_shift_{corner}.lib" for corner in CORNERS]
CONSTRAINTS = ["frc_func.sdc", "frc_shift.sdc"]

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}
UNIT_NAME = {"time": "ps", "cap": "fF"}


class ParseError(Exception):
    pass


class Tolerance:
    def __init__(self, absolute, relative):
        self.absolute = absolute
        self.relative = relative

    def beyond(self, old, new):
        delta = abs(new - old)
        return delta > self.absolute and delta > self.relative / 100.0 * abs(old)


def line_of(text, position, starts=None):
    starts = starts or [0] + [match.end() for match in re.finditer(r"\n", text)]
    return bisect.bisect_right(starts, position)


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# Liberty reading

LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:[ \t\r\n]|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"\n]*")
  | (?P<punct>[{}();:,])
  | (?P<word>(?:[^\s{}();:,"\\/]|/(?!\*))+)
  | (?P<error>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = []
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "word":
            tokens.append(("word", match.group(), match.start()))
        elif kind == "string":
            tokens.append(("word", match.group()[1:-1], match.start()))
        elif kind == "punct":
            tokens.append((match.group(), match.group(), match.start()))
        elif kind == "error":
            position = match.start()
            raise ParseError(f"unreadable text at line {line_of(text, position)}: {text[position:position + 30]!r}")
    return tokens


def parse_liberty(text):
    tokens = liberty_tokens(text)
    starts = [0] + [match.end() for match in re.finditer(r"\n", text)]

    def where(index):
        position = tokens[index][2] if index < len(tokens) else len(text)
        return f"line {line_of(text, position, starts)}"

    def expect(index, kind):
        if index >= len(tokens):
            raise ParseError(f"file ends at {where(index)} where '{kind}' was expected")
        if tokens[index][0] != kind:
            raise ParseError(f"'{tokens[index][1]}' at {where(index)} where '{kind}' was expected")
        return index + 1

    def arguments(index):
        index = expect(index, "(")
        values = []
        while True:
            if index >= len(tokens):
                raise ParseError(f"file ends inside an argument list at {where(index)}")
            kind, value, _ = tokens[index]
            if kind == ")":
                return values, index + 1
            if kind != "word":
                raise ParseError(f"'{value}' in an argument list at {where(index)}")
            values.append(value)
            index += 1
            if index < len(tokens) and tokens[index][0] == ",":
                index += 1

    def body(group, index):
        while True:
            if index >= len(tokens):
                raise ParseError(f"file ends inside {group.kind}({','.join(group.args)}) opened at line {group.line}")
            kind, value, _ = tokens[index]
            if kind == "}":
                return index + 1
            if kind != "word":
                raise ParseError(f"'{value}' at {where(index)} where a statement was expected")
            following = tokens[index + 1][0] if index + 1 < len(tokens) else None
            if following == ":":
                if index + 2 >= len(tokens) or tokens[index + 2][0] != "word":
                    raise ParseError(f"attribute {value} without a value at {where(index)}")
                if value in group.simple:
                    raise ParseError(f"attribute {value} repeated at {where(index)}")
                group.simple[value] = tokens[index + 2][1]
                index = expect(index + 3, ";")
            elif following == "(":
                line = line_of(text, tokens[index][2], starts)
                args, index = arguments(index + 1)
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(value, args, line)
                    group.groups.append(child)
                    index = body(child, index + 1)
                else:
                    group.complex.append((value, args))
                    index = expect(index, ";")
            else:
                raise ParseError(f"statement {value} at {where(index)} is neither attribute nor group")

    if not tokens or tokens[0][1] != "library":
        raise ParseError("no library group at the start")
    args, index = arguments(1)
    library = Group("library", args, 1)
    index = body(library, expect(index, "{"))
    if index != len(tokens):
        raise ParseError(f"text after the library group at {where(index)}")
    return library


# Liberty model

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
INDEX_UNITS = {
    "related_pin_transition": "time", "constrained_pin_transition": "time", "input_net_transition": "time",
    "total_output_net_capacitance": "cap",
}


def quantity(name):
    """Unit class of a numeric attribute, by its name."""
    if name.endswith("transition") or name in ("min_period", "min_pulse_width_high", "min_pulse_width_low"):
        return "time"
    if "capacitance" in name or name.endswith("_cap"):
        return "cap"
    return "number"


class Liberty:
    """Every attribute and table of one Liberty file, keyed by (scope, arc, name), in ps and fF."""

    def __init__(self, path):
        self.path = path
        self.items = {}
        self.pins = []
        self.arcs = []
        library = parse_liberty(path.read_text())
        self.library = library.name()
        self.put(("library", "", "name"), ("text", self.library))
        self.time, self.cap = self.units(library)
        self.templates = {}
        self.read_library(library)

    def units(self, library):
        time = re.fullmatch(r"\s*(\d+(?:\.\d*)?)\s*([a-zA-Z]+)\s*", library.simple.get("time_unit", ""))
        if not time or time.group(2).lower() not in TIME_SCALE:
            raise ParseError(f"time_unit {library.simple.get('time_unit')!r} is not read")
        load = [args for name, args in library.complex if name == "capacitive_load_unit"]
        if len(load) != 1 or len(load[0]) != 2 or number(load[0][0]) is None or load[0][1].lower() not in CAP_SCALE:
            raise ParseError(f"capacitive_load_unit {load} is not read")
        return (float(time.group(1)) * TIME_SCALE[time.group(2).lower()],
                float(load[0][0]) * CAP_SCALE[load[0][1].lower()])

    def scale(self, kind):
        return {"time": self.time, "cap": self.cap}.get(kind, 1.0)

    def put(self, key, value):
        if key in self.items:
            raise ParseError(f"{' '.join(part for part in key if part)} is given twice")
        self.items[key] = value

    def attributes(self, group, scope, arc="", skip=()):
        for name, value in group.simple.items():
            if name in skip:
                continue
            kind = quantity(name)
            if number(value) is not None:
                self.put((scope, arc, name), (kind, number(value) * self.scale(kind)))
            else:
                self.put((scope, arc, name), ("text", value))
        repeated = {name for name, _ in group.complex if [other for other, _ in group.complex].count(name) > 1}
        for name, args in group.complex:
            label = f"{name}({args[0]})" if name in repeated and args else name
            values = args[1:] if name in repeated and args else args
            numbers = [number(value) for value in values]
            if values and None not in numbers:
                kind = quantity(name)
                self.put((scope, arc, label), ("vector", kind, [value * self.scale(kind) for value in numbers]))
            else:
                self.put((scope, arc, label), ("text", ", ".join(values)))

    def read_library(self, library):
        for group in library.groups:
            if group.kind == "lu_table_template":
                self.template(group)
        self.attributes(library, "library")
        for group in library.groups:
            if group.kind == "lu_table_template":
                continue
            if group.kind in ("type", "operating_conditions"):
                self.leaf(group, f"{group.kind} {group.name()}")
            elif group.kind == "cell":
                self.read_cell(group)
            else:
                raise ParseError(f"group {group.kind}({group.name()}) at line {group.line} is not read")

    def template(self, group):
        variables, indexes = {}, {}
        for name, value in group.simple.items():
            if not re.fullmatch(r"variable_[123]", name):
                raise ParseError(f"template {group.name()} attribute {name} at line {group.line} is not read")
            if value not in INDEX_UNITS:
                raise ParseError(f"template {group.name()} variable {value} has no known unit")
            variables[int(name[-1])] = value
        for name, args in group.complex:
            if not re.fullmatch(r"index_[123]", name) or len(args) != 1:
                raise ParseError(f"template {group.name()} attribute {name} at line {group.line} is not read")
            indexes[int(name[-1])] = self.vector(args[0], group)
        if group.groups or sorted(variables) != list(range(1, len(variables) + 1)):
            raise ParseError(f"template {group.name()} at line {group.line} is not read")
        self.templates[group.name()] = (variables, indexes)

    def vector(self, text, group):
        values = [number(value) for value in text.split(",")]
        if None in values:
            raise ParseError(f"non-numeric table entry in {group.kind}({group.name()}) at line {group.line}")
        return values

    def leaf(self, group, scope):
        if group.groups:
            child = group.groups[0]
            raise ParseError(f"group {child.kind}({child.name()}) at line {child.line} is not read")
        self.attributes(group, scope)

    def read_cell(self, cell):
        scope = f"cell {cell.name()}"
        self.attributes(cell, scope)
        for group in cell.groups:
            if group.kind == "pg_pin":
                self.leaf(group, f"pg_pin {group.name()}")
            elif group.kind == "pin":
                self.read_pin(group)
            elif group.kind == "bus":
                self.attributes(group, f"bus {group.name()}")
                for pin in group.groups:
                    if pin.kind != "pin":
                        raise ParseError(f"group {pin.kind}({pin.name()}) at line {pin.line} is not read")
                    self.read_pin(pin)
            else:
                raise ParseError(f"group {group.kind}({group.name()}) at line {group.line} is not read")

    def read_pin(self, pin):
        name = pin.name()
        if name in self.pins:
            raise ParseError(f"pin {name} is given twice")
        self.pins.append(name)
        scope = f"pin {name}"
        self.attributes(pin, scope)
        labels = []
        for timing in pin.groups:
            if timing.kind != "timing":
                raise ParseError(f"group {timing.kind}({timing.name()}) at line {timing.line} is not read")
            parts = [timing.simple.get(key) for key in ARC_KEYS]
            label = " ".join(f"{key}={value}" if key in ("when", "sdf_cond") else value
                             for key, value in zip(ARC_KEYS, parts) if value is not None)
            # An arc whose key repeats in the pin is matched by its order.
            count = labels.count(label)
            labels.append(label)
            label = label if count == 0 else f"{label} #{count + 1}"
            self.arcs.append((scope, label))
            self.attributes(timing, scope, label, skip=ARC_KEYS)
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise ParseError(f"group {table.kind}({table.name()}) at line {table.line} is not read")
                self.put((scope, label, table.kind), self.table(table))

    def table(self, group):
        if group.simple or group.groups:
            raise ParseError(f"table {group.kind} at line {group.line} holds more than indexes and values")
        if group.name() == "scalar":
            variables, indexes = {}, {}
        elif group.name() in self.templates:
            variables, indexes = self.templates[group.name()]
            indexes = dict(indexes)
        else:
            raise ParseError(f"table {group.kind} at line {group.line} names no known template")
        rows = None
        for name, args in group.complex:
            if re.fullmatch(r"index_[123]", name) and len(args) == 1:
                indexes[int(name[-1])] = self.vector(args[0], group)
            elif name == "values" and rows is None:
                rows = [self.vector(row, group) for row in args]
            else:
                raise ParseError(f"table {group.kind} attribute {name} at line {group.line} is not read")
        if rows is None or len(variables) > 2 or sorted(indexes) != sorted(variables):
            raise ParseError(f"table {group.kind} at line {group.line} has no values or an index per variable")
        shape = [len(indexes[dimension]) for dimension in sorted(indexes)]
        if (not shape and (len(rows) != 1 or len(rows[0]) != 1)) \
                or (len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) \
                or (len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows))):
            raise ParseError(f"table {group.kind} at line {group.line} does not fit its index {shape}")
        axes = [(variables[dimension], [value * self.scale(INDEX_UNITS[variables[dimension]]) for value in indexes[dimension]])
                for dimension in sorted(indexes)]
        return ("table", axes, [[value * self.time for value in row] for row in rows])


# Liberty comparison

def interpolate(axes, rows, point):
    """Linear inter- and extrapolation of a table of up to two dimensions."""
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
        low, high = index[upper - 1], index[upper]
        return upper - 1, upper, (value - low) / (high - low) if high != low else 0.0

    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        low, high, share = bracket(axes[0][1], point[0])
        return rows[0][low] + share * (rows[0][high] - rows[0][low])
    low, high, share = bracket(axes[0][1], point[0])
    left, right, across = bracket(axes[1][1], point[1])
    near = rows[low][left] + across * (rows[low][right] - rows[low][left])
    far = rows[high][left] + across * (rows[high][right] - rows[high][left])
    return near + share * (far - near)


def grid(axes):
    if not axes:
        return [((), (0, 0))]
    if len(axes) == 1:
        return [((value,), (0, column)) for column, value in enumerate(axes[0][1])]
    return [((first, second), (row, column)) for row, first in enumerate(axes[0][1])
            for column, second in enumerate(axes[1][1])]


class Tally:
    def __init__(self):
        self.counts = {}
        self.within = {}

    def add(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount

    def near(self, kind, old, new, where):
        delta = abs(new - old)
        if delta > 1e-9 and delta > self.within.get(kind, (0,))[0]:
            self.within[kind] = (delta, old, new, where)


def compare_liberty(name, old, new, tolerance, differences, tally, every_entry=False):
    def report(where, text):
        differences.append(f"{name}  {where}  {text}")

    old_pins, new_pins = {f"pin {pin}" for pin in old.pins}, {f"pin {pin}" for pin in new.pins}
    for scope in sorted(old_pins - new_pins):
        report(scope, "only in old")
    for scope in sorted(new_pins - old_pins):
        report(scope, "only in new")
    old_arcs, new_arcs = set(old.arcs), set(new.arcs)
    for scope, arc in sorted(old_arcs - new_arcs):
        if scope in new_pins:
            report(f"{scope}  arc {arc}", "only in old")
    for scope, arc in sorted(new_arcs - old_arcs):
        if scope in old_pins:
            report(f"{scope}  arc {arc}", "only in new")
    tally.add("pins old", len(old.pins))
    tally.add("pins new", len(new.pins))
    tally.add("arcs old", len(old.arcs))
    tally.add("arcs new", len(new.arcs))

    common_arcs = old_arcs & new_arcs
    for key in sorted(set(old.items) | set(new.items)):
        scope, arc, item = key
        if (scope in old_pins) != (scope in new_pins) or (arc and (scope, arc) not in common_arcs):
            continue
        where = "  ".join(part for part in (scope, f"arc {arc}" if arc else "", item) if part)
        if key not in new.items or key not in old.items:
            report(where, "only in " + ("old" if key in old.items else "new"))
            tally.add("beyond")
            continue
        before, after = old.items[key], new.items[key]
        if before[0] == "table" and after[0] == "table":
            compare_table(where, before, after, tolerance, report, tally, every_entry)
        elif before[0] == "vector" and after[0] == "vector" and len(before[2]) == len(after[2]):
            tally.add("attributes")
            beyond = [(one, two) for one, two in zip(before[2], after[2]) if differs(before[1], one, two, tolerance)]
            for one, two in zip(before[2], after[2]):
                if not differs(before[1], one, two, tolerance):
                    tally.near(before[1], one, two, where)
            if beyond:
                tally.add("beyond")
                report(where, f"old {fmt(before[2])}  new {fmt(after[2])} {UNIT_NAME.get(before[1], '')}".rstrip())
            else:
                tally.add("agree")
        elif before[0] in ("time", "cap", "number") and after[0] == before[0]:
            tally.add("attributes")
            if differs(before[0], before[1], after[1], tolerance):
                tally.add("beyond")
                report(where, f"old {before[1]:g}  new {after[1]:g} {UNIT_NAME.get(before[0], '')}".rstrip())
            else:
                tally.add("agree")
                tally.near(before[0], before[1], after[1], where)
        else:
            tally.add("attributes")
            if before != after:
                tally.add("beyond")
                report(where, f"old {show(before)}  new {show(after)}")
            else:
                tally.add("agree")


def differs(kind, old, new, tolerance):
    if kind in ("time", "cap"):
        return tolerance.beyond(old, new)
    return abs(new - old) > 1e-9 * max(1.0, abs(old))


def fmt(values):
    return "[" + ", ".join(f"{value:g}" for value in values) + "]"


def show(item):
    if item[0] == "text":
        return repr(item[1])
    if item[0] == "vector":
        return fmt(item[2])
    return f"{item[1]:g}"


def compare_table(where, before, after, tolerance, report, tally, every_entry):
    _, old_axes, old_rows = before
    _, new_axes, new_rows = after
    total = sum(len(row) for row in old_rows)
    tally.add("tables")
    old_variables, new_variables = [name for name, _ in old_axes], [name for name, _ in new_axes]
    if old_variables != new_variables:
        tally.add("tables differing")
        tally.add("entries", total)
        tally.add("beyond", total)
        report(where, f"variables old {old_variables}  new {new_variables}")
        return

    problems, nearest, reindexed = [], None, False
    for dimension, ((variable, old_index), (_, new_index)) in enumerate(zip(old_axes, new_axes), start=1):
        kind = INDEX_UNITS[variable]
        tally.add("entries", len(old_index))
        if len(old_index) == len(new_index):
            moved = sum(1 for one, two in zip(old_index, new_index) if tolerance.beyond(one, two))
        else:
            moved = len(old_index)
        tally.add("beyond", moved)
        tally.add("agree", len(old_index) - moved)
        if moved:
            reindexed = True
            problems.append(f"index_{dimension} old {fmt(old_index)}  new {fmt(new_index)} {UNIT_NAME[kind]}")
        else:
            for one, two in zip(old_index, new_index):
                tally.near(kind, one, two, f"{where}  index_{dimension}")

    if [len(index) for _, index in old_axes] == [len(index) for _, index in new_axes]:
        beyond = []
        for _, (row, column) in grid(old_axes):
            one, two = old_rows[row][column], new_rows[row][column]
            tally.add("entries")
            if tolerance.beyond(one, two):
                beyond.append((abs(two - one), row, column, one, two))
                continue
            tally.add("agree")
            tally.near("time", one, two, f"{where}  [{row},{column}]")
            if nearest is None or abs(two - one) > nearest[0]:
                nearest = (abs(two - one), one, two, f"{where}  [{row},{column}]")
        tally.add("beyond", len(beyond))
        if beyond:
            beyond.sort(reverse=True)
            shown = beyond if every_entry else beyond[:4]
            cells = "; ".join(f"[{row},{column}] {one:g} -> {two:g}" for _, row, column, one, two in shown)
            more = f"; {len(beyond) - len(shown)} more" if len(beyond) > len(shown) else ""
            problems.append(f"{len(beyond)} of {total} entries beyond, ps: {cells}{more}")
    else:
        tally.add("entries", total)
        tally.add("beyond", total)
        problems.append(f"shape old {[len(index) for _, index in old_axes]}  new {[len(index) for _, index in new_axes]}")
    # Where an index moved, entries of the same position sit at other slews or loads, so the new table
    # is also read at the old points to show the real change.
    if reindexed:
        worst = max((abs(interpolate(new_axes, new_rows, point) - old_rows[row][column]), row, column)
                    for point, (row, column) in grid(old_axes))
        problems.append(f"new table read at the old index points moves by up to {worst[0]:.2f} ps at [{worst[1]},{worst[2]}]")

    if problems:
        tally.add("tables differing")
        for problem in problems:
            report(where, problem)
    elif nearest:
        tally.near("untouched", *nearest[1:3], nearest[3])


# LEF

LEF_TOKEN = re.compile(r'"[^"\n]*"|;|[^\s;]+')


def lef_tokens(text):
    tokens = []
    for line_number, line in enumerate(text.splitlines(), start=1):
        line = re.sub(r'#.*$', "", line) if '"' not in line else re.sub(r'#[^"]*$', "", line)
        tokens += [(token, line_number) for token in LEF_TOKEN.findall(line)]
    return tokens


class Lef:
    HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID")
    MACRO = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ")
    PIN = ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR")

    def __init__(self, path):
        self.path = path
        self.tokens = lef_tokens(path.read_text())
        self.position = 0
        self.header = {}
        self.macros = {}
        self.read()

    def fail(self, text):
        line = self.tokens[self.position][1] if self.position < len(self.tokens) else "end of file"
        raise ParseError(f"{text} at line {line}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("file ends early")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def end(self, name):
        if self.next() != name:
            self.position -= 1
            self.fail(f"END without {name}")

    def read(self):
        while self.position < len(self.tokens):
            keyword = self.next()
            if keyword in self.HEADER:
                self.header[keyword] = " ".join(self.statement())
            elif keyword == "UNITS":
                while (token := self.next()) != "END":
                    self.header[f"UNITS {token}"] = " ".join(self.statement())
                self.end("UNITS")
            elif keyword == "MACRO":
                name = self.next()
                self.macros[name] = self.macro(name)
            elif keyword == "END" and self.next() == "LIBRARY":
                if self.position != len(self.tokens):
                    self.fail("text after END LIBRARY")
                return
            else:
                self.position -= 1
                self.fail(f"statement {keyword} is not read")
        self.fail("no END LIBRARY")

    def macro(self, name):
        macro = {"fields": {}, "pins": {}, "obs": {}}
        while True:
            keyword = self.next()
            if keyword in self.MACRO:
                macro["fields"][keyword] = " ".join(self.statement())
            elif keyword == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    self.fail(f"pin {pin} given twice")
                macro["pins"][pin] = self.pin(pin)
            elif keyword == "OBS":
                self.shapes(macro["obs"])
            elif keyword == "END":
                self.end(name)
                return macro
            else:
                self.position -= 1
                self.fail(f"statement {keyword} in MACRO {name} is not read")

    def pin(self, name):
        pin = {"fields": {}, "shapes": {}}
        while True:
            keyword = self.next()
            if keyword in self.PIN or keyword.startswith("ANTENNA"):
                words = self.statement()
                key = keyword if not keyword.startswith("ANTENNA") else f"{keyword} {' '.join(words[1:])}"
                pin["fields"][key] = " ".join(words)
            elif keyword == "PORT":
                self.shapes(pin["shapes"])
            elif keyword == "END":
                self.end(name)
                return pin
            else:
                self.position -= 1
                self.fail(f"statement {keyword} in PIN {name} is not read")

    def shapes(self, layers):
        layer = None
        while True:
            keyword = self.next()
            if keyword == "END":
                return
            words = self.statement()
            if keyword == "LAYER":
                if not words:
                    self.fail("LAYER without a name")
                layer = words[0]
                layers.setdefault(layer, [])
                continue
            if keyword not in ("RECT", "POLYGON") or layer is None:
                self.fail(f"statement {keyword} in a shape list is not read")
            if words[:1] == ["MASK"] and len(words) > 2:
                keyword, words = f"{keyword} MASK {words[1]}", words[2:]
            values = [number(word) for word in words]
            if None in values or len(values) % 2 or len(values) < 4 or (keyword.startswith("RECT") and len(values) != 4):
                self.fail(f"{keyword} {' '.join(words)} is not read")
            points = [(round(values[i] * 10000), round(values[i + 1] * 10000)) for i in range(0, len(values), 2)]
            if keyword.startswith("RECT"):
                (x0, y0), (x1, y1) = points
                points = [(min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1))]
            layers[layer].append((keyword, tuple(points)))


def shape_area(shape):
    kind, points = shape
    if kind.startswith("RECT"):
        (x0, y0), (x1, y1) = points
        return (x1 - x0) * (y1 - y0) / 1e8
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2e8


def shape_list(shapes):
    text = "; ".join(f"{kind} " + " ".join(f"{x / 10000:g} {y / 10000:g}" for x, y in points) for kind, points in shapes[:2])
    return (text or "none") + (f"; {len(shapes) - 2} more" if len(shapes) > 2 else "")


def compare_lef(old, new, differences, lines):
    def report(where, text):
        differences.append(f"frc.lef  {where}  {text}")

    for key in sorted(set(old.header) | set(new.header)):
        if old.header.get(key) != new.header.get(key):
            report(key, f"old {old.header.get(key)!r}  new {new.header.get(key)!r}")
    for name in sorted(set(old.macros) ^ set(new.macros)):
        report(f"MACRO {name}", "only in " + ("old" if name in old.macros else "new"))
    if TOP not in old.macros or TOP not in new.macros:
        report(f"MACRO {TOP}", "missing")
        return
    before, after = old.macros[TOP], new.macros[TOP]
    for key in sorted(set(before["fields"]) | set(after["fields"])):
        if before["fields"].get(key) != after["fields"].get(key):
            report(key, f"old {before['fields'].get(key)!r}  new {after['fields'].get(key)!r}")
    old_pins, new_pins = before["pins"], after["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        report(f"pin {name}", "only in old")
    for name in sorted(set(new_pins) - set(old_pins)):
        report(f"pin {name}", "only in new")
    moved = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        one, two = old_pins[name], new_pins[name]
        for key in sorted(set(one["fields"]) | set(two["fields"])):
            if one["fields"].get(key) != two["fields"].get(key):
                report(f"pin {name}  {key}", f"old {one['fields'].get(key)!r}  new {two['fields'].get(key)!r}")
        layers = sorted(layer for layer in set(one["shapes"]) | set(two["shapes"])
                        if sorted(one["shapes"].get(layer, [])) != sorted(two["shapes"].get(layer, [])))
        moved += bool(layers)
        for layer in layers:
            gone = sorted(set(one["shapes"].get(layer, [])) - set(two["shapes"].get(layer, [])))
            added = sorted(set(two["shapes"].get(layer, [])) - set(one["shapes"].get(layer, [])))
            report(f"pin {name}  {layer}", f"old {shape_list(gone)}  new {shape_list(added)}")

    def per_layer(pins, obs):
        table = {}
        for pin in pins.values():
            for layer, shapes in pin["shapes"].items():
                entry = table.setdefault(layer, {"pin": [], "obs": []})
                entry["pin"] += shapes
        for layer, shapes in obs.items():
            table.setdefault(layer, {"pin": [], "obs": []})["obs"] += shapes
        return table

    old_layers, new_layers = per_layer(old_pins, before["obs"]), per_layer(new_pins, after["obs"])
    empty = {"pin": [], "obs": []}
    lines.append(f"frc.lef: SIZE old {before['fields'].get('SIZE')}, new {after['fields'].get('SIZE')}; "
                 f"pins {len(old_pins)}/{len(new_pins)}, {moved} with other shapes")
    lines.append(f"{'layer':8s} {'pin shapes':>11s} {'pin area um2':>19s} {'OBS shapes':>11s} {'OBS area um2':>21s}  equal")
    differing = []
    for layer in sorted(set(old_layers) | set(new_layers), key=layer_order):
        one, two = old_layers.get(layer, empty), new_layers.get(layer, empty)
        pin_equal = sorted(one["pin"]) == sorted(two["pin"])
        obs_equal = sorted(one["obs"]) == sorted(two["obs"])
        if not obs_equal:
            report(f"OBS {layer}", f"old {len(one['obs'])} shapes {sum(map(shape_area, one['obs'])):.4f} um2  "
                                   f"new {len(two['obs'])} shapes {sum(map(shape_area, two['obs'])):.4f} um2")
        if not (pin_equal and obs_equal):
            differing.append(layer)
        state = "yes" if pin_equal and obs_equal else ("pins differ" if obs_equal else "OBS differ" if pin_equal else "both differ")
        lines.append(f"{layer:8s} {len(one['pin']):>5d}/{len(two['pin']):<5d} "
                     f"{sum(map(shape_area, one['pin'])):>9.3f}/{sum(map(shape_area, two['pin'])):<9.3f} "
                     f"{len(one['obs']):>5d}/{len(two['obs']):<5d} "
                     f"{sum(map(shape_area, one['obs'])):>10.3f}/{sum(map(shape_area, two['obs'])):<10.3f}  {state}")
    lines.append(f"frc.lef: layers that differ: {', '.join(differing) if differing else 'none'}")


def layer_order(name):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)", name)
    rank = {"M": 1, "V": 1}.get(match.group(1), 0) if match else 0
    return (rank, int(match.group(2)) if match else 0, match.group(1) == "V" if match else False, name)


# netlist

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|"[^"\n]*")
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<error>.)
""", re.S | re.X)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = ("wire", "tri", "supply0", "supply1", "reg", "wand", "wor")
KEYWORDS = {"always", "initial", "parameter", "localparam", "generate", "function", "task", "specify", "defparam",
            "integer", "real", "genvar", "module", "endmodule", "begin", "end", "logic"}


class Netlist:
    """Port list and instance count of every module of a structural netlist."""

    def __init__(self, path):
        text = path.read_text()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match.lastgroup == "error":
                position = match.start()
                raise ParseError(f"unreadable text at line {line_of(text, position)}: {text[position:position + 30]!r}")
            if match.lastgroup in ("word", "punct"):
                self.tokens.append(match.group())
        self.modules = {}
        self.read()

    def read(self):
        index = 0
        while index < len(self.tokens):
            if self.tokens[index] != "module":
                raise ParseError(f"'{self.tokens[index]}' outside a module")
            index = self.module(index + 1)

    def statement(self, index):
        end = index
        while end < len(self.tokens) and self.tokens[end] != ";":
            end += 1
        if end == len(self.tokens):
            raise ParseError("file ends inside a statement")
        return self.tokens[index:end], end + 1

    def module(self, index):
        header, index = self.statement(index)
        name = header[0]
        if len(header) < 2 or header[1] != "(" or header[-1] != ")":
            raise ParseError(f"module {name} header is not read")
        listed = [token for token in header[2:-1] if token != ","]
        ports, order, instances = {}, [], 0
        if any(token in DIRECTIONS for token in listed):
            for part in split_commas(header[2:-1]):
                self.declare(part, ports, order, carry=order and ports[order[-1]])
        else:
            if any(not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token) for token in listed):
                raise ParseError(f"module {name} port list is not read")
            order = listed
        while True:
            if index >= len(self.tokens):
                raise ParseError(f"file ends inside module {name}")
            if self.tokens[index] == "endmodule":
                index += 1
                break
            words, index = self.statement(index)
            keyword = words[0]
            if keyword in DIRECTIONS:
                self.declare(words, ports, None)
            elif keyword in DECLARATIONS or keyword == "assign":
                continue
            elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", keyword) and keyword not in KEYWORDS:
                instances += self.instances(words, name)
            else:
                raise ParseError(f"statement '{' '.join(words[:6])}' in module {name} is not read")
        missing = [port for port in order if port not in ports]
        if missing:
            raise ParseError(f"module {name} ports {missing[:3]} have no direction")
        self.modules[name] = {"ports": [(port, *ports[port]) for port in order], "instances": instances}
        return index

    def declare(self, words, ports, order, carry=None):
        if words and words[0] in DIRECTIONS:
            direction, words = words[0], words[1:]
            width = None
        elif carry:
            direction, width = carry
        else:
            raise ParseError(f"port declaration '{' '.join(words)}' is not read")
        while words and words[0] in ("wire", "reg", "logic", "signed"):
            words = words[1:]
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]" or not words[1].isdigit() or not words[3].isdigit():
                raise ParseError(f"port range '{' '.join(words[:5])}' is not read")
            width, words = (int(words[1]), int(words[3])), words[5:]
        for part in split_commas(words):
            if len(part) != 1:
                raise ParseError(f"port declaration '{' '.join(part)}' is not read")
            ports[part[0]] = (direction, width)
            if order is not None:
                order.append(part[0])

    def instances(self, words, module):
        index = 1
        if words[index:index + 1] == ["#"]:
            index = skip_parens(words, index + 1, module)
        count = 0
        while True:
            if index >= len(words) or not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", words[index]):
                raise ParseError(f"instance of {words[0]} in module {module} is not read")
            index = skip_parens(words, index + 1, module)
            count += 1
            if index == len(words):
                return count
            if words[index] != ",":
                raise ParseError(f"instance of {words[0]} in module {module} is not read")
            index += 1


def skip_parens(words, index, module):
    if index >= len(words) or words[index] != "(":
        raise ParseError(f"connection list in module {module} is not read")
    depth = 0
    for position in range(index, len(words)):
        depth += {"(": 1, ")": -1}.get(words[position], 0)
        if depth == 0:
            return position + 1
    raise ParseError(f"unbalanced parentheses in module {module}")


def split_commas(words):
    parts, current, depth = [], [], 0
    for word in words:
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(word, 0)
        if word == "," and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(word)
    if current:
        parts.append(current)
    return parts


def compare_netlist(old, new, differences, lines):
    def report(where, text):
        differences.append(f"frc.v  {where}  {text}")

    if TOP not in old.modules or TOP not in new.modules:
        report(f"module {TOP}", "missing")
        return
    before, after = old.modules[TOP], new.modules[TOP]
    old_ports = {name: (direction, width) for name, direction, width in before["ports"]}
    new_ports = {name: (direction, width) for name, direction, width in after["ports"]}

    def describe(port):
        direction, width = port
        return f"{direction} [{width[0]}:{width[1]}]" if width else direction

    for name in sorted(set(old_ports) | set(new_ports)):
        if old_ports.get(name) != new_ports.get(name):
            report(f"port {name}", f"old {describe(old_ports[name]) if name in old_ports else 'absent'}  "
                                   f"new {describe(new_ports[name]) if name in new_ports else 'absent'}")
    if set(old_ports) == set(new_ports) and [p[0] for p in before["ports"]] != [p[0] for p in after["ports"]]:
        report("port order", "differs")
    def bits(ports):
        return sum(abs(width[0] - width[1]) + 1 if width else 1 for _, width in ports.values())

    equal = before["ports"] == after["ports"]
    lines.append(f"frc.v: module {TOP} ports {len(old_ports)}/{len(new_ports)} ({bits(old_ports)}/{bits(new_ports)} bits), "
                 f"{'equal' if equal else 'DIFFERENT'}; cell instances {before['instances']:,d}/{after['instances']:,d}")


# constraints

def sdc_lines(path):
    """Commands with the line each starts on, comments and blank lines dropped."""
    lines, pending, first = [], "", 0
    # Continued lines are joined, so a changed value shows with its whole command.
    for line_number, line in enumerate(path.read_text().splitlines(), start=1):
        if not pending:
            first = line_number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1].strip() + " "
            continue
        line, pending = (pending + line.strip()).strip(), ""
        if not line or line.startswith("#"):
            continue
        if line.count("[") != line.count("]") or line.count("{") != line.count("}") or line.count('"') % 2:
            raise ParseError(f"unbalanced brackets at line {first}: {line[:60]}")
        lines.append((first, line))
    if pending:
        raise ParseError("file ends in a continued line")
    return lines


def compare_sdc(name, old, new, differences, lines):
    old_text, new_text = [line for _, line in old], [line for _, line in new]
    matcher = difflib.SequenceMatcher(None, old_text, new_text, autojunk=False)
    changed = 0
    for tag, first, last, start, stop in matcher.get_opcodes():
        if tag == "equal":
            continue
        for line_number, line in old[first:last]:
            differences.append(f"{name}  old line {line_number}  {line}")
            changed += 1
        for line_number, line in new[start:stop]:
            differences.append(f"{name}  new line {line_number}  {line}")
            changed += 1
    lines.append(f"{name}: {len(old)}/{len(new)} commands after comments and blank lines are dropped, {changed} differing")


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, required=True)
    parser.add_argument("--new", type=Path, required=True)
    parser.add_argument("--abs", type=float, default=0.5, help="absolute tolerance, ps or fF (0.5)")
    parser.add_argument("--rel", type=float, default=0.5, help="relative tolerance, %% of the old value (0.5)")
    parser.add_argument("--expect-equal", action="store_true", help="fail on any difference beyond tolerance")
    parser.add_argument("--all-entries", action="store_true", help="list every table entry beyond tolerance")
    parser.add_argument("--report", type=Path)
    args = parser.parse_args()
    tolerance = Tolerance(args.abs, args.rel)

    out, failures, differences = [], [], []
    out.append(f"compare_views: old {args.old}")
    out.append(f"compare_views: new {args.new}")
    out.append(f"tolerance: a value differs when it moves by more than {args.abs:g} ps (fF) and more than "
               f"{args.rel:g}% of the old value")

    def load(reader, name):
        result = []
        for folder in (args.old, args.new):
            path = folder / name
            if not path.is_file():
                failures.append(f"{path} is missing")
                continue
            try:
                result.append(reader(path))
            except ParseError as error:
                failures.append(f"{path}: {error}")
        return result if len(result) == 2 else None

    # Liberty
    out += ["", "Liberty (pins, arcs old/new; tables, entries and attributes compared)",
            f"{'file':18s} {'pins':>9s} {'arcs':>11s} {'tables':>7s} {'entries':>8s} {'attrs':>6s} "
            f"{'agree':>8s} {'beyond':>7s} {'tables differ':>13s}"]
    extra = sorted({path.name for path in args.old.glob("*.lib")} & {path.name for path in args.new.glob("*.lib")}
                   - set(LIBERTIES))
    tallies, units = [], set()
    for name in LIBERTIES + extra:
        pair = load(Liberty, name)
        if not pair:
            continue
        old, new = pair
        units |= {(old.time, old.cap), (new.time, new.cap)}
        tally = Tally()
        compare_liberty(name, old, new, tolerance, differences, tally, args.all_entries)
        tallies.append((name, tally))
        count = lambda key: tally.counts.get(key, 0)
        out.append(f"{name:18s} {count('pins old'):>4d}/{count('pins new'):<4d} "
                   f"{count('arcs old'):>5d}/{count('arcs new'):<5d} {count('tables'):>7d} "
                   f"{count('entries'):>8d} {count('attributes'):>6d} {count('agree'):>8d} "
                   f"{count('beyond'):>7d} {count('tables differing'):>13d}")
    out.append("library units read: " + ", ".join(f"{time:g} ps and {cap:g} fF" for time, cap in sorted(units)))
    for kind, text in (("time", "time change within tolerance"), ("cap", "capacitance change within tolerance"),
                       ("untouched", "time change in a table that agrees")):
        best = max((tally.within[kind] + (name,) for name, tally in tallies if kind in tally.within), default=None)
        if best:
            delta, one, two, where, name = best
            unit = UNIT_NAME.get(kind, "ps")
            out.append(f"largest {text}: {delta:.4g} {unit} ({one:g} -> {two:g}), {name}  {where}")
        else:
            out.append(f"largest {text}: none, every value equal")

    # LEF
    out.append("")
    pair = load(Lef, "frc.lef")
    if pair:
        compare_lef(*pair, differences, out)

    # netlist
    out.append("")
    pair = load(Netlist, "frc.v")
    if pair:
        compare_netlist(*pair, differences, out)

    # constraints
    out.append("")
    for name in CONSTRAINTS:
        pair = load(sdc_lines, name)
        if pair:
            compare_sdc(name, *pair, differences, out)

    out += ["", f"Differences beyond tolerance: {len(differences)}"]
    out += [f"  {line}" for line in differences]
    for failure in failures:
        out.append(f"compare_views: FAIL {failure}")
    if failures:
        verdict, status = f"compare_views: FAIL, views missing or not read completely: {len(failures)}", 2
    elif differences and args.expect_equal:
        verdict, status = f"compare_views: FAIL, {len(differences)} differences where none was expected", 1
    else:
        verdict, status = f"compare_views: every file read, {len(differences)} differences beyond tolerance", 0
    out.append(verdict)
    text = "\n".join(out) + "\n"
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
        text = "".join(f"compare_views: FAIL {failure}\n" for failure in failures) + \
            f"{verdict}\ncompare_views: report in {args.report}\n"
    sys.stdout.write(text)
    sys.exit(status)


if __name__ == "__main__":
    main()
