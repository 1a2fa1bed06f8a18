#!/usr/bin/env python3
"""Two layouts of the block side by side: outline, cells, timing, clock, wiring, IR drop and power."""

import argparse
import csv
import json
import math
import os
import re
import sys
import textwrap
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import buffer_census  # noqa: E402
import census  # noqa: E402

FIGURES = (
    "die_area_um2", "die_width_um", "die_height_um", "core_area_um2", "utilisation_pct", "placed_cells",
    "cell_area_um2", "macro_area_um2", "period_ns", "setup_slack_ns", "hold_slack_ns", "clock_skew_ns",
    "clock_latency_ns", "wire_length_um", "vias", "router_violations", "ir_drop_pct", "ir_drop_mv", "power_mw",
    "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
    "sequential_power_mw", "combinational_power_mw",
)
SLACK_FIGURE = re.compile(r"^(setup|hold)_slack_(\w+)_([A-Z]+)_ns$")
LAYER_FIGURE = re.compile(r"^wire_length_(\w+)_um$")
CORNER_ORDER = {"SS": 0, "slow": 0, "TT": 1, "typical": 1, "FF": 2, "fast": 2}
MODE_ORDER = {"func": 0, "shift": 1}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# The power split of report.json and our sum over power/instances.tsv must agree this closely.
POWER_TOLERANCE = 0.005


class CompareError(Exception):
    pass


def read_lines(path, what, label):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise CompareError(f"{label}: cannot read {what} {path}: {error.strerror}")


def ordered(mode, corner):
    return MODE_ORDER.get(mode, 9), mode, CORNER_ORDER.get(corner, 9), corner


# sign-off figures

