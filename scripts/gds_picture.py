#!/usr/bin/env python3
"""A picture of a window of a GDS, top metals only, for the run records.

    gds_picture.py GDS OUT.png X0 Y0 X1 Y1 [--width 640]

Draws TopMetal1 (126/0), TopVia2 (133/0) and TopMetal2 (134/0) of the window
(um, die coordinates) with KLayout's layout view, each layer in a colour of
its own: TopMetal1 blue, TopMetal2 orange and hatched, TopVia2 white.
"""
import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

LAYERS = [
    ((126, 0), 0x3070ff, 0, "TopMetal1"),
    ((134, 0), 0xff9020, 5, "TopMetal2"),
    ((133, 0), 0xffffff, 0, "TopVia2"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("box", nargs=4, type=float)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    view = klay.LayoutView()
    view.load_layout(args.gds, False)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    layout = view.cellview(0).layout()
    view.clear_layers()
    for (layer, datatype), colour, pattern, name in LAYERS:
        if layout.find_layer(layer, datatype) is None:
            sys.exit(f"gds_picture: no layer {layer}/{datatype} ({name}) in {args.gds}")
        props = klay.LayerProperties()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.name = name
        view.insert_layer(view.end_layers(), props)
    x0, y0, x1, y1 = args.box
    view.zoom_box(kdb.DBox(x0, y0, x1, y1))
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {args.png}, {args.width} x {height} px of ({x0}, {y0}) to ({x1}, {y1}) um")


if __name__ == "__main__":
    main()
