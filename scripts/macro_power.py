#!/usr/bin/env python3
"""Power of each macro in the static IR run's per-instance list, against the figure assumed for its master."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a sign-off run's output folder")
    parser.add_argument("--netlist", required=True, help="the layout's netlist, for each macro's master")
    parser.add_argument("--expect", action="append", required=True, help="MASTER=MW, the power assumed for IR")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent")
    parser.add_argument("--net", default="VDD")
    args = parser.parse_args()

    expected = {}
    for item in args.expect:
        master, _, value = item.partition("=")
        expected[master] = float(value)

    netlist = Path(args.netlist).read_text()
    masters = {}
    for master, name in re.findall(r"^\s*(\S+)\s+(\\?\S+)\s*\(", netlist, re.M):
        if master in expected:
            masters[name.lstrip("\\")] = master
    if not masters:
        sys.exit(f"macro_power: no instance of {', '.join(expected)} in {args.netlist}")

    script = Path(args.signoff) / "ir" / f"{args.net}.tcl"
    if not script.exists():
        sys.exit(f"macro_power: {script} is missing")
    listing = re.search(r"set ::so::watts \[list (.*?)\]\s*$", script.read_text(), re.S | re.M)
    if not listing:
        sys.exit(f"macro_power: no per-instance power list in {script}")
    watts = dict(re.findall(r'"((?:[^"\\]|\\.)*)" "([-+0-9.eE]+)"', listing.group(1)))
    watts = {name.replace("\\", ""): float(value) for name, value in watts.items()}

    failures = 0
    print(f"{'instance':32} {'master':18} {'mW':>8} {'assumed':>8}")
    for name, master in sorted(masters.items()):
        if name not in watts:
            print(f"{name:32} {master:18} {'missing':>8} {expected[master]:8.2f}  FAIL")
            failures += 1
            continue
        power = watts[name] * 1e3
        good = abs(power - expected[master]) <= args.tolerance / 100.0 * expected[master]
        failures += not good
        print(f"{name:32} {master:18} {power:8.3f} {expected[master]:8.2f}  {'ok' if good else 'FAIL'}")
    print(f"macro_power: {len(masters)} macros, {failures} outside {args.tolerance:g}% of the assumed power")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
