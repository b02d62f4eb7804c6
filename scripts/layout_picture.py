#!/usr/bin/env python3
"""Small PNG of a routed block's GDS, for the README and the run records.

    layout_picture.py GDS PNG [WIDTH]

Shows the signal wires on M3 to M7 (GDS layers 30, 40, 50, 60 and 70,
datatype 0 in the ASAP7 layer map), each layer in one colour, so that the
routing density reads at a glance. The supply straps share those layers and
would cover the picture: shapes whose bounding box is 0.1 um or more in both
directions are left out, which keeps every wire of default width.
Fails when the GDS has no top cell or none of those layers.
"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [
    (30, "#3060c0", "M3"),
    (40, "#30a060", "M4"),
    (50, "#c09030", "M5"),
    (60, "#c04040", "M6"),
    (70, "#8050b0", "M7"),
]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1000

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layout_picture: {gds} has {len(tops)} top cells")
    top = tops[0]
    present = {(info.layer, info.datatype) for info in layout.layer_infos()}
    shown = [entry for entry in LAYERS if (entry[0], 0) in present]
    if not shown:
        sys.exit(f"layout_picture: none of M3 to M7 in {gds}")

    box = top.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    wires = db.Layout()
    wires.dbu = layout.dbu
    wires_top = wires.create_cell(top.name)
    narrow = int(round(0.1 / layout.dbu))
    for number, _, name in shown:
        region = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        signal = region.with_bbox_min(0, narrow, False)
        wires_top.shapes(wires.layer(number, 0)).insert(signal)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(wires, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, name in shown:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.name = name
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} px, layers {' '.join(entry[2] for entry in shown)}")


if __name__ == "__main__":
    main()
