#!/usr/bin/env python3
"""Holds a layout of the wide-macro derivative (DEF) and its settings to the floorplan and scan targets."""

import argparse
import bisect
import re
import sys
from pathlib import Path

UTILIZATION = 52.0
ASPECT = 1.6
SITE_WIDTH = 0.054
KEEPOUT = 25.0
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
TAP_REACH = 30.0
ROW_HEIGHT = 0.27
DATA_MACRO = "fakeram7_256x256"
PARITY_MACRO = "fakeram7_256x32"
# A data channel lies between the width with every pin leaving over the macros and the width by
# the channel rule; a parity channel is as in the block's rows.
CHANNEL_RANGE = {DATA_MACRO: (12.0, 31.0), PARITY_MACRO: (2.16, 12.0)}
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_AND_RESET = {"clk", "rst_n", "ref_clk", "ref_rst_n"}
# scan inputs and test controls stand in the band's lowest few um on the west edge
SCAN_IN_REACH = 4.5
FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")

# DEF orientation names against the LEF/OpenROAD ones
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


def statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [part.strip() for part in re.split(r";\s*\n", found.group(1)) if part.strip().startswith("-")]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


class Layout:
    def __init__(self, path, sizes):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
        self.die = tuple(die)
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            fields = item.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
            width, height = sizes.get(master, (0.0, 0.0))
            entry = {"master": master, "size": (width, height), "placed": None}
            if place:
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                orient = ORIENT[place.group(4)]
                if orient in {"R90", "R270", "MXR90", "MYR90"}:
                    width, height = height, width
                entry["placed"] = (x, y, x + width, y + height)
                entry["orient"] = orient
            self.components[name] = entry
        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None,
                "direction": direction.group(1) if direction else None,
            }
        self.placement_blockages = []
        self.routing_blockages = []
        for item in statements(text, "BLOCKAGES"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if len(points) < 2:
                continue
            rect = [float(v) / self.units for point in points[:2] for v in point]
            box = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
            layer = re.search(r"-\s+LAYER\s+(\S+)", item)
            if layer:
                self.routing_blockages.append((layer.group(1), box))
            elif "PLACEMENT" in item and "SOFT" not in item and "PARTIAL" not in item:
                self.placement_blockages.append(box)
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            x, y = float(x) / self.units, float(y) / self.units
            self.rows.append((x, y, x + int(count) * float(step) / self.units))
        self.nets = {}
        for item in statements(text, "NETS"):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def follow_chains(layout, count):
    """Each chain from scan_in[k] through SI and QN pins, and any buffers between, to scan_out[k]."""
    by_pin = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            by_pin[(inst, pin.replace("\\", ""))] = net

    def reached(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout.nets.get(current, []):
                if inst == "PIN":
                    found.append(("PIN", pin.replace("\\", "")))
                elif pin == "SI":
                    found.append((inst, "SI"))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", layout.components[inst]["master"]):
                    out = by_pin.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    chains = []
    for chain in range(count):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        members = []
        while net is not None:
            targets = [t for t in reached(net) if t != ("PIN", f"scan_in[{chain}]")]
            flops = [inst for inst, pin in targets if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in targets and not flops:
                chains.append(members)
                break
            if len(flops) != 1 or flops[0] in members:
                chains.append(None)
                break
            members.append(flops[0])
            net = by_pin.get((flops[0], "QN"))
        else:
            chains.append(None)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stage", default="place", help="floorplan holds the utilization target; later stages report it")
    parser.add_argument("--chains", type=int, default=16, help="chains expected; 0 before stitching")
    parser.add_argument("--flow", default="flow/w256_setup.tcl")
    args = parser.parse_args()

    platform = Path(args.platform)
    lefs = [platform / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{DATA_MACRO}.lef", platform / "lef" / f"{PARITY_MACRO}.lef"]
    layout = Layout(args.def_path, read_lef_sizes(lefs))
    report = Report()
    die_left, die_bottom, die_right, die_top = layout.die

    macros = {name: c for name, c in layout.components.items() if c["master"].startswith("fakeram")}
    kinds = [c["master"] for c in macros.values() if c["placed"]]
    passed = len(macros) == 8 and kinds.count(DATA_MACRO) == 4 and kinds.count(PARITY_MACRO) == 4
    report.check("macros", passed, f"{kinds.count(DATA_MACRO)} {DATA_MACRO} and {kinds.count(PARITY_MACRO)} {PARITY_MACRO} placed of {len(macros)}")

    # core and utilization
    boxes = [(x1, y, x2, y + 0.27) for x1, y, x2 in layout.rows] + [c["placed"] for c in macros.values() if c["placed"]]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Taps come with the rows, so the starting utilization counts the netlist's cells and macros only.
    used = sum(c["size"][0] * c["size"][1] for c in layout.components.values() if not c["master"].startswith("TAPCELL"))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    utilization = 100.0 * used / core_area
    detail = f"{utilization:.2f}% of a {core_width:.2f} x {core_height:.2f} um core"
    middle = (die_bottom + die_top) / 2
    if args.stage == "floorplan":
        # The core snaps to whole rows and sites, which moves the utilization by up to one of each.
        tolerance = UTILIZATION * (ROW_HEIGHT / core_height + SITE_WIDTH / core_width)
        passed = abs(utilization - UTILIZATION) <= tolerance
        report.check("utilization", passed, detail + f", target {UTILIZATION:g}% within {tolerance:.2f}")
    else:
        print(f"INFO utilization: {detail}")

    # outline
    die_width, die_height = die_right - die_left, die_top - die_bottom
    aspect = die_width / die_height
    tolerance = ASPECT * (ROW_HEIGHT / die_height + SITE_WIDTH / die_width)
    report.check("outline", die_width > die_height and abs(aspect - ASPECT) <= tolerance,
                 f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2, {aspect:.4f}:1, target {ASPECT:g}:1 within {tolerance:.4f}")

    # keep-out at the northeast corner
    keepout = (die_right - KEEPOUT, die_top - KEEPOUT, die_right, die_top)
    blocked = any(covers(box, keepout) for box in layout.placement_blockages)
    report.check("keep-out placement blockage", blocked, f"{KEEPOUT:g} x {KEEPOUT:g} um at ({keepout[0]:.2f}, {keepout[1]:.2f})")
    layers = {layer for layer, box in layout.routing_blockages if covers(box, keepout)}
    report.check("keep-out routing blockages", KEEPOUT_LAYERS <= layers, f"layers {' '.join(sorted(layers)) or 'none'}")
    inside = [name for name, c in layout.components.items() if c["placed"] and overlaps(c["placed"], keepout)]
    detail = f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else "")
    if args.stage == "global_place":
        print(f"INFO keep-out before legalization: {detail}")
    else:
        report.check("keep-out empty", not inside, detail)

    # One north row along the core's top edge, every macro turned so that its control pins face
    # the band (R180 or MX).
    core_top = core[3]
    wrong = []
    for name, c in macros.items():
        if not c["placed"]:
            continue
        if abs(c["placed"][3] - core_top) > 0.3:
            wrong.append(f"{name} ends {core_top - c['placed'][3]:.2f} um below the core top")
        if c["orient"] not in {"MX", "R180"}:
            wrong.append(f"{name} {c['orient']}")
    report.check("macro orientation", not wrong, "; ".join(wrong[:4]) or "one north row, every macro MX or R180")

    # Each macro with its pins to the west faces the nearest macro to its west, pins east, of the
    # same kind, across one channel, and the channels of a kind have one width.
    unpaired, widths = [], {DATA_MACRO: [], PARITY_MACRO: []}
    for name, c in macros.items():
        if not c["placed"] or c["orient"] != "MX":
            continue
        row = [other for other in macros.values() if other["placed"] and abs(other["placed"][3] - c["placed"][3]) < 1.0
               and other["placed"][2] <= c["placed"][0] + 0.01]
        partner = max(row, key=lambda other: other["placed"][2], default=None)
        if partner is None or partner["orient"] != "R180" or partner["master"] != c["master"]:
            unpaired.append(name)
            continue
        widths[c["master"]].append(c["placed"][0] - partner["placed"][2])
    details, passed = [], not unpaired
    for master, found in widths.items():
        low, high = CHANNEL_RANGE[master]
        if len(found) != 2:
            passed = False
            details.append(f"{len(found)} {master} channels, 2 expected")
            continue
        good = max(found) - min(found) < 0.06 and low - 0.01 <= min(found) and max(found) <= high + 0.01
        passed = passed and good
        details.append(f"{master} channels {min(found):.2f} to {max(found):.2f} um, allowed {low:g} to {high:g}")
    if unpaired:
        details.append(f"{len(unpaired)} macros without a facing partner, first {unpaired[0]}")
    report.check("macro pin edges face a channel", passed, "; ".join(details))

    north_bottom = min((c["placed"][1] for c in macros.values() if c["placed"]), default=die_top)
    row_end = max((c["placed"][2] for c in macros.values() if c["placed"]), default=die_left)
    report.check("macro row west of the keep-out", row_end <= die_right - KEEPOUT,
                 f"row ends at {row_end:.2f} um, keep-out from {die_right - KEEPOUT:.2f} um")
    data_bottom = max((c["placed"][1] for c in macros.values() if c["placed"] and c["master"] == DATA_MACRO), default=die_top)
    south_top = die_bottom
    print(f"INFO band: {core[1]:.2f} to {data_bottom:.2f} um under the data macros")

    # taps, along both wells of each cell, each shared with the row above or below
    taps = {}
    for c in layout.components.values():
        if c["placed"] and c["master"].startswith("TAPCELL"):
            taps.setdefault(round(c["placed"][1] / ROW_HEIGHT), []).append((c["placed"][0] + c["placed"][2]) / 2)
    for xs in taps.values():
        xs.sort()

    def reach(row, x):
        xs = taps.get(row, [])
        at = bisect.bisect_left(xs, x)
        return min((abs(xs[index] - x) for index in (at - 1, at) if 0 <= index < len(xs)), default=float("inf"))

    far = []
    for name, c in layout.components.items():
        if not c["placed"] or c["master"].startswith(("TAPCELL", "fakeram")):
            continue
        row = round(c["placed"][1] / ROW_HEIGHT)
        x = (c["placed"][0] + c["placed"][2]) / 2
        own = reach(row, x)
        if min(own, reach(row + 1, x)) > TAP_REACH or min(own, reach(row - 1, x)) > TAP_REACH:
            far.append(name)
    report.check("taps", not far, f"{len(far)} cells beyond {TAP_REACH:g} um of a tap along a well" + (f", first {far[0]}" if far else ""))

    # pins
    def side(pin):
        x, y = pin["at"]
        if abs(x - die_left) < 0.5:
            return "west"
        if abs(x - die_right) < 0.5:
            return "east"
        return "north" if abs(y - die_top) < 0.5 else "south"

    misplaced = []
    for name, pin in layout.pins.items():
        if name in {"VDD", "VSS"}:
            continue
        if pin["at"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        where = side(pin)
        y = pin["at"][1]
        plain = name.replace("\\", "")
        if plain.startswith("scan_out"):
            good = where == "west" and y > data_bottom
        elif plain.startswith("scan_"):
            good = where == "west" and y < core[1] + SCAN_IN_REACH
        elif plain.startswith("s_axis_"):
            good = where == "west" and core[1] + SCAN_IN_REACH <= y <= data_bottom
        elif plain.startswith("m_axis_") or plain == "parity_error":
            good = where == "east" and south_top <= y <= min(data_bottom, die_top - KEEPOUT)
        elif plain in CLOCK_AND_RESET:
            good = where == "west" and abs(y - (core[1] + data_bottom) / 2) <= 5.0
        else:
            good = False
        if not good:
            misplaced.append(f"{plain} on the {where} edge at y {y:.2f}")
        if pin["layer"] and not (SIGNAL_LAYERS[0] <= pin["layer"] <= SIGNAL_LAYERS[1]):
            misplaced.append(f"{plain} on {pin['layer']}")
    report.check("pin sides", not misplaced, "; ".join(misplaced[:4]) or f"{len(layout.pins)} pins on their edges")

    # scan chains
    if args.chains:
        chains = follow_chains(layout, args.chains)
        complete = [c for c in chains if c]
        lengths = [len(c) for c in complete]
        report.check("scan chains", len(complete) == args.chains, f"{len(complete)} of {args.chains} stitched, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
        report.check("scan chain balance", bool(lengths) and max(lengths) - min(lengths) <= 1, f"spread {max(lengths, default=0) - min(lengths, default=0)}")
        firsts = [c[-1] for c in complete if FIRST_STAGE.search(c[-1])]
        report.check("scan chain ends", not firsts, "no chain ends on a synchronizer first stage" if not firsts else firsts[0])

    # routing layers
    settings = Path(args.flow).read_text()
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", settings)
    report.check("signal layers", bool(layers) and layers.groups() == SIGNAL_LAYERS, f"{args.flow} routes signals on {'-'.join(layers.groups()) if layers else 'nothing'}")

    print(f"{'FAIL' if report.failures else 'PASS'}: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
