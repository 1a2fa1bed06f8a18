#!/usr/bin/env python3
"""Bad copies of a placed DEF, each of which the floorplan check must fail with the named check."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

# DEF orientation of a macro whose pins face west and east
FLIP = {"FS": "N", "S": "FN"}


def components(text):
    return re.search(r"^COMPONENTS \d+ ;.*?^END COMPONENTS", text, re.S | re.M)


def macro_lines(text):
    block = components(text).group(0)
    return [line for line in block.splitlines() if re.search(r"^\s*- \S+ fakeram\S*", line)]


def flipped_macro(text):
    line = next(line for line in macro_lines(text) if re.search(r"\) (FS|S) ;", line))
    orient = re.search(r"\) (FS|S) ;", line).group(1)
    return text.replace(line, line.replace(f") {orient} ;", f") {FLIP[orient]} ;"), 1)


def macro_into_keepout(text, units, die):
    line = max(macro_lines(text), key=lambda item: int(re.search(r"\( (-?\d+) (-?\d+) \)", item).group(1)))
    x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
    moved = line.replace(f"( {x} {y} )", f"( {int(die[2] - 20.0 * units)} {y} )", 1)
    return text.replace(line, moved, 1)


def narrower_channel(text, units):
    line = next(line for line in macro_lines(text) if re.search(r"\) (FS|N) ;", line))
    x, y = re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
    return text.replace(line, line.replace(f"( {x} {y} )", f"( {int(x) - int(2.0 * units)} {y} )", 1), 1)


def moved_pin(text, name, units, die):
    pattern = re.compile(r"(- " + re.escape(name) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+)", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"floorplan_bad: pin {name} not found")
    middle = int((die[1] + die[3]) / 2)
    return text[:found.start()] + found.group(1) + f"{found.group(2)} {middle}" + found.group(4) + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    cases = {
        "flipped_macro": (flipped_macro(text), "macro orientation"),
        "macro_in_keepout": (macro_into_keepout(text, units, die), "keep-out empty"),
        "narrower_channel": (narrower_channel(text, units), "macro pin edges face a channel"),
        "scan_in_in_band": (moved_pin(text, "scan_in[0]", units, die), "pin sides"),
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missed = []
    for name, (bad, expected) in cases.items():
        path = out / f"{name}.def"
        path.write_text(bad)
        result = subprocess.run([sys.executable, args.check, "--def", str(path), "--platform", args.platform, "--chains", "16"],
                                capture_output=True, text=True)
        (out / f"{name}.out").write_text(result.stdout + result.stderr)
        failed = [line for line in result.stdout.splitlines() if line.startswith(f"FAIL {expected}:")]
        if result.returncode == 0 or not failed:
            missed.append(name)
            print(f"floorplan_bad: {name} not rejected by '{expected}'")
        else:
            print(f"floorplan_bad: {name} rejected: {failed[0]}")
    if missed:
        return 1
    print(f"floorplan_bad: every bad copy rejected ({len(cases)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
