#!/usr/bin/env python3
"""Bad hand-off folders, each of which the hand-off check must reject with the message listed in cases.txt."""

import argparse
import json
import re
from pathlib import Path


def lef_pin_removed(folder):
    path = folder / "frc.lef"
    text, count = re.subn(r"^  PIN m_axis_tvalid\n.*?^  END m_axis_tvalid\n", "", path.read_text(), flags=re.M | re.S)
    assert count == 1
    path.write_text(text)
    return r"frc\.lef lacks pin m_axis_tvalid"


def lef_pin_layer(folder):
    path = folder / "frc.lef"
    pattern = r"(^  PIN s_axis_tvalid\n.*?LAYER )M4( ;)"
    text, count = re.subn(pattern, r"\1M5\2", path.read_text(), count=1, flags=re.M | re.S)
    assert count == 1
    path.write_text(text)
    return r"frc\.lef pin s_axis_tvalid is on \['M5'\]"


def lef_keepout_closed(folder):
    path = folder / "frc.lef"
    text, count = re.subn(r"^(  OBS\n(?:.*\n)*?\s*LAYER M3 ;\n)", r"\1     RECT  220 130 230 140 ;\n",
                          path.read_text(), count=1, flags=re.M)
    assert count == 1
    path.write_text(text)
    return r"frc\.lef obstructs [0-9.]+ um2 of the keep-out on M3"


def lib_corners_swapped(folder):
    slow, fast = folder / "frc_ss.lib", folder / "frc_ff.lib"
    slow_text, fast_text = slow.read_text(), fast.read_text()
    slow.write_text(fast_text)
    fast.write_text(slow_text)
    return r"func clock to m_axis_tvalid does not fall from SS through TT to FF"


def sdc_budget_changed(folder):
    path = folder / "frc_func.sdc"
    pattern = r"^(set_input_delay )400\.0000( .*-max .*\[get_ports \{s_axis_tvalid\}\])$"
    text, count = re.subn(pattern, r"\g<1>300.0000\2", path.read_text(), flags=re.M)
    assert count == 1
    path.write_text(text)
    return r"frc_func\.sdc misses the budget of 1 ports, s_axis_tvalid first"


def scan_link_swapped(folder):
    path = folder / "frc_scan.json"
    description = json.loads(path.read_text())
    flops = description["chains"][3]["flops"]
    flops[100]["instance"], flops[101]["instance"] = flops[101]["instance"], flops[100]["instance"]
    flops[100]["cell"], flops[101]["cell"] = flops[101]["cell"], flops[100]["cell"]
    path.write_text(json.dumps(description, indent=1))
    return r"frc_scan\.json chain 3 position 100: SI of [^ ]+ comes from"


def kit_summary_missing(folder):
    (folder / "frc_kit.txt").unlink()
    return r"frc_kit\.txt is missing or empty"


CASES = [lef_pin_removed, lef_pin_layer, lef_keepout_closed, lib_corners_swapped, sdc_budget_changed,
         scan_link_swapped, kit_summary_missing]
CHANGED = {
    "lef_pin_removed": ["frc.lef"], "lef_pin_layer": ["frc.lef"], "lef_keepout_closed": ["frc.lef"],
    "lib_corners_swapped": ["frc_ss.lib", "frc_ff.lib"], "sdc_budget_changed": ["frc_func.sdc"],
    "scan_link_swapped": ["frc_scan.json"], "kit_summary_missing": ["frc_kit.txt"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="a good hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    listing = []
    for case in CASES:
        folder = args.out / case.__name__
        folder.mkdir(exist_ok=True)
        for old in folder.iterdir():
            old.unlink()
        # Unchanged views are links to the good ones, which saves copying the GDS and SPEF.
        for view in sorted(args.views.iterdir()):
            if not view.is_file():
                continue
            if view.name in CHANGED[case.__name__]:
                (folder / view.name).write_bytes(view.read_bytes())
            else:
                (folder / view.name).symlink_to(view.resolve())
        pattern = case(folder)
        listing.append(f"{case.__name__}\t{pattern}")
        print(f"handoff_bad: {case.__name__}")
    (args.out / "cases.txt").write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
