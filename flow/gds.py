"""Final GDS: the routed DEF streamed with the platform's layer map, cells from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells")
    parser.add_argument("--empty", default="fakeram", help="prefix of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # LEF paths in the technology file count from the DEF's folder, so they are given in full.
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.cells:
        library.read(path)

    # Each placed cell takes its drawn layout in place of the LEF abstract. Macros without a
    # layout stay as empty cells, which sign-off treats as black boxes.
    macros = lef_macros(args.lef)
    placed = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    missing = []
    replaced = 0
    for name in sorted(placed & macros):
        cell = layout.cell(name)
        source = library.cell(name)
        cell.clear()
        if source is not None:
            cell.copy_tree(source)
            replaced += 1
        elif not name.startswith(args.empty):
            missing.append(name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing[:10])}")

    layout.write(args.out)
    print(f"gds: top {top.name}, {top.child_instances()} instances, {replaced} masters from the kit, "
          f"{len(placed - macros)} via masters, written to {args.out}")


if __name__ == "__main__":
    main()
