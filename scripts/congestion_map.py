#!/usr/bin/env python3
"""Draws the global router's congestion as a PNG, from its route guides and the layout's DEF."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
MACRO_BLOCKED = {"M1", "M2", "M3", "M4"}


def read_tech(path):
    """Pitch in um of each routing layer of the technology LEF."""
    pitches, layer = {}, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return pitches


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (fakeram\S*)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        macros.append((master, int(x) / units, int(y) / units, orient))
    return units, die, macros


def read_guides(path, units):
    """Yields (layer, x1, y1, x2, y2) in um for every guide rectangle."""
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4].startswith("M"):
            x1, y1, x2, y2 = (int(v) / units for v in words[:4])
            yield words[4], x1, y1, x2, y2


def colour(ratio):
    """Dark blue when empty, through green and yellow, red at and above capacity."""
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 120, 200)), (0.6, (40, 180, 80)), (0.8, (230, 220, 40)),
             (0.95, (240, 130, 30)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return stops[-1][1]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--gcell", type=float, default=0.57, help="gcell edge in um")
    parser.add_argument("--adjustment", type=float, required=True, help="share of each layer's tracks held back")
    parser.add_argument("--tile", type=float, default=2.28, help="edge of one picture tile in um, whole gcells")
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--png", required=True)
    parser.add_argument("--macros", type=int, default=20, help="macros expected in the DEF")
    args = parser.parse_args()

    pitches = read_tech(args.tech)
    units, die, macros = read_def(args.def_path)
    sizes = {"fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0), "fakeram7_256x256": (33.25, 84.0)}
    boxes = [(x, y, x + sizes[m][0], y + sizes[m][1]) for m, x, y, o in macros]
    if len(boxes) != args.macros:
        sys.exit(f"congestion_map: {len(boxes)} macros in the DEF, expected {args.macros}")

    # Usage is counted on gcell edges, as the router counts it: a guide that spans several gcells
    # along its layer's direction takes one track of each edge it crosses, and a guide of one
    # gcell (pin access, a via stack) takes none.
    gcell = args.gcell
    horizontal = {layer: index % 2 == 0 for index, layer in enumerate(SIGNAL_LAYERS)}
    usage = defaultdict(int)
    count = 0
    for layer, x1, y1, x2, y2 in read_guides(args.guides, units):
        if layer not in SIGNAL_LAYERS:
            continue
        count += 1
        first_x, last_x = int(round(x1 / gcell)), int(round(x2 / gcell)) - 1
        first_y, last_y = int(round(y1 / gcell)), int(round(y2 / gcell)) - 1
        if horizontal[layer]:
            for column in range(first_x, last_x):
                for row in range(first_y, last_y + 1):
                    usage[(layer, column, row)] += 1
        else:
            for row in range(first_y, last_y):
                for column in range(first_x, last_x + 1):
                    usage[(layer, column, row)] += 1
    if count == 0:
        sys.exit("congestion_map: no guides read")

    # capacity of an edge: tracks across a gcell less the adjustment, none under a macro on M2 to M4
    tile = args.tile
    per_tile = max(1, int(round(tile / gcell)))
    columns = int((die[2] - die[0]) / gcell) // per_tile + 1
    rows = int((die[3] - die[1]) / gcell) // per_tile + 1

    def covered(x1, y1, x2, y2):
        return any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes)

    worst = [[0.0] * columns for _ in range(rows)]
    over = 0
    for row in range(rows):
        for column in range(columns):
            blocked = covered(column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
            ratio = 0.0
            for layer in SIGNAL_LAYERS:
                capacity = gcell / pitches[layer] * (1.0 - args.adjustment)
                used = sum(usage.get((layer, column * per_tile + i, row * per_tile + j), 0)
                           for i in range(per_tile) for j in range(per_tile)) / (per_tile * per_tile)
                if blocked and layer in MACRO_BLOCKED:
                    ratio = max(ratio, 1.0 if used > 0.5 else 0.0)
                else:
                    ratio = max(ratio, used / capacity)
            worst[row][column] = ratio
            over += ratio > 1.0

    # picture, north up, macro outlines in grey
    scale = args.width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = []
    for py in range(height):
        y = die[3] - (py + 0.5) / scale
        line = []
        for px in range(args.width):
            x = die[0] + (px + 0.5) / scale
            edge = any((abs(x - b[0]) < 0.6 / scale * 1.5 or abs(x - b[2]) < 0.6 / scale * 1.5) and b[1] <= y <= b[3]
                       or (abs(y - b[1]) < 0.6 / scale * 1.5 or abs(y - b[3]) < 0.6 / scale * 1.5) and b[0] <= x <= b[2]
                       for b in boxes)
            line.extend((200, 200, 200) if edge else colour(worst[min(rows - 1, int(y / tile))][min(columns - 1, int(x / tile))]))
        pixels.append(line)
    write_png(args.png, args.width, height, pixels)
    ratios = sorted(value for line in worst for value in line)
    print(f"congestion_map: {count} guides, {columns} x {rows} tiles of {tile:g} um, "
          f"{over} tiles over capacity, 99th percentile {ratios[int(0.99 * (len(ratios) - 1))]:.2f}, wrote {args.png}")


if __name__ == "__main__":
    main()
