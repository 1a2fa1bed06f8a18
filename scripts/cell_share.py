#!/usr/bin/env python3
"""SLVT share of the placed cells and utilization of the core, from a DEF and the LEF views."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.S | re.M
        ):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--slvt", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--utilization", type=float, required=True, help="largest utilization, in percent")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [os.path.join(args.platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeram7_256x256.lef")]
    sizes = macro_sizes(lefs)
    if not sizes:
        sys.exit("cell_share: no cell sizes read from the LEF views")

    with open(args.def_file) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

    cells = slvt = taps = fillers = macros = 0
    logic_area = tap_area = macro_area = 0.0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        if master not in sizes:
            sys.exit(f"cell_share: no LEF size for {master}")
        area = sizes[master]
        if master.startswith("fakeram"):
            macros += 1
            macro_area += area
        elif master.startswith("TAPCELL"):
            taps += 1
            tap_area += area
        elif PHYSICAL.match(master):
            fillers += 1
        else:
            cells += 1
            logic_area += area
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1

    # core from the rows
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
    if not rows:
        sys.exit("cell_share: no rows in the DEF")
    left = min(int(x) for x, *_ in rows) / dbu
    bottom = min(int(y) for _, y, *_ in rows) / dbu
    right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows) / dbu
    top = max(int(y) for _, y, *_ in rows) / dbu + 0.27
    core_area = (right - left) * (top - bottom)

    share = 100.0 * slvt / cells if cells else 0.0
    utilization = 100.0 * (logic_area + tap_area + macro_area) / core_area
    print(f"cell_share: {cells} cells, {taps} taps, {fillers} fillers, {macros} macros")
    print(f"cell_share: SLVT {slvt} cells, {share:.2f}% (most {args.slvt:g}%)")
    print(f"cell_share: cell area {logic_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2")
    print(f"cell_share: core {core_area:.1f} um2, utilization {utilization:.1f}% (cells, taps and macros)")
    failures = 0
    if share > args.slvt:
        print("cell_share: FAIL SLVT share over the limit")
        failures += 1
    if utilization > args.utilization:
        print(f"cell_share: FAIL utilization over {args.utilization:g}%")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
