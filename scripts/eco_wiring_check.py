#!/usr/bin/env python3
"""Metal-only ECO against the release it patches: only the changed nets may differ, and each is connected."""

import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# DEF sections and entries

def sections(text, path):
    """Every top-level section of a DEF by keyword, as its lines without the header and END line."""
    found = {}
    lines = text.split("\n")
    i = 0
    while i < len(lines):
        match = re.match(r"([A-Z]+) \d+ ;$", lines[i])
        if match and match.group(1) not in ("ROW", "TRACKS", "GCELLGRID"):
            name = match.group(1)
            end = i + 1
            while end < len(lines) and lines[end] != f"END {name}":
                end += 1
            if end == len(lines):
                sys.exit(f"eco_wiring_check: {path} has no END {name}")
            found[name] = lines[i + 1:end]
            i = end
        i += 1
    return found


def header(text):
    """Everything ahead of the first section: die, rows, tracks and grid."""
    end = re.search(r"^(VIAS|NONDEFAULTRULES|REGIONS|COMPONENTS) \d+ ;$", text, flags=re.M)
    return text[:end.start()] if end else text


def entries(lines, what, path):
    found = {}
    current = None
    for line in lines:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in found:
                sys.exit(f"eco_wiring_check: {path} has {what} {current} twice")
            found[current] = [line]
        elif current is not None and line.startswith(" "):
            found[current].append(line)
        else:
            sys.exit(f"eco_wiring_check: {path}: unexpected line in {what}s: {line[:80]}")
    return {name: "\n".join(body) for name, body in found.items()}


class Def:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            sys.exit(f"eco_wiring_check: cannot read {path}: {error}")
        self.sections = sections(self.text, path)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                sys.exit(f"eco_wiring_check: {path} has no {name} section")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, flags=re.M)
        if units is None:
            sys.exit(f"eco_wiring_check: {path} has no UNITS")
        self.units = int(units.group(1))
        self.nets = entries(self.sections["NETS"], "net", path)
        self.components = entries(self.sections["COMPONENTS"], "component", path)
        self.vias = entries(self.sections.get("VIAS", []), "via", path)


# LEF geometry, in DEF units

class Library:
    def __init__(self, paths, units):
        self.units = units
        self.widths = {}
        self.routing = set()
        self.vias = {}
        self.macros = {}
        for path in paths:
            try:
                with open(path) as handle:
                    self.read(handle.read(), path)
            except OSError as error:
                sys.exit(f"eco_wiring_check: cannot read {path}: {error}")

    def scale(self, value):
        return int(round(float(value) * self.units))

    def read(self, text, path):
        lines = [line.split("#")[0].strip() for line in text.split("\n")]
        i = 0
        while i < len(lines):
            words = lines[i].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[i].endswith(";"):
                name = words[1]
                end = lines.index(f"END {name}", i)
                block = "\n".join(lines[i:end])
                if re.search(r"^TYPE ROUTING ;", block, flags=re.M):
                    self.routing.add(name)
                    width = re.search(r"^WIDTH ([\d.]+) ;", block, flags=re.M)
                    self.widths[name] = self.scale(width.group(1))
                i = end
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                end = lines.index(f"END {name}", i)
                self.vias[name] = self.shapes(lines[i + 1:end], path)
                i = end
            elif len(words) == 2 and words[0] == "MACRO":
                name = words[1]
                end = lines.index(f"END {name}", i)
                self.macros[name] = self.macro(lines[i + 1:end], path)
                i = end
            i += 1

    def shapes(self, lines, path):
        found = []
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                x1, y1, x2, y2 = (self.scale(value) for value in numbers[:4])
                found.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "POLYGON":
                sys.exit(f"eco_wiring_check: {path}: polygons are not read ({line[:60]})")
        return found

    def macro(self, lines, path):
        size = None
        pins = {}
        i = 0
        while i < len(lines):
            words = lines[i].replace(";", " ").split()
            if words and words[0] == "SIZE":
                size = (self.scale(words[1]), self.scale(words[3]))
            elif len(words) == 2 and words[0] == "PIN":
                name = words[1]
                end = lines.index(f"END {name}", i)
                pins[name] = self.shapes(lines[i + 1:end], path)
                i = end
            elif words and words[0] == "OBS":
                end = lines.index("END", i)
                i = end
            i += 1
        return size, pins


