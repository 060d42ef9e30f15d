#!/usr/bin/env python3
# Routed layout picture

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the metal of a routed GDS as a PNG")
parser.add_argument("gds_file")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Read the GDS
print(f"routed_picture: reading {args.gds_file}")
layout = db.Layout()
layout.read(args.gds_file)
top = layout.top_cell()

# Outline the macros, which stream as empty black boxes
# Their places and sizes come from the DEF and the macro LEFs.
sizes = {}
for name in ("fakeram7_256x256.lef", "fakeram_256x128.lef", "fakeram_256x64.lef"):
    with open(os.path.join(platform, "lef", name)) as handle:
        text = handle.read()
    for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                           re.M | re.S):
        sizes[macro] = (float(width), float(height))
with open(args.def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
outline_layer = layout.layer(1003, 0, "MACROS")
macros = 0
for master, x, y, orient in re.findall(r"^\s*-\s+\S+\s+(fakeram\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                       text, re.M):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    top.shapes(outline_layer).insert(db.DBox(left, bottom, left + width, bottom + height))
    macros += 1
print(f"routed_picture: {macros} macro outlines")
if macros != 12:
    sys.exit(f"routed_picture: {macros} macros in the DEF, not 12")

# Show the signal layers M2 to M7 and the macro outlines
# The kit's layer properties hatch every layer in pale colours, which washes a whole block out, so each layer gets a
# solid colour of its own and the supply straps on M8 and M9 are left out.
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
colours = {20: 0x4060ff, 30: 0xff4040, 40: 0x30c030, 50: 0xffa020, 60: 0x20d0d0, 70: 0xe040e0}
shown = 0
for number, colour in colours.items():
    if layout.find_layer(number, 0) is None:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
    shown += 1
if shown != len(colours):
    sys.exit(f"routed_picture: the GDS holds {shown} of the signal layers M2 to M7")
outline = lay.LayerPropertiesNode()
outline.source = "1003/0@1"
outline.frame_color = 0xffffff
outline.fill_color = 0xffffff
outline.dither_pattern = 1
outline.width = 3
view.insert_layer(view.end_layers(), outline)
view.max_hier_levels = 1
view.zoom_fit()

# Write the picture
box = top.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.png_file, args.width, height)
print(f"routed_picture: wrote {args.png_file} ({args.width} x {height}) with {shown} signal layers")
