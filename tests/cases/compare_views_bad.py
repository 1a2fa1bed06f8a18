#!/usr/bin/env python3
"""Edited and broken copies of one hand-off folder, each of which the view comparison must catch."""

import argparse
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
VIEWS = ["frc_ss.lib", "frc_tt.lib", "frc_ff.lib", "frc_shift_ss.lib", "frc_shift_tt.lib", "frc_shift_ff.lib",
         "frc.lef", "frc.v", "frc_func.sdc", "frc_shift.sdc"]


def replace(path, pattern, replacement, flags=re.M):
    text, count = re.subn(pattern, replacement, path.read_text(), count=1, flags=flags)
    assert count == 1, f"{pattern} not found in {path.name}"
    path.write_text(text)


# cases

def good(folder):
    return 0, [r"^Differences beyond tolerance: 0$", r"^compare_views: every file read, 0 differences"]


def edited(folder):
    expected = []

    # clock to m_axis_tvalid, late arc at FF, 2 ps later in its first entry
    path = folder / "frc_ff.lib"
    text = path.read_text()
    pin = text.index('pin("m_axis_tvalid") {')
    arc = re.compile(r'timing\(\) \{\n\s*related_pin : "clk";\n\s*timing_type : rising_edge;\n'
                     r'\s*cell_rise\(\w+\) \{\n\s*values\("([-\d.]+)')
    match = arc.search(text, pin)
    old = float(match.group(1))
    path.write_text(text[:match.start(1)] + f"{old + 2:g}" + text[match.end(1):])
    expected.append(re.escape(f"frc_ff.lib  pin m_axis_tvalid  arc clk rising_edge  cell_rise  1 of ") +
                    r"\d+" + re.escape(f" entries beyond, ps: [0,0] {old:g} -> {old + 2:g}"))

    # input capacitance of m_axis_credit_valid at SS, 1 fF more
    path = folder / "frc_ss.lib"
    text = path.read_text()
    match = re.compile(r'pin\("m_axis_credit_valid"\) \{\n\s*direction : input;\n\s*capacitance : ([\d.]+);').search(text)
    old = float(match.group(1))
    path.write_text(text[:match.start(1)] + f"{old + 1:.4f}" + text[match.end(1):])
    expected.append(re.escape(f"frc_ss.lib  pin m_axis_credit_valid  capacitance  old {old:g}  new {old + 1:g} fF"))

    # the M5 obstruction 5 um shorter
    replace(folder / "frc.lef", r"(^    LAYER M5 ;\n     RECT  0 0 233.28 )145.8( ;)", r"\g<1>140.8\2")
    expected.append(r"frc\.lef  OBS M5  old 1 shapes 34012\.2240 um2  new 1 shapes 32845\.8240 um2")

    # one bit more on s_axis_tdest
    replace(folder / "frc.v", r"^ input \[3:0\] s_axis_tdest;", " input [4:0] s_axis_tdest;")
    expected.append(r"frc\.v  port s_axis_tdest  old input \[3:0\]  new input \[4:0\]")

    # setup uncertainty of clk
    path = folder / "frc_func.sdc"
    text = path.read_text()
    match = re.compile(r"^set_clock_uncertainty -setup 30\.0000 clk$", re.M).search(text)
    line = text.count("\n", 0, match.start()) + 1
    path.write_text(text[:match.start()] + "set_clock_uncertainty -setup 35.0000 clk" + text[match.end():])
    expected.append(rf"frc_func\.sdc  old line {line}  set_clock_uncertainty -setup 30\.0000 clk$")
    expected.append(rf"frc_func\.sdc  new line {line}  set_clock_uncertainty -setup 35\.0000 clk$")

    # nothing else: one line each, two for the SDC
    expected.append(r"^Differences beyond tolerance: 6$")
    return 1, expected


def truncated(folder):
    path = folder / "frc_tt.lib"
    text = path.read_text()
    path.write_text(text[:len(text) * 3 // 5])
    return 2, [r"compare_views: FAIL .*/truncated/frc_tt\.lib: file ends inside (pin|timing|cell_|rise_|fall_)"]


def missing(folder):
    (folder / "frc_shift.sdc").unlink()
    return 2, [r"compare_views: FAIL .*/missing/frc_shift\.sdc is missing"]


def lef_statement(folder):
    replace(folder / "frc.lef", r"^(  CLASS BLOCK ;\n)", r'\1  PROPERTY LEF58_CLASS "TYPE BLOCK" ;\n')
    return 2, [r"compare_views: FAIL .*/lef_statement/frc\.lef: statement PROPERTY in MACRO frc is not read"]


def liberty_group(folder):
    replace(folder / "frc_ff.lib", r'(pin\("m_axis_credit_valid"\) \{\n(?:.*\n)*?\s*max_transition : [\d.]+;\n)',
            r'\1      internal_power() {\n        related_pin : "clk";\n      }\n')
    return 2, [r"compare_views: FAIL .*/liberty_group/frc_ff\.lib: group internal_power\(\) at line \d+ is not read"]


CASES = [good, edited, truncated, missing, lef_statement, liberty_group]


def run(views, folder, expected):
    status, patterns = expected
    report = folder.with_suffix(".rpt")
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_views.py"), "--old", str(views),
                             "--new", str(folder), "--expect-equal", "--report", str(report)],
                            capture_output=True, text=True)
    text = report.read_text() if report.is_file() else ""
    problems = [] if result.returncode == status else [f"exit {result.returncode}, {status} expected"]
    problems += [f"no line matches {pattern}" for pattern in patterns if not re.search(pattern, text, flags=re.M)]
    if result.stderr:
        problems.append(f"stderr: {result.stderr.strip().splitlines()[-1]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True, help="a good hand-off folder")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    missing = [name for name in VIEWS if not (args.views / name).is_file()]
    if missing:
        sys.exit(f"compare_views_bad: FAIL, {args.views} lacks {', '.join(missing)}")
    expected = {}
    for case in CASES:
        folder = args.out / case.__name__
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        for name in VIEWS:
            shutil.copyfile(args.views / name, folder / name)
        expected[case.__name__] = case(folder)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(expected, pool.map(lambda name: run(args.views, args.out / name, expected[name]), expected)))
    failed = 0
    for name, problems in results.items():
        status, patterns = expected[name]
        if problems:
            failed += 1
            for problem in problems:
                print(f"compare_views_bad: {name}: NOT CAUGHT, {problem}")
        else:
            print(f"compare_views_bad: {name}: exit {status}, {len(patterns)} expected lines found")
    if failed:
        print(f"compare_views_bad: FAIL, {failed} of {len(results)} cases not caught")
        sys.exit(1)
    print(f"compare_views_bad: every case caught ({len(results)})")


if __name__ == "__main__":
    main()