def transform(x, y, orient, width, height):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


def place(shape, at, orient, size):
    layer, x1, y1, x2, y2 = shape
    ax, ay = transform(x1, y1, orient, *size)
    bx, by = transform(x2, y2, orient, *size)
    return (layer, min(ax, bx) + at[0], min(ay, by) + at[1], max(ax, bx) + at[0], max(ay, by) + at[1])


# vias of the DEF, by their rule or their rectangles

def def_via(body):
    if "+ VIARULE" in body:
        def numbers(key, count):
            match = re.search(rf"\+ {key}((?: -?\d+){{{count}}})", body)
            return [int(value) for value in match.group(1).split()] if match else [0] * count
        bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body).groups()
        cut_x, cut_y = numbers("CUTSIZE", 2)
        space_x, space_y = numbers("CUTSPACING", 2)
        bottom_x, bottom_y, top_x, top_y = numbers("ENCLOSURE", 4)
        rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in body else (1, 1)
        origin_x, origin_y = numbers("ORIGIN", 2)
        offsets = numbers("OFFSET", 4)
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        x1, y1 = origin_x - width // 2, origin_y - height // 2
        x2, y2 = x1 + width, y1 + height
        return [
            (bottom, x1 - bottom_x + offsets[0], y1 - bottom_y + offsets[1], x2 + bottom_x + offsets[0], y2 + bottom_y + offsets[1]),
            (cut, x1, y1, x2, y2),
            (top, x1 - top_x + offsets[2], y1 - top_y + offsets[3], x2 + top_x + offsets[2], y2 + top_y + offsets[3]),
        ]
    shapes = []
    for layer, first, second in re.findall(r"\+ RECT (\S+) \(([^)]*)\) \(([^)]*)\)", body):
        x1, y1 = (int(value) for value in first.split())
        x2, y2 = (int(value) for value in second.split())
        shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not shapes:
        sys.exit(f"eco_wiring_check: via definition not understood: {body[:80]}")
    return shapes


# regular wiring of one net

