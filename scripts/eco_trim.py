#!/usr/bin/env python3
"""Cut the wiring of nets that lose pins in a metal-only ECO back to the pins they keep."""

import argparse
import re
import sys
from collections import defaultdict

from eco_wiring_check import Layout, Library, def_via, pin_groups, place, segment, touch, ORIENTATIONS


def fail(message):
    sys.exit(f"eco_trim: {message}")


def elements(body, library, via_shapes):
    """Each wire segment, via and patch of a net's regular wiring, with its text and shapes."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER) ", body)
    if match is None:
        return match, []
    text = body[match.start():]
    if re.search(r"\+ (SHIELDNET|NONDEFAULTRULE|TAPER|STYLE)", text) or re.search(r"\b(TAPER|TAPERRULE|STYLE|MASK|VIRTUAL)\b", text):
        fail("wiring with taper, style, mask or virtual points is not handled")
    tokens = re.findall(r"\(|\)|[^\s()]+", text.replace(";", " "))
    found = []
    i = 0
    layer = None
    last = None
    last_text = None
    width = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", "NEW"):
            if token == "+":
                if tokens[i + 1] not in ("ROUTED", "FIXED", "COVER"):
                    fail(f"attribute + {tokens[i + 1]} after the wiring is not handled")
                i += 1
            i += 1
            layer = tokens[i]
            width = library.widths.get(layer, 0)
            last = None
            i += 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:i + 6])
            shapes = [(layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)]
            found.append((f"NEW {layer} {last_text} RECT ( {dx1} {dy1} {dx2} {dy2} )", shapes, [shapes]))
            i += 7
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 and values[2] != "*" else width // 2
            point = (x, y, extension)
            point_text = f"( {x} {y}{' ' + values[2] if len(values) > 2 else ''} )"
            if last is not None:
                ends = [[segment(layer, end, end, width)] for end in (last, point)]
                found.append((f"NEW {layer} {last_text} {point_text}", [segment(layer, last, point, width)], ends))
            last = point
            last_text = point_text
            i = close + 1
        else:
            if token not in via_shapes:
                fail(f"unknown via or keyword {token}")
            shapes = [(name, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)
                      for name, x1, y1, x2, y2 in via_shapes[token]]
            metal_ends = [[shape] for shape in shapes if shape[0] in library.routing]
            found.append((f"NEW {layer} ( {last[0]} {last[1]} ) {token}", shapes, metal_ends))
            metals = [shape[0] for shape in shapes if shape[0] in library.routing]
            others = [name for name in metals if name != layer]
            if others:
                layer = others[0]
                width = library.widths.get(layer, 0)
            i += 1
            if i < len(tokens) and tokens[i] in ORIENTATIONS:
                i += 1
            last_text = f"( {last[0]} {last[1]} )"
    return match, found


def pin_shapes(layout, library, instance, pin):
    line = layout.components.get(instance)
    if line is None:
        fail(f"no component {instance}")
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
    size, ports = library.macros[line.split()[2]]
    at = (int(placed.group(2)), int(placed.group(3)))
    return [place(shape, at, placed.group(4), size) for shape in ports[pin]]


def touches_any(shapes, others):
    return any(touch(a, b) for a in shapes for b in others)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF in which the nets keep their old wiring")
    parser.add_argument("--before", required=True, help="DEF of the start, for the pins each net had")
    parser.add_argument("--nets", required=True, help="file of the nets to trim")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--done", required=True, help="file of the nets that are whole again after the cut")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    before = Layout(args.before)
    library = Library(args.lef, layout.units)
    via_shapes = dict(library.vias)
    for name, body in layout.vias.items():
        via_shapes[name] = def_via(body)
    names = sorted(set(open(args.nets).read().split()))
    if not names:
        fail(f"{args.nets} lists no nets")

    lines = layout.text.split("\n")
    replaced = {}
    done = []
    for name in names:
        body = layout.nets.get(name)
        if body is None or name not in before.nets:
            fail(f"net {name} is not in both DEFs")
        pins_now = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\n\s*\+ ", body, maxsplit=1)[0]))
        pins_then = set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\n\s*\+ ", before.nets[name], maxsplit=1)[0]))
        lost = sorted(pins_then - pins_now)
        if not lost:
            fail(f"{name} lost no pin")
        start, found = elements(body, library, via_shapes)
        if not found:
            fail(f"{name} has no wiring to trim")
        lost_shapes = [shape for instance, pin in lost for shape in pin_shapes(layout, library, instance, pin)]
        kept_pins = [pin_shapes(layout, library, instance, pin) for instance, pin in sorted(pins_now) if instance != "PIN"]

        # wiring on a lost pin goes, then every piece with an end that meets nothing
        alive = [not touches_any(shapes, lost_shapes) for _, shapes, _ in found]
        cut = alive.count(False)
        pin_list = [shape for pin in kept_pins for shape in pin]
        neighbours = defaultdict(set)
        for first in range(len(found)):
            for second in range(first + 1, len(found)):
                if touches_any(found[first][1], found[second][1]):
                    neighbours[first].add(second)
                    neighbours[second].add(first)
        # A patch only fills out the metal around a via, so it never holds up another piece.
        patch = [" RECT " in text for text, _, _ in found]
        pruned = 0
        changed = True
        while changed:
            changed = False
            for index, (_, _, ends) in enumerate(found):
                if not alive[index]:
                    continue
                for end in ends:
                    if touches_any(end, pin_list):
                        continue
                    if any(alive[other] and not patch[other] and touches_any(end, found[other][1])
                           for other in neighbours[index]):
                        continue
                    alive[index] = False
                    pruned += 1
                    changed = True
                    break

        kept = [text for (text, _, _), keep in zip(found, alive) if keep]
        head = body[:start.start()].rstrip()
        if kept:
            routing = "\n      + ROUTED " + kept[0][4:] + "".join("\n      " + text for text in kept[1:])
        else:
            routing = ""
        replaced[name] = head + routing + " ;"
        groups, stray, _ = pin_groups(replaced[name], layout, library, via_shapes, {})
        if stray:
            fail(f"{name} keeps {stray} pieces of wiring that reach no pin")
        if len(groups) == 1:
            done.append(name)
        print(f"eco_trim: {name} lost {len(lost)} pins ({' '.join('/'.join(pin) for pin in lost)}), "
              f"{len(found)} pieces of wiring, {cut} on a lost pin and {pruned} leading nowhere removed, {len(kept)} kept")

    # the NETS section again, with the trimmed entries
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line))
    end = lines.index("END NETS", start)
    output = lines[:start + 1]
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            current = line.split()[1]
            if current in replaced:
                output.append(replaced[current])
                continue
        if current in replaced:
            continue
        output.append(line)
    output += lines[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    with open(args.done, "w") as handle:
        handle.write("".join(f"{name}\n" for name in done))
    print(f"eco_trim: {len(done)} of {len(names)} nets are whole after the cut and need no route: {' '.join(done)}")


if __name__ == "__main__":
    main()
