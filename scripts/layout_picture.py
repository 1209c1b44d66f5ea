#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_db import footprint, read_def, read_lef

# LAYERS
STYLES = [
    ("die", 0xf4f4f4, 0x303030, 0),
    ("cells", 0x9fb7d9, 0x9fb7d9, 0),
    ("flops", 0x3d6db5, 0x3d6db5, 0),
    ("tiles", 0xf3d9a4, 0xb07d1c, 0),
    ("srams", 0xb9dfb0, 0x3f8a33, 0),
    ("pins", 0xd1495b, 0xd1495b, 0),
]


def main():
    parser = argparse.ArgumentParser(description="Draws a DEF's outline, blocks, cells and pins as a PNG.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    design = read_def(arguments.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.name or "layout")
    index = {name: layout.layer(number, 0) for number, (name, *_) in enumerate(STYLES)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    top.shapes(index["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in design.die]))
    for component in design.components.values():
        master = macros.get(component.master)
        if master is None or "WELLTAP" in master.cls:
            continue
        x0, y0, x1, y1 = footprint(component, master)
        if master.cls.startswith("BLOCK"):
            box("tiles" if master.name.startswith("banjul") else "srams", x0, y0, x1, y1)
        elif master.name.startswith(("SDF", "DFF")):
            box("flops", x0, y0, x1, y1)
        else:
            box("cells", x0, y0, x1, y1)
    die_x0 = min(p[0] for p in design.die)
    die_x1 = max(p[0] for p in design.die)
    mark = 0.006 * (die_x1 - die_x0)
    for pin in design.pins.values():
        if pin.use == "SIGNAL" and pin.placed:
            box("pins", pin.x - mark, pin.y - mark, pin.x + mark, pin.y + mark)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    for name, fill, frame, dither in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = index[name]
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    extent = view.box()
    height = max(1, int(arguments.width * extent.height() / extent.width()))
    view.save_image(arguments.png, arguments.width, height)
    print("wrote %s (%d x %d)" % (arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()
