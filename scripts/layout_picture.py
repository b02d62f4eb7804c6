#!/usr/bin/env python3
"""Small PNG of a routed block's GDS, for the README and the run records.

    layout_picture.py GDS PNG [WIDTH [OUTLINES]]

Shows the signal wires on M3 to M7 (GDS layers 30, 40, 50, 60 and 70,
datatype 0 in the ASAP7 layer map), each layer in one colour, so that the
routing density reads at a glance. The supply straps share those layers and
would cover the picture: shapes whose bounding box is 0.1 um or more in both
directions are left out, which keeps every wire of default width.
The GDS holds the macros as empty cells, so their outlines come from
OUTLINES (lines of instance, master and corners in um, as
scripts/macro_outlines.tcl writes them): each is drawn as a black frame with
a short name, so that the replay columns, the context and ORT register files
and the FIFOs can be found.
Fails when the GDS has no top cell or none of those layers, or when OUTLINES
is given and names no macro.
"""

import re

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


OUTLINE_LAYER = (1000, 0)
LABEL_LAYER = (1001, 0)
BACKING_LAYER = (1002, 0)


def short_name(instance):
    """bank0 lo for u_replay_buffer.u_bank0_lo.u_macro, rx 2 for
    u_rx_fifo.g_ram[2].u_ram.u_macro"""
    parts = [part for part in instance.replace("\\", "").split(".") if part not in ("u_macro", "u_ram")]
    match = re.fullmatch(r"g_\w+\[(\d+)\]", parts[-1])
    if match and len(parts) > 1:
        return f"{parts[-2].removeprefix('u_').replace('_fifo', '')} {match.group(1)}"
    return parts[-1].removeprefix("u_").replace("_", " ")


def read_outlines(path):
    outlines = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6:
                sys.exit(f"layout_picture: {path}: '{line.strip()}' is not an instance, a master and four corners")
            outlines.append((short_name(fields[0]), [float(value) for value in fields[2:]]))
    if not outlines:
        sys.exit(f"layout_picture: no macro in {path}")
    return outlines


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) >= 4 else 1000
    outlines = read_outlines(sys.argv[4]) if len(sys.argv) == 5 else []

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
    frame = wires.layer(*OUTLINE_LAYER)
    label = wires.layer(*LABEL_LAYER)
    backing = wires.layer(*BACKING_LAYER)
    line = 1.0
    for name, (x0, y0, x1, y1) in outlines:
        outer = db.DBox(x0, y0, x1, y1)
        inner = db.DBox(x0 + line, y0 + line, x1 - line, y1 - line)
        ring = db.Region(db.Box.from_dbox(outer.transformed(db.DCplxTrans(1 / wires.dbu)))) - \
            db.Region(db.Box.from_dbox(inner.transformed(db.DCplxTrans(1 / wires.dbu))))
        wires_top.shapes(frame).insert(ring)
        # Tall outlines (the replay columns) take their name upright
        upright = (y1 - y0) > 2 * (x1 - x0)
        text = db.DText(name, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0,
                                        db.DVector((x0 + x1) / 2, (y0 + y1) / 2)))
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        text.size = 4.0
        wires_top.shapes(label).insert(text)
        # A white box behind the name, so that it reads over the wires
        half_long = 0.33 * text.size * len(name) + 0.5
        half_short = 0.5 * text.size + 0.3
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        hx, hy = (half_short, half_long) if upright else (half_long, half_short)
        wires_top.shapes(backing).insert(db.DBox(centre_x - hx, centre_y - hy, centre_x + hx, centre_y + hy))
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true" if outlines else "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "1")
    view.set_config("text-color", "#000000")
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
    if outlines:
        # The view draws the last layer of its list on top
        for (number, datatype), name, colour in ((OUTLINE_LAYER, "macros", 0), (BACKING_LAYER, "name backing", 0xffffff),
                                                 (LABEL_LAYER, "macro names", 0)):
            props = lay.LayerPropertiesNode()
            props.source = f"{number}/{datatype}@{index + 1}"
            props.name = name
            props.fill_color = colour
            props.frame_color = colour
            props.dither_pattern = 0
            props.width = 1
            view.insert_layer(view.end_layers(), props)
    view.zoom_box(box)
    view.save_image(png, width, height)
    print(f"layout_picture: {png}, {width} x {height} px, layers {' '.join(entry[2] for entry in shown)}, "
          f"{len(outlines)} macro outlines")


if __name__ == "__main__":
    main()
