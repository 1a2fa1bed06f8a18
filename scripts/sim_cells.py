#!/usr/bin/env python3
"""Cell models for a gate-level simulation of the final netlist, in every threshold flavour."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from scan_sim import write_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    cells = write_cells(args.work, args.platform, args.netlist)
    print(f"sim_cells: {cells}")


if __name__ == "__main__":
    main()
