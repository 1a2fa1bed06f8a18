#!/usr/bin/env python3
"""Run a built testbench over a level's runs, or compare two sets of run logs line by line."""

import argparse
import json
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
VERDICTS = ("BENCH PASS", "BENCH FAIL")


def level_runs(config):
    # the design file's runs, then the extra runs of the same bench
    level = tomllib.loads((ROOT / config).read_text())
    design = json.loads((ROOT / level["design"]).read_text())
    bench = design["bench"]
    runs = list(bench["plusargs"])
    for extra in level.get("extra_bench", []):
        if extra["top"] != bench["top"] or extra["files"] != bench["files"]:
            sys.exit(f"error: extra bench {extra['top']} is not the design file's bench")
        runs += extra["plusargs"]
    return runs


def run_name(plusargs):
    return ",".join(arg.lstrip("+") for arg in plusargs.split())


def run_all(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    for plusargs in level_runs(args.config):
        name = run_name(plusargs)
        command = [args.bench, "+verilator+seed+1", *plusargs.split(), f"+period_ns={args.period}"]
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
            text = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            text = f"error: time-out after {args.timeout} s\n"
        (out / f"run.{name}.log").write_text(text)
        lines = text.splitlines()
        passed = bool(lines) and "BENCH PASS" in lines and "BENCH FAIL" not in text
        print(f"{'pass' if passed else 'FAIL'}  {name}")
        failed += not passed
    print(f"{failed} failed")
    return 1 if failed else 0


def own_lines(path):
    """The bench's lines from its run line to its verdict, and the simulation's SIGNOFF lines."""
    lines = path.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("run ")), None)
    if start is None:
        raise ValueError("no run line")
    end = next((i for i in range(start, len(lines)) if lines[i] in VERDICTS or lines[i].startswith("BENCH FAIL")), None)
    if end is None:
        raise ValueError("no verdict")
    kept = lines[start:end + 1]
    clock = False
    for number, line in enumerate(lines[end + 1:], end + 2):
        if line.startswith("SIGNOFF "):
            kept.append(line)
            clock |= line.startswith("SIGNOFF clock clk ")
        elif line.strip() and not line.startswith("- "):
            raise ValueError(f"unparsed line {number}: {line}")
    for number, line in enumerate(lines[:start], 1):
        if line.strip():
            raise ValueError(f"unparsed line {number} ahead of the run line: {line}")
    if not clock:
        raise ValueError("no SIGNOFF clock line for clk")
    return kept


def compare(args):
    names = [run_name(plusargs) for plusargs in level_runs(args.config)]
    failed = 0
    for name in names:
        paths = [pathlib.Path(folder) / f"run.{name}.log" for folder in (args.first, args.second)]
        try:
            first, second = (own_lines(path) for path in paths)
        except (OSError, ValueError) as error:
            print(f"FAIL  {name}: {error}")
            failed += 1
            continue
        if first == second:
            print(f"same  {name}: {len(first)} lines")
            continue
        failed += 1
        at = next((i for i, pair in enumerate(zip(first, second)) if pair[0] != pair[1]), min(len(first), len(second)))
        print(f"DIFF  {name}: line {at + 1} of {len(first)} / {len(second)}")
        print(f"      < {first[at] if at < len(first) else '(end)'}")
        print(f"      > {second[at] if at < len(second) else '(end)'}")
    print(f"{len(names)} runs, {failed} differ or could not be read")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/frc.toml", help="level whose runs are taken")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run a built bench once for each run of the level")
    run.add_argument("--bench", required=True, help="bench executable")
    run.add_argument("--period", required=True, help="clk period in ns")
    run.add_argument("--out", required=True, help="folder for the run logs")
    run.add_argument("--timeout", type=int, default=600)
    same = commands.add_parser("compare", help="compare two folders of run logs")
    same.add_argument("first")
    same.add_argument("second")
    args = parser.parse_args()
    sys.exit(run_all(args) if args.command == "run" else compare(args))


if __name__ == "__main__":
    main()
