#!/usr/bin/env python3
"""Write the hunks of a one-file unified diff whose lines contain any of the given texts."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("--text", action="append", required=True, help="text that selects a hunk")
    args = parser.parse_args()

    lines = open(args.patch).read().splitlines(keepends=True)
    heads = [i for i, line in enumerate(lines) if line.startswith("--- ")]
    if len(heads) != 1 or not lines[heads[0] + 1].startswith("+++ "):
        sys.exit("error: the patch must change exactly one file")
    starts = [i for i, line in enumerate(lines) if line.startswith("@@ ")]
    if not starts:
        sys.exit("error: no hunks")

    # Later hunks move by the lines that the dropped ones would have added.
    shift = 0
    kept = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(lines)
        body = lines[start + 1:end]
        match = re.match(r"@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@(.*)", lines[start])
        if not match:
            sys.exit(f"error: unread hunk header: {lines[start].rstrip()}")
        old_start, old_count = int(match[1]), int(match[2] or 1)
        new_count = int(match[4] or 1)
        if not any(text in line for line in body for text in args.text):
            continue
        kept.append(f"@@ -{old_start},{old_count} +{old_start + shift},{new_count} @@{match[5]}\n")
        kept += body
        shift += new_count - old_count
    if not kept:
        sys.exit("error: no hunk holds the given text")
    sys.stdout.write("".join(lines[heads[0]:heads[0] + 2] + kept))


if __name__ == "__main__":
    main()
