#!/usr/bin/env python3
"""Hand-off views in one folder, each checked against the final layout."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from lef_keepout import OPEN_METALS, keepout_from_def
from scan_description import CHAINS, Netlist, verify

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
# nominal voltage and temperature of each corner's cell libraries
OPERATING_POINTS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
CLOCKS = ("clk", "ref_clk")
CLOCK_TRANSITION = 40.0

# Port budgets in ps against the mean clock arrival, as (port pattern, direction, max, min).
FUNC_BUDGETS = [
    (r"s_axis_t\w+", "input", 400, 0),
    (r"m_axis_credit_\w+", "input", 400, 0),
    (r"s_axis_credit_\w+", "output", 450, 0),
    (r"m_axis_t\w+|parity_error", "output", 500, 0),
]
FUNC_CONSTANT = {"scan_mode": 0, "scan_en": 0, "scan_in": 0}
SHIFT_CONSTANT = {"scan_mode": 1, "scan_en": 1}
SHIFT_BUDGET = 2000
# rst_n's release is timed 100 ps either side of a clk edge (FRC interface, Resets)
RESET_LEAD = 100
PERIODS = {"func": {"clk": None, "ref_clk": 10000}, "shift": {"clk": 10000, "ref_clk": 10000}}

SUMMARIES = ["frc_scan.json", "frc_kit.txt", "tighten.py", "frc_trunk_layers.rpt", "trunk_layers.py"]
COPIES = {"tighten.py": ROOT / "kit" / "tighten.py", "trunk_layers.py": ROOT / "scripts" / "trunk_layers.py"}
TRUNK_SHARE = 95.0


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# layout

class Layout:
    """Die, pins and their shapes from the final DEF, in um."""

    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        self.units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, flags=re.M)
        self.die = tuple(int(value) / self.units for value in die.groups())
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S)
        self.pins = {}
        for item in section.group(1).split(";\n"):
            head = re.match(r"\s*- (\S+) \+ NET \S+", item)
            if not head:
                continue
            direction = re.search(r"\+ DIRECTION (\w+)", item)
            use = re.search(r"\+ USE (\w+)", item)
            shapes = set()
            for port in item.split("+ PORT")[1:]:
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not place or place.group(3) != "N":
                    raise SystemExit(f"check_handoff: pin {head.group(1)} has no place or an unread orientation")
                x, y = int(place.group(1)), int(place.group(2))
                for layer, *corners in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    x0, y0, x1, y1 = (int(value) for value in corners)
                    shapes.add((layer, self.rect((x + x0, y + y0, x + x1, y + y1))))
            self.pins[head.group(1)] = {
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
                "shapes": shapes,
            }
        self.signal = {name: pin for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}

    def rect(self, values):
        return tuple(round(value / self.units, 3) for value in values)

    def side(self, shapes):
        sides = set()
        for _, (x0, y0, x1, y1) in shapes:
            if x0 <= self.die[0]:
                sides.add("west")
            if x1 >= self.die[2]:
                sides.add("east")
            if y0 <= self.die[1]:
                sides.add("south")
            if y1 >= self.die[3]:
                sides.add("north")
        return "+".join(sorted(sides)) or "inside"


# abstract

def clock_to_output(text, port):
    """Largest table value of the clk arcs into one output pin, in the library's time unit."""
    body = pin_body(text, port)
    if body is None:
        return None
    values = []
    for arc in re.finditer(r'timing\(\)\s*\{(.*?related_pin\s*:\s*"clk".*?)\n\s{6}\}', body, flags=re.S):
        for table in re.finditer(r"cell_(rise|fall)\([^)]*\)\s*\{\s*values\((.*?)\);", arc.group(1), flags=re.S):
            values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
    return max(values) if values else None


