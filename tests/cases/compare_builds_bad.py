#!/usr/bin/env python3
"""Copies of one build and sign-off folder, unchanged, edited or lacking an input, for the build comparison."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
ZERO = re.compile(r"^(0(\.0+)?|same)$")
CENSUS_HEAD = "census\tfunc\tslow\t1000\t{threshold}\tspef\t1\t120.00\ndie\t0.000\t0.000\t233.280\t145.800\n"
CENSUS_PATH = "path\tclk\tu_a.q_reg/CLK\tu_b.d_reg/D\t120.00\t880.00\t1000.00\t12\t3\t10.0\t10.0\t20.0\t20.0\n"


def link_copy(source, target, real=()):
    """Folder of links to the entries of source; the folders named in real are made of links too."""
    target.mkdir(parents=True)
    for entry in source.iterdir():
        if entry.name in real:
            link_copy(entry, target / entry.name)
        else:
            (target / entry.name).symlink_to(entry.resolve())


def own_file(path):
    text = path.read_text()
    path.unlink()
    path.write_text(text)
    return path


def edit(path, pattern, replacement):
    path = own_file(path)
    text, count = re.subn(pattern, replacement, path.read_text(), count=1, flags=re.M)
    assert count == 1, f"{pattern} not found in {path}"
    path.write_text(text)


def edit_figures(path, change):
    path = own_file(path)
    report = json.loads(path.read_text())
    change(report["figures"])
    path.write_text(json.dumps(report, indent=1))


# cases: each edits the new side and returns the exit status, the lines expected and, for a table,
# the differences expected by row (every other difference must be zero)

def same(side, base):
    return 0, [r"^Comparison of base and new$", r"^Placed cells by origin$"], {}


def changed(side, base):
    edit_figures(side["signoff"] / "report.json", lambda figures: figures.update(
        die_area_um2=figures["die_area_um2"] + 10, setup_slack_func_SS_ns=figures["setup_slack_func_SS_ns"] - 0.005))
    edit(side["build"] / "logs" / "10_global_route.log",
         r"(\[INFO LPN-0001\] global_route: wall(?:.*\n)*.*GRT-9010\] )\d+ gcell edges exceed the adjusted capacity by \d+",
         r"\g<1>30 gcell edges exceed the adjusted capacity by 40")
    edit(side["build"] / "logs" / "clock_skew_func_slow.log", r"^clock_skew: skew ([\d.]+) ps",
         lambda match: f"clock_skew: skew {float(match.group(1)) + 3.2:.1f} ps")
    route = (base["build"] / "logs" / "10_global_route.log").read_text()
    tracks, edges = map(int, re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+)",
                                        route)[-1][::-1])
    return 0, [], {"die area": "+10.00", "setup slack, func SS": "-5.0",
                   "global-route overflow, after repair": f"{40 - tracks:+d}",
                   "gcell edges over capacity, after repair": f"{30 - edges:+d}",
                   "skew, own check func slow": "+3.2"}


def no_figure(side, base):
    edit_figures(side["signoff"] / "report.json", lambda figures: figures.pop("ir_drop_mv"))
    return 1, [r"compare_builds: FAIL new: .*/no_figure/signoff/report\.json lacks the figure ir_drop_mv$"], None


def no_corner(side, base):
    edit_figures(side["signoff"] / "report.json", lambda figures: figures.pop("hold_slack_shift_FF_ns"))
    return 1, [r"compare_builds: FAIL base has slack figures hold_slack_shift_FF_ns, which new's report\.json lacks"], None


def no_route_log(side, base):
    (side["build"] / "logs" / "10_global_route.log").unlink()
    return 1, [r"compare_builds: FAIL new: cannot read the global-route log .*/no_route_log/build/logs/"
               r"10_global_route\.log"], None


def cut_route_log(side, base):
    path = own_file(side["build"] / "logs" / "10_global_route.log")
    text = path.read_text()
    path.write_text(text[:text.index("\n", text.index("[INFO LPN-0001] global_route: wall")) + 1])
    return 1, [r"compare_builds: FAIL new: .*10_global_route\.log: 1 of the 2 global routes"], None


def unread_overflow(side, base):
    edit(side["build"] / "logs" / "10_global_route.log", r"(GRT-9010\] \d+) gcell edges exceed", r"\1 edges exceed")
    return 1, [r"compare_builds: FAIL new: .*10_global_route\.log: cannot read the first global route overflow line"], \
        None


def no_router_log(side, base):
    (side["build"] / "logs" / "11_route.log").unlink()
    return 1, [r"compare_builds: FAIL new: cannot read the detailed-route log .*/11_route\.log"], None


def no_clock_log(side, base):
    (side["build"] / "logs" / "clock_skew_shift_fast.log").unlink()
    return 1, [r"compare_builds: FAIL the own clock check logs differ: only base has shift fast$"], None


def no_power_table(side, base):
    (side["signoff"] / "power" / "instances.tsv").unlink()
    return 1, [r"compare_builds: FAIL new: cannot read the power of each instance .*/power/instances\.tsv"], None


def no_def(side, base):
    (side["build"] / "final.def").unlink()
    return 1, [r"compare_builds: FAIL new: buffer census: cannot read DEF .*/no_def/build/final\.def"], None


def census_one_side(side, base):
    (side["root"] / "census.tsv").write_text(CENSUS_HEAD.format(threshold=150) + CENSUS_PATH)
    side["census"] = [None, side["root"] / "census.tsv"]
    return 1, [r"compare_builds: FAIL a census file is given for one side only"], None


def census_threshold(side, base):
    (side["root"] / "base.tsv").write_text(CENSUS_HEAD.format(threshold=150) + CENSUS_PATH)
    (side["root"] / "new.tsv").write_text(CENSUS_HEAD.format(threshold=45).replace("\t1\t", "\t0\t", 1))
    side["census"] = [side["root"] / "base.tsv", side["root"] / "new.tsv"]
    return 1, [r"compare_builds: FAIL the census files differ in threshold \(150\.0 and 45\.0\)"], None


CASES = [same, changed, no_figure, no_corner, no_route_log, cut_route_log, unread_overflow, no_router_log,
         no_clock_log, no_power_table, no_def, census_one_side, census_threshold]


def differences(text):
    """Difference cells of every table, by the row's first cell."""
    found, lines = [], text.splitlines()
    borders = [index for index, line in enumerate(lines)
               if set(line) <= {"=", " "} and len(re.findall(r"=+", line)) > 1]
    for start, _, end in zip(borders[0::3], borders[1::3], borders[2::3]):
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[start])]

        def cells(line):
            return [line[left:right if index + 1 < len(spans) else None].strip()
                    for index, (left, right) in enumerate(spans)]

        header = cells(lines[start + 1])
        for line in lines[start + 3:end]:
            row = cells(line)
            found += [(row[0], row[column]) for column, name in enumerate(header) if name == "difference"]
    return found


