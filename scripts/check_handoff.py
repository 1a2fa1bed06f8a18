#!/usr/bin/env python3
"""Presence and sanity of the hand-off views in one folder."""

import argparse
import re
import sys
from pathlib import Path

from lef_keepout import OPEN_METALS, keepout_from_def

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def clock_to_output(text, port):
    """Largest table value of the clk arcs into one output pin, in the library's time unit."""
    start = re.search(r'pin\("?%s"?\)\s*\{' % re.escape(port), text)
    if not start:
        return None
    depth, end = 0, start.end() - 1
    for end in range(start.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[start.end():end]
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


def pin_shapes(text):
    """Pin rectangles by layer, in um, from the PIN sections of the abstract."""
    shapes = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, flags=re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            if match := re.fullmatch(r"\s*LAYER (\w+) ;", line):
                layer = match.group(1)
            elif match := re.fullmatch(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line):
                shapes.append((pin.group(1), layer, tuple(float(value) for value in match.groups())))
    return shapes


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
    for name, layer, rect in pin_shapes(text):
        if layer in OPEN_METALS and overlap(rect, keepout) > 0:
            failures.append(f"frc.lef pin {name} lies in the keep-out on {layer}")
    print("check_handoff: keep-out %g %g %g %g um open on %d layers of the abstract" % (
        *keepout, sum(1 for layer in layers if layer in OPEN_METALS or not re.fullmatch(r"(M|V)\d+|Pad", layer))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--port", default="m_axis_tvalid")
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="final layout, whose blockages give the keep-out")
    args = parser.parse_args()

    views = ["frc.gds", "frc.lef", "frc.v"]
    views += [f"frc_{corner}.lib" for corner in CORNERS]
    views += [f"frc_{corner}.spef" for corner in CORNERS]
    views += [f"frc_shift_{corner}.lib" for corner in CORNERS]
    views += [f"frc_{mode}.sdc" for mode in MODES]

    failures = []
    for name in views:
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
        else:
            print(f"check_handoff: {name:16s} {path.stat().st_size:>12,d} bytes")

    lef = args.folder / "frc.lef"
    if lef.is_file():
        text = lef.read_text()
        for needed in ("MACRO frc", "PIN clk", "PIN VDD", "PIN VSS", "OBS"):
            if needed not in text:
                failures.append(f"frc.lef has no '{needed}'")
        check_keepout(text, keepout_from_def(args.def_file), failures)

    for mode in MODES:
        sdc = args.folder / f"frc_{mode}.sdc"
        if sdc.is_file() and "create_clock" not in sdc.read_text():
            failures.append(f"frc_{mode}.sdc creates no clock")

    libraries = {}
    for corner in CORNERS:
        path = args.folder / f"frc_{corner}.lib"
        if path.is_file():
            libraries[corner] = path.read_text()
            if "set_driving_cell" in libraries[corner]:
                failures.append(f"frc_{corner}.lib mentions a driving cell")

    if len(libraries) == len(CORNERS):
        bodies = [re.sub(r"library\s*\(\w+\)", "", text) for text in libraries.values()]
        if len(set(bodies)) != len(bodies):
            failures.append("two corners' Liberty views are the same")
        delays = {corner: clock_to_output(text, args.port) for corner, text in libraries.items()}
        print("check_handoff: clock to %s (ps) %s" % (args.port, ", ".join(
            f"{corner.upper()} {delay:.1f}" if delay is not None else f"{corner.upper()} none"
            for corner, delay in delays.items())))
        if None in delays.values():
            failures.append(f"a view has no clk arc to {args.port}")
        elif not delays["ff"] < delays["tt"] < delays["ss"]:
            failures.append(f"clock to {args.port} does not fall from SS through TT to FF")

    for corner in CORNERS:
        path = args.folder / f"frc_shift_{corner}.lib"
        if not path.is_file():
            continue
        text = path.read_text()
        delay = clock_to_output(text, "scan_out[0]")
        setup = re.search(r'pin\("scan_in\[0\]"\)\s*\{.*?timing_type\s*:\s*setup_rising', text, flags=re.S)
        if delay is None or not setup:
            failures.append(f"frc_shift_{corner}.lib has no clk arc to scan_out[0] or setup on scan_in[0]")
        else:
            print(f"check_handoff: shift {corner.upper()} clock to scan_out[0] {delay:.1f} ps")

    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
