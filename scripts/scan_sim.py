#!/usr/bin/env python3
"""Shift simulation of every scan chain of the final netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 16
FLAVOURS = ("R", "L", "SL")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"scan_sim: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: bad line '{line}'")
        chain, position, _, load, unload = fields
        chains.setdefault(int(chain), []).append((int(position), int(load), int(unload)))

    lengths, inversions = [], []
    for chain in range(CHAINS):
        rows = sorted(chains.get(chain, []))
        if not rows:
            fail(f"{path}: chain {chain} is missing")
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"{path}: chain {chain} has gaps in its positions")
        # Load plus unload inversions is the same at every position of a chain.
        ends = {(load + unload) % 2 for _, load, unload in rows}
        if len(ends) != 1:
            fail(f"{path}: chain {chain} has inconsistent inversions")
        lengths.append(len(rows))
        inversions.append(ends.pop())
    return lengths, inversions


def patterns(longest):
    """Per chain bit streams: alternating, walking one, walking zero, then a pseudorandom tail."""
    streams = []
    for chain in range(CHAINS):
        bits = [(cycle + chain) % 2 for cycle in range(longest)]
        half = (longest + 1) // 2
        bits += [int((cycle + 3 * chain) % 37 == 0) for cycle in range(half)]
        bits += [int((cycle + 5 * chain) % 41 != 0) for cycle in range(half)]
        state = 0xACE1 ^ (chain * 0x1F35)
        for _ in range(64):
            bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
            state = (state >> 1) | (bit << 15)
            bits.append(bit)
        streams.append(bits)
    return streams


def write_vectors(work, lengths, inversions):
    streams = patterns(max(lengths))
    cycles = len(streams[0])
    stimulus, expected, due = [], [], []
    for cycle in range(cycles):
        stimulus.append("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))))

        # The bit applied before rising edge k reaches scan_out after edge k + length.
        digits = []
        for chain in reversed(range(CHAINS)):
            source = cycle - lengths[chain]
            digits.append("0" if source < 0 else str(streams[chain][source] ^ inversions[chain]))
        expected.append("".join(digits))
        due.append("".join("0" if cycle < lengths[chain] else "1" for chain in reversed(range(CHAINS))))
    (work / "stimulus.bin").write_text("\n".join(stimulus) + "\n")
    (work / "expected.bin").write_text("\n".join(expected) + "\n")
    (work / "due.bin").write_text("\n".join(due) + "\n")
    return cycles


def write_cells(work, platform, netlist):
    sources = sorted((platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        fail(f"no cell models under {platform}/verilog/stdcell")
    text = "".join(source.read_text() for source in sources)

    # Flop outputs get 0.1 ns, because the clock tree has no delay here and a chain link
    # would otherwise race the next flop's clock through the buffers.
    def delay_outputs(match):
        body = match.group(0)
        if re.match(r"module (DFF|SDF)", body):
            body = re.sub(r"\bbuf \((QN?),", r"buf #0.1 (\1,", body)
        return body

    text = re.sub(r"module \w+.*?endmodule", delay_outputs, text, flags=re.S)

    # The kit models only the R flavour, and L and SL behave alike.
    models = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) for flavour in FLAVOURS]

    masters = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", netlist.read_text(), flags=re.M))
    stubs = [f"module {master};\nendmodule\n" for master in sorted(masters) if PHYSICAL.match(master)]
    cells = work / "cells.v"
    cells.write_text("\n".join(models + stubs))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--rams", type=Path, nargs="+", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    bench = Path(__file__).with_name("scan_shift_tb.v")
    for path in [args.netlist, args.chains, bench, *args.rams]:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty {path}")

    start = time.monotonic()
    args.work.mkdir(parents=True, exist_ok=True)
    lengths, inversions = read_chains(args.chains)
    cycles = write_vectors(args.work, lengths, inversions)
    cells = write_cells(args.work, args.platform, args.netlist)
    for chain in range(CHAINS):
        print(f"scan_sim: chain {chain:2d} length {lengths[chain]:4d} "
              f"{'inverting' if inversions[chain] else 'not inverting'}")

    image = args.work / "scan_shift.vvp"
    compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
                       f"-Pscan_shift_tb.PERIOD={args.period}",
                       str(bench), str(args.netlist), *map(str, args.rams), str(cells)]
    run_command = ["vvp", "-n", str(image), f"+stimulus={args.work / 'stimulus.bin'}",
                   f"+expected={args.work / 'expected.bin'}", f"+due={args.work / 'due.bin'}", f"+cycles={cycles}"]

    log = args.work / "scan_sim.log"
    with log.open("w") as stream:
        for command in (compile_command, run_command):
            print("scan_sim: " + " ".join(command), file=stream, flush=True)
            remaining = args.timeout - (time.monotonic() - start)
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=max(remaining, 1))
            except subprocess.TimeoutExpired:
                fail(f"timed out after {args.timeout} s, see {log}")
            except FileNotFoundError:
                fail(f"{command[0]} is not installed")
            if result.returncode != 0:
                os.system(f"tail -20 {log}")
                fail(f"{command[0]} exited with {result.returncode}, see {log}")

    output = log.read_text()
    for line in output.splitlines():
        if line.startswith("scan_sim: MISMATCH") or line.startswith("scan_sim: ERROR"):
            print(line)
    summary = re.search(r"scan_sim: RESULT cycles (\d+) checked (\d+) mismatches (\d+)", output)
    if not summary:
        fail(f"the bench gave no result, see {log}")
    checked, mismatches = int(summary.group(2)), int(summary.group(3))
    expected_checks = sum(cycles - length for length in lengths)
    elapsed = time.monotonic() - start
    print(f"scan_sim: {CHAINS} chains, longest {max(lengths)}, {cycles} shift cycles, "
          f"{checked} bits checked, {mismatches} mismatches, {elapsed:.0f} s")
    if checked != expected_checks:
        fail(f"checked {checked} bits where {expected_checks} were due")
    if mismatches:
        fail(f"{mismatches} mismatches")
    print("scan_sim: PASS")


if __name__ == "__main__":
    main()
