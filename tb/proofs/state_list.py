#!/usr/bin/env python3
"""Every register, latch and memory of one flattened module, as one FRC_STATE line each."""

import argparse
import json
import re
import sys

STORAGE_TYPES = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
                 "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="frc")
    parser.add_argument("--except", dest="excepted", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]

    netnames = {name: tuple(b for b in net["bits"] if isinstance(b, int))
                for name, net in module["netnames"].items() if not name.startswith("$")}

    # storage bits and the names the frontend gave their drivers
    stored = set()
    driven_names = []
    memories = []
    for name, cell in module["cells"].items():
        if cell["type"] == "$mem_v2":
            memories.append(cell["parameters"]["MEMID"].lstrip("\\"))
        elif cell["type"] in STORAGE_TYPES:
            stored.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
            if name.startswith("$driver$"):
                driven_names.append(re.sub(r"\[\d+:\d+\]$", "", name[len("$driver$"):]))
        elif cell["type"] in ("$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2", "$mem"):
            sys.exit(f"state_list.py: run memory_collect first ({name})")

    excepted_bits = set()
    for name in args.excepted:
        if name not in netnames:
            sys.exit(f"state_list.py: no net {name}")
        excepted_bits.update(netnames[name])

    def usable(name):
        bits = netnames.get(name, ())
        return bits and set(bits) <= stored and not set(bits) & excepted_bits

    # named drivers first, then the widest other names for what is left
    chosen = {}
    for name in sorted(set(driven_names)):
        if usable(name):
            chosen.setdefault(netnames[name], name)
    covered = set(b for bits in chosen for b in bits)
    for name in sorted(netnames, key=lambda n: (-len(netnames[n]), n.count("."), n)):
        if usable(name) and not set(netnames[name]) <= covered:
            chosen.setdefault(netnames[name], name)
            covered.update(netnames[name])

    missing = stored - excepted_bits - covered
    if missing:
        sys.exit(f"state_list.py: {len(missing)} storage bits have no name")

    names = sorted(chosen.values()) + sorted(set(memories))
    with open(args.out, "w") as handle:
        for name in names:
            label = re.sub(r"\W+", "_", name).strip("_")
            handle.write(f"`FRC_STATE({name}, {label})\n")
    print(f"state_list.py: {len(chosen)} registers and latches ({len(stored - excepted_bits)} bits), "
          f"{len(set(memories))} memories, {len(args.excepted)} names excepted")


if __name__ == "__main__":
    main()