def read_figures(label, folder):
    path = Path(folder) / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except OSError as error:
        raise CompareError(f"{label}: cannot read the sign-off report {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError):
        raise CompareError(f"{label}: {path} is no sign-off report with figures")
    if not isinstance(figures, dict):
        raise CompareError(f"{label}: the figures of {path} are not a table")

    numbers = {name: value for name, value in figures.items()
               if isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)}
    missing = [name for name in FIGURES if name not in numbers]
    if missing:
        raise CompareError(f"{label}: {path} lacks the figure{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    slacks = [name for name in numbers if SLACK_FIGURE.match(name)]
    for kind in ("setup", "hold"):
        if not any(name.startswith(kind) for name in slacks):
            raise CompareError(f"{label}: {path} has no {kind}_slack_MODE_CORNER_ns figure")
    if not any(LAYER_FIGURE.match(name) for name in numbers):
        raise CompareError(f"{label}: {path} has no wire_length_LAYER_um figure")
    return numbers


def same_names(sides, pattern, what):
    names = [{name for name in side["figures"] if pattern.match(name)} for side in sides]
    for this, other in ((0, 1), (1, 0)):
        extra = sorted(names[this] - names[other])
        if extra:
            raise CompareError(f"{sides[this]['label']} has {what} {', '.join(extra)}, "
                               f"which {sides[other]['label']}'s report.json lacks")
    return names[0]


# power of the standard cells by instance

def standard_cell_power(label, folder, macros, figures):
    path = Path(folder) / "power" / "instances.tsv"
    lines = read_lines(path, "the power of each instance", label)
    columns = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
    rows = csv.reader(lines, delimiter="\t")
    if next(rows, None) != list(columns):
        raise CompareError(f"{label}: {path} does not begin with the columns {' '.join(columns)}")
    cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
    every = 0.0
    for number, row in enumerate(rows, 2):
        if len(row) != len(columns):
            raise CompareError(f"{label}: {path}:{number}: {len(row)} fields, {len(columns)} expected")
        try:
            values = [float(value) * 1e3 for value in row[2:]]
        except ValueError:
            raise CompareError(f"{label}: {path}:{number}: a power that is not a number")
        every += values[3]
        if row[1] in macros:
            continue
        if not STANDARD_CELL.search(row[1]):
            raise CompareError(f"{label}: {path}:{number}: master {row[1]} is neither a kit cell nor a given macro")
        for name, value in zip(cells, values):
            cells[name] += value

    # Our sum must reconcile with the report, or the split below would mislead.
    checks = (("standard cells", cells["total"], figures["power_mw"] - figures["macro_power_mw"],
               "power_mw - macro_power_mw"),
              ("every instance", every,
               figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"],
               "internal + switching + leakage_power_mw"))
    for what, summed, reported, formula in checks:
        if abs(summed - reported) > POWER_TOLERANCE * max(abs(reported), 1.0):
            raise CompareError(f"{label}: {path}: {what} sum to {summed:.3f} mW, report.json gives "
                               f"{reported:.3f} mW ({formula})")
    return cells


# flow logs

def global_route_overflow(label, build):
    path = Path(build) / "logs" / "10_global_route.log"
    lines = read_lines(path, "the global-route log", label)
    ends = [index for index, line in enumerate(lines) if re.match(r"\[INFO LPN-0001\] global_route: wall", line)]
    if len(ends) < 2:
        raise CompareError(f"{label}: {path}: {len(ends)} of the 2 global routes (first, then incremental "
                           "after repair) finished")
    first, repair = lines[:ends[0] + 1], lines[ends[0] + 1:ends[1] + 1]

    def exceeding(segment, stage):
        found = None
        for line in segment:
            if "GRT-9010" in line:
                match = re.search(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", line)
                if not match:
                    raise CompareError(f"{label}: {path}: cannot read the {stage} overflow line: {line[:100]}")
                found = int(match.group(2)), int(match.group(1))
        return found

    # first routes, before the extra iterations
    first_routes = None
    for line in first:
        if "Overflow of the first routes" in line:
            match = re.search(r"first routes: (\d+) tracks on (\d+) gcell edges", line)
            if not match:
                raise CompareError(f"{label}: {path}: cannot read the overflow of the first routes: {line[:100]}")
            first_routes = int(match.group(1)), int(match.group(2))
    if first_routes is None:
        if any("GRT-0101" in line for line in first):
            raise CompareError(f"{label}: {path}: extra iterations ran, yet no overflow of the first routes is printed")
        first_routes = 0, 0

    # end of the first route, before repair: the congestion table's total
    heads = [index for index, line in enumerate(first) if "GRT-0096] Final congestion report" in line]
    if not heads:
        raise CompareError(f"{label}: {path}: no final congestion report of the first global route")
    totals = [re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", line)
              for line in first[heads[-1]:]]
    totals = [match for match in totals if match]
    if not totals:
        raise CompareError(f"{label}: {path}: cannot read the Total line of the final congestion report")
    table_tracks = int(totals[0].group(1))
    before = exceeding(first, "first global route")
    if before is None:
        if table_tracks:
            raise CompareError(f"{label}: {path}: the congestion report totals {table_tracks} tracks of overflow, "
                               "but no overflow line follows it")
        before = 0, 0
    elif before[0] != table_tracks:
        raise CompareError(f"{label}: {path}: the congestion report totals {table_tracks} tracks of overflow, "
                           f"the overflow line {before[0]}")

    # The incremental route prints an overflow line only where some is left.
    after = exceeding(repair, "incremental global route") or (0, 0)
    return {"first": first_routes, "before": before, "after": after}


def router_violations(label, build):
    path = Path(build) / "logs" / "11_route.log"
    lines = read_lines(path, "the detailed-route log", label)
    counts = []
    for number, line in enumerate(lines, 1):
        if "DRT-0199" in line:
            match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)\.", line)
            if not match:
                raise CompareError(f"{label}: {path}:{number}: cannot read the violation count: {line[:100]}")
            counts.append((number, int(match.group(1))))
        elif "DRT-0198] Complete detail routing" in line:
            counts.append((number, None))
    done = [index for index, (_, count) in enumerate(counts) if count is None]
    if not done:
        raise CompareError(f"{label}: {path}: detailed routing did not complete")
    told = [count for _, count in counts[:done[-1]] if count is not None]
    if not told:
        raise CompareError(f"{label}: {path}: no violation count before detailed routing completed")
    return {"first": told[0], "final": told[-1]}


def clock_checks(label, build):
    """Skew and insertion of each own clock check log, by (mode, corner)."""
    logs = sorted((Path(build) / "logs").glob("clock_skew_*.log"))
    found = {}
    for path in logs:
        match = re.match(r"^clock_skew_([a-z]+)_([a-z]+)\.log$", path.name)
        if not match:
            raise CompareError(f"{label}: {path}: not named clock_skew_MODE_CORNER.log")
        head = summary = None
        for line in read_lines(path, "the clock check log", label):
            head = re.match(r"^clock_skew: (\S+) (\S+), (.+) parasitics, \d+ sinks of clk", line) or head
            summary = re.match(r"^clock_skew: skew ([\d.]+) ps \(limit [^)]*\), insertion ([\d.]+) ps", line) or summary
        if not head or not summary:
            raise CompareError(f"{label}: {path}: no summary lines (sinks, then skew and insertion)")
        if head.groups()[:2] != match.groups():
            raise CompareError(f"{label}: {path}: the log is of {head.group(1)} {head.group(2)}")
        found[match.groups()] = {"parasitics": head.group(3), "skew": float(summary.group(1)),
                                 "insertion": float(summary.group(2))}
    return found


# placed cells by origin

def cell_origins(label, build, platform, macro_lefs):
    def_file = os.path.join(build, "final.def")
    try:
        trees, context, origin, prefix_counts = buffer_census.take_census(build, def_file, None, platform, macro_lefs)
        _, _, failures = buffer_census.report(trees, context, origin, prefix_counts, def_file)
    except buffer_census.CensusError as error:
        raise CompareError(f"{label}: buffer census: {error}")
    if failures:
        raise CompareError(f"{label}: buffer census: the classified totals do not add up: {'; '.join(failures)}")
    return buffer_census.origin_rows(trees, context, origin, every=True)


def macro_masters(label, platform, macro_lefs):
    lef_dir = os.path.join(platform, "lef")
    cells = {}
    try:
        for path in macro_lefs or [os.path.join(lef_dir, name) for name in buffer_census.MACRO_LEFS]:
            buffer_census.read_cells(path, cells)
    except buffer_census.CensusError as error:
        raise CompareError(f"{label}: {error}")
    masters = {name for name, cell in cells.items() if cell["block"]}
    if not masters:
        raise CompareError(f"{label}: no macro (CLASS BLOCK) in the macro LEFs")
    return masters


# setup census by path class

def read_classes(label, path):
    try:
        head, die, _, paths = census.read_census(path)
    except SystemExit as error:
        raise CompareError(f"{label}: {error}")
    return head, {item["name"]: item for item in census.summarize(paths, die)}


# table

def cell_text(value, digits):
    if isinstance(value, str):
        return value
    return f"{value:,.{digits}f}" if digits else f"{round(value):,d}"


def difference(base, new, digits):
    if isinstance(base, str) or isinstance(new, str):
        return "same" if base == new else "differs"
    delta = round(new, digits) - round(base, digits)
    if round(delta, digits) == 0:
        return cell_text(0, digits)
    return ("+" if delta > 0 else "-") + cell_text(abs(delta), digits)


def render(header, rows, text_columns=2):
    texts = [header] + rows
    widths = [max(len(row[column]) for row in texts) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) if column < text_columns else value.rjust(width)
                         for column, (value, width) in enumerate(zip(row, widths))).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def paragraph(text):
    return textwrap.wrap(text, 100, break_long_words=False, break_on_hyphens=False) + [""]


