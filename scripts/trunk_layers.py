#!/usr/bin/env python3
"""Share of the clock trunk's routed wire on M6 and M7, from a DEF."""

import argparse
import re
import sys

TRUNK_LAYERS = {"M6", "M7"}
METAL = re.compile(r"^M\d+$")


def via_layers(text):
    """Metal layers of each via that the DEF defines."""
    layers = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return layers
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        found = re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        if found:
            layers[name.group(1)] = {found[0][0], found[0][1]}
        else:
            layers[name.group(1)] = set(re.findall(r"\+\s+RECT\s+(M\d+)", entry))
    return layers


def lef_via_layers(name):
    """Layers of the technology's fixed vias, named VIAnm after their metals."""
    found = re.match(r"^VIA(\d)(\d)$", name)
    if found:
        return {f"M{found.group(1)}", f"M{found.group(2)}"}
    found = re.match(r"^M(\d)_M(\d)", name)
    if found:
        return {f"M{found.group(1)}", f"M{found.group(2)}"}
    return None


def net_lengths(statement, vias, dbu):
    """Wire length per layer in microns, walking each ROUTED or NEW path."""
    lengths = {}
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    # Routing begins with the first + ROUTED, FIXED or COVER and ends at the next other property.
    start = [index for index in range(len(tokens) - 1)
             if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
    if not start:
        return {}
    tokens = tokens[start[0] + 1:]
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            tokens = tokens[:index]
            break
    tokens = [token for token in tokens if token != "+"]
    position = 0
    layer = None
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
            layer = tokens[position + 1]
            last = None
            position += 2
            continue
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            if last is None:
                point = (float(values[0]), float(values[1]))
            else:
                x = last[0] if values[0] == "*" else float(values[0])
                y = last[1] if values[1] == "*" else float(values[1])
                point = (x, y)
            if last is not None and layer:
                length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
                lengths[layer] = lengths.get(layer, 0.0) + length
            last = point
            position = close + 1
            continue
        if token == "RECT":
            # a patch, with no length of its own
            close = tokens.index(")", position)
            position = close + 1
            continue
        if token == "TAPER":
            position += 1
            continue
        if token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            position += 2
            continue
        if layer and not METAL.match(token) and (token in vias or lef_via_layers(token)):
            metals = vias.get(token) or lef_via_layers(token)
            others = [metal for metal in metals if metal != layer]
            if others:
                layer = others[0]
        position += 1
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one trunk net a line")
    parser.add_argument("--share", type=float, required=True, help="least share on M6 and M7, in percent")
    args = parser.parse_args()

    with open(args.nets) as handle:
        trunk = [line.strip() for line in handle if line.strip()]
    if not trunk:
        sys.exit(f"trunk_layers: {args.nets} lists no nets")
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    vias = via_layers(text)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)

    statements = {}
    for statement in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name:
            statements[name.group(1).replace("\\", "")] = statement

    total = {}
    failures = 0
    for net in trunk:
        statement = statements.get(net.replace("\\", ""))
        if statement is None:
            print(f"trunk_layers: FAIL net {net} is not in the DEF")
            failures += 1
            continue
        lengths = net_lengths(statement, vias, dbu)
        if not lengths:
            print(f"trunk_layers: FAIL net {net} has no routed wire")
            failures += 1
            continue
        wire = sum(lengths.values())
        upper = sum(value for layer, value in lengths.items() if layer in TRUNK_LAYERS)
        spread = ", ".join(f"{layer} {value:.1f}" for layer, value in sorted(lengths.items()))
        print(f"trunk_layers: {net}: {wire:.1f} um, {100 * upper / wire:.1f}% on M6 and M7 ({spread})")
        for layer, value in lengths.items():
            total[layer] = total.get(layer, 0.0) + value

    wire = sum(total.values())
    upper = sum(value for layer, value in total.items() if layer in TRUNK_LAYERS)
    share = 100 * upper / wire if wire else 0.0
    print(f"trunk_layers: {len(trunk)} nets, {wire:.1f} um of wire, {share:.2f}% on M6 and M7 (least {args.share:g}%)")
    if share < args.share:
        print("trunk_layers: FAIL share under the limit")
        failures += 1
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
