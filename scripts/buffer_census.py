#!/usr/bin/env python3
"""Census of the buffers and inverters that layout repair added, and of the synthesis inverters, by what they serve."""

import argparse
import json
import math
import os
import re
import statistics
import sys
import time
from collections import Counter, defaultdict

# wire buffers come from repair of long wires, which only the wide-macro derivative has needed
REPAIR_KINDS = ("load_slew", "wire", "rebuffer", "hold")
REPAIR_NAME = re.compile(r"^(load_slew|wire|rebuffer|hold)(?:_buffer)?\d+$")
IGNORED_NAME = re.compile(r"^(FILLER|TAP|PHY)")
CLOCK_NAME = re.compile(r"^clk")
PORT_BUFFER_NAME = re.compile(r"^(ref_rst_n_buffer|rst_n_buffer|port_buffer)\d*$")
REMAP_NAME = re.compile(r"^remap\d+$")
SPARE_NAME = re.compile(r"^spare_")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TEST_PORTS = ("scan_en", "scan_mode")
WIDE_FANOUT = 32
MODULE_SEARCH_STEPS = 6
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
MACRO_LEFS = ("fakeram_256x64.lef", "fakeram7_256x32.lef")
ORIGINS = ("macros", "synthesized", "logic rebuilt by setup repair", "load_slew", "wire", "rebuffer", "hold", "clock tree",
           "ties", "port buffer", "spares")
TECH_LEF = "asap7_tech_1x_201209.lef"

# stage DEFs in flow order, with what the repair in each one saw
STAGES = (
    ("7_place", "placement repair, func, slow estimates"),
    ("8_cts", "clock tree"),
    ("9_post_cts", "behind the tree, func, slow+fast"),
    ("10_global_route", "global routes, func, slow+fast"),
    ("11_route", "detail route"),
    ("12_eco_shift", "ECO, shift, fast"),
    ("12_eco_func", "ECO, func, slow+fast"),
    ("12_eco_recheck", "ECO, shift hold again, fast"),
    ("12_eco_slew", "ECO, shift slew, slow"),
    ("final", "first seen in the final DEF"),
)

BANK_CONTROL_PINS = {"macro addr_in", "macro ce_in", "macro we_in"}

# Classes, first match wins. The scan enable and test controls are ports, so their rule comes
# ahead of the ports to give them a row of their own.
CLASS_RULES = (
    ("scan enable and test controls", lambda tree: tree["test_control"]),
    ("ports", lambda tree: tree["driver_port"] or "output port" in tree["groups"]),
    ("bank write data", lambda tree: "macro wd_in" in tree["groups"]),
    ("bank address and enables", lambda tree: bool(tree["groups"] & BANK_CONTROL_PINS)),
    ("bank read data", lambda tree: tree["driver_macro"] and tree["driver"][1].startswith("rd_out[")),
    ("scan links", lambda tree: tree["groups"] == {"SI"}),
    ("wide fan-out controls", lambda tree: tree["fanout"] >= WIDE_FANOUT),
)
LOGIC_CLASS = "logic: "

HOLD_PIN_GROUPS = (
    ("SI", {"SI"}),
    ("flop D", {"flop D"}),
    ("macro wd_in", {"macro wd_in"}),
    ("macro addr/ce/we", BANK_CONTROL_PINS),
)

WIRE_NOTE = ("Wire length is the Manhattan length of the routed segments in the final DEF "
             "(vias and patches not counted), summed over every net of a tree.")


class CensusError(Exception):
    pass


def short_master(master):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)


def drive_strength(master):
    found = re.search(r"x(p?\d+f?)_ASAP7_75t_(R|L|SL)$", master or "")
    return "x" + found.group(1) if found else "-"


def unescape(name):
    return name.replace("\\", "")


def module_of(name):
    return name.split(".", 1)[0] if "." in name else None


def open_input(path, what):
    try:
        return open(path)
    except OSError as error:
        raise CensusError(f"cannot read {what} {path}: {error.strerror}")


# LEF views

def read_tech(path):
    layers, vias = set(), set()
    layer = None
    with open_input(path, "technology LEF") as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and layer:
                layers.add(layer)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[:1] == ["VIA"] and len(words) >= 2:
                vias.add(words[1])
    if not layers or not vias:
        raise CensusError(f"{path}: no routing layers or vias read")
    return layers, vias


