#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : picture of the routed block from its GDS
# ============================================================================
# Shows the routing metals M2 to M7, the supply straps on M8 and M9 as
# outlines, and the die outline, without text, so that the macros, the
# logic and the channels read at a glance. The picture keeps the die's
# aspect ratio.

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("layers", help="the kit's layer properties (unused names are ignored)")
parser.add_argument("output")
parser.add_argument("--width", type=int, default=480)
args = parser.parse_args()

# GDS layer, colour, dither pattern (0 solid, 1 hollow, others hatched)
SHOWN = [
    (20, 0x4060ff, 2),   # M2
    (30, 0x20c040, 2),   # M3
    (40, 0xff4040, 2),   # M4
    (50, 0xffc020, 2),   # M5
    (60, 0xc040ff, 2),   # M6
    (70, 0x20d0d0, 2),   # M7
    (80, 0x909090, 1),   # M8
    (90, 0xffffff, 1),   # M9
    (235, 0xffffff, 1),  # die outline
]

view = lay.LayoutView()
index = view.load_layout(args.gds, True)
view.clear_layers()
for layer, colour, dither in SHOWN:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.set_config("text-visible", "false")
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()

top = view.cellview(index).layout().top_cell()
box = top.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.output, args.width, height)
