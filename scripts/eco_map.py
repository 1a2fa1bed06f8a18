#!/usr/bin/env python3
"""Build the saturating error counters as a layout edit of release 1.1.

eco/event_pins.tsv names, for each counter, the input pin of its event driver that is gated.
For each we build a 16-input all-ones detect from the flops' QN outputs (four OR4 and one
OR4 of those, beside the counter), carry it to the driver, and block the pin there with an
AND2 or OR2, whichever the driver passes through. We check on the release netlist that the
pin's driver passes the gated value and that the reset joins after it, and, by evaluation
around every count edge, that the new value at the pin is the old one blocked at all ones.
Every tapped and new net is then estimated at the slow corner, and a net over its driver's
share gets a new buffer beside that driver.
"""

import argparse
import collections
import itertools
import random
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_netlist import (Netlist, OUTPUT_PINS, function, max_load, read_components, read_liberty,
                         read_netlist, read_spef_caps)

BITS = 16


def fail(message):
    print(f"eco_map: FAIL {message}")
    sys.exit(1)


def read_map(path):
    rows = []
    for number, line in enumerate(open(path), start=1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or fields[1].count("/") != 1:
            fail(f"{path}:{number}: expected a counter and INSTANCE/PIN")
        rows.append({"counter": fields[0], "pin": tuple(fields[1].split("/"))})
    if not rows:
        fail(f"{path}: no rows")
    return rows


def build_cells(row, qn_nets, forcing, masters):
    """New cells as (name, master, {pin: net}, near): near is the instance that it is placed beside.
    Cells and nets take different names, since a netlist reader may keep them in one space."""
    context = re.search(r"g_context\[(\d+)\]\.(\w+)$", row["counter"])
    tag = f"eco_{context.group(2)}_{context.group(1)}" if context else "eco_" + row["counter"].rsplit(".", 1)[-1]
    cells = []
    for group in range(4):
        bits = range(4 * group, 4 * group + 4)
        cells.append((f"{tag}_or{group}", masters["or4"],
                      dict(zip("ABCD", [qn_nets[i] for i in bits]), Y=f"{tag}_any{group}"), ("driver", qn_nets[4 * group])))
    cells.append((f"{tag}_detect", masters["or4_strong"], dict(zip("ABCD", [f"{tag}_any{g}" for g in range(4)]), Y=f"{tag}_open"),
                  ("cell", f"{tag}_or0")))
    if forcing == 0:
        cells.append((f"{tag}_gate", masters["and2"], {"A": "@pin", "B": f"{tag}_open", "Y": f"{tag}_event"}, ("driver", "@pin")))
    else:
        cells.append((f"{tag}_invert", masters["inv"], {"A": f"{tag}_open", "Y": f"{tag}_full"}, ("cell", f"{tag}_detect")))
        cells.append((f"{tag}_gate", masters["or2"], {"A": "@pin", "B": f"{tag}_full", "Y": f"{tag}_event"}, ("driver", "@pin")))
    return cells


class Evaluator:
    """Evaluates nets of the netlist from values given at cut nets."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}

    def function_of(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            text = self.cells[cell][pin]["function"]
            if text is None:
                fail(f"{cell}/{pin} has no Liberty function")
            self.functions[key] = function(text)
        return self.functions[key]

    def value(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if net not in self.netlist.driver:
            raise KeyError(net)
        name, pin = self.netlist.driver[net]
        if self.netlist.is_stop(name):
            raise KeyError(net)
        cell, connections = self.netlist.instances[name]
        inputs = {p: self.value(n, values, memo) for p, n in connections.items() if p not in OUTPUT_PINS}
        memo[net] = self.function_of(cell, pin)(inputs)
        return memo[net]


def output_of(netlist, instance):
    connections = netlist.instances[instance][1]
    return connections[[p for p in connections if p in OUTPUT_PINS][0]]


def counter_flops(netlist, counter):
    flops = {}
    for name in netlist.instances:
        if name.startswith(counter + "["):
            match = re.match(r"\[(\d+)\]", name[len(counter):])
            flops[int(match.group(1))] = name
    if sorted(flops) != list(range(BITS)):
        fail(f"{counter}: found bits {sorted(flops)}, not 0 to {BITS - 1}")
    return flops


def bit_values(qn_nets, count):
    return {qn_nets[i]: 1 - ((count >> i) & 1) for i in range(BITS)}


def event_polarity(evaluator, netlist, event, flops, qn_nets, reset_sources, counter):
    """1 if the counter counts while its event net is high, 0 if while it is low."""
    bits = set(flops.values())
    support = netlist.support(event)
    if support & bits:
        fail(f"{counter}: event {event} depends on the counter's bits")
    if support & reset_sources:
        fail(f"{counter}: the reset already joins event {event}")
    d0 = netlist.instances[flops[0]][1]["D"]
    sources = [s for s in netlist.support(d0) if s not in bits]
    for reset_values in itertools.product((0, 1), repeat=len(reset_sources)):
        values = bit_values(qn_nets, 0)
        for source in sources:
            values[netlist.instances[source][1].get("QN", source) if source in netlist.instances else source] = 0
        for source, value in zip(sorted(reset_sources), reset_values):
            values[netlist.instances[source][1]["QN"] if source in netlist.instances else source] = value
        results = []
        for event_value in (0, 1):
            values[event] = event_value
            results.append(evaluator.value(d0, values, {}))
        if results[0] != results[1]:
            return results.index(1)
    fail(f"{counter}: bit 0 does not depend on {event}")


def check_driver(netlist, evaluator, instance, pin, forcing, counter):
    """The gated pin at the forcing value sets the driver's output to it, whatever its other inputs."""
    cell, connections = netlist.instances[instance]
    output = [p for p in connections if p in OUTPUT_PINS][0]
    inputs = sorted(p for p in connections if p not in OUTPUT_PINS)
    logic = evaluator.function_of(cell, output)
    for values in itertools.product((0, 1), repeat=len(inputs)):
        assignment = dict(zip(inputs, values))
        assignment[pin] = forcing
        if logic(assignment) != forcing:
            fail(f"{counter}: {instance}/{pin} at {forcing} does not force {cell}'s output to {forcing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--reset-sources", nargs="+", required=True)
    parser.add_argument("--wire-cap", type=float, default=0.18, help="fF per um of new route")
    parser.add_argument("--input-slew", type=float, default=30.0, help="ps at the driver's input")
    parser.add_argument("--slew-limit", type=float, default=60.0, help="ps")
    parser.add_argument("--margin", type=float, default=0.9,
                        help="share of a driver's limit that a net may reach, for route detours")
    parser.add_argument("--long-route", type=float, default=20.0,
                        help="um of new route beyond which the wire's resistance counts: such a net may reach only")
    parser.add_argument("--long-margin", type=float, default=0.6, help="this share of its driver's limit")
    parser.add_argument("--buffers", nargs="+", default=["BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R"],
                        help="new buffers for nets over the share, smallest first")
    parser.add_argument("--cell-distance", type=float, default=2.0, help="um from an instance to a new cell beside it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    random.seed(1)
    masters = {"or4": "OR4x1_ASAP7_75t_R", "or4_strong": "OR4x2_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_R",
               "or2": "OR2x2_ASAP7_75t_R", "inv": "INVx2_ASAP7_75t_R"}

    rows = read_map(args.map)
    netlist = Netlist(read_netlist(args.netlist))
    cells = read_liberty(args.lib)
    placed = read_components(args.def_file)
    wire_caps = read_spef_caps(args.spef)
    evaluator = Evaluator(netlist, cells)
    reset_sources = set(args.reset_sources)
    for master in list(masters.values()) + args.buffers:
        if master not in cells:
            fail(f"no Liberty view of {master}")

    summary = []
    for row in rows:
        counter = row["counter"]
        flops = counter_flops(netlist, counter)
        qn_nets = {i: netlist.instances[name][1]["QN"] for i, name in flops.items()}
        instance, pin = row["pin"]
        if instance not in netlist.instances or pin not in netlist.instances[instance][1]:
            fail(f"{counter}: no pin {instance}/{pin}")
        event = output_of(netlist, instance)
        gated = netlist.instances[instance][1][pin]
        polarity = event_polarity(evaluator, netlist, event, flops, qn_nets, reset_sources, counter)
        forcing = 0 if polarity == 1 else 1
        check_driver(netlist, evaluator, instance, pin, forcing, counter)
        new_cells = build_cells(row, qn_nets, forcing, masters)
        for name, master, pins, near in new_cells:
            for key, net in pins.items():
                if net == "@pin":
                    pins[key] = gated
            if near == ("driver", "@pin"):
                new_cells[new_cells.index((name, master, pins, near))] = (name, master, pins, ("driver", gated))
        row.update(event=event, gated=gated, forcing=forcing, cells=new_cells,
                   event_net=[pins["Y"] for _, _, pins, _ in new_cells if pins["Y"].endswith("_event")][0])

        # the new value at the pin is the old one blocked at all ones
        local = {pins["Y"]: (master, {p: n for p, n in pins.items() if p != "Y"}) for _, master, pins, _ in new_cells}

        def value(net, values):
            if net in local:
                master, inputs = local[net]
                return evaluator.function_of(master, "Y")({p: value(n, values) for p, n in inputs.items()})
            return values[net] if net in values else evaluator.value(net, values, {})

        counts = [0, 1, 0x7FFE, 0x7FFF, 0x8000, 0xFFFD, 0xFFFE, 0xFFFF] + [random.getrandbits(BITS) for _ in range(300)]
        counts += [0xFFFF ^ (1 << i) for i in range(BITS)]
        for count, level in itertools.product(counts, (0, 1)):
            values = bit_values(qn_nets, count)
            values[gated] = level
            full = int(count == 0xFFFF)
            expected = level & (1 - full) if forcing == 0 else level | full
            if value(row["event_net"], values) != expected:
                fail(f"{counter}: {row['event_net']} is {1 - expected} at count {count:#06x} with {gated} at {level}")

        # the first gates after the event whose output also depends on the reset
        joins, level_gates, seen = [], [inst for inst, _ in netlist.loads[event]], set()
        while level_gates and not joins:
            joins = sorted({inst for inst in level_gates if reset_sources & netlist.support(output_of(netlist, inst))})
            seen.update(level_gates)
            level_gates = [load for inst in level_gates if not netlist.is_stop(inst)
                           for load, _ in netlist.loads[output_of(netlist, inst)] if load not in seen]
        summary.append({"counter": counter, "event": event, "driver": f"{instance} ({netlist.cell(instance)})",
                        "pin": f"{instance}/{pin}", "gated": gated, "polarity": "high" if polarity else "low",
                        "joins": joins, "cells": len(new_cells)})

    # where new cells go: beside the instance that they name
    location = {}

    def where(instance):
        return location[instance] if instance in location else placed[instance][1:3]

    master_of_new = {}

    def master_of(instance):
        return master_of_new[instance] if instance in master_of_new else netlist.cell(instance)

    def pin_cap(instance, pin):
        return cells[master_of(instance)][pin]["capacitance"]

    def span(points):
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def share(route):
        return args.long_margin if route > args.long_route else args.margin

    def limit_of(driver, driver_pin):
        return max_load(cells[master_of(driver)][driver_pin], args.input_slew, args.slew_limit)

    for row in rows:
        for name, master, pins, near in row["cells"]:
            kind, what = near
            anchor = netlist.driver[what][0] if kind == "driver" else what
            location[name] = where(anchor)
            master_of_new[name] = master
            row.setdefault("anchors", {})[name] = anchor

    # estimates at the slow corner: present wire and pins plus new pins and route
    estimates = []
    buffers = []
    for row in rows:
        moved = [row["pin"]]
        sinks = collections.defaultdict(list)
        drivers = {}
        for name, master, pins, _ in row["cells"]:
            drivers[pins["Y"]] = name
            for key, net in pins.items():
                if key != "Y":
                    sinks[net].append((name, key))
        sinks[row["event_net"]].append(row["pin"])
        for net, pins in sinks.items():
            if net in drivers:
                driver, driver_pin, remaining, existing = drivers[net], "Y", [], 0.0
                route = span([where(driver)] + [where(i) for i, _ in pins])
                kind = "new"
            else:
                driver, driver_pin = netlist.driver[net]
                remaining = [(i, p) for i, p in netlist.loads[net] if (i, p) not in moved]
                existing = wire_caps.get(net)
                if existing is None:
                    fail(f"{net} has no parasitics in {args.spef}")
                # a branch from the nearest pin of the present route to each new pin
                anchors = [where(driver)] + [where(i) for i, _ in remaining]
                route = sum(min(abs(where(i)[0] - x) + abs(where(i)[1] - y) for x, y in anchors) + args.cell_distance
                            for i, _ in pins)
                kind = "tapped"
            load = existing + sum(pin_cap(i, p) for i, p in remaining + pins) + args.wire_cap * route
            limit = limit_of(driver, driver_pin)
            entry = {"counter": row["counter"], "net": net, "kind": kind, "driver": f"{driver} ({master_of(driver)})",
                     "pins": len(remaining) + len(pins), "route": route, "load": load, "limit": limit}
            estimates.append(entry)
            if load <= share(route) * limit:
                continue

            # A new buffer beside the driver takes the new pins on a branch of their own.
            entry["kind"] += ", over"
            buffer = f"{row['event_net'].rsplit('_event', 1)[0]}_buffer{len(buffers)}"
            branch = f"{buffer}_out"
            location[buffer] = where(driver)
            branch_route = span([where(driver)] + [where(i) for i, _ in pins]) + args.cell_distance
            for master in args.buffers:
                master_of_new[buffer] = master
                branch_load = sum(pin_cap(i, p) for i, p in pins) + args.wire_cap * branch_route
                if branch_load <= share(branch_route) * limit_of(buffer, "Y"):
                    break
            else:
                fail(f"{net}: no buffer of {args.buffers} drives {branch_load:.2f} fF")
            # Where the driver is near its limit already, the buffer also takes its largest
            # loads (scan inputs aside, so that the chains stay as they are).
            remaining_load = existing + sum(pin_cap(i, p) for i, p in remaining) + pin_cap(buffer, "A") \
                + args.wire_cap * args.cell_distance
            shifted = []
            for instance, pin in sorted(remaining, key=lambda load: -pin_cap(*load)):
                if remaining_load <= args.margin * limit:
                    break
                if pin == "SI" or instance in location:
                    continue
                shifted.append((instance, pin))
                remaining_load -= pin_cap(instance, pin)
                branch_load += pin_cap(instance, pin) + args.wire_cap * (abs(where(instance)[0] - where(driver)[0])
                                                                         + abs(where(instance)[1] - where(driver)[1]))
            if remaining_load > args.margin * limit:
                fail(f"{net}: {master_of(driver)} cannot keep its own loads with a buffer beside it")
            buffers.append((row, net, driver, buffer, master, branch, pins, shifted))
            estimates.append({"counter": row["counter"], "net": net, "kind": kind + ", buffered",
                              "driver": entry["driver"], "pins": len(remaining) + 1 - len(shifted),
                              "route": args.cell_distance, "load": remaining_load, "limit": limit})
            estimates.append({"counter": row["counter"], "net": branch, "kind": "new", "driver": f"{buffer} ({master})",
                              "pins": len(pins) + len(shifted), "route": branch_route, "load": branch_load,
                              "limit": limit_of(buffer, "Y")})
            for name, _, cell_pins, _ in row["cells"]:
                for key, cell_net in list(cell_pins.items()):
                    if key != "Y" and cell_net == net and (name, key) in pins:
                        cell_pins[key] = branch
            if row["pin"] in pins:
                row["event_net"] = branch

    over = [e for e in estimates if e["load"] > e["limit"] and "over" not in e["kind"]]
    if over:
        for e in over:
            print(f"eco_map: over {e['net']} {e['load']:.2f} fF against {e['limit']:.2f} fF ({e['driver']})")
        fail(f"{len(over)} nets over their driver's limit")

    # the edit as odb commands: cells first, then their connections, then the gated pins
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_map.py from eco/event_pins.tsv and the release netlist; not edited by hand.\n")
        out.write("set block [ord::get_db_block]\n")
        for row in rows:
            out.write(f"\n# {row['counter']}\n")
            for name, master, pins, _ in row["cells"]:
                out.write(f"eco_cell {{{name}}} {master} {{{row['anchors'][name]}}}\n")
            for name, master, pins, _ in row["cells"]:
                for key, net in sorted(pins.items(), key=lambda item: item[0] != "Y"):
                    out.write(f"eco_connect {{{name}}} {key} {{{net}}}\n")
        out.write("\n# buffers for nets that their drivers cannot take\n")
        for row, net, driver, buffer, master, branch, pins, shifted in buffers:
            out.write(f"eco_cell {{{buffer}}} {master} {{{driver}}}\n")
            out.write(f"eco_connect {{{buffer}}} Y {{{branch}}}\n")
            out.write(f"eco_connect {{{buffer}}} A {{{net}}}\n")
            for instance, pin in shifted:
                out.write(f"eco_connect {{{instance}}} {pin} {{{branch}}}\n")
        out.write("\n# the gated pins\n")
        for row in rows:
            instance, pin = row["pin"]
            out.write(f"eco_connect {{{instance}}} {pin} {{{row['event_net']}}}\n")

    # report
    with open(args.report, "w") as out:
        out.write("counter\tevent\tdriver\tcounts while\treset joins at\tgated pin\tgated net\tnew cells\n")
        for s in summary:
            out.write("\t".join([s["counter"], s["event"], s["driver"], s["polarity"], " ".join(s["joins"]) or "-",
                                 s["pin"], s["gated"], str(s["cells"])]) + "\n")
        out.write("\ncounter\tnet\tkind\tdriver\tpins\tnew route um\tload fF\tlimit fF\tresult\n")
        for e in estimates:
            result = "over" if e["load"] > e["limit"] else "ok"
            out.write(f"{e['counter']}\t{e['net']}\t{e['kind']}\t{e['driver']}\t{e['pins']}\t{e['route']:.1f}\t"
                      f"{e['load']:.2f}\t{e['limit']:.2f}\t{result}\n")
    for s in summary:
        print(f"eco_map: {s['counter']}: event {s['event']} counts while {s['polarity']}, gated at {s['pin']}, "
              f"{s['cells']} new cells")
    print(f"eco_map: {sum(s['cells'] for s in summary) + len(buffers)} new cells, {len(buffers)} of them buffers, "
          f"{len(estimates)} estimates")
    for row, net, driver, buffer, master, branch, pins, shifted in buffers:
        moved = f", which also takes {' '.join(f'{i}/{p}' for i, p in shifted)}" if shifted else ""
        print(f"eco_map: {net} ({row['counter']}) over its driver's share: new {master} {buffer}{moved}")


if __name__ == "__main__":
    main()