def net_shapes(body, library, via_shapes, rule_widths):
    """Metal shapes of a net's wiring, each via as one group of shapes."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", body)
    if match is None:
        return []
    ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
    widths = rule_widths.get(ndr.group(1), {}) if ndr else {}
    text = body[match.start():]
    text = re.sub(r"\+ (SOURCE|USE|WEIGHT|PATTERN|NONDEFAULTRULE|SHIELDNET|FIXEDBUMP)\b.*", "", text)
    tokens = re.findall(r"\(|\)|[^\s()]+", text.replace(";", " "))
    groups = []
    i = 0
    layer = None
    last = None
    width = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", "NEW"):
            if token == "+":
                i += 1
            i += 1
            layer = tokens[i]
            width = widths.get(layer, library.widths.get(layer, 0))
            last = None
            i += 1
        elif token == "TAPER":
            width = library.widths.get(layer, 0)
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif token == "VIRTUAL":
            last = None
            i += 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:i + 6])
            groups.append([(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)])
            i += 7
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width // 2
            point = (x, y, extension)
            if last is not None:
                groups.append([segment(layer, last, point, width)])
            last = point
            i = close + 1
        else:
            if token not in via_shapes:
                raise ValueError(f"unknown via or keyword {token}")
            shapes = [(name, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                      for name, x1, y1, x2, y2 in via_shapes[token]]
            groups.append(shapes)
            metals = [shape[0] for shape in shapes if shape[0] in library.routing]
            others = [name for name in metals if name != layer]
            if others:
                layer = others[0]
                width = widths.get(layer, library.widths.get(layer, 0))
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTATIONS:
                i += 1
    return groups


def segment(layer, start, end, width):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    if y1 == y2:
        return (layer, x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        return (layer, x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise ValueError(f"diagonal wire on {layer} from {start[:2]} to {end[:2]}")


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def pin_groups(body, layout, library, via_shapes, rule_widths):
    """Groups of a net's pins joined by its own metal, the pieces of wire that reach no pin, and the shape count."""
    head = re.split(r"\n\s*\+ ", body, maxsplit=1)[0]
    pins = []
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        if instance == "PIN":
            pins.append((f"PIN {pin}", layout.port_shapes(pin)))
            continue
        line = layout.components.get(instance)
        if line is None:
            raise ValueError(f"no component {instance}")
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
        master = line.split()[2]
        if master not in library.macros:
            raise ValueError(f"no LEF macro {master}")
        size, ports = library.macros[master]
        if pin not in ports:
            raise ValueError(f"{master} has no pin {pin}")
        at = (int(placed.group(2)), int(placed.group(3)))
        pins.append((f"{instance}/{pin}", [place(shape, at, placed.group(4), size) for shape in ports[pin]]))

    wires = net_shapes(body, library, via_shapes, rule_widths)
    nodes = [[shape for shape in shapes if shape[0] in library.routing] for _, shapes in pins]
    nodes += [[shape for shape in shapes if shape[0] in library.routing] for shapes in wires]
    parent = list(range(len(nodes)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    boxes = defaultdict(list)
    for node, shapes in enumerate(nodes):
        for shape in shapes:
            boxes[shape[0]].append((shape, node))
    for items in boxes.values():
        items.sort(key=lambda item: item[0][1])
        for index, (shape, node) in enumerate(items):
            for other, other_node in items[index + 1:]:
                if other[1] > shape[3]:
                    break
                if touch(shape, other):
                    parent[find(node)] = find(other_node)

    groups = defaultdict(list)
    for index, (pin, _) in enumerate(pins):
        groups[find(index)].append(pin)
    stray = {find(node) for node in range(len(pins), len(nodes))} - set(groups)
    return list(groups.values()), len(stray), len(wires)


class Layout(Def):
    def __init__(self, path):
        super().__init__(path)
        self.ports = entries(self.sections.get("PINS", []), "pin", path)

    def port_shapes(self, name):
        body = self.ports.get(name)
        if body is None:
            raise ValueError(f"no pin {name}")
        shapes = []
        for port in re.split(r"\+ PORT", body):
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if placed is None:
                continue
            at = (int(placed.group(2)), int(placed.group(3)))
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                                      r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shape = (layer, int(x1), int(y1), int(x2), int(y2))
                shapes.append(place(shape, at, placed.group(4), (0, 0)))
        return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="final DEF of the release being patched")
    parser.add_argument("--after", required=True, help="final DEF of the ECO")
    parser.add_argument("--nets", required=True, help="file of changed net names")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--drc", action="append", default=[], help="router report that must list no violation")
    parser.add_argument("--cells-may-change", help="pattern of component names that the edit may add, remove or move")
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            changed = set(handle.read().split())
    except OSError as error:
        sys.exit(f"eco_wiring_check: cannot read {args.nets}: {error}")
    if not changed:
        sys.exit(f"eco_wiring_check: {args.nets} lists no nets")
    before = Def(args.before)
    after = Layout(args.after)
    if before.units != after.units:
        sys.exit("eco_wiring_check: the two DEFs have different units")
    failures = []

    # die, sections and components
    if header(before.text) != header(after.text):
        failures.append("die, rows or tracks differ")
    for name in sorted(set(before.sections) | set(after.sections)):
        if name in ("NETS", "VIAS", "COMPONENTS"):
            continue
        if before.sections.get(name) != after.sections.get(name):
            failures.append(f"section {name} differs")
    free = re.compile(args.cells_may_change) if args.cells_may_change else None
    moved = [name for name in before.components if after.components.get(name) != before.components[name]]
    added = sorted(set(after.components) - set(before.components))
    allowed = [name for name in moved + added if free and free.search(name)]
    strict = [name for name in moved + added if not (free and free.search(name))]
    if strict:
        failures.append(f"{len(strict)} components moved, changed, removed or added (first {', '.join(strict[:5])})")
    print(f"eco_wiring_check: {len(after.components):,d} components, {len(strict)} differ"
          + (f", and {len(allowed)} that may" if free else ""))

    # Vias of the release stay as they are, and new ones may be added.
    changed_vias = [name for name in before.vias if after.vias.get(name) != before.vias[name]]
    if changed_vias:
        failures.append(f"via definitions changed or removed: {', '.join(changed_vias[:5])}")
    print(f"eco_wiring_check: {len(after.vias)} via definitions, {len(set(after.vias) - set(before.vias))} new")

    # unchanged nets, byte for byte
    differing = []
    for name in sorted(set(before.nets) | set(after.nets)):
        if name in changed:
            continue
        if name not in after.nets:
            differing.append(f"{name} (removed)")
        elif name not in before.nets:
            differing.append(f"{name} (new)")
        elif before.nets[name] != after.nets[name]:
            old_head = re.split(r"\n\s*\+ (?:ROUTED|FIXED|COVER)", before.nets[name])[0]
            new_head = re.split(r"\n\s*\+ (?:ROUTED|FIXED|COVER)", after.nets[name])[0]
            differing.append(f"{name} ({'pins' if old_head != new_head else 'wiring'})")
    same = len(set(before.nets) & set(after.nets) - changed) - len(differing)
    print(f"eco_wiring_check: {same:,d} unchanged nets identical, {len(differing)} differ")
    if differing:
        failures.append(f"{len(differing)} nets that are not listed as changed differ: {', '.join(differing[:10])}")

    # changed nets, connected by their own metal
    library = Library(args.lef, after.units)
    via_shapes = {name: shapes for name, shapes in library.vias.items()}
    for name, body in after.vias.items():
        via_shapes[name] = def_via(body)
    rule_widths = {}
    for rule in re.split(r"\n    - ", "\n" + "\n".join(after.sections.get("NONDEFAULTRULES", [])))[1:]:
        rule_name = rule.split()[0]
        rule_widths[rule_name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    for name in sorted(changed):
        if name not in after.nets:
            state = "removed" if name in before.nets else "missing"
            print(f"eco_wiring_check: changed net {name} {state}")
            if name not in before.nets:
                failures.append(f"changed net {name} is in neither DEF")
            continue
        try:
            groups, stray, shapes = pin_groups(after.nets[name], after, library, via_shapes, rule_widths)
            metals = []
            for layout in (before, after):
                wires = net_shapes(layout.nets.get(name, ""), library, via_shapes, rule_widths)
                used = {shape[0] for group in wires for shape in group} & library.routing
                metals.append(",".join(sorted(used, key=lambda layer: (len(layer), layer))) or "none")
        except (ValueError, IndexError, AttributeError) as error:
            failures.append(f"changed net {name}: {error}")
            continue
        pins = sum(len(group) for group in groups)
        print(f"eco_wiring_check: changed net {name}: {pins} pins in {len(groups)} connected group(s), "
              f"{shapes} wire shapes, {stray} pieces reaching no pin, metal {metals[0]} before, {metals[1]} after")
        if len(groups) > 1:
            failures.append(f"changed net {name} is open: {' | '.join(', '.join(group[:3]) for group in groups[:4])}")
        if stray:
            failures.append(f"changed net {name} has {stray} pieces of wire that reach no pin")
        if name in before.nets and before.nets[name] == after.nets[name]:
            print(f"eco_wiring_check: note: changed net {name} is the same as in the release")

    # router reports
    for path in args.drc:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            failures.append(f"cannot read router report {path}: {error}")
            continue
        if text.strip():
            failures.append(f"router report {path} lists violations")
        else:
            print(f"eco_wiring_check: {path} lists no violations")

    for failure in failures:
        print(f"eco_wiring_check: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("eco_wiring_check: PASS")


if __name__ == "__main__":
    main()
