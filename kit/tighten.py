#!/usr/bin/env python3
"""Run-time copies of the ASAP7 Liberty views with the block's slew limit, and its derates."""

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Limits and derates, in ps and fF. Every number written below comes from here.
TABLE = {
    "max_transition_ps": 60.0,
    "clock_transition_ps": 40.0,
    "ocv_pct": 5.0,
    "aging_pct": 4.0,
    "typical_view_pct": 10.0,
    "net_pct": 5.0,
    "port_load_ff": 10.0,
}

# Units that each family is expected to carry
FAMILY_UNITS = {
    "asap7sc7p5t_": ("ps", "ff"),
    "fakeram": ("ns", "pf"),
}

TIME_SCALE = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAP_SCALE = {"ff": 1.0, "pf": 1e3, "nf": 1e6}

CELL_FAMILIES = {
    "AO": "211120",
    "OA": "211120",
    "SIMPLE": "211120",
    "INVBUF": "220122",
    "SEQ": "220123",
}
CORNERS = ["SS", "TT", "FF"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_256x256"]


class KitError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def write_text(path, text):
    if str(path).endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=1) as handle:
            handle.write(text)
    else:
        path.write_text(text)


def read_units(text, path):
    header = text[:20000]
    time = re.search(r'^\s*time_unit\s*:\s*"?\s*1\s*([a-zA-Z]+)\s*"?\s*;', header, re.M)
    cap = re.search(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*([a-zA-Z]+)\s*\)\s*;", header, re.M)
    if not time or not cap:
        raise KitError(f"{path}: time_unit or capacitive_load_unit missing or not of the form 1<unit>")
    time_unit, cap_unit = time.group(1).lower(), cap.group(1).lower()
    if time_unit not in TIME_SCALE or cap_unit not in CAP_SCALE:
        raise KitError(f"{path}: units {time_unit} and {cap_unit} not understood")
    return time_unit, cap_unit


def library_name(text, path):
    found = re.search(r"^\s*library\s*\(\s*([A-Za-z0-9_]+)\s*\)", text[:20000], re.M)
    if not found:
        raise KitError(f"{path}: no library group")
    return found.group(1)


def expected_units(name, path):
    for prefix, units in FAMILY_UNITS.items():
        if name.startswith(prefix):
            return units
    raise KitError(f"{path}: library {name} belongs to no family of the table")


def tighten(source, target):
    text = open_text(source).read()
    name = library_name(text, source)
    time_unit, cap_unit = read_units(text, source)
    want = expected_units(name, source)
    if (time_unit, cap_unit) != want:
        raise KitError(
            f"{source}: library {name} is in {time_unit} and {cap_unit}, "
            f"the table assumes {want[0]} and {want[1]}"
        )

    limit = TABLE["max_transition_ps"] / TIME_SCALE[time_unit]
    changed = 0

    def clamp(match):
        nonlocal changed
        value = float(match.group(2))
        if value <= limit:
            return match.group(0)
        changed += 1
        return f"{match.group(1)}{limit:g}{match.group(3)}"

    pattern = re.compile(r"^(\s*(?:default_)?max_transition\s*:\s*)([0-9.eE+-]+)(\s*;)", re.M)
    text, count = pattern.subn(clamp, text)
    if not re.search(r"^\s*default_max_transition\s*:", text, re.M):
        text = re.sub(
            r"^(\s*time_unit\s*:.*;)$",
            lambda m: f"{m.group(1)}\n  default_max_transition : {limit:g};",
            text,
            count=1,
            flags=re.M,
        )
        changed += 1
    if changed == 0:
        raise KitError(f"{source}: no transition limit found to tighten")

    write_text(target, text)
    return name, time_unit, cap_unit, changed


def sources(platform):
    lib_dir = platform / "lib" / "NLDM"
    found = []
    for corner in CORNERS:
        for flavour in FLAVOURS:
            for family, stamp in CELL_FAMILIES.items():
                stem = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{stamp}.lib"
                plain, packed = lib_dir / stem, lib_dir / (stem + ".gz")
                if packed.exists():
                    found.append(packed)
                elif plain.exists():
                    found.append(plain)
                else:
                    raise KitError(f"{plain}(.gz) is missing from the platform")
    for macro in MACROS:
        path = lib_dir / f"{macro}.lib"
        if not path.exists():
            raise KitError(f"{path} is missing from the platform")
        found.append(path)
    return found


def write_derates(out):
    ocv = TABLE["ocv_pct"] / 100
    aging = TABLE["aging_pct"] / 100
    view = TABLE["typical_view_pct"] / 100
    net = TABLE["net_pct"] / 100
    lines = [
        "# written by kit/tighten.py, in ps and fF",
        f"set frc_max_transition {TABLE['max_transition_ps']:g}",
        f"set frc_clock_transition {TABLE['clock_transition_ps']:g}",
        f"set frc_port_load {TABLE['port_load_ff']:g}",
        f"set frc_cell_late {1 + ocv:.4g}",
        f"set frc_cell_late_aged {1 + ocv + aging:.4g}",
        f"set frc_cell_early {1 - ocv:.4g}",
        f"set frc_net_late {1 + net:.4g}",
        f"set frc_net_early {1 - net:.4g}",
        f"set frc_view_late {1 + view:.4g}",
        # A macro with only a typical view carries that view's margin and, at the slow corner,
        # the same aging as the cells: the derate replaces the cell derate on its arcs, so the
        # aging must be in it or the macro's reads are timed fresh at SS.
        f"set frc_view_late_aged {1 + view + aging:.4g}",
        f"set frc_view_early {1 - view:.4g}",
    ]
    (out / "derates.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--lib", action="append", help="tighten only these files")
    args = parser.parse_args()

    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    try:
        files = [Path(name) for name in args.lib] if args.lib else sources(Path(args.platform))
        for source in files:
            name, time_unit, cap_unit, changed = tighten(source, out / "lib" / source.name)
            print(f"{source.name}: {time_unit} {cap_unit}, {changed} limits set")
        write_derates(out)
    except KitError as error:
        print(f"tighten: refused: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
