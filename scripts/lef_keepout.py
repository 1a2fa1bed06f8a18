#!/usr/bin/env python3
"""Open the block's abstract over the northeast keep-out below M5."""

import argparse
import re
import sys
from pathlib import Path

# The keep-out is free of block cells and of block wiring on M1 to M4, so the abstract
# obstructs neither there. The implant layers go too, since the chip places cells there.
OPEN_METALS = ("M1", "M2", "M3", "M4")


def keepout_from_def(path):
    """The hard placement blockage that the M1 to M4 routing blockages repeat, in um."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, flags=re.M | re.S)
    if not units or not section:
        raise SystemExit(f"lef_keepout: {path} has no UNITS or BLOCKAGES section")
    scale = float(units.group(1))
    placement, routing = set(), {}
    for line in section.group(1).strip().splitlines():
        match = re.match(r"\s*- (PLACEMENT|LAYER (\w+))( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;$", line)
        if not match:
            raise SystemExit(f"lef_keepout: unread blockage line: {line.strip()}")
        box = tuple(int(value) / scale for value in match.group(4, 5, 6, 7))
        if match.group(1) == "PLACEMENT":
            if not match.group(3):
                placement.add(box)
        else:
            routing.setdefault(match.group(2), set()).add(box)
    keepouts = [box for box in placement if all(box in routing.get(layer, ()) for layer in OPEN_METALS)]
    if len(keepouts) != 1:
        raise SystemExit(f"lef_keepout: expected one keep-out in {path}, found {len(keepouts)}")
    return keepouts[0]


def subtract(rect, hole):
    """Pieces of rect outside hole: a band below and above, then the sides between them."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
    if hx0 >= hx1 or hy0 >= hy1:
        return [rect]
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def is_open_layer(name):
    return name in OPEN_METALS or not re.fullmatch(r"(M|V)\d+|Pad", name)


def cut(text, keepout):
    start = re.search(r"^  OBS\n", text, flags=re.M)
    end = re.search(r"^  END\nEND frc", text, flags=re.M)
    if not start or not end or end.start() < start.end():
        raise SystemExit("lef_keepout: the abstract has no OBS section of MACRO frc")
    lines = text[start.end():end.start()].splitlines()
    out, layer, changed = [], None, 0
    for line in lines:
        layer_match = re.fullmatch(r"\s*LAYER (\w+) ;", line)
        rect_match = re.fullmatch(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
            out.append(line)
        elif rect_match and layer is not None:
            rect = tuple(float(value) for value in rect_match.groups())
            pieces = subtract(rect, keepout) if is_open_layer(layer) else [rect]
            changed += pieces != [rect]
            out += ["     RECT  %g %g %g %g ;" % piece for piece in pieces]
        else:
            raise SystemExit(f"lef_keepout: unread OBS line: {line.strip()}")
    return text[:start.end()] + "\n".join(out) + "\n" + text[end.start():], changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    keepout = keepout_from_def(args.def_file)
    text, changed = cut(args.lef.read_text(), keepout)
    if changed == 0:
        sys.exit("lef_keepout: no obstruction crossed the keep-out")
    args.output.write_text(text)
    print("lef_keepout: keep-out %g %g %g %g um opened on %d obstructions" % (*keepout, changed))


if __name__ == "__main__":
    main()
