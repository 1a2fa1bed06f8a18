#!/usr/bin/env python3
"""Bad inputs for the scan shift simulation, each of which it must reject."""

import argparse
import re
from pathlib import Path


def flop(rows, chain, position):
    for row in rows:
        if int(row[0]) == chain and int(row[1]) == position:
            return row[2].replace("\\", "")
    raise SystemExit(f"scan_mutants: no flop at chain {chain} position {position}")


def swap_links(netlist, rows, first, second, out):
    """Swap the SI nets of two flops, so two chains trade their tails."""
    text = netlist.read_text()
    names = [flop(rows, *first), flop(rows, *second)]
    spans, nets = [], []
    for name in names:
        start = text.index(f"\\{name} ")
        end = text.index(";", start)
        match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        spans.append(match.span(1))
        nets.append(match.group(1))
    for span, net in sorted(zip(spans, reversed(nets)), reverse=True):
        text = text[:span[0]] + net + text[span[1]:]
    out.write_text(text)
    print(f"scan_mutants: {names[0]} SI {nets[0]} -> {nets[1]}, {names[1]} SI {nets[1]} -> {nets[0]}")


def flip_polarity(report, chain, out):
    """Claim the opposite end-to-end inversion for one chain."""
    lines = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if fields and not line.startswith("#") and int(fields[0]) == chain:
            fields[4] = str(1 - int(fields[4]))
            line = f"{int(fields[0]):2d} {int(fields[1]):5d} {fields[2]} {fields[3]} {fields[4]}"
        lines.append(line)
    out.write_text("\n".join(lines) + "\n")
    print(f"scan_mutants: chain {chain} polarity flipped in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    rows = [line.split() for line in args.chains.read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    swap_links(args.netlist, rows, (3, 100), (7, 200), args.out / "swapped_link.v")
    flip_polarity(args.chains, 5, args.out / "flipped_polarity.rpt")


if __name__ == "__main__":
    main()
