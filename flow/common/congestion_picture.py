# Congestion map
# Run as: klayout -zz -r flow/common/congestion_picture.py -rd boxes=FILE -rd report=FILE -rd picture=FILE.png
import os
import re

import klayout.db as db
import klayout.lay as lay

LEVELS = [(1, "#f0d000"), (3, "#f08000"), (6, "#d00000")]

# Read the outline, SRAMs and cells
print(f"Reading {boxes}", flush=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
macro_layer = layout.layer(1, 0, "macro")
cell_layer = layout.layer(2, 0, "cell")
outline_layer = layout.layer(100, 0, "outline")
with open(boxes) as source:
    header = source.readline().split()
    scale = 1.0 / float(header[5]) / layout.dbu
    die = [round(int(value) * scale) for value in header[1:5]]
    for line in source:
        kind, *corners = line.split()
        box = db.Box(*(round(int(value) * scale) for value in corners))
        top.shapes(macro_layer if kind == "macro" else cell_layer).insert(box)
top.shapes(outline_layer).insert(db.Box(*die))

# Sum the overflow of each gcell over both directions
print(f"Reading {report}", flush=True)
pattern = re.compile(r"overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
gcells = {}
with open(report) as source:
    for match in pattern.finditer(source.read()):
        corners = tuple(round(float(value) / layout.dbu) for value in match.groups()[1:])
        gcells[corners] = gcells.get(corners, 0) + int(match.group(1))
if not gcells:
    print("No overflowed gcells in the report", flush=True)
level_layers = [layout.layer(10 + number, 0, f"overflow {low}+") for number, (low, _) in enumerate(LEVELS)]
for corners, overflow in gcells.items():
    level = max(number for number, (low, _) in enumerate(LEVELS) if overflow >= low)
    top.shapes(level_layers[level]).insert(db.Box(*corners))
print(f"{len(gcells)} gcells overflowed, {sum(gcells.values())} tracks in all", flush=True)

# Draw the SRAMs and cells pale, the overflow on top
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [(macro_layer, "#c8c8c8", "#404040"), (cell_layer, "#b8d0e8", "#b8d0e8")]
styles += [(layer, color, color) for layer, (_, color) in zip(level_layers, LEVELS)]
for layer, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 700, 700)
if not os.path.exists(picture):
    # klayout ends with status 0 on SystemExit with a message, so raise an error, which ends it with status 1
    raise RuntimeError(f"no picture written to {picture}")
print(f"Wrote {picture}", flush=True)