def run(case, args, base, side, expected):
    status, patterns, table = expected
    command = [sys.executable, str(ROOT / "scripts" / "compare_builds.py"), "--platform", args.platform,
               "--base", "base", str(base["build"]), str(base["signoff"]),
               "--new", "new", str(side["build"]), str(side["signoff"]), "--out", str(side["root"] / "table.rst")]
    for lef in args.macro_lef or []:
        command += ["--base-macro-lef", lef, "--new-macro-lef", lef]
    for option, path in zip(("--base-census", "--new-census"), side.get("census", [])):
        if path:
            command += [option, str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    (side["root"] / "output.txt").write_text(output)

    problems = [] if result.returncode == status else [f"exit {result.returncode}, {status} expected"]
    problems += [f"no line matches {pattern}" for pattern in patterns if not re.search(pattern, output, flags=re.M)]
    if table is not None and result.returncode == 0:
        cells = differences(result.stdout)
        if len(cells) < 50:
            problems.append(f"{len(cells)} differences read from the table")
        for row, value in cells:
            wanted = table.get(row)
            if wanted is None and not ZERO.match(value):
                problems.append(f"row {row}: difference {value}, none expected")
            elif wanted is not None and value != wanted:
                problems.append(f"row {row}: difference {value}, {wanted} expected")
        problems += [f"row {row} not in the table" for row in set(table) - {row for row, _ in cells}]
    return problems, output.strip().splitlines()[-1] if output.strip() else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True, help="a good build folder")
    parser.add_argument("--signoff", type=Path, required=True, help="its sign-off folder")
    parser.add_argument("--macro-lef", action="append")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    needed = [args.signoff / "report.json", args.signoff / "power" / "instances.tsv", args.build / "final.def",
              args.build / "logs" / "10_global_route.log", args.build / "logs" / "11_route.log",
              args.build / "logs" / "clock_skew_func_slow.log", args.build / "logs" / "clock_skew_shift_fast.log"]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        sys.exit(f"compare_builds_bad: FAIL, the good folders lack {', '.join(missing)}")
    base = {"build": args.build, "signoff": args.signoff}

    sides, expected = {}, {}
    for case in CASES:
        root = args.out / case.__name__
        shutil.rmtree(root, ignore_errors=True)
        side = {"root": root, "build": root / "build", "signoff": root / "signoff"}
        link_copy(args.build, side["build"], real=("logs",))
        link_copy(args.signoff, side["signoff"], real=("power",))
        sides[case.__name__] = side
        expected[case.__name__] = case(side, base)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(expected, pool.map(
            lambda name: run(name, args, base, sides[name], expected[name]), expected)))
    failed = 0
    for name, (problems, last) in results.items():
        if problems:
            failed += 1
            for problem in problems:
                print(f"compare_builds_bad: {name}: NOT AS EXPECTED, {problem}")
        else:
            print(f"compare_builds_bad: {name}: exit {expected[name][0]}: {last[:150]}")
    if failed:
        print(f"compare_builds_bad: FAIL, {failed} of {len(results)} cases not as expected")
        sys.exit(1)
    print(f"compare_builds_bad: every case as expected ({len(results)})")


if __name__ == "__main__":
    main()
