#!/usr/bin/env python3
"""Check a spare-cell ECO map against the netlist and estimate each changed net at SS."""

import argparse
import gzip
import itertools
import math
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H"}
SLEW_LIMIT = 60.0
LN9 = math.log(9.0)


def fail(message):
    print(f"eco_spares: {message}", file=sys.stderr)
    sys.exit(1)


# netlist

def read_netlist(path):
    text = open(path).read()
    cells = {}
    pins_of_net = {}
    for master, name, body in re.findall(r"\n\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            pins_of_net.setdefault(net, []).append((name, pin))
    if not cells:
        fail(f"no cells in {path}")
    return cells, pins_of_net


def read_positions(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    for name, master, rest in re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", text[start:end], re.S):
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            positions[name.replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    pins = {}
    start = text.find("\nPINS")
    end = text.find("END PINS")
    for name, rest in re.findall(r"-\s+(\S+)\s+\+ NET(.*?);", text[start:end], re.S):
        place = re.search(r"PLACED\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            pins[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return positions, pins


def read_spef_caps(path):
    names = {}
    caps = {}
    with open(path) as spef:
        in_map = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                caps[names.get(index, index)] = float(total) * 1000.0
    if not caps:
        fail(f"no nets in {path}")
    return caps


# Liberty at the slow corner

def read_liberty(paths, masters):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            if name not in masters:
                continue
            body = text[match.end():]
            following = re.search(r"\n\s*cell\s*\(", body)
            body = body[:following.start()] if following else body
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    pins = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
        name = match.group(1)
        rest = body[match.end():]
        following = re.search(r"\n\s*pin\s*\(", rest)
        rest = rest[:following.start()] if following else rest
        pin = {}
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", rest)
        if capacitance:
            pin["capacitance"] = float(capacitance.group(1))
        function = re.search(r"function\s*:\s*\"([^\"]+)\"", rest)
        if function:
            pin["function"] = function.group(1)
        tables = []
        for kind in ("rise_transition", "fall_transition"):
            for table in re.finditer(kind + r"\s*\(\w+\)\s*\{(.*?)\}", rest, re.S):
                slews = [float(x) for x in re.search(r"index_1\s*\(\"([^\"]+)\"", table.group(1)).group(1).split(",")]
                loads = [float(x) for x in re.search(r"index_2\s*\(\"([^\"]+)\"", table.group(1)).group(1).split(",")]
                rows = re.search(r"values\s*\((.*?)\)\s*;", table.group(1), re.S).group(1)
                values = [[float(x) for x in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", rows)]
                tables.append((slews, loads, values))
        pin["transition"] = tables
        pins[name] = pin
    return pins


def interpolate(axis, value):
    if value <= axis[0]:
        return 0, 0.0 if len(axis) == 1 else (value - axis[0]) / (axis[1] - axis[0])
    for index in range(len(axis) - 1):
        if value <= axis[index + 1]:
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    last = len(axis) - 2
    return last, (value - axis[last]) / (axis[last + 1] - axis[last])


def lookup(table, slew, load):
    slews, loads, values = table
    row, row_part = interpolate(slews, slew)
    column, column_part = interpolate(loads, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_part
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_part
    return low + (high - low) * row_part


def transition(pin, slew, load):
    return max(lookup(table, slew, load) for table in pin["transition"])


def load_at_limit(pin, slew):
    low, high = 0.0, 400.0
    if transition(pin, slew, high) < SLEW_LIMIT:
        return high
    for _ in range(60):
        middle = (low + high) / 2
        if transition(pin, slew, middle) < SLEW_LIMIT:
            low = middle
        else:
            high = middle
    return low


# functions of tapped nets, from their registers

def compile_function(text):
    text = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    text = re.sub(r"\b([A-Z]\w*)\b", lambda match: f'value["{match.group(1)}"]', text)
    return compile(text.strip(), "function", "eval")


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def net_function(net, cells, pins_of_net, liberty_functions):
    """The net's value over every state of the registers in its cone, as a dict."""
    order = []
    sources = {}
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        drivers = [(cell, pin) for cell, pin in pins_of_net.get(name, []) if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"net {name} has {len(drivers)} drivers")
        cell, pin = drivers[0]
        master, connections = cells[cell]
        if master.startswith(("SDF", "DFF")):
            sources[name] = (register_name(cell), pin)
            return
        for input_pin, input_net in connections.items():
            if input_pin in OUTPUT_PINS:
                continue
            visit(input_net)
        order.append((name, master, connections, pin))
        if len(seen) > 400:
            fail(f"the cone of {net} is too large to enumerate")

    visit(net)
    names = sorted(sources)
    if len(names) > 16:
        fail(f"the cone of {net} reaches {len(names)} registers")
    table = []
    for values in itertools.product((0, 1), repeat=len(names)):
        nets = dict(zip(names, values))
        for name, master, connections, pin in order:
            code = liberty_functions.get(master, {}).get(pin)
            if code is None:
                fail(f"no function for {master}/{pin}")
            value = {p: nets[n] for p, n in connections.items() if p not in OUTPUT_PINS}
            nets[name] = int(bool(eval(code)))
        registers = {}
        for name in names:
            register, pin = sources[name]
            registers[register] = nets[name] ^ (pin == "QN")
        table.append((registers, nets[net]))
    return table


def check_function(net, expression, cells, pins_of_net, liberty_functions):
    table = net_function(net, cells, pins_of_net, liberty_functions)
    for registers, got in table:
        def reg(name):
            if name not in registers:
                fail(f"{net} does not depend on {name}")
            return registers[name]

        def bits(name, high, low):
            return sum(reg(f"{name}[{index}]") << (index - low) for index in range(low, high + 1))

        want = int(bool(eval(expression, {"reg": reg, "bits": bits})))
        if got != want:
            fail(f"{net} is not {expression} (registers {registers}: {got})")
    print(f"eco_spares: {net} is {expression} over {len(table)} register states")


# layer resistance and capacitance per um

def read_rc(path, layer):
    text = open(path).read()
    match = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        fail(f"no RC of {layer} in {path}")
    return float(match.group(1)) * 1000.0, float(match.group(2))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rc", required=True, help="the platform's layer RC script")
    parser.add_argument("--layer", default="M2", help="layer whose RC every estimate takes")
    parser.add_argument("--input-slew", type=float, default=40.0, help="ps at a tapped driver's input")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, pins_of_net = read_netlist(args.netlist)
    positions, ports = read_positions(args.def_file)
    caps = read_spef_caps(args.spef)
    ohm_per_um, ff_per_um = read_rc(args.rc, args.layer)

    checks, drives, connects = [], [], []
    for line in open(args.map):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 4:
            fail(f"unparsed map line: {line.strip()}")
        kind = fields[0]
        if kind == "check":
            checks.append((fields[1], fields[3]))
        elif kind == "drives":
            drives.append((fields[1], fields[2], fields[3]))
        elif kind == "connect":
            connects.append((fields[1], fields[2], fields[3]))
        else:
            fail(f"unknown map line: {line.strip()}")

    masters = {master for master, _ in cells.values()}
    liberty = read_liberty(args.lib, masters)
    for instance, _, _ in connects:
        if cells.get(instance, ("", {}))[0] not in liberty:
            fail(f"no Liberty view of {instance}")
    liberty_functions = {}
    for master, pins in liberty.items():
        for pin, data in pins.items():
            if "function" in data:
                liberty_functions.setdefault(master, {})[pin] = compile_function(data["function"])

    # what the map taps
    for net, expression in checks:
        if net not in pins_of_net:
            fail(f"no net {net}")
        check_function(net, expression, cells, pins_of_net, liberty_functions)
    for instance, pin, register in drives:
        net = cells[instance][1].get(pin)
        loads = [register_name(c) for c, p in pins_of_net.get(net, []) if p == "D"]
        if register not in loads:
            fail(f"{instance}/{pin} does not drive the D pin of {register}")
        print(f"eco_spares: {instance}/{pin} drives {register}/D")

    # every pin that the map moves must be a spare's free input, or a listed output
    for instance, pin, net in connects:
        if instance not in cells:
            fail(f"no instance {instance}")
        master, connections = cells[instance]
        now = connections.get(pin)
        if instance.startswith("spare_") and pin not in OUTPUT_PINS and not (now or "").endswith("_low"):
            fail(f"{instance}/{pin} is on {now}, not on its group's tie net")

    # nets after the edit
    after = {}
    removed = {}
    for net, pins in pins_of_net.items():
        after[net] = list(pins)
    for instance, pin, net in connects:
        old = cells[instance][1].get(pin)
        if old is not None and (instance, pin) in after.get(old, []):
            after[old].remove((instance, pin))
            removed.setdefault(old, []).append((instance, pin))
        after.setdefault(net, []).append((instance, pin))
    changed = sorted({net for _, _, net in connects})

    rows = []
    worst = 0.0
    broken = []
    for net in changed:
        pins = after[net]
        drivers = [(c, p) for c, p in pins if p in OUTPUT_PINS]
        if len(drivers) != 1:
            fail(f"net {net} would have {len(drivers)} drivers")
        driver, driver_pin = drivers[0]
        master = cells[driver][0]
        origin = positions[driver]
        new_pins = [(c, p) for c, p in pins if (c, p) not in pins_of_net.get(net, [])]
        kind = "new" if net not in pins_of_net else "tapped"
        pin_caps = 0.0
        for cell, pin in new_pins:
            if pin in OUTPUT_PINS:
                continue
            pin_caps += liberty[cells[cell][0]][pin].get("capacitance", 0.0)
        # A tapped net keeps its wire and gains a branch from its nearest present pin.
        existing = [positions[c] for c, p in pins_of_net.get(net, []) if c in positions and (c, p) not in removed.get(net, [])]
        lost = 0.0
        for cell, pin in removed.get(net, []):
            lost += liberty[cells[cell][0]][pin].get("capacitance", 0.0)
        branch_worst = 0.0
        wire = 0.0
        elmore_worst = 0.0
        # Pins of one cell share one branch.
        by_cell = {}
        for cell, pin in new_pins:
            if pin in OUTPUT_PINS:
                continue
            by_cell[cell] = by_cell.get(cell, 0.0) + liberty[cells[cell][0]][pin].get("capacitance", 0.0)
        for cell, pin_cap in sorted(by_cell.items()):
            target = positions[cell]
            if existing and kind == "tapped":
                start = min(existing, key=lambda point: distance(point, target))
            else:
                start = origin
            branch = distance(start, target)
            wire += branch
            trunk = distance(origin, start)
            elmore = (trunk * ohm_per_um * (branch * ff_per_um + pin_cap)
                      + branch * ohm_per_um * (branch * ff_per_um / 2 + pin_cap)) * 1e-3
            branch_worst = max(branch_worst, branch)
            elmore_worst = max(elmore_worst, elmore)
        # SPEF holds the wire alone, so the present pins are added.
        before = 0.0
        if kind == "tapped":
            before = caps.get(net, 0.0)
            for cell, pin in pins_of_net[net]:
                if pin not in OUTPUT_PINS and cells[cell][0] in liberty:
                    before += liberty[cells[cell][0]][pin].get("capacitance", 0.0)
        total = before - lost + wire * ff_per_um + pin_caps
        output = liberty[master][driver_pin]
        driver_slew = transition(output, args.input_slew, total)
        slew = math.sqrt(driver_slew ** 2 + (LN9 * elmore_worst) ** 2)
        limit = load_at_limit(output, args.input_slew)
        verdict = "ok" if slew < SLEW_LIMIT and total < limit else "FAIL"
        if verdict != "ok":
            broken.append(net)
        worst = max(worst, slew)
        rows.append((net, kind, f"{driver}/{driver_pin}", master, f"{limit:.1f}", f"{before:.2f}", f"{total:.2f}",
                     f"{wire:.1f}", f"{branch_worst:.1f}", f"{elmore_worst:.1f}", f"{driver_slew:.1f}", f"{slew:.1f}", verdict))

    header = ("net", "kind", "driver", "master", "load_at_60ps_fF", "load_before_fF", "load_after_fF", "new_wire_um",
              "longest_branch_um", "elmore_ps", "driver_slew_ps", "slew_estimate_ps", "verdict")
    with open(args.report, "w") as report:
        report.write(f"# SS, input slew {args.input_slew:.0f} ps at each driver, every wire at {args.layer}'s "
                     f"{ohm_per_um:.1f} ohm/um and {ff_per_um:.3f} fF/um\n")
        report.write("\t".join(header) + "\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
    for row in rows:
        print("eco_spares: " + " ".join(row))
    print(f"eco_spares: {len(rows)} changed nets, worst slew estimate {worst:.1f} ps, {len(broken)} over a limit")
    if broken:
        fail(f"over a limit: {' '.join(broken)}")


if __name__ == "__main__":
    main()
