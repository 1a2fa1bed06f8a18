"""Flat gate-level netlist, Liberty functions and drive, and DEF placement, for the spare-cell map."""

import collections
import gzip
import re

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")
SEQUENTIAL = ("SDF", "DFF", "ICG", "TIE", "DHL", "DLL")


# netlist

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "module"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if not instances:
        raise SystemExit(f"no instances read from {path}")
    return instances


class Netlist:
    def __init__(self, instances):
        self.instances = instances
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, connections) in instances.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self._support = {}

    def cell(self, name):
        return self.instances[name][0]

    def is_stop(self, name):
        cell = self.cell(name)
        return cell.startswith(SEQUENTIAL) or "fakeram" in cell

    def support(self, net):
        """Registers, macros and ports that a net depends on through logic."""
        if net in self._support:
            return self._support[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self._support:
                continue
            if current not in self.driver or self.is_stop(self.driver[current][0]):
                source = self.driver[current][0] if current in self.driver else current
                self._support[current] = frozenset([source])
                continue
            name, _ = self.driver[current]
            inputs = [n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS]
            if expanded:
                result = set()
                for n in inputs:
                    result |= self._support[n]
                self._support[current] = frozenset(result)
            else:
                stack.append((current, True))
                stack.extend((n, False) for n in inputs if n not in self._support)
        return self._support[net]

    def cone(self, nets):
        """Nets and gates between the given nets and registers, macros or ports."""
        seen, gates, stack = set(), [], list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if self.is_stop(name):
                continue
            gates.append(name)
            stack.extend(n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS)
        return seen, gates


# Liberty

def _read(path):
    return gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()


def _block_end(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = _read(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = text[match.end():_block_end(text, match.end())]
            pins = {}
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end():_block_end(body, pin_match.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                tables = []
                for table in re.finditer(r"(rise|fall)_transition\s*\(\s*\w+\s*\)\s*\{(.*?)\}", pin_body, re.S):
                    table_body = table.group(2)
                    slews = [float(x) for x in re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table_body).group(1).split(",")]
                    loads = [float(x) for x in re.search(r"index_2\s*\(\s*\"([^\"]*)\"", table_body).group(1).split(",")]
                    values = re.search(r"values\s*\((.*?)\)\s*;", table_body, re.S).group(1)
                    rows = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", values)]
                    tables.append((slews, loads, rows))
                pins[pin_match.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "capacitance": float(capacitance.group(1)) if capacitance else 0.0,
                    "function": function.group(1) if function else None,
                    "transition": tables,
                }
            cells[match.group(1)] = pins
    if not cells:
        raise SystemExit("no Liberty cells read")
    return cells


def _interpolate(xs, ys, x):
    index = 0 if x <= xs[0] else len(xs) - 2 if x >= xs[-1] else max(k for k in range(len(xs) - 1) if xs[k] <= x)
    fraction = (x - xs[index]) / (xs[index + 1] - xs[index])
    return ys[index] + fraction * (ys[index + 1] - ys[index])


def transition(pin, slew, load):
    worst = 0.0
    for slews, loads, rows in pin["transition"]:
        column = [_interpolate(loads, row, load) for row in rows]
        worst = max(worst, _interpolate(slews, column, slew))
    return worst


def max_load(pin, slew, limit):
    """Load in fF at which the output reaches the transition limit."""
    if not pin["transition"]:
        raise SystemExit("output pin without transition tables")
    low, high = 0.0, 200.0
    for _ in range(40):
        middle = (low + high) / 2
        if transition(pin, slew, middle) <= limit:
            low = middle
        else:
            high = middle
    return low


def function(text):
    """A Liberty function as a Python callable on a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def expression():
        node = term()
        while peek() in ("+", "^"):
            operator, left, right = take(), node, term()
            if operator == "+":
                node = lambda values, a=left, b=right: a(values) | b(values)
            else:
                node = lambda values, a=left, b=right: a(values) ^ b(values)
        return node

    def term():
        node = factor()
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            left, right = node, factor()
            node = lambda values, a=left, b=right: a(values) & b(values)
        return node

    def factor():
        token = take()
        if token == "!":
            inner = factor()
            return lambda values: 1 ^ inner(values)
        if token == "(":
            inner = expression()
            if take() != ")":
                raise SystemExit(f"unbalanced Liberty function {text}")
            return inner
        return lambda values: values[token]

    result = expression()
    if position[0] != len(tokens):
        raise SystemExit(f"Liberty function not read whole: {text}")
    return result


# DEF

def read_components(path):
    """Master, location in um and orientation of every component."""
    placed = {}
    units = None
    in_section = False
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_section:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    if not placed or units is None:
        raise SystemExit(f"no components read from {path}")
    return placed


def read_spef_caps(path):
    """Total wire capacitance of every net in fF."""
    names = {}
    caps = {}
    unit = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, scale = line.split()[1:3]
            unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
            parts = line.split()
            if len(parts) == 2 and parts[0][1:].isdigit():
                names[parts[0]] = parts[1].replace("\\", "")
        elif line.startswith("*D_NET"):
            in_map = False
            _, key, total = line.split()[:3]
            caps[names.get(key, key)] = float(total) * unit
    if unit is None or not caps:
        raise SystemExit(f"no nets read from {path}")
    return caps
