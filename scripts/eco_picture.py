#!/usr/bin/env python3
"""Picture of an ECO's new wiring over the region it touches, from the two GDS files."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# drawing layers of the kit's GDS that a metal-only ECO can change
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0)}
ADDED = (1000, 0)
REMOVED = (1001, 0)


def flat_region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--box", required=True, help="x1,y1,x2,y2 in um")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    top_before = before.top_cell()
    top_after = after.top_cell()
    window = db.DBox(x1, y1, x2, y2).to_itype(after.dbu)
    window_region = db.Region(window)

    # The picture holds the window's metal of the ECO layout, dimmed, with what was added and
    # removed on top.
    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("eco")
    added_total = 0
    removed_total = 0
    for name, layer in LAYERS.items():
        new = flat_region(after, top_after, layer) & window_region
        old = flat_region(before, top_before, layer) & window_region
        added = new - old
        removed = old - new
        added_total += added.count()
        removed_total += removed.count()
        top.shapes(picture.layer(*layer)).insert(new)
        top.shapes(picture.layer(*ADDED)).insert(added)
        top.shapes(picture.layer(*REMOVED)).insert(removed)
    if added_total == 0:
        sys.exit("eco_picture: nothing was added in the window")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    for name, layer in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layer[0]}/{layer[1]}"
        props.fill_color = 0xe4e4e4
        props.frame_color = 0xd8d8d8
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    for layer, color in ((REMOVED, 0x1f4fd0), (ADDED, 0xd02020)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layer[0]}/{layer[1]}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.width = 3
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    height = int(args.width * (y2 - y1) / (x2 - x1))
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {added_total} shapes added and {removed_total} removed in the window, written to {args.out}")


if __name__ == "__main__":
    main()
