#!/usr/bin/env python3
"""Picture of a few layers of a GDS in a window, for run records.

Usage: layer_window.py GDS --box X0 Y0 X1 Y1 --out PNG [--title TEXT]
Draws TopMetal1 (blue), TopMetal2 (red, hatched) and TopVia2 (black) of the
whole hierarchy inside the box (um).
"""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [("TopMetal1", (126, 0), "#1f77b4", 2), ("TopMetal2", (134, 0), "#d62728", 5),
          ("TopVia2", (133, 0), "#000000", 0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--box", type=float, nargs=4, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=500)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = db.DBox(*args.box)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.gds, False)
    view.max_hier()
    view.clear_layers()
    found = 0
    for name, (layer, datatype), colour, dither in LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            print(f"layer_window: {args.gds} has no {name} ({layer}/{datatype})", file=sys.stderr)
            sys.exit(2)
        found += sum(1 for _ in top.begin_shapes_rec_touching(index, box).each())
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.frame_color = int(colour.lstrip("#"), 16)
        properties.fill_color = int(colour.lstrip("#"), 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    if found == 0:
        print(f"layer_window: no shape in {box}", file=sys.stderr)
        sys.exit(2)
    height = int(round(args.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    view.save_image_with_options(args.out, args.width, height, 0, 1, 0, box, False)
    if not os.path.isfile(args.out):
        print(f"layer_window: no image written to {args.out}", file=sys.stderr)
        sys.exit(2)
    print(f"wrote {args.out} ({args.width} x {height}), {found} shapes")


if __name__ == "__main__":
    main()
