#!/usr/bin/env python3
"""Renders the routed layout (the final GDS) as a PNG with the kit's layer colours.

Usage: $PYTHON_EXE scripts/layout_picture.py GDS LYP PNG [WIDTH]
"""
import sys

import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"wrote {png} ({width} x {height})")
