#!/usr/bin/env python3
"""Spare groups within reach of every status counter and token bucket for a 16-bit all-ones term."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# the counters that saturate, which one change must reach at once
SATURATING = re.compile(r"\.(parity_errors|bad_beats)$")
COUNTERS = ("frames_passed", "frames_buffered", "frames_decimated", "frames_skipped",
            "beats_dropped", "beats_merged", "parity_errors")
PACKAGE_NAMES = ("NUM_CONTEXTS", "COUNTER_BITS", "BUCKET_BITS")
REGISTER = re.compile(r"^(u_csr\.g_context\[\d+\]\.[a-z_]+|u_csr\.bad_beats|u_admission\.g_context\[\d+\]\.bucket)\[(\d+)\]")
# spare_<group>_<slot>, the group being near<k> beside the registers or <column>_<row> on the grid
SPARE = re.compile(r"^spare_(near\d+|\d+_\d+)_([a-z0-9]+)$")
TERM_GATE = re.compile(r"^(OR4|NOR4|AND4|NAND4)(x|xp)\d")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
TURNED = {"E", "W", "FE", "FW"}


class ParseError(Exception):
    pass


def section(text, name):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END {name}\b", text, re.S | re.M)
    if not found:
        raise ParseError(f"no {name} section")
    items = [part.strip() for part in re.split(r";\s*\n", found.group(2)) if part.strip()]
    if len(items) != int(found.group(1)):
        raise ParseError(f"{name} declares {found.group(1)} statements and holds {len(items)}")
    return items


def read_package(path):
    text = Path(path).read_text()
    values = {}
    for name in PACKAGE_NAMES:
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise ParseError(f"{path}: no integer {name}")
        values[name] = int(found.group(1))
    return values


def read_sizes(platform):
    paths = sorted(Path(platform, "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise ParseError(f"{platform}: no standard-cell LEF")
    sizes = {}
    for path in paths:
        text = path.read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layout(path, sizes):
    """Centres of the register bits and spare cells, and the nets on each spare."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    registers = defaultdict(dict)
    spares = {}
    for item in section(text, "COMPONENTS"):
        found = COMPONENT.match(item)
        if not found:
            raise ParseError(f"component statement does not parse: {item[:80]}")
        raw_name, master, rest = found.groups()
        name = raw_name.replace("\\", "")
        register = REGISTER.match(name)
        is_register = bool(register) and master.startswith(("SDF", "DFF"))
        if not (is_register or name.startswith("spare_")):
            continue
        place = PLACEMENT.search(rest)
        if not place:
            raise ParseError(f"{name} is not placed")
        if master not in sizes:
            raise ParseError(f"{name}: no LEF size for {master}")
        width, height = sizes[master]
        if place.group(4) in TURNED:
            width, height = height, width
        centre = (int(place.group(2)) / scale + width / 2, int(place.group(3)) / scale + height / 2)
        if is_register:
            registers[register.group(1)][int(register.group(2))] = centre
        else:
            spare = SPARE.match(name)
            if not spare:
                raise ParseError(f"spare {name} is outside the naming scheme spare_<group>_<slot>")
            spares[raw_name] = {"group": spare.group(1), "master": master, "centre": centre}

    nets = defaultdict(set)
    for item in section(text, "NETS"):
        head = re.match(r"^-\s+(\S+)", item)
        if not head:
            raise ParseError(f"net statement does not parse: {item[:80]}")
        connections = item[head.end():].split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if connections.count("(") != len(pins):
            raise ParseError(f"net {head.group(1)}: connections do not parse")
        for inst, _ in pins:
            if inst in spares:
                nets[inst].add(head.group(1).replace("\\", ""))
    return registers, spares, nets


def term_groups(spares, nets):
    """Groups whose free 4-input gates make the term, with their centres and gate counts."""
    gates = defaultdict(list)
    for name, spare in spares.items():
        kind = TERM_GATE.match(spare["master"])
        if not kind:
            continue
        # A gate is free while its only connections are its group's tie net, outputs open.
        if nets.get(name, set()) <= {f"spare_{spare['group']}_low"}:
            gates[spare["group"]].append((kind.group(1), spare["centre"]))
    groups = {}
    for group, members in gates.items():
        count = Counter(kind for kind, _ in members)
        # The flops have QN only. Four OR4 on the QN outputs give 0 for four ones each, and a fifth
        # OR4 or a NOR4 joins them; four NOR4 give 1 each, and an AND4 or NAND4 joins them.
        holds = (count["OR4"] >= 5 or (count["OR4"] >= 4 and count["NOR4"] >= 1)
                 or (count["NOR4"] >= 4 and count["AND4"] + count["NAND4"] >= 1))
        if not holds:
            continue
        x = sum(centre[0] for _, centre in members) / len(members)
        y = sum(centre[1] for _, centre in members) / len(members)
        cells = " ".join(f"{count[kind]} {kind}" for kind in ("OR4", "NOR4", "AND4", "NAND4") if count[kind])
        groups[group] = {"centre": (x, y), "cells": cells}
    return groups