class Section:
    def __init__(self, title, note):
        self.title, self.note, self.rows, self.notes = title, note, [], []

    def add(self, quantity, unit, base, new, digits=0):
        self.rows.append([quantity, unit, cell_text(base, digits), cell_text(new, digits),
                          difference(base, new, digits)])


def document(labels, folders, sections, classes):
    title = f"Comparison of {labels[0]} and {labels[1]}"
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"The baseline {labels[0]} is built in ``{folders[0][0]}`` and signed off in "
                       f"``{folders[0][1]}``, the new layout {labels[1]} in ``{folders[1][0]}`` and "
                       f"``{folders[1][1]}``. Each difference is {labels[1]} minus {labels[0]}.")
    header = ["quantity", "unit", labels[0], labels[1], "difference"]
    for section in sections:
        lines += [section.title, "-" * len(section.title), ""] + paragraph(section.note)
        lines += render(header, section.rows) + [""]
        for note in section.notes:
            lines += paragraph(note)
    lines += classes
    return lines


def class_section(labels, censuses):
    heads = [head for head, _ in censuses]
    title = "Setup paths by class"
    lines = [title, "-" * len(title), ""]
    lines += paragraph(f"Each census lists the endpoints whose setup slack is below {heads[0]['threshold']:g} ps in "
                       f"the {heads[0]['mode']} mode, with one path each, and a class joins the paths of one start "
                       "and end pattern. A class that has no endpoint below the threshold on one side shows none "
                       "there.")

    section = Section("", "")
    section.add("corners", "", heads[0]["corner"], heads[1]["corner"])
    section.add("parasitics", "", heads[0]["parasitics"], heads[1]["parasitics"])
    section.add("clk period", "ps", heads[0]["period"], heads[1]["period"], 1)
    section.add("worst setup slack", "ps", heads[0]["worst"], heads[1]["worst"], 2)
    section.add("endpoints below the threshold", "", heads[0]["endpoints"], heads[1]["endpoints"])
    section.add("classes", "", len(censuses[0][1]), len(censuses[1][1]))
    lines += render(["census", "unit", labels[0], labels[1], "difference"], section.rows) + [""]

    names = sorted(set(censuses[0][1]) | set(censuses[1][1]),
                   key=lambda name: (min(side[1][name]["worst"] for side in censuses if name in side[1]), name))
    rows = []
    for name in names:
        items = [side[1].get(name) for side in censuses]
        counts = [item["count"] if item else 0 for item in items]
        worst = [f"{item['worst']:.2f}" if item else "none" for item in items]
        change = (difference(items[0]["worst"], items[1]["worst"], 2) if all(items) else "n/a")
        rows.append([f"``{name}``", str(counts[0]), str(counts[1]), difference(counts[0], counts[1], 0),
                     worst[0], worst[1], change])
    header = ["class", f"{labels[0]} count", f"{labels[1]} count", "difference",
              f"{labels[0]} worst ps", f"{labels[1]} worst ps", "difference"]
    if rows:
        lines += render(header, rows, 1) + [""]
    else:
        lines += ["Neither census has an endpoint below the threshold.", ""]
    return lines


