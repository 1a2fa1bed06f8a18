#!/usr/bin/env python3
"""Groups the setup census of scripts/census.tcl into path classes, as a table and a picture."""

import argparse
import math
import re
import statistics
import struct
import sys
import zlib
from collections import defaultdict

# record kinds of the census file and their fields after the kind
RECORDS = {
    "census": ("mode", "corner", "period", "threshold", "parasitics", "endpoints", "worst"),
    "die": ("x0", "y0", "x1", "y1"),
    "macro": ("name", "master", "x0", "y0", "x1", "y1"),
    "path": ("group", "start", "end", "slack", "arrival", "required", "stages", "buffers",
             "start_x", "start_y", "end_x", "end_y"),
}
NUMBERS = {"period", "threshold", "worst", "x0", "y0", "x1", "y1", "slack", "arrival", "required",
           "start_x", "start_y", "end_x", "end_y"}
COUNTS = {"endpoints", "stages", "buffers"}

# Flop pins say nothing about the path, so a class keeps only the other pins (SI, SETN, macro pins).
PLAIN_PINS = {"D", "Q", "QN", "CLK"}

PALETTE = [
    (214, 39, 40), (31, 119, 180), (44, 160, 44), (255, 127, 14), (148, 103, 189), (23, 190, 207),
    (140, 86, 75), (227, 119, 194), (188, 189, 34), (0, 0, 128), (128, 0, 0), (0, 128, 128),
    (255, 215, 0), (0, 0, 0), (102, 194, 165), (160, 160, 255),
]
OTHERS = (170, 170, 170)

# 5 x 8 glyphs of the printable ASCII characters, five columns each, lowest bit at the top
GLYPHS = """
0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649552250 0005030000
001c224100 0041221c00 142a1c2a14 08083e0808 0050300000 0808080808 0060600000 2010080402
3e5149453e 00427f4000 4261514946 2141454b31 1814127f10 2745454539 3c4a494930 0171090503
3649494936 064949291e 0036360000 0056360000 0814224100 1414141414 0041221408 0201510906
324979413e 7e1111117e 7f49494936 3e41414122 7f4141221c 7f49494941 7f09090101 3e41415132
7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f0204027f 7f0408107f 3e4141413e
7f09090906 3e4151215e 7f09192946 4649494931 01017f0101 3f4040403f 1f2040201f 7f2018207f
6314081463 0304780403 6151494543 007f414100 0204081020 0041417f00 0402010204 4040404040
0001020400 2054545478 7f48444438 3844444420 384444487f 3854545418 087e090102 98a4a4a47c
7f08040478 00447d4000 4080807d00 007f102844 00417f4000 7c04180478 7c08040478 3844444438
fc24242418 18242424fc 7c08040408 4854545420 043f444020 3c4040207c 1c2040201c 3c4030403c
4428102844 9ca0a0a07c 4464544c44 0008364100 00007f0000 0041360800 08082a1c08
""".split()


def fail(message):
    sys.exit(f"census: FAIL {message}")


