#!/usr/bin/env python3
"""Picture of a small square of a GDS around one place, M2 to M5 and the V2 and V3 cuts.

    layout_zoom.py --gds GDS --x X --y Y [--half 0.4] --out PNG

Colours: M2 blue, M3 green, M4 orange, M5 red, cuts hatched.
"""

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer, colour and hatch of each drawn layer, in the flow's layer map
LAYERS = ((20, 0x3060ff, 2), (30, 0x20c040, 2), (40, 0xff8000, 2), (50, 0xd02020, 2), (25, 0x000000, 5),
          (35, 0x606060, 5))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--x", type=float, required=True)
    parser.add_argument("--y", type=float, required=True)
    parser.add_argument("--half", type=float, default=0.4, help="half the square's side, in um")
    parser.add_argument("--size", type=int, default=800, help="the picture's side, in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.clear_layers()
    for number, colour, hatch in LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = hatch
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(args.x - args.half, args.y - args.half, args.x + args.half, args.y + args.half))
    view.save_image(args.out, args.size, args.size)


if __name__ == "__main__":
    main()