# comparison

def compare(args):
    sides = []
    for (label, build, signoff), lefs in ((args.base, args.base_macro_lef), (args.new, args.new_macro_lef)):
        if not Path(build).is_dir():
            raise CompareError(f"{label}: no build folder {build}")
        if not Path(signoff).is_dir():
            raise CompareError(f"{label}: no sign-off folder {signoff}")
        figures = read_figures(label, signoff)
        sides.append({
            "label": label, "build": build, "signoff": signoff, "lefs": lefs, "figures": figures,
            "route": global_route_overflow(label, build),
            "router": router_violations(label, build),
            "clock": clock_checks(label, build),
            "cells": standard_cell_power(label, signoff, macro_masters(label, args.platform, lefs), figures),
        })
    base, new = sides
    if bool(args.base_census) != bool(args.new_census):
        raise CompareError("a census file is given for one side only (--base-census, --new-census)")
    censuses = [read_classes(side["label"], path) for side, path in zip(sides, (args.base_census, args.new_census))
                if path]
    for field in ("mode", "threshold"):
        if censuses and censuses[0][0][field] != censuses[1][0][field]:
            raise CompareError(f"the census files differ in {field} ({censuses[0][0][field]} and "
                               f"{censuses[1][0][field]}), so their classes cannot be compared")
    slacks = same_names(sides, SLACK_FIGURE, "slack figures")
    layers = same_names(sides, LAYER_FIGURE, "wire figures")
    clock_keys = [set(side["clock"]) for side in sides]
    if clock_keys[0] != clock_keys[1]:
        only = [sorted(f"{mode} {corner}" for mode, corner in clock_keys[this] - clock_keys[other])
                for this, other in ((0, 1), (1, 0))]
        raise CompareError("the own clock check logs differ: " + "; ".join(
            f"only {side['label']} has {', '.join(names)}" for side, names in zip(sides, only) if names))

    # The census reads both final layouts, which takes longest, so the two run side by side.
    with ProcessPoolExecutor(max_workers=2) as pool:
        jobs = [pool.submit(cell_origins, side["label"], side["build"], args.platform, side["lefs"]) for side in sides]
        origins = [job.result() for job in jobs]

    def figure(name):
        return base["figures"][name], new["figures"][name]

    sections = []

    # outline and cells
    section = Section("Outline and cells", "Sizes and counts are the sign-off figures of report.json.")
    section.add("die area", "um2", *figure("die_area_um2"), 2)
    section.add("die width", "um", *figure("die_width_um"), 3)
    section.add("die height", "um", *figure("die_height_um"), 3)
    section.add("core area", "um2", *figure("core_area_um2"), 2)
    section.add("utilization (cells, taps and macros)", "%", *figure("utilisation_pct"), 2)
    section.add("placed cells (no fill, decap or tap)", "", *figure("placed_cells"))
    section.add("standard-cell area", "um2", *figure("cell_area_um2"), 2)
    section.add("macro area", "um2", *figure("macro_area_um2"), 2)
    sections.append(section)

    section = Section("Placed cells by origin",
                      "The rows are those of the buffer census (scripts/buffer_census.py), taken on each final DEF "
                      "with the synthesized netlist and the stage DEFs of its build folder, and each side's own "
                      "macro LEFs.")
    rows = [dict(side) for side in origins]
    if list(rows[0]) != list(rows[1]):
        raise CompareError("the two buffer censuses have different rows")
    for name in rows[0]:
        section.add(name, "", rows[0][name], rows[1][name])
    sections.append(section)

    # timing
    section = Section("Setup and hold slack",
                      "Slacks are the sign-off figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns, "
                      "and the worst of each kind, given here in ps.")
    section.add("period of the first clock", "ps", *(value * 1e3 for value in figure("period_ns")), 1)
    keys = sorted((SLACK_FIGURE.match(name).groups() for name in slacks),
                  key=lambda key: (key[0] != "setup", ordered(key[1], key[2])))
    for kind in ("setup", "hold"):
        section.add(f"{kind} slack, worst", "ps", *(value * 1e3 for value in figure(f"{kind}_slack_ns")), 1)
        for _, mode, corner in (key for key in keys if key[0] == kind):
            name = f"{kind}_slack_{mode}_{corner}_ns"
            section.add(f"{kind} slack, {mode} {corner}", "ps", *(value * 1e3 for value in figure(name)), 1)
    sections.append(section)

    # clock
    if clock_keys[0]:
        parasitics = {side["clock"][key]["parasitics"] for side in sides for key in side["clock"]}
        if len(parasitics) > 1:
            raise CompareError(f"the own clock checks ran on different parasitics ({', '.join(sorted(parasitics))})")
        note = (f"The first two rows are the sign-off figures clock_skew_ns and clock_latency_ns. The rows by mode "
                f"and corner are the skew and insertion lines of our own clock check logs "
                f"(logs/clock_skew_MODE_CORNER.log, on {parasitics.pop()} parasitics), where skew is the latest "
                "sink of clk less the earliest, macros included, and insertion is the latest.")
    else:
        note = ("These are the sign-off figures clock_skew_ns and clock_latency_ns alone, because neither build "
                "folder has our own clock check logs (logs/clock_skew_MODE_CORNER.log).")
    section = Section("Clock tree", note)
    section.add("skew, sign-off", "ps", *(value * 1e3 for value in figure("clock_skew_ns")), 1)
    section.add("insertion, sign-off", "ps", *(value * 1e3 for value in figure("clock_latency_ns")), 1)
    for key in sorted(clock_keys[0], key=lambda key: ordered(*key)):
        for item in ("skew", "insertion"):
            section.add(f"{item}, own check {key[0]} {key[1]}", "ps",
                        base["clock"][key][item], new["clock"][key][item], 1)
    sections.append(section)

    # wiring
    section = Section("Wiring and routing",
                      "Wire length and vias of the signal nets are sign-off figures, and so is the last row. The "
                      "overflow rows come from the global-route log (logs/10_global_route.log): the first routes, "
                      "the end of the first global route before repair, and the incremental route after repair. "
                      "The detailed-route rows come from logs/11_route.log.")
    section.add("wire length", "um", *figure("wire_length_um"), 1)
    used = [name for name in layers if any(side["figures"][name] for side in sides)]
    unused = sorted(set(layers) - set(used), key=lambda name: LAYER_FIGURE.match(name).group(1))
    for name in sorted(used, key=lambda name: [int(part) if part.isdigit() else part
                                                for part in re.split(r"(\d+)", LAYER_FIGURE.match(name).group(1))]):
        section.add(f"wire length, {LAYER_FIGURE.match(name).group(1)}", "um", *figure(name), 1)
    section.add("vias", "", *figure("vias"))
    for stage, text in (("first", "first routes"), ("before", "before repair"), ("after", "after repair")):
        section.add(f"global-route overflow, {text}", "tracks", base["route"][stage][0], new["route"][stage][0])
        section.add(f"gcell edges over capacity, {text}", "", base["route"][stage][1], new["route"][stage][1])
    section.add("detailed-route violations, first iteration", "", base["router"]["first"], new["router"]["first"])
    section.add("detailed-route violations, end", "", base["router"]["final"], new["router"]["final"])
    section.add("router violations, sign-off check", "", *figure("router_violations"))
    if unused:
        section.notes.append("Layers without wire on either side are left out: "
                             + ", ".join(LAYER_FIGURE.match(name).group(1) for name in unused) + ".")
    sections.append(section)

    # IR drop and power
    section = Section("IR drop and power",
                      "These are sign-off figures. The macros' power holds their Liberty power and the additions of "
                      "the level's [power] table, and the standard cells' power is the total less the macros'. The "
                      "standard cells' internal, switching and leakage rows are summed over power/instances.tsv. "
                      "The internal, switching and leakage figures of report.json cover every instance's Liberty "
                      "power, macros included, without the additions.")
    section.add("IR drop", "%", *figure("ir_drop_pct"), 3)
    section.add("IR drop", "mV", *figure("ir_drop_mv"), 2)
    section.add("power", "mW", *figure("power_mw"), 3)
    section.add("macros", "mW", *figure("macro_power_mw"), 3)
    section.add("standard cells", "mW", *(side["figures"]["power_mw"] - side["figures"]["macro_power_mw"]
                                          for side in sides), 3)
    for item in ("internal", "switching", "leakage"):
        section.add(f"standard cells, {item}", "mW", base["cells"][item], new["cells"][item], 3)
    for item in ("clock", "sequential", "combinational", "internal", "switching", "leakage"):
        section.add(f"{item} (report.json)", "mW", *figure(f"{item}_power_mw"), 3)
    sections.append(section)

    classes = class_section([base["label"], new["label"]], censuses) if censuses else paragraph(
        "No census files were given, so the setup paths are not compared by class.")
    return document([base["label"], new["label"]], [(side["build"], side["signoff"]) for side in sides],
                    sections, classes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", nargs=3, required=True, metavar=("LABEL", "BUILD", "SIGNOFF"))
    parser.add_argument("--new", nargs=3, required=True, metavar=("LABEL", "BUILD", "SIGNOFF"))
    parser.add_argument("--base-macro-lef", action="append", metavar="LEF", help="once a file; the census default")
    parser.add_argument("--new-macro-lef", action="append", metavar="LEF", help="once a file; the census default")
    parser.add_argument("--base-census", help="setup census file of scripts/census.tcl")
    parser.add_argument("--new-census", help="setup census file of scripts/census.tcl")
    parser.add_argument("--platform", default=os.environ.get("FRC_PLATFORM", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", help="RST file")
    args = parser.parse_args()

    try:
        lines = compare(args)
    except CompareError as error:
        sys.exit(f"compare_builds: FAIL {error}")
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