def obstructions(text):
    """Rectangles of the abstract's OBS section by layer, in um."""
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, flags=re.M | re.S)
    layers, layer = {}, None
    for line in section.group(1).splitlines() if section else []:
        if match := re.fullmatch(r"\s*LAYER (\w+) ;", line):
            layer = match.group(1)
            layers.setdefault(layer, [])
        elif match := re.fullmatch(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
            layers[layer].append(tuple(float(value) for value in match.groups()))
        else:
            return None
    return layers


def lef_pins(text):
    """Direction, use and shapes of every PIN of the abstract, in um."""
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, flags=re.M | re.S):
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin.group(2), flags=re.M)
        use = re.search(r"^\s*USE (\w+) ;", pin.group(2), flags=re.M)
        shapes, layer = set(), None
        for line in pin.group(2).splitlines():
            if match := re.fullmatch(r"\s*LAYER (\w+) ;", line):
                layer = match.group(1)
            elif match := re.fullmatch(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.add((layer, tuple(round(float(value), 3) for value in match.groups())))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                              "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return pins


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def check_keepout(text, keepout, failures):
    """Below M5 the abstract must leave the keep-out open and obstruct the rest of the outline."""
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    layers = obstructions(text)
    if not size or layers is None:
        failures.append("frc.lef has an unread SIZE or OBS line")
        return
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    for layer, rects in layers.items():
        opened = layer in OPEN_METALS or not re.fullmatch(r"(M|V)\d+|Pad", layer)
        covered = sum(area(rect) for rect in rects)
        inside = sum(overlap(rect, keepout) for rect in rects)
        wanted = area(outline) - (area(keepout) if opened else 0.0)
        if opened and inside > 0:
            failures.append(f"frc.lef obstructs {inside:.2f} um2 of the keep-out on {layer}")
        if abs(covered - wanted) > 1e-3:
            failures.append(f"frc.lef obstructs {covered:.2f} um2 on {layer}, {wanted:.2f} expected")
    for metal in OPEN_METALS + ("M5", "M6", "M7", "M8", "M9"):
        if metal not in layers:
            failures.append(f"frc.lef has no obstruction on {metal}")
    for name, pin in lef_pins(text).items():
        for layer, rect in pin["shapes"]:
            if layer in OPEN_METALS and overlap(rect, keepout) > 0:
                failures.append(f"frc.lef pin {name} lies in the keep-out on {layer}")
    print("check_handoff: keep-out %g %g %g %g um open on %d layers of the abstract, obstructed on M5 to M9" % (
        *keepout, sum(1 for layer in layers if layer in OPEN_METALS or not re.fullmatch(r"(M|V)\d+|Pad", layer))))


def check_lef(path, layout, failures):
    text = path.read_text()
    if not re.search(r"^MACRO frc$", text, flags=re.M):
        failures.append("frc.lef has no MACRO frc")
        return
    size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, flags=re.M)
    die = (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1])
    if not size or (round(float(size.group(1)), 3), round(float(size.group(2)), 3)) != tuple(round(v, 3) for v in die):
        failures.append(f"frc.lef SIZE {size.groups() if size else None} differs from the die {die[0]:g} x {die[1]:g} um")
    check_keepout(text, keepout_from_def(layout.path), failures)

    pins = lef_pins(text)
    for name in sorted(set(layout.pins) - set(pins)):
        failures.append(f"frc.lef lacks pin {name}")
    for name in sorted(set(pins) - set(layout.pins)):
        failures.append(f"frc.lef has pin {name}, which the layout lacks")
    sides, layers, moved = {}, {}, 0
    for name in sorted(set(pins) & set(layout.pins)):
        want, have = layout.pins[name], pins[name]
        if have["direction"] != want["direction"]:
            failures.append(f"frc.lef pin {name} is {have['direction']}, the layout's is {want['direction']}")
        want_side, have_side = layout.side(want["shapes"]), layout.side(have["shapes"])
        want_layers = sorted({layer for layer, _ in want["shapes"]})
        have_layers = sorted({layer for layer, _ in have["shapes"]})
        if have_side != want_side:
            failures.append(f"frc.lef pin {name} is on the {have_side} side, the layout's on the {want_side}")
        if have_layers != want_layers:
            failures.append(f"frc.lef pin {name} is on {have_layers}, the layout's on {want_layers}")
        if have["shapes"] != want["shapes"]:
            moved += 1
            if moved <= 5:
                failures.append(f"frc.lef pin {name} shapes differ from the layout's")
        if name not in layout.signal:
            continue
        sides[want_side] = sides.get(want_side, 0) + 1
        for layer in want_layers:
            layers[layer] = layers.get(layer, 0) + 1
    if moved > 5:
        failures.append(f"frc.lef has {moved} pins whose shapes differ from the layout's")
    print("check_handoff: frc.lef %d pins as in the layout, signal pins by side %s, by layer %s" % (
        len(pins), ", ".join(f"{side} {count}" for side, count in sorted(sides.items())),
        ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))))


