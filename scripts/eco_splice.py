"""Put the changed nets' routing from the ECO route into the edited DEF."""

import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name, path):
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line)), None)
    if start is None:
        return None
    end = next((i for i in range(start + 1, len(lines)) if lines[i] == f"END {name}"), None)
    if end is None:
        sys.exit(f"eco_splice: {path} has no END {name}")
    return start, end


def entries(lines, span, path):
    """Entries of a section by name, as (first line, line after the last)."""
    found = {}
    start, end = span
    i = start + 1
    while i < end:
        if not lines[i].startswith("    - "):
            sys.exit(f"eco_splice: {path}:{i + 1}: unexpected line in {lines[start].split()[0]}")
        first = i
        while not lines[i].endswith(";"):
            i += 1
            if i >= end:
                sys.exit(f"eco_splice: {path}:{first + 1}: entry runs past the section")
        i += 1
        name = lines[first].split()[1]
        found[name] = (first, i)
    return found


def split_routing(text):
    """Connections and attributes, and the routing from '+ ROUTED' on, without the closing ';'."""
    body = text.rstrip()
    if not body.endswith(";"):
        sys.exit(f"eco_splice: entry does not end with ';': {body[:80]}")
    body = body[:-1].rstrip()
    match = re.search(r"\n\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
    if match is None:
        return body, ""
    return body[:match.start()], body[match.start():]


def via_names(routing):
    return set(re.findall(r"\) ([A-Za-z_][^\s()]*)", routing)) - {"RECT", "MASK"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edited", required=True, help="DEF of the edited database")
    parser.add_argument("--routed", required=True, help="DEF written by the ECO route")
    parser.add_argument("--nets", required=True, help="file of changed net names")
    parser.add_argument("--trimmed", help="DEF after the cut, the source of the nets that needed no route")
    parser.add_argument("--done", help="file of the nets that needed no route")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = sorted(set(handle.read().split()))
    if not changed:
        sys.exit(f"eco_splice: {args.nets} lists no nets")

    edited = read_lines(args.edited)
    routed = read_lines(args.routed)
    done = set()
    if args.done:
        with open(args.done) as handle:
            done = set(handle.read().split())
        trimmed = read_lines(args.trimmed)
        trimmed_entries = entries(trimmed, section(trimmed, "NETS", args.trimmed), args.trimmed)

    # The route must have seen the same cells where the edited database has them.
    spans = [section(lines, "COMPONENTS", path) for lines, path in ((edited, args.edited), (routed, args.routed))]
    if None in spans or edited[slice(*spans[0])] != routed[slice(*spans[1])]:
        sys.exit("eco_splice: COMPONENTS differ between the edited and the routed DEF")

    edited_nets = section(edited, "NETS", args.edited)
    routed_nets = section(routed, "NETS", args.routed)
    if edited_nets is None or routed_nets is None:
        sys.exit("eco_splice: a DEF has no NETS section")
    edited_entries = entries(edited, edited_nets, args.edited)
    routed_entries = entries(routed, routed_nets, args.routed)

    replacements = {}
    used_vias = set()
    wiring_lines = 0
    for name in changed:
        if name not in edited_entries:
            sys.exit(f"eco_splice: changed net {name} is not in {args.edited}")
        old_head, _ = split_routing("\n".join(edited[slice(*edited_entries[name])]))
        if name in done:
            new_head, new_routing = split_routing("\n".join(trimmed[slice(*trimmed_entries[name])]))
        elif name not in routed_entries:
            sys.exit(f"eco_splice: changed net {name} is not in {args.routed}")
        else:
            new_head, new_routing = split_routing("\n".join(routed[slice(*routed_entries[name])]))
        if old_head != new_head:
            sys.exit(f"eco_splice: {name} has other pins or attributes in the routed DEF")
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", new_head))
        if not new_routing and pins > 1:
            sys.exit(f"eco_splice: {name} has {pins} pins and no routing")
        used_vias |= via_names(new_routing)
        replacements[name] = (new_head + new_routing + " ;").split("\n")
        wiring_lines += len(new_routing.split("\n")) - 1

    # vias that the new wires use and the edited DEF lacks
    def via_definitions(lines, path):
        span = section(lines, "VIAS", path)
        if span is None:
            return None, {}
        found = entries(lines, span, path)
        return span, {name: lines[first:last] for name, (first, last) in found.items()}

    edited_vias_span, edited_vias = via_definitions(edited, args.edited)
    _, routed_vias = via_definitions(routed, args.routed)
    added_vias = []
    for name in sorted(used_vias & routed_vias.keys()):
        if name in edited_vias:
            if edited_vias[name] != routed_vias[name]:
                sys.exit(f"eco_splice: via {name} is defined otherwise in the two DEFs")
        else:
            added_vias.append(name)

    # Edits from the bottom up, so that earlier line numbers hold.
    output = list(edited)
    for name in sorted(replacements, key=lambda net: edited_entries[net][0], reverse=True):
        first, last = edited_entries[name]
        output[first:last] = replacements[name]
    if added_vias:
        new_lines = [line for name in added_vias for line in routed_vias[name]]
        if edited_vias_span is None:
            at = next(i for i, line in enumerate(output) if re.match(r"(NONDEFAULTRULES|COMPONENTS) \d+ ;$", line))
            output[at:at] = [f"VIAS {len(added_vias)} ;", *new_lines, "END VIAS"]
        else:
            start, end = edited_vias_span
            output[end:end] = new_lines
            output[start] = f"VIAS {len(edited_vias) + len(added_vias)} ;"

    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_splice: {len(replacements)} nets spliced ({wiring_lines} wiring lines), "
          f"{len(added_vias)} vias added, written to {args.out}")


if __name__ == "__main__":
    main()
