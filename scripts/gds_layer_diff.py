"""Compare two GDS files layer by layer, to list the masks that a change touches."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        sys.exit(f"gds_layer_diff: cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_layer_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_names(path):
    names = {}
    if path is None:
        return names
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"gds_layer_diff: cannot read {path}: {error}")
    for entry in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", ""))
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = " ".join(name.split())
    return names


def cell_content(layout, cell):
    """Shapes on each layer and child instances of one cell, in a form that compares exactly."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[(info.layer, info.datatype)] = items
    children = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans}" for instance in cell.each_inst())
    return shapes, children


def placements(layout, top):
    found = Counter()
    for instance in top.each_inst():
        array = ""
        if instance.is_regular_array():
            array = f" {instance.a} {instance.b} {instance.na} {instance.nb}"
        found[(layout.cell(instance.cell_index).name, f"{instance.dcplx_trans}{array}")] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-names", help="KLayout layer properties file (.lyp) that names the layers")
    parser.add_argument("--via-cells", default=r"(?i)^via", help="pattern of via cell names, which a route may add")
    args = parser.parse_args()

    names = layer_names(args.layer_names)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    for label, layout, top in (("before", before, before_top), ("after", after, after_top)):
        print(f"gds_layer_diff: {label} top {top.name}, {layout.cells() - 1} cells, "
              f"{top.child_instances():,d} instances, database unit {layout.dbu:g} um")
    if before.dbu != after.dbu:
        sys.exit("gds_layer_diff: the two files have different database units")
    if before_top.name != after_top.name:
        print(f"gds_layer_diff: top cells differ: {before_top.name}, {after_top.name}")

    # cell library, everything below the top
    before_cells = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    after_cells = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    only_before = sorted(set(before_cells) - set(after_cells))
    only_after = sorted(set(after_cells) - set(before_cells))
    redrawn = sorted(name for name in set(before_cells) & set(after_cells)
                     if cell_content(before, before_cells[name]) != cell_content(after, after_cells[name]))
    if only_before or only_after or redrawn:
        print(f"gds_layer_diff: cell library differs: {len(only_after)} cells added ({', '.join(only_after[:8])}), "
              f"{len(only_before)} removed ({', '.join(only_before[:8])}), {len(redrawn)} redrawn ({', '.join(redrawn[:8])})")
    else:
        print(f"gds_layer_diff: cell library identical ({len(after_cells)} cells)")

    # instance placements in the top, cells and vias apart
    via_pattern = re.compile(args.via_cells)
    before_places = placements(before, before_top)
    after_places = placements(after, after_top)
    added = after_places - before_places
    removed = before_places - after_places
    for kind, is_via in (("cell", False), ("via", True)):
        plus = Counter({key: count for key, count in added.items() if bool(via_pattern.search(key[0])) == is_via})
        minus = Counter({key: count for key, count in removed.items() if bool(via_pattern.search(key[0])) == is_via})
        if not plus and not minus:
            print(f"gds_layer_diff: {kind} placements identical")
            continue
        by_cell = Counter()
        for (name, _), count in plus.items():
            by_cell[(name, "+")] += count
        for (name, _), count in minus.items():
            by_cell[(name, "-")] += count
        detail = ", ".join(f"{name} {sign}{count}" for (name, sign), count in sorted(by_cell.items()))
        print(f"gds_layer_diff: {kind} placements differ: {sum(plus.values())} added, {sum(minus.values())} removed ({detail})")

    # Geometry of each layer. With the same cells on both sides, only the top's own shapes and the
    # placements that differ can change a layer, which is far quicker than flattening the whole chip.
    infos = {}
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info
    same_library = not (only_before or only_after or redrawn)
    print(f"gds_layer_diff: layers compared {'in the top and the differing placements' if same_library else 'flat'}")
    cell_counts = {}

    def placed_shapes(layout, name, index):
        key = (id(layout), name, index)
        if key not in cell_counts:
            polygons = strings = 0
            shapes = layout.cell(name).begin_shapes_rec(index)
            while not shapes.at_end():
                if shapes.shape().is_text():
                    strings += 1
                else:
                    polygons += 1
                shapes.next()
            cell_counts[key] = (polygons, strings)
        return cell_counts[key]

    differing = []
    for key in sorted(infos):
        indexes = [layout.find_layer(infos[key]) for layout in (before, after)]
        regions = []
        labels = []
        for layout, top, index in zip((before, after), (before_top, after_top), indexes):
            if index is None:
                regions.append(db.Region())
                labels.append(Counter())
                continue
            source = top.shapes(index) if same_library else top.begin_shapes_rec(index)
            region = db.Region(source)
            region.merged_semantics = False
            regions.append(region)
            labels.append(Counter((text.string, text.x, text.y) for text in db.Texts(source).each()))
        shapes_added = regions[1].not_in(regions[0]).count()
        shapes_removed = regions[0].not_in(regions[1]).count()
        labels_added = sum((labels[1] - labels[0]).values())
        labels_removed = sum((labels[0] - labels[1]).values())
        uneven = regions[0].count() != regions[1].count()
        if same_library:
            for layout, index, changes, sign in ((after, indexes[1], added, 1), (before, indexes[0], removed, -1)):
                if index is None:
                    continue
                for (name, _), count in changes.items():
                    polygons, strings = placed_shapes(layout, name, index)
                    if sign > 0:
                        shapes_added += count * polygons
                        labels_added += count * strings
                    else:
                        shapes_removed += count * polygons
                        labels_removed += count * strings
        if shapes_added or shapes_removed or labels_added or labels_removed or uneven:
            differing.append((key, shapes_added, shapes_removed, labels_added, labels_removed))

    print(f"gds_layer_diff: {len(differing)} of {len(infos)} layers differ")
    if differing:
        print(f"{'layer':>9}  {'name':<16} {'shapes added':>12} {'removed':>8} {'labels added':>12} {'removed':>8}")
        for key, shapes_added, shapes_removed, labels_added, labels_removed in differing:
            print(f"{key[0]:>5}/{key[1]:<3}  {names.get(key, ''):<16} {shapes_added:>12,d} {shapes_removed:>8,d} "
                  f"{labels_added:>12,d} {labels_removed:>8,d}")
        masks = [names.get(key, f"{key[0]}/{key[1]}") for key, *_ in differing]
        print(f"gds_layer_diff: layers that differ: {', '.join(masks)}")


if __name__ == "__main__":
    main()