# Liberty

def pin_body(text, name):
    start = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(name), text)
    if not start:
        return None
    depth = 0
    for end in range(start.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[start.end():end]
    return None


def liberty_pins(text):
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, flags=re.M):
        pins[match.group(1)] = match.group(2).upper()
    return pins


def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, flags=re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            found[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    return found


def at_transition(index, values, transition):
    """Linear interpolation of a one-dimensional table."""
    if len(index) != len(values):
        return None
    for number in range(1, len(index)):
        if transition <= index[number] or number == len(index) - 1:
            low, high = index[number - 1], index[number]
            share = (transition - low) / (high - low) if high > low else 0.0
            return values[number - 1] + share * (values[number] - values[number - 1])
    return values[0]


def clock_tree_path(text, clock, kind, tables):
    """Largest rise or fall value of the clock's min or max clock tree path at the clock slew limit."""
    body = pin_body(text, clock)
    if body is None:
        return None
    arc = re.search(r"timing_type\s*:\s*%s_clock_tree_path\s*;(.*?)\n\s{6}\}" % kind, body, flags=re.S)
    if not arc:
        return None
    results = []
    for template, values in re.findall(r'cell_(?:rise|fall)\((\w+)\)\s*\{\s*values\("([^"]*)"\)', arc.group(1)):
        if template not in tables:
            return None
        results.append(at_transition(tables[template], [float(value) for value in values.split(",")],
                                     CLOCK_TRANSITION))
    if not results or None in results:
        return None
    return max(results) if kind == "max" else min(results)


def check_liberty(folder, layout, failures):
    texts = {}
    for mode in MODES:
        for corner in CORNERS:
            view = corner if mode == "func" else f"shift_{corner}"
            path = folder / f"frc_{view}.lib"
            if not path.is_file():
                continue
            text = path.read_text()
            texts[mode, corner] = text
            name = re.search(r"^library\s*\((\w+)\)", text, flags=re.M)
            if not name or name.group(1) != f"frc_{view}":
                failures.append(f"frc_{view}.lib names its library {name.group(1) if name else 'nothing'}")
            if not re.search(r'cell\s*\("?frc"?\)', text):
                failures.append(f"frc_{view}.lib has no cell frc")
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
            point = (float(voltage.group(1)) if voltage else None, float(temperature.group(1)) if temperature else None)
            if point != OPERATING_POINTS[corner]:
                failures.append(f"frc_{view}.lib is at {point[0]} V and {point[1]} C, {corner.upper()} is at "
                                f"{OPERATING_POINTS[corner][0]} V and {OPERATING_POINTS[corner][1]} C")
            if "set_driving_cell" in text:
                failures.append(f"frc_{view}.lib mentions a driving cell")
            pins = liberty_pins(text)
            want = {name: pin["direction"] for name, pin in layout.signal.items()}
            missing, extra = set(want) - set(pins), set(pins) - set(want)
            turned = [name for name in set(want) & set(pins) if want[name] != pins[name]]
            if missing or extra or turned:
                failures.append(f"frc_{view}.lib pins differ from the layout's: {len(missing)} missing, "
                                f"{len(extra)} extra, {len(turned)} with another direction")
            if not all(f'pg_pin("{supply}")' in text for supply in ("VDD", "VSS")):
                failures.append(f"frc_{view}.lib has no pg_pin VDD or VSS")

    for mode in MODES:
        views = {corner: texts.get((mode, corner)) for corner in CORNERS}
        if None in views.values():
            continue
        bodies = [re.sub(r"library\s*\(\w+\)", "", text) for text in views.values()]
        if len(set(bodies)) != len(bodies):
            failures.append(f"two corners' {mode} Liberty views are the same")

        port = "m_axis_tvalid" if mode == "func" else "scan_out[0]"
        delays = {corner: clock_to_output(text, port) for corner, text in views.items()}
        print("check_handoff: %s clock to %s (ps) %s" % (mode, port, ", ".join(
            f"{corner.upper()} {delay:.1f}" if delay is not None else f"{corner.upper()} none"
            for corner, delay in delays.items())))
        if None in delays.values():
            failures.append(f"a {mode} view has no clk arc to {port}")
        elif not delays["ff"] < delays["tt"] < delays["ss"]:
            failures.append(f"{mode} clock to {port} does not fall from SS through TT to FF")

        # In shift the clock mux feeds the time base from clk, so ref_clk reaches no register.
        for clock in CLOCKS if mode == "func" else ("clk",):
            paths = {}
            for corner, text in views.items():
                tables = templates(text)
                paths[corner] = (clock_tree_path(text, clock, "min", tables), clock_tree_path(text, clock, "max", tables))
            print("check_handoff: %s %s insertion at %g ps slew (ps) %s" % (mode, clock, CLOCK_TRANSITION, ", ".join(
                f"{corner.upper()} {low:.1f} to {high:.1f}" if None not in (low, high) else f"{corner.upper()} none"
                for corner, (low, high) in paths.items())))
            if any(None in pair for pair in paths.values()):
                failures.append(f"a {mode} view has no clock tree path for {clock}")
            elif any(low > high for low, high in paths.values()):
                failures.append(f"a {mode} view gives {clock} a shorter max than min clock tree path")
            elif not paths["ff"][1] < paths["tt"][1] < paths["ss"][1]:
                failures.append(f"{mode} {clock} insertion does not fall from SS through TT to FF")

        for corner, text in views.items():
            view = corner if mode == "func" else f"shift_{corner}"
            for chain in range(CHAINS):
                body = pin_body(text, f"scan_in[{chain}]") or ""
                constrained = re.search(r"timing_type\s*:\s*setup_rising", body) and re.search(r"timing_type\s*:\s*hold_rising", body)
                driven = clock_to_output(text, f"scan_out[{chain}]")
                if mode == "shift" and (not constrained or driven is None):
                    failures.append(f"frc_{view}.lib lacks the setup and hold of scan_in[{chain}] or clk to scan_out[{chain}]")
                if mode == "func" and "timing()" in body:
                    failures.append(f"frc_{view}.lib times scan_in[{chain}], which functional mode holds low")


# netlist and parasitics

def netlist_ports(text):
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    return ports


def check_netlist(path, layout, failures):
    ports = netlist_ports(path.read_text())
    want = {name: pin["direction"] for name, pin in layout.signal.items()}
    if ports != want:
        missing, extra = set(want) - set(ports), set(ports) - set(want)
        turned = [name for name in set(want) & set(ports) if want[name] != ports[name]]
        failures.append(f"frc.v ports differ from the layout's pins: {len(missing)} missing, {len(extra)} extra, "
                        f"{len(turned)} with another direction")


def check_spef(folder, layout, failures):
    first = None
    for corner in CORNERS:
        path = folder / f"frc_{corner}.spef"
        text = path.read_text()
        if not re.search(r'^\*DESIGN "frc"$', text[:2000], flags=re.M):
            failures.append(f"frc_{corner}.spef is not of design frc")
        section = re.search(r"^\*PORTS\n(.*?)\n\n?\*D_NET", text, flags=re.M | re.S)
        names = {}
        if section:
            mapping = dict(re.findall(r"^(\*\d+) (\S+)$", text[:section.start()], flags=re.M))
            for line in section.group(1).splitlines():
                fields = line.split()
                if len(fields) >= 2:
                    names[mapping.get(fields[0], fields[0])] = {"I": "INPUT", "O": "OUTPUT", "B": "INOUT"}.get(fields[1])
        want = {name: pin["direction"] for name, pin in layout.signal.items()}
        if names != want:
            failures.append(f"frc_{corner}.spef ports differ from the layout's pins ({len(names)} against {len(want)})")

        # The platform has one set of extraction rules, so the corners differ only in rounding.
        lines = text.splitlines()
        if first is None:
            first = (corner, lines)
            continue
        differing = sum(1 for one, other in zip(first[1], lines) if one != other) + abs(len(lines) - len(first[1]))
        print(f"check_handoff: frc_{corner}.spef differs from frc_{first[0]}.spef in {differing} of {len(lines):,d} lines")


# constraints

def sdc_statements(text):
    return [statement.strip() for statement in re.sub(r"\\\n\s*", " ", text).splitlines()
            if statement.strip() and not statement.startswith("#")]


def sdc_ports(statement):
    return re.findall(r"\[get_ports \{([^}]+)\}\]", statement)


def check_sdc(folder, mode, layout, netlist, failures):
    path = folder / f"frc_{mode}.sdc"
    statements = sdc_statements(path.read_text())
    label = f"frc_{mode}.sdc"

    periods = {}
    for statement in statements:
        if match := re.match(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]", statement):
            periods[match.group(1)] = float(match.group(2))
            if match.group(1) != match.group(3):
                failures.append(f"{label} puts clock {match.group(1)} on port {match.group(3)}")
    if periods != {clock: float(period) for clock, period in PERIODS[mode].items()}:
        failures.append(f"{label} creates clocks {periods}, {PERIODS[mode]} expected")

    delays, constants, references = {}, {}, set()
    for statement in statements:
        if match := re.match(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] (-min|-max)", statement):
            for port in sdc_ports(statement):
                delays[port, match.group(4)[1:]] = (match.group(1).upper(), float(match.group(2)), match.group(3))
            references.update(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", statement))
        elif match := re.match(r"set_case_analysis (\d) ", statement):
            for port in sdc_ports(statement):
                constants[port] = int(match.group(1))
    named = {port for port, _ in delays} | set(constants)
    for statement in statements:
        named.update(sdc_ports(statement))
    for port in sorted(named - set(layout.pins)):
        failures.append(f"{label} names port {port}, which the layout lacks")

    expected = {}
    for port, pin in layout.signal.items():
        if port in CLOCKS:
            continue
        if mode == "shift":
            expected[port] = (pin["direction"], SHIFT_BUDGET, 0)
            continue
        for pattern, direction, high, low in FUNC_BUDGETS:
            if re.fullmatch(pattern, base(port)):
                expected[port] = (direction.upper(), high, low)
        if port == "rst_n":
            expected[port] = ("INPUT", periods.get("clk", 0) - RESET_LEAD, RESET_LEAD)
    wrong = []
    for port, (direction, high, low) in sorted(expected.items()):
        have = (delays.get((port, "max")), delays.get((port, "min")))
        if have != ((direction, float(high), "clk"), (direction, float(low), "clk")):
            wrong.append(port)
    extra = sorted({port for port, _ in delays} - set(expected))
    if wrong:
        failures.append(f"{label} misses the budget of {len(wrong)} ports, {wrong[0]} first")
    if extra:
        failures.append(f"{label} gives a budget to {len(extra)} ports without one, {extra[0]} first")

    want_constants = FUNC_CONSTANT if mode == "func" else SHIFT_CONSTANT
    for port in layout.signal:
        if base(port) in want_constants and constants.get(port) != want_constants[base(port)]:
            failures.append(f"{label} does not hold {port} at {want_constants[base(port)]}")
    for port in sorted(set(constants) - {port for port in layout.signal if base(port) in want_constants}):
        failures.append(f"{label} holds {port} constant")

    for reference in sorted(references):
        instance = reference.rsplit("/", 1)[0]
        if not re.match(r"(SDF|DFF)", netlist.cells.get(instance, "")):
            failures.append(f"{label} counts budgets from {reference}, which is no register clock pin of the netlist")

    if mode == "func":
        bounded = " ".join(statement for statement in statements if statement.startswith("set_max_delay"))
        for port in [port for port in layout.signal if base(port) in ("scan_out", "ref_rst_n")]:
            if f"{{{port}}}" not in bounded:
                failures.append(f"{label} does not bound {port} with a maximum delay")

    derate = re.search(r"^set_timing_derate -cell_delay -late ([\d.]+)$", "\n".join(statements), flags=re.M)
    print(f"check_handoff: {label} clk {periods.get('clk', 0):g} ps, {len(expected)} port budgets, "
          f"{len(constants)} ports held constant, late cell derate {derate.group(1) if derate else 'none'}")
    return float(derate.group(1)) if derate else None


# summaries

def check_summaries(folder, sdc_derate, failures):
    for name, source in COPIES.items():
        path = folder / name
        if path.is_file() and source.is_file() and path.read_bytes() != source.read_bytes():
            failures.append(f"{name} differs from the repository's {source.relative_to(ROOT)}")

    kit = folder / "frc_kit.txt"
    if kit.is_file():
        text = kit.read_text()
        rows = re.findall(r"^(\S+\.lib(?:\.gz)?)\s+(\w+) (\w+)\s+(\d+)\s+(\d+)\s+\S.*?\s(\S+)$", text, flags=re.M)
        if not rows:
            failures.append("frc_kit.txt lists no library")
        for name, time_unit, _, limits, lowered, after in rows:
            limit = {"ps": 60.0, "ns": 0.06}.get(time_unit)
            if limit is None or float(after) != limit or int(lowered) == 0:
                failures.append(f"frc_kit.txt gives {name} a limit of {after} {time_unit} after {lowered} changes")
        aged = re.search(r"^frc_cell_late_aged\s+([\d.]+)", text, flags=re.M)
        if not aged:
            failures.append("frc_kit.txt gives no aged late derate")
        elif sdc_derate is not None and abs(float(aged.group(1)) - sdc_derate) > 1e-6:
            failures.append(f"frc_kit.txt gives an aged late derate of {aged.group(1)}, the SDC {sdc_derate:g}")
        else:
            print(f"check_handoff: frc_kit.txt {len(rows)} libraries tightened, aged late derate {aged.group(1)}")

    trunk = folder / "frc_trunk_layers.rpt"
    if trunk.is_file():
        summary = re.search(r"^trunk_layers: (\d+) nets, ([\d.]+) um of wire, ([\d.]+)% on M6 and M7", trunk.read_text(), flags=re.M)
        if not summary:
            failures.append("frc_trunk_layers.rpt has no summary line")
        elif float(summary.group(3)) < TRUNK_SHARE:
            failures.append(f"frc_trunk_layers.rpt gives {summary.group(3)}% on M6 and M7, under {TRUNK_SHARE:g}%")
        else:
            print(f"check_handoff: clock trunk {summary.group(3)}% on M6 and M7 over {summary.group(1)} nets")


def check_scan(path, netlist, failures):
    try:
        description = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        failures.append(f"frc_scan.json does not read: {error}")
        return
    problems = verify(description, netlist)
    failures += [f"frc_scan.json {problem}" for problem in problems[:10]]
    if len(problems) > 10:
        failures.append(f"frc_scan.json has {len(problems) - 10} more mismatches")
    if not problems:
        lengths = [chain["length"] for chain in description["chains"]]
        print(f"check_handoff: frc_scan.json {len(lengths)} chains, {sum(lengths)} flops, "
              f"{min(lengths)} to {max(lengths)} long, every link found in frc.v")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final layout")
    parser.add_argument("--gds", type=Path, help="final GDS, by default beside the DEF")
    parser.add_argument("--netlist", type=Path, help="final netlist, by default beside the DEF")
    parser.add_argument("--clk-period", type=int, required=True, help="core clock period of the grade, ps")
    args = parser.parse_args()
    PERIODS["func"]["clk"] = args.clk_period
    gds = args.gds or args.def_file.with_name("final.gds")
    final_netlist = args.netlist or args.def_file.with_name("final.v")

    views = ["frc.gds", "frc.lef", "frc.v"]
    views += [f"frc_{corner}.lib" for corner in CORNERS]
    views += [f"frc_{corner}.spef" for corner in CORNERS]
    views += [f"frc_shift_{corner}.lib" for corner in CORNERS]
    views += [f"frc_{mode}.sdc" for mode in MODES]
    views += SUMMARIES

    failures = []
    for name in views:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
        else:
            print(f"check_handoff: {name:20s} {path.stat().st_size:>12,d} bytes")
    for path in (args.def_file, gds, final_netlist):
        if not path.is_file():
            failures.append(f"the layout's {path} is missing")
    if failures:
        for failure in failures:
            print(f"check_handoff: FAIL {failure}")
        sys.exit(1)

    layout = Layout(args.def_file)
    folder = args.folder

    if digest(folder / "frc.gds") != digest(gds):
        failures.append(f"frc.gds is not the layout's {gds.name}")
    with open(folder / "frc.gds", "rb") as handle:
        if b"\x00\x08\x06\x06frc\x00" not in handle.read():
            failures.append("frc.gds holds no structure frc")
    if digest(folder / "frc.v") != digest(final_netlist):
        failures.append(f"frc.v is not the layout's {final_netlist.name}")
    check_netlist(folder / "frc.v", layout, failures)
    netlist = Netlist(folder / "frc.v")

    check_lef(folder / "frc.lef", layout, failures)
    check_liberty(folder, layout, failures)
    check_spef(folder, layout, failures)
    derates = {mode: check_sdc(folder, mode, layout, netlist, failures) for mode in MODES}
    check_scan(folder / "frc_scan.json", netlist, failures)
    check_summaries(folder, derates["func"], failures)

    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
