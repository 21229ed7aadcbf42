#!/usr/bin/env python3
"""Small picture of a routed GDS for the run records."""

import argparse
import sys
import time

import klayout.db as db
import klayout.lay as lay

# sky130 drawing layers met2 to met5. met1 is left out, because its rails
# cover every row and hide the routing.
LAYERS = [
    ((69, 20), "#ff7f0e"),
    ((70, 20), "#2ca02c"),
    ((71, 20), "#d62728"),
    ((72, 20), "#9467bd"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    started = time.time()
    print(f"layout_picture: reading {arguments.gds}", flush=True)
    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.clear_layers()

    # Show each metal in its own colour
    for (layer, datatype), color in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    layout = view.cellview(0).layout()
    box = view.cellview(0).cell.dbbox()
    height = max(1, round(arguments.width * box.height() / box.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"layout_picture: wrote {arguments.png} ({arguments.width} x {height}) in "
          f"{time.time() - started:.0f} s, top cell {layout.top_cell().name}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