def read_cells(path, cells):
    macro = pin = None
    in_properties = in_obstruction = False
    with open_input(path, "LEF") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if words[0] == "PROPERTYDEFINITIONS":
            in_properties = True
        elif in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
        elif words[0] == "MACRO" and macro is None:
            macro = {"name": words[1], "size": None, "block": False, "origin": (0.0, 0.0), "pins": {}}
        elif macro is None:
            continue
        elif in_obstruction:
            in_obstruction = words != ["END"]
        elif pin is not None:
            try:
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "RECT":
                    pin["boxes"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "POLYGON":
                    points = [float(value) for value in words[1:] if value != ";"]
                    pin["boxes"].append((min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
            except ValueError:
                raise CensusError(f"{where}: cannot read the shape of pin {pin['name']}")
            if words[:2] == ["END", pin["name"]]:
                if pin["boxes"]:
                    pin["centre"] = (
                        (min(box[0] for box in pin["boxes"]) + max(box[2] for box in pin["boxes"])) / 2
                        + macro["origin"][0],
                        (min(box[1] for box in pin["boxes"]) + max(box[3] for box in pin["boxes"])) / 2
                        + macro["origin"][1])
                macro["pins"][pin["name"]] = pin
                pin = None
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "boxes": [], "centre": None}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "SIZE":
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise CensusError(f"{where}: cannot read the SIZE of {macro['name']}")
        elif words[0] == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif words[0] == "CLASS":
            macro["block"] = words[1] == "BLOCK"
        elif words[:2] == ["END", macro["name"]]:
            if macro["size"] is None:
                raise CensusError(f"{where}: macro {macro['name']} has no SIZE")
            cells[macro["name"]] = macro
            macro = None
    if macro is not None:
        raise CensusError(f"{path}: the LEF ends inside MACRO {macro['name']}")


def pin_offset(cell, pin_name, orient):
    """Pin centre in um from the placement point of the cell."""
    x, y = cell["pins"][pin_name]["centre"] or (None, None)
    if x is None:
        raise CensusError(f"LEF pin {cell['name']}/{pin_name} has no shape")
    width, height = cell["size"]
    # the rows hold only these four; a rotated cell stops the census rather than land in the wrong place
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    raise CensusError(f"orientation {orient} of a {cell['name']} is not handled")


# DEF

def read_def(path, wanted):
    """Lines of the wanted sections with their line numbers, the declared counts and the DEF units."""
    sections, units = {}, None
    current = None
    with open_input(path, "DEF") as handle:
        for number, line in enumerate(handle, 1):
            if current is not None:
                if line.startswith("END " + current[0]):
                    sections[current[0]] = (current[1], current[2])
                    current = None
                    if len(sections) == len(wanted):
                        break
                else:
                    current[2].append((number, line))
                continue
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif len(words) == 3 and words[0] in wanted and words[2] == ";":
                if not words[1].isdigit():
                    raise CensusError(f"{path}:{number}: cannot read the count of {words[0]}")
                current = (words[0], int(words[1]), [])
    if current is not None:
        raise CensusError(f"{path}: section {current[0]} has no END")
    missing = [name for name in wanted if name not in sections]
    if missing:
        raise CensusError(f"{path}: no {', '.join(missing)} section")
    if units is None:
        raise CensusError(f"{path}: no UNITS DISTANCE MICRONS")
    return sections, units


def statements(path, section, sections):
    declared, lines = sections[section]
    buffer, first, count = [], None, 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if not buffer:
            if not text.startswith("- "):
                raise CensusError(f"{path}:{number}: {section} line outside a statement: {text[:60]}")
            first = number
        buffer.append(text)
        if text.endswith(";"):
            count += 1
            yield first, " ".join(buffer).split()
            buffer = []
    if buffer:
        raise CensusError(f"{path}:{first}: {section} statement not closed by ';'")
    if count != declared:
        raise CensusError(f"{path}: {section} declares {declared} statements, {count} read")


def read_components(path, sections, cells):
    components = {}
    for number, words in statements(path, "COMPONENTS", sections):
        name, master = unescape(words[1]), words[2]
        if IGNORED_NAME.match(name) or master.startswith("DECAP"):
            continue
        if master not in cells:
            raise CensusError(f"{path}:{number}: no LEF view of master {master} of {name}")
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                try:
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (ValueError, IndexError):
                    raise CensusError(f"{path}:{number}: cannot read the placement of {name}")
        if place is None:
            raise CensusError(f"{path}:{number}: {name} is not placed")
        components[name] = (master,) + place
    return components


def read_ports(path, sections):
    ports = {}
    for number, words in statements(path, "PINS", sections):
        name = unescape(words[1])
        fields = dict(zip(words, words[1:]))
        if fields.get("USE") in ("POWER", "GROUND"):
            continue
        direction = fields.get("DIRECTION")
        if direction not in ("INPUT", "OUTPUT"):
            raise CensusError(f"{path}:{number}: port {name} has direction {direction}")
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        try:
            ports[name] = (direction, (int(words[place + 2]), int(words[place + 3])))
        except (TypeError, ValueError, IndexError):
            raise CensusError(f"{path}:{number}: port {name} has no placement")
    return ports


def wire_length(words, index, layers, vias, where):
    """Manhattan length of the wiring from words[index] to the next '+' or ';', and where it stops."""
    total = 0
    count = len(words)
    while index < count and words[index] not in ("+", ";"):
        if words[index] not in layers:
            raise CensusError(f"{where}: unknown routing layer {words[index]}")
        index += 1
        last = None
        while index < count and words[index] not in ("NEW", "+", ";"):
            word = words[index]
            if word == "(":
                close = index + 3 if words[index + 3] == ")" else index + 4
                x, y = words[index + 1], words[index + 2]
                try:
                    if words[close] != ")" or last is None and "*" in (x, y):
                        raise ValueError
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                except ValueError:
                    raise CensusError(f"{where}: cannot read the wiring point ( {x} {y} )")
                if last is not None:
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                index = close + 1
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise CensusError(f"{where}: cannot read a RECT patch")
                index += 7
            elif word == "VIRTUAL":
                last = None
                index += 1
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in vias:
                index += 1
                if index < count and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise CensusError(f"{where}: unknown word {word} in the wiring")
        if index < count and words[index] == "NEW":
            index += 1
    return total, index


def read_nets(path, sections, layers, vias):
    nets = {}
    for number, words in statements(path, "NETS", sections):
        where = f"{path}:{number}"
        name = unescape(words[1])
        pins = []
        index = 2
        while words[index] == "(":
            if words[index + 3] != ")":
                raise CensusError(f"{where}: cannot read a connection of net {name}")
            pins.append((unescape(words[index + 1]), unescape(words[index + 2])))
            index += 4
        length = 0
        while words[index] != ";":
            if words[index] != "+":
                raise CensusError(f"{where}: unexpected word {words[index]} in net {name}")
            keyword = words[index + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                part, index = wire_length(words, index + 2, layers, vias, where)
                length += part
            elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                index += 3
            else:
                raise CensusError(f"{where}: net option {keyword} is not handled")
        nets[name] = (pins, length)
    return nets


def stage_names(path):
    sections, _ = read_def(path, ("COMPONENTS",))
    return {unescape(words[1]) for _, words in statements(path, "COMPONENTS", sections)}


# synthesized netlist

def read_synth(path, cells):
    masters = {}
    state = "outside"
    modules = 0
    header = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    with open_input(path, "synthesized netlist") as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//") or text.startswith("/*") and text.endswith("*/"):
            continue
        if state == "ports":
            state = "body" if text.endswith(");") else "ports"
        elif text.startswith("module "):
            modules += 1
            state = "body" if text.endswith(");") else "ports"
        elif text == "endmodule":
            state = "outside"
        elif state != "body":
            raise CensusError(f"{path}:{number}: text outside a module")
        elif text.split()[0] in ("wire", "input", "output") and text.endswith(";"):
            continue
        elif text.startswith(".") or text in (");", ")"):
            continue
        else:
            found = header.match(text)
            if not found:
                raise CensusError(f"{path}:{number}: cannot read: {text[:60]}")
            master, name = found.group(1), found.group(2).lstrip("\\")
            if master not in cells:
                raise CensusError(f"{path}:{number}: no LEF view of master {master}")
            masters[name] = master
    if modules != 1:
        raise CensusError(f"{path}: {modules} modules, where a flat netlist of one was expected")
    return masters


# connectivity and trees

def connect(components, ports, nets, cells):
    drivers, sinks, outputs, inputs = {}, {}, defaultdict(list), defaultdict(list)
    for net, (pins, _) in nets.items():
        driver, loads = None, []
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in ports:
                    raise CensusError(f"net {net}: no DEF port {pin}")
                direction = "OUTPUT" if ports[pin][0] == "INPUT" else "INPUT"
                node = ("port", pin)
            else:
                if instance not in components:
                    raise CensusError(f"net {net}: no placed component {instance}")
                cell = cells[components[instance][0]]
                if pin not in cell["pins"]:
                    raise CensusError(f"net {net}: master {cell['name']} has no pin {pin}")
                direction = cell["pins"][pin]["direction"]
                node = (instance, pin)
            if direction == "OUTPUT":
                if driver is not None:
                    raise CensusError(f"net {net} has two drivers, {driver} and {node}")
                driver = node
                if instance != "PIN":
                    outputs[instance].append(net)
            elif direction == "INPUT":
                loads.append(node)
                if instance != "PIN":
                    inputs[instance].append(net)
            else:
                raise CensusError(f"net {net}: pin {instance}/{pin} has direction {direction}")
        if loads and driver is None:
            raise CensusError(f"net {net} has loads and no driver")
        drivers[net] = driver
        sinks[net] = loads
    return drivers, sinks, outputs, inputs


def sink_group(node, context):
    instance, pin = node
    if instance == "port":
        return "output port"
    master = context["components"][instance][0]
    if context["cells"][master]["block"]:
        return "macro " + pin.split("[")[0]
    name = short_master(master)
    if SCAN_FLOP.match(name) and pin == "SI":
        return "SI"
    if FLOP.match(name):
        return "flop D" if pin == "D" else "flop other"
    return "logic"


def position(node, context):
    instance, pin = node
    if instance == "port":
        return context["ports"][pin][1]
    master, x, y, orient = context["components"][instance]
    dx, dy = pin_offset(context["cells"][master], pin, orient)
    return x + dx * context["units"], y + dy * context["units"]


def grow_trees(context):
    drivers, sinks, outputs, inputs = context["drivers"], context["sinks"], context["outputs"], context["inputs"]
    repair = context["repair"]
    trees, reached, served = [], set(), {}
    for net, driver in drivers.items():
        if driver is None or driver[0] in repair:
            continue
        tree_cells, tree_nets, tree_sinks = [], [net], []
        stack = [net]
        while stack:
            for node in sinks[stack.pop()]:
                cell = node[0]
                if cell not in repair:
                    tree_sinks.append(node)
                    continue
                if cell in reached:
                    raise CensusError(f"repair cell {cell} is reached from two drivers")
                if len(outputs[cell]) != 1 or len(inputs[cell]) != 1:
                    raise CensusError(f"repair cell {cell} does not have exactly one input and one output net")
                reached.add(cell)
                tree_cells.append(cell)
                tree_nets.append(outputs[cell][0])
                stack.append(outputs[cell][0])

        groups_of = {node: sink_group(node, context) for node in tree_sinks}
        # a cell is found after the cell that drives it, so the reverse order sees the loads first
        for cell in reversed(tree_cells):
            groups = set()
            for node in sinks[outputs[cell][0]]:
                groups |= served[node[0]] if node[0] in repair else {groups_of[node]}
            served[cell] = groups

        points = [position(driver, context)] + [position(node, context) for node in tree_sinks]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        groups = set(groups_of.values())
        master = None if driver[0] == "port" else context["components"][driver[0]][0]
        trees.append({
            "driver": driver,
            "driver_port": master is None,
            "driver_master": master,
            "driver_macro": master is not None and context["cells"][master]["block"],
            "cells": tree_cells,
            "nets": tree_nets,
            "sinks": tree_sinks,
            "groups": groups,
            "fanout": len(tree_sinks),
            "hpwl": (max(xs) - min(xs) + max(ys) - min(ys)) / context["units"],
            "wire": sum(context["lengths"][name] for name in tree_nets) / context["units"],
            "mixed_scan": "SI" in groups and len(groups) > 1,
        })
    unreached = sorted(set(repair) - reached)
    if unreached:
        raise CensusError(f"{len(unreached)} repair cells are not reached from any driver, e.g. {unreached[:5]}")
    return trees, served


def original_driver(net, context):
    """Driver of a net once the repair cells in front of it are stepped over."""
    driver = context["drivers"][net]
    for _ in range(10000):
        if driver is None or driver[0] not in context["repair"]:
            return driver
        driver = context["drivers"][context["inputs"][driver[0]][0]]
    raise CensusError(f"net {net}: a loop through repair cells")


def majority(names):
    modules = Counter(module for module in map(module_of, names) if module)
    return modules.most_common(1)[0][0] if modules else None


def nearest_module(instance, neighbours):
    """Most common module among the nearest cells, by loads and fan-in, that have hierarchical names."""
    seen = {instance}
    frontier = [instance]
    for step in range(1, MODULE_SEARCH_STEPS + 1):
        following = []
        for current in frontier:
            for other in neighbours(current):
                if other not in seen:
                    seen.add(other)
                    following.append(other)
        module = majority(following)
        if module:
            return module, step
        frontier = following
    return None, None


def classify(trees, context):
    missing = [name for name in TEST_PORTS if name not in context["ports"]]
    if missing:
        raise CensusError(f"no DEF port {', '.join(missing)}")
    test_ports = {("port", name) for name in TEST_PORTS}

    # logic right behind the test ports
    behind = set()
    for tree in trees:
        if tree["driver"] in test_ports:
            for instance, _ in tree["sinks"]:
                if instance == "port":
                    continue
                master = context["components"][instance][0]
                if not SEQUENTIAL.match(short_master(master)) and not context["cells"][master]["block"]:
                    behind.add(instance)
    context["test_logic"] = sorted(behind)

    # neighbours of a cell through its loads and its fan-in
    loads = defaultdict(list)
    for tree in trees:
        if not tree["driver_port"]:
            loads[tree["driver"][0]] += [node[0] for node in tree["sinks"] if node[0] != "port"]
    near = {}

    def neighbours(instance):
        if instance not in near:
            fanin = [original_driver(net, context) for net in context["inputs"].get(instance, ())]
            near[instance] = loads.get(instance, []) + [node[0] for node in fanin if node[0] != "port"]
        return near[instance]

    synth = context["synth"]
    for tree in trees:
        instance = tree["driver"][0]
        tree["test_control"] = tree["driver"] in test_ports or instance in behind
        tree["before_master"] = None if tree["driver_port"] else synth.get(instance, tree["driver_master"])
        if tree["driver_port"]:
            tree["before"] = "port"
        elif instance in synth:
            tree["before"] = short_master(synth[instance])
        else:
            tree["before"] = short_master(tree["driver_master"]) + " (added)"

        module, steps = (None, None) if tree["driver_port"] else (module_of(instance), 0)
        # generated names (_12345_) carry no module, so take it from the nearest named cells
        if module is None and not tree["driver_port"]:
            module, steps = nearest_module(instance, neighbours)
        tree["module"], tree["module_steps"] = module, steps
        tree["class"] = next((name for name, rule in CLASS_RULES if rule(tree)), LOGIC_CLASS + (module or "(none)"))


# tables

def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def class_order(names):
    fixed = [name for name, _ in CLASS_RULES]
    return [name for name in fixed if name in names] + sorted(name for name in names if name not in fixed)


def kind_table(trees, context, kind):
    """Rows of one kind; kind is a repair prefix, or 'inverter' for the synthesis inverters."""
    cells, area, scan = Counter(), Counter(), Counter()
    members = defaultdict(list)
    for tree in trees:
        if kind == "inverter":
            if not tree["synth_inverter"]:
                continue
            mine = [tree["driver"][0]]
        else:
            mine = [cell for cell in tree["cells"] if context["repair"][cell] == kind]
            if not mine:
                continue
            scan[tree["class"]] += sum(1 for cell in mine if context["served"][cell] == {"SI"})
        cells[tree["class"]] += len(mine)
        area[tree["class"]] += sum(context["area"][cell] for cell in mine)
        members[tree["class"]].append(tree)

    header = ["class", "cells", "area um2", "trees", "fanout med", "fanout p90", "wire med um",
              "HPWL med um", "driver before repair"]
    header.insert(4, "repair behind" if kind == "inverter" else "SI only")
    rows = []
    everything = [tree for group in members.values() for tree in group]
    if not everything:
        return header, [["total", "0"] + ["-"] * (len(header) - 2)], 0, 0
    for name in class_order(members) + ["total"]:
        group = everything if name == "total" else members[name]
        before, count = Counter(tree["before"] for tree in group).most_common(1)[0]
        row = [name,
               str(sum(cells.values()) if name == "total" else cells[name]),
               f"{sum(area.values()) if name == 'total' else area[name]:.2f}",
               str(len(group)),
               f"{statistics.median(tree['fanout'] for tree in group):g}",
               str(percentile([tree["fanout"] for tree in group], 0.9)),
               f"{statistics.median(tree['wire'] for tree in group):.1f}",
               f"{statistics.median(tree['hpwl'] for tree in group):.1f}",
               f"{before} ({100.0 * count / len(group):.0f}%)"]
        if kind == "inverter":
            row.insert(4, str(sum(len(tree["cells"]) for tree in group)))
        else:
            row.insert(4, str(sum(scan.values()) if name == "total" else scan[name]))
        rows.append(row)
    mixed = sum(1 for tree in everything if tree["mixed_scan"])
    return header, rows, sum(cells.values()), mixed


def hold_pin_group(groups):
    for name, members in HOLD_PIN_GROUPS:
        if groups and groups <= members:
            return name
    return "mixed" if len(groups) > 1 else "other"


def hold_tables(trees, context):
    by_pins, by_class = defaultdict(Counter), defaultdict(Counter)
    for tree in trees:
        for cell in tree["cells"]:
            if context["repair"][cell] == "hold":
                stage = context["stage"][cell]
                group = hold_pin_group(context["served"][cell])
                by_pins[stage][group] += 1
                by_class[tree["class"]][stage, "SI" if group == "SI" else "func"] += 1
    columns = [(stage, side) for stage, _ in STAGES if stage in by_pins for side in ("SI", "func")]

    labels = [name for name, _ in HOLD_PIN_GROUPS] + ["other", "mixed"]
    header = ["first stage", "repair", "hold cells"] + labels
    rows = []
    total = Counter()
    for stage, note in STAGES:
        if stage in by_pins:
            counts = by_pins[stage]
            total.update(counts)
            rows.append([stage, note, str(sum(counts.values()))] + [str(counts[label]) for label in labels])
    rows.append(["total", "", str(sum(total.values()))] + [str(total[label]) for label in labels])
    pin_table = (header, rows)

    total = Counter()
    for counts in by_class.values():
        total.update(counts)
    rows = [[name] + [str(counts[column]) for column in columns] + [str(sum(counts.values()))]
            for name, counts in [(name, by_class[name]) for name in class_order(by_class)] + [("total", total)]]
    header = ["class"] + [f"{stage.split('_', 1)[1]} {side}" for stage, side in columns] + ["total"]
    return pin_table, (header, rows)


def port_table(trees, context):
    counts = defaultdict(Counter)
    for tree in trees:
        if tree["class"] != "ports" or not tree["cells"]:
            continue
        if tree["driver_port"]:
            names = {"in " + tree["driver"][1]}
        else:
            names = {"out " + pin for instance, pin in tree["sinks"] if instance == "port"}
        # a tree that feeds several output ports of one bus counts once, under the bus
        for name in {re.sub(r"\[\d+\]$", "", name) for name in names}:
            for cell in tree["cells"]:
                counts[name][context["repair"][cell]] += 1
    header = ["port"] + list(REPAIR_KINDS) + ["total"]
    rows = [[name] + [str(counts[name][kind]) for kind in REPAIR_KINDS] + [str(sum(counts[name].values()))]
            for name in sorted(counts)]
    return header, rows


def stage_table(context):
    counts = defaultdict(Counter)
    for cell, kind in context["repair"].items():
        counts[context["stage"][cell]][kind] += 1
    rows = [[stage] + [str(counts[stage][kind]) for kind in REPAIR_KINDS] + [str(sum(counts[stage].values()))]
            for stage, _ in STAGES if counts[stage]]
    return ["first stage"] + list(REPAIR_KINDS) + ["total"], rows


def wide_table(trees, context):
    wide = [tree for tree in trees if tree["class"] == "wide fan-out controls" and tree["cells"]]
    wide.sort(key=lambda tree: (-len(tree["cells"]), -tree["fanout"]))
    header = ["driver", "module", "before repair", "fanout", "repair cells"] + list(REPAIR_KINDS) + ["sink pins"]
    rows = []
    for tree in wide[:10]:
        kinds = Counter(context["repair"][cell] for cell in tree["cells"])
        pins = Counter(pin.split("[")[0] for _, pin in tree["sinks"]).most_common(2)
        rows.append([node_name(tree["driver"]), tree["module"] or "-", tree["before"], str(tree["fanout"]),
                     str(len(tree["cells"]))] + [str(kinds[kind]) for kind in REPAIR_KINDS]
                    + [", ".join(f"{pin} {count}" for pin, count in pins)])
    return header, rows


def node_name(node):
    return f"port {node[1]}" if node[0] == "port" else f"{node[0]}/{node[1]}"


def render(header, rows, rst=False):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        cells = []
        for column, value in enumerate(row):
            numeric = column > 0 and re.match(r"^-?[\d.]+$", value)
            cells.append(value.rjust(widths[column]) if numeric else value.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    if not rst:
        return [line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows]
    border = "  ".join("=" * width for width in widths)
    return [border, line(header), border] + [line(row) for row in rows] + [border]


# report

def origin_rows(trees, context, origin, every=False):
    """Rows of the table of placed cells by origin; origins with no cells only if every is set."""
    components, synth = context["components"], context["synth"]
    rows = [("placed cells and macros, fillers and taps left out", len(components))]
    rows += [(name, origin[name]) for name in ORIGINS if every or origin[name] or name in ("macros", "synthesized")]
    rows += [("cells and macros in the synthesized netlist", len(synth)),
             ("synthesized cells not in the layout", sum(1 for name in synth if name not in components)),
             ("synthesized cells with another master",
              sum(1 for name, master in synth.items() if name in components and components[name][0] != master)),
             ("synthesis inverters in the layout", len(context["inverters"])),
             ("driver trees", len(trees)),
             ("driver trees with repair cells", sum(1 for tree in trees if tree["cells"]))]
    return rows


def report(trees, context, origin, prefix_counts, def_file):
    text, rst, failures = [], [], []

    def table(title, header, rows, notes=()):
        text.extend([title, ""] + render(header, rows) + list(notes) + [""])
        rst.extend([f".. table:: {title}", ""] + ["   " + line for line in render(header, rows, True)] + [""])

    counts = [[name, str(count)] for name, count in origin_rows(trees, context, origin)]
    text.extend([f"Buffer and inverter census of {def_file}", ""])
    table("Placed cells by origin", ["cells", "count"], counts)

    for kind in REPAIR_KINDS + ("inverter",):
        header, rows, total, mixed = kind_table(trees, context, kind)
        expected = len(context["inverters"]) if kind == "inverter" else prefix_counts[kind]
        if total != expected:
            failures.append(f"{kind}: {total} cells classified, {expected} counted by name")
        title = ("Synthesis inverters by what their output serves" if kind == "inverter"
                 else f"{kind} cells by what their tree serves")
        table(title[0].upper() + title[1:], header, rows,
              [f"trees that mix SI and functional sinks, counted under the functional class: {mixed}",
               f"check: {total} classified, {expected} counted by name"])

    pin_table, class_table = hold_tables(trees, context)
    table("Hold cells by first stage and the pins they serve", *pin_table)
    table("Hold cells by class and first stage", *class_table,
          ["SI counts the hold cells in front of SI pins alone, func every other hold cell."])
    table("Repair cells by first stage", *stage_table(context))
    table("Repair cells of the ports class by port", *port_table(trees, context))
    table("Wide fan-out controls, the ten drivers with the most repair cells", *wide_table(trees, context))

    steps = Counter(tree["module_steps"] for tree in trees if tree["class"].startswith(LOGIC_CLASS))
    named = sum(count for step, count in steps.items() if step)
    text.append("Scan enable and test controls are the ports " + " and ".join(TEST_PORTS)
                + " and the logic right behind them: " + ", ".join(context["test_logic"]) + ".")
    text.append(f"Logic trees take the module from the driver's name ({steps[0]} trees) or else from the "
                f"nearest cells with hierarchical names ({named} trees, within {MODULE_SEARCH_STEPS} steps); "
                f"{steps[None]} trees found none.")
    text.append(WIRE_NOTE)
    text.append("HPWL is the half-perimeter of the driver and sink pin centres. Fan-out counts the original "
                f"sinks, and wide fan-out is {WIDE_FANOUT} or more.")
    rst.append(WIRE_NOTE)
    return text, rst, failures


def records(trees, context):
    repair, area = context["repair"], context["area"]
    for tree in trees:
        driver = tree["driver"]
        yield {
            "driver": node_name(driver),
            "driver_master": tree["driver_master"] or "port",
            "driver_master_synth": "port" if tree["driver_port"] else context["synth"].get(driver[0]),
            "driver_before_repair": tree["before"],
            "driver_before_repair_drive": drive_strength(tree["before_master"]),
            "class": tree["class"],
            "module": tree["module"],
            "module_steps": tree["module_steps"],
            "synth_inverter": tree["synth_inverter"],
            "fanout": tree["fanout"],
            "hpwl_um": round(tree["hpwl"], 3),
            "wire_um": round(tree["wire"], 3),
            "mixed_scan": tree["mixed_scan"],
            "repair": {kind: {"cells": sum(1 for cell in tree["cells"] if repair[cell] == kind),
                              "area_um2": round(sum(area[cell] for cell in tree["cells"] if repair[cell] == kind), 4)}
                       for kind in REPAIR_KINDS},
            "cells": [{"name": cell, "kind": repair[cell], "master": context["components"][cell][0],
                       "first_stage": context["stage"][cell], "serves": sorted(context["served"][cell])}
                      for cell in tree["cells"]],
            "nets": tree["nets"],
            "sinks": [node_name(node) for node in tree["sinks"]],
        }


def take_census(results, def_file, synth_file=None, platform=None, macro_lefs=None):
    """Trees, context, origin counts and repair counts by name of one layout."""
    platform = platform or os.environ.get("FRC_PLATFORM", "/opt/orfs/flow/platforms/asap7")

    # views
    lef_dir = os.path.join(platform, "lef")
    layers, vias = read_tech(os.path.join(lef_dir, TECH_LEF))
    cells = {}
    for name in CELL_LEFS:
        read_cells(os.path.join(lef_dir, name), cells)
    for path in macro_lefs or [os.path.join(lef_dir, name) for name in MACRO_LEFS]:
        read_cells(path, cells)

    # final layout
    sections, units = read_def(def_file, ("VIAS", "COMPONENTS", "PINS", "NETS"))
    vias |= {words[1] for _, words in statements(def_file, "VIAS", sections)}
    components = read_components(def_file, sections, cells)
    ports = read_ports(def_file, sections)
    nets = read_nets(def_file, sections, layers, vias)
    # plain count by name prefix, to check the census against
    prefix_counts = Counter(found.group(1) for found in (
        re.match(r"\s*- (load_slew|wire|rebuffer|hold)", line) for _, line in sections["COMPONENTS"][1]) if found)
    del sections

    synth = read_synth(synth_file or os.path.join(results, "1_synth.v"), cells)

    # origin of every placed cell
    repair, origin = {}, Counter()
    for name, (master, *_) in components.items():
        found = REPAIR_NAME.match(name)
        if found:
            repair[name] = found.group(1)
            origin[found.group(1)] += 1
            if not re.match(r"^(BUF|INV|HB)", short_master(master)):
                raise CensusError(f"repair cell {name} is a {master}, not a buffer, inverter or delay cell")
        elif name in synth:
            origin["macros" if cells[master]["block"] else "synthesized"] += 1
        elif PORT_BUFFER_NAME.match(name):
            origin["port buffer"] += 1
        elif CLOCK_NAME.match(name):
            origin["clock tree"] += 1
        elif SPARE_NAME.match(name):
            origin["spares"] += 1
        elif short_master(master).startswith("TIE"):
            origin["ties"] += 1
        elif REMAP_NAME.match(name):
            origin["logic rebuilt by setup repair"] += 1
        else:
            raise CensusError(f"placed cell {name} ({master}) is neither synthesized nor from a known layout step")

    seen = {stage: stage_names(os.path.join(results, stage + ".def")) for stage, _ in STAGES[:-1]}
    stage = {cell: next((name for name, _ in STAGES[:-1] if cell in seen[name]), "final") for cell in repair}
    del seen

    drivers, sinks, outputs, inputs = connect(components, ports, nets, cells)
    context = {
        "cells": cells, "components": components, "ports": ports, "units": units, "synth": synth,
        "drivers": drivers, "sinks": sinks, "outputs": outputs, "inputs": inputs, "repair": repair,
        "stage": stage, "lengths": {name: length for name, (_, length) in nets.items()},
        "area": {name: cells[master]["size"][0] * cells[master]["size"][1]
                 for name, (master, *_) in components.items()},
        "inverters": {name for name, (master, *_) in components.items()
                      if name in synth and short_master(master).startswith("INV")},
    }
    trees, context["served"] = grow_trees(context)
    classify(trees, context)
    for tree in trees:
        tree["synth_inverter"] = tree["driver"][0] in context["inverters"]
    return trees, context, origin, prefix_counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", default="build/frc", help="folder with the stage DEFs and 1_synth.v")
    parser.add_argument("--def", dest="def_file", help="final DEF, RESULTS/final.def by default")
    parser.add_argument("--synth", help="synthesized netlist, RESULTS/1_synth.v by default")
    parser.add_argument("--platform", default=os.environ.get("FRC_PLATFORM", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--macro-lef", action="append", metavar="LEF",
                        help="LEF of the macros, once a file; the platform's " + " and ".join(MACRO_LEFS) + " by default")
    parser.add_argument("--out", help="report file, standard output by default")
    parser.add_argument("--json", help="file for every tree's record")
    parser.add_argument("--rst", help="file for the main tables as RST")
    args = parser.parse_args()
    started = time.time()
    def_file = args.def_file or os.path.join(args.results, "final.def")

    trees, context, origin, prefix_counts = take_census(args.results, def_file, args.synth, args.platform,
                                                        args.macro_lef)

    text, rst, failures = report(trees, context, origin, prefix_counts, def_file)
    text.append(f"run time {time.time() - started:.1f} s")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(text) + "\n")
    else:
        print("\n".join(text))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write("\n".join(rst) + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"def": def_file, "units": "um", "wire_note": WIRE_NOTE,
                       "trees": list(records(trees, context))}, handle)
    if failures:
        raise CensusError("the classified totals do not add up: " + "; ".join(failures))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CensusError as error:
        sys.exit(f"buffer_census: {error}")
