#!/usr/bin/env python3
"""Presence and sanity of the hand-off views in one folder."""

import argparse
import re
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--port", default="m_axis_tvalid")
    args = parser.parse_args()

    views = ["frc.gds", "frc.lef", "frc.v"]
    views += [f"frc_{corner}.lib" for corner in CORNERS]
    views += [f"frc_{corner}.spef" for corner in CORNERS]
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

    for failure in failures:
        print(f"check_handoff: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check_handoff: PASS")


if __name__ == "__main__":
    main()
