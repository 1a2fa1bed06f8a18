#!/usr/bin/env python3
"""A copy of the constraints in which rst_n is bounded by a plain maximum delay with no removal check."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdc", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

text = args.sdc.read_text()
bound = ("    set_max_delay $frc_clk_period -ignore_clock_latency -from [get_ports rst_n]\n"
         "    set_false_path -hold -from [get_ports rst_n]\n")
text, count = re.subn(r"^    set_input_delay \{\*\}\$outside -max .*\[get_ports rst_n\]\n"
                      r"    set_input_delay \{\*\}\$outside -min .*\[get_ports rst_n\]\n", bound, text, flags=re.M)
if count != 1:
    raise SystemExit(f"reset_release_bad: found the input delays of rst_n {count} times, expected once")
args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
print(f"reset_release_bad: {args.out} bounds rst_n by one period without removal")
