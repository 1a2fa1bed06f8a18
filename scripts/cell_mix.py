#!/usr/bin/env python3
"""Cell, flop and threshold-voltage mix of a gate-level netlist."""

import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main(path):
    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    masters = Counter()
    for line in open(path):
        match = instance.match(line)
        if match and match.group(1) not in {"module", "input", "output", "wire", "assign", "inout"}:
            masters[match.group(1)] += 1
    flavours = Counter()
    flops = 0
    macros = 0
    for master, count in masters.items():
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if found:
            flavours[FLAVOURS[found.group(1)]] += count
            if re.match(r"(DFF|SDF|DHL|DLL)", master):
                flops += count
        else:
            macros += count
    cells = sum(flavours.values())
    print(f"cells {cells}")
    print(f"flops {flops}")
    print(f"macros {macros}")
    for name in ("LVT", "RVT", "SLVT"):
        share = 100.0 * flavours[name] / cells if cells else 0.0
        print(f"{name} {flavours[name]} ({share:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