def read_census(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        fail(f"{path} is empty")

    records = defaultdict(list)
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        kind = fields[0]
        if kind not in RECORDS:
            fail(f"{path}:{number}: unknown record '{kind[:40]}'")
        names = RECORDS[kind]
        if len(fields) != len(names) + 1:
            fail(f"{path}:{number}: {kind} record has {len(fields) - 1} fields, expected {len(names)}")
        record = {"line": number}
        for name, text in zip(names, fields[1:]):
            if not text or text != text.strip():
                fail(f"{path}:{number}: {kind} field {name} is empty or padded")
            try:
                if name in COUNTS:
                    value = int(text)
                    if value < 0:
                        raise ValueError
                elif name in NUMBERS:
                    value = float(text)
                    if not math.isfinite(value):
                        raise ValueError
                else:
                    value = text
            except ValueError:
                fail(f"{path}:{number}: {kind} field {name} is not a number: '{text[:40]}'")
            record[name] = value
        records[kind].append(record)
        if number == 1 and kind != "census":
            fail(f"{path}:1: the file does not begin with its census record")

    # agreement between the records
    if len(records["census"]) != 1 or len(records["die"]) != 1:
        fail(f"{path}: expected one census and one die record")
    census, die = records["census"][0], records["die"][0]
    paths = records["path"]
    if len(paths) != census["endpoints"]:
        fail(f"{path}: {len(paths)} path records, the census record counts {census['endpoints']}")
    if not paths and census["worst"] < census["threshold"]:
        fail(f"{path}: no path records, yet the worst slack {census['worst']} ps is below the threshold")
    margin = 1.0
    seen = {}
    for record in paths:
        where = f"{path}:{record['line']}"
        if record["end"] in seen:
            fail(f"{where}: endpoint {record['end']} repeats line {seen[record['end']]}")
        seen[record["end"]] = record["line"]
        if not census["worst"] - 0.01 <= record["slack"] <= census["threshold"]:
            fail(f"{where}: slack {record['slack']} ps lies outside {census['worst']} to {census['threshold']} ps")
        for axis in ("start", "end"):
            x, y = record[f"{axis}_x"], record[f"{axis}_y"]
            if not (die["x0"] - margin <= x <= die["x1"] + margin and die["y0"] - margin <= y <= die["y1"] + margin):
                fail(f"{where}: {axis} point ({x}, {y}) lies off the die")
    return census, die, records["macro"], paths


def pin_class(name):
    instance, _, pin = name.rpartition("/")
    if not instance:
        instance, pin = pin, ""
    instance = re.sub(r"\$_.*$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    return instance if pin in PLAIN_PINS or not pin else f"{instance}/{pin}"


def place_word(x, y, die):
    width, height = die["x1"] - die["x0"], die["y1"] - die["y0"]
    sides = [(x - die["x0"]) / width, (die["x1"] - x) / width, (y - die["y0"]) / height, (die["y1"] - y) / height]
    nearest = min(range(4), key=lambda side: sides[side])
    if sides[nearest] < 0.05:
        return ("west", "east", "south", "north")[nearest] + " edge"
    column = ("west", "", "east")[min(2, int(3 * sides[0]))]
    row = ("south", "", "north")[min(2, int(3 * sides[2]))]
    return "-".join(word for word in (row, column) if word) or "centre"


def summarize(paths, die):
    members = defaultdict(list)
    for record in paths:
        members[(pin_class(record["start"]), pin_class(record["end"]))].append(record)
    classes = []
    for (start, end), records in members.items():
        slacks = [record["slack"] for record in records]
        worst = min(records, key=lambda record: record["slack"])
        x = statistics.fmean(record["end_x"] for record in records)
        y = statistics.fmean(record["end_y"] for record in records)
        spread = math.sqrt(statistics.fmean((record["end_x"] - x) ** 2 + (record["end_y"] - y) ** 2 for record in records))
        short_side = min(die["x1"] - die["x0"], die["y1"] - die["y0"])
        word = place_word(x, y, die)
        if spread > 0.25 * short_side:
            word += ", scattered"
        classes.append({
            "name": f"{start} -> {end}", "records": records, "count": len(records),
            "worst": worst["slack"], "median": statistics.median(slacks), "stages": worst["stages"],
            "buffers": worst["buffers"], "x": x, "y": y, "spread": spread, "word": word,
        })
    classes.sort(key=lambda item: (item["worst"], item["name"]))
    return classes


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(colour)

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.dot(x, y, colour)

    def outline(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0, colour)
        self.fill(x0, y1, x1, y1, colour)
        self.fill(x0, y0, x0, y1, colour)
        self.fill(x1, y0, x1, y1, colour)

    def disc(self, cx, cy, radius, colour):
        for y in range(-radius, radius + 1):
            for x in range(-radius, radius + 1):
                if x * x + y * y <= radius * radius + radius:
                    self.dot(cx + x, cy + y, colour)

    def text(self, x, y, text, colour, scale=2, halo=None):
        for index, char in enumerate(text):
            code = ord(char) - 0x20
            glyph = bytes.fromhex(GLYPHS[code if 0 <= code < len(GLYPHS) else ord("?") - 0x20])
            left = x + index * 6 * scale
            for column, bits in enumerate(glyph):
                for row in range(8):
                    if bits >> row & 1:
                        if halo:
                            self.fill(left + column * scale - 1, y + row * scale - 1,
                                      left + (column + 1) * scale, y + (row + 1) * scale, halo)
            for column, bits in enumerate(glyph):
                for row in range(8):
                    if bits >> row & 1:
                        self.fill(left + column * scale, y + row * scale,
                                  left + (column + 1) * scale - 1, y + (row + 1) * scale - 1, colour)

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + self.pixels[row * stride:(row + 1) * stride] for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def draw(path, census, die, macros, classes, width):
    border, line_height, glyph_width = 20, 18, 12
    scale = (width - 2 * border) / (die["x1"] - die["x0"])
    die_height = int(round((die["y1"] - die["y0"]) * scale))
    title = (f"setup census, {census['mode']} {census['corner']}, clk {census['period']:g} ps, "
             f"slack below {census['threshold']:g} ps: {len(classes)} classes")
    lines = [f"{number:>2} {item['count']:>5} {item['worst']:>8.1f}  {item['name']}"
             for number, item in enumerate(classes, start=1)]
    heading = f"{'#':>2} {'count':>5} {'worst':>8}  start -> end"
    longest = max(len(line) for line in [heading] + lines)
    legend_top = border + die_height + 24
    canvas = Canvas(max(width, 2 * border + 24 + glyph_width * longest, 2 * border + glyph_width * len(title)),
                    legend_top + line_height * (len(classes) + 3) + border)

    def to_pixel(x, y):
        return (border + int(round((x - die["x0"]) * scale)),
                border + die_height - int(round((y - die["y0"]) * scale)))

    # die and macros
    for macro in macros:
        left, top = to_pixel(macro["x0"], macro["y1"])
        right, bottom = to_pixel(macro["x1"], macro["y0"])
        canvas.fill(left, top, right, bottom, (225, 225, 225))
        canvas.outline(left, top, right, bottom, (150, 150, 150))
    left, top = to_pixel(die["x0"], die["y1"])
    right, bottom = to_pixel(die["x1"], die["y0"])
    canvas.outline(left, top, right, bottom, (0, 0, 0))

    # endpoints, the worst classes on top
    def colour_of(number):
        return PALETTE[number - 1] if number <= len(PALETTE) else OTHERS

    numbered = list(enumerate(classes, start=1))
    for number, item in reversed(numbered):
        for record in item["records"]:
            canvas.disc(*to_pixel(record["end_x"], record["end_y"]), 3, colour_of(number))
    for number, item in reversed(numbered[:len(PALETTE)]):
        x, y = to_pixel(item["x"], item["y"])
        canvas.text(x + 5, y - 7, str(number), colour_of(number), halo=(255, 255, 255))

    # legend
    canvas.text(border, legend_top, title, (0, 0, 0))
    canvas.text(border + 24, legend_top + 2 * line_height, heading, (0, 0, 0))
    for number, line in enumerate(lines, start=1):
        y = legend_top + line_height * (number + 2)
        canvas.fill(border, y, border + 13, y + 13, colour_of(number))
        canvas.text(border + 24, y, line, (0, 0, 0))
    canvas.write_png(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tsv", required=True, help="census file of scripts/census.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    census, die, macros, paths = read_census(args.tsv)
    classes = summarize(paths, die)

    print(f"census: {census['mode']} {census['corner']}, clk period {census['period']:g} ps, {census['parasitics']} parasitics, "
          f"worst setup slack {census['worst']:.2f} ps")
    print(f"census: {len(paths)} endpoints below {census['threshold']:g} ps in {len(classes)} classes")
    if classes:
        print()
        print(f"{'#':>3} {'count':>5} {'worst':>8} {'median':>8} {'stages':>6} {'x um':>7} {'y um':>7} {'spread':>6}  "
              f"{'location':<18} class")
        for number, item in enumerate(classes, start=1):
            print(f"{number:>3} {item['count']:>5} {item['worst']:>8.2f} {item['median']:>8.2f} "
                  f"{item['stages']:>3}/{item['buffers']:<2} {item['x']:>7.1f} {item['y']:>7.1f} {item['spread']:>6.1f}  "
                  f"{item['word']:<18} {item['name']}")
    draw(args.png, census, die, macros, classes, args.width)
    print(f"census: wrote {args.png}")


if __name__ == "__main__":
    main()