def expected_registers(package):
    contexts = package["NUM_CONTEXTS"]
    names = {f"u_csr.g_context[{c}].{counter}": package["COUNTER_BITS"] for c in range(contexts) for counter in COUNTERS}
    names["u_csr.bad_beats"] = package["COUNTER_BITS"]
    names.update({f"u_admission.g_context[{c}].bucket": package["BUCKET_BITS"] for c in range(contexts)})
    return names


def assign(candidates):
    """Distinct groups for the registers, each from its own candidates, by augmenting paths."""
    owner = {}

    def claim(register, seen):
        for group in candidates[register]:
            if group in seen:
                continue
            seen.add(group)
            if group not in owner or claim(owner[group], seen):
                owner[group] = register
                return True
        return False

    for register in candidates:
        claim(register, set())
    return {register: group for group, register in owner.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--package", default="rtl/frc_pkg.sv")
    parser.add_argument("--limit", type=float, default=10.0, help="largest distance in um to a group")
    parser.add_argument("--measure", choices=("centroid", "farthest"), default="centroid",
                        help="distance from the register bits' centroid, or from the bit farthest from the group")
    args = parser.parse_args()

    try:
        package = read_package(args.package)
        registers, spares, nets = read_layout(args.def_path, read_sizes(args.platform))
    except (OSError, ParseError) as error:
        print(f"FAIL: {error}")
        return 2

    groups = term_groups(spares, nets)
    print(f"INFO {len(spares)} spare cells, {len(groups)} groups hold a 16-bit all-ones term, "
          f"limit {args.limit:g} um from the bits' {args.measure}")
    print(f"{'register':38s} {'bits':>4s} {'centroid':>15s}  {'nearest group':13s} {'term gates':22s} "
          f"{'centroid':>8s} {'farthest':>8s} {'in reach':>8s}")

    missing, unreached = [], []
    candidates = {}
    for register, width in expected_registers(package).items():
        bits = registers.get(register, {})
        if len(bits) != width:
            missing.append(register)
            print(f"{register:38s} {len(bits):4d} {'':15s}  FAIL {width} bits expected")
            continue
        x = sum(point[0] for point in bits.values()) / width
        y = sum(point[1] for point in bits.values()) / width

        def reach(centre):
            if args.measure == "farthest":
                return max(math.dist(point, centre) for point in bits.values())
            return math.dist((x, y), centre)

        ranked = sorted(groups, key=lambda group: reach(groups[group]["centre"]))
        in_reach = [group for group in ranked if reach(groups[group]["centre"]) <= args.limit]
        if SATURATING.search(register):
            candidates[register] = in_reach
        if not in_reach:
            unreached.append(register)
        if not ranked:
            print(f"{register:38s} {width:4d} ({x:6.1f}, {y:5.1f})  FAIL no group")
            continue
        nearest = groups[ranked[0]]
        distance = math.dist((x, y), nearest["centre"])
        farthest = max(math.dist(point, nearest["centre"]) for point in bits.values())
        print(f"{register:38s} {width:4d} ({x:6.1f}, {y:5.1f})  {ranked[0]:13s} {nearest['cells']:22s} "
              f"{distance:8.1f} {farthest:8.1f} {len(in_reach):8d}{'' if in_reach else '  FAIL'}")

    # one change for all the saturating counters
    chosen = assign(candidates)
    print("INFO saturating counters, a group each: " + ", ".join(
        f"{register.removeprefix('u_csr.')} {chosen.get(register, 'none')}" for register in candidates))
    shared = [register for register in candidates if register not in chosen and register not in unreached]

    total = len(expected_registers(package))
    if missing:
        print(f"FAIL: missing from the layout or short of bits: {', '.join(missing)}")
    if unreached:
        print(f"FAIL: {len(unreached)} of {total} registers have no group within {args.limit:g} um: {', '.join(unreached[:4])}")
    if shared:
        print(f"FAIL: {len(shared)} saturating counters share their only groups in reach: {', '.join(shared)}")
    if missing or unreached or shared:
        return 1
    print(f"PASS: {total} registers, each with a group within {args.limit:g} um, "
          f"and {len(candidates)} saturating counters with a group each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
