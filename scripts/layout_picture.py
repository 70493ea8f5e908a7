#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : picture of the routed block from its GDS
# ============================================================================

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layers")
parser.add_argument("output")
parser.add_argument("--width", type=int, default=700)
args = parser.parse_args()

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.load_layer_props(args.layers)
view.max_hier()
view.zoom_fit()

# The block is taller than wide, so the picture keeps the die's aspect
box = view.box()
height = int(args.width * box.height() / box.width())
view.save_image(args.output, args.width, height)
