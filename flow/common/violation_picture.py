# Detailed-route violation map
# Run as: klayout -zz -r flow/common/violation_picture.py -rd boxes=FILE -rd report=FILE -rd picture=FILE.png
# boxes is flow/common/picture.tcl's instance list, report the router's violation report (-output_drc). Each
# violation is drawn as a red square of 10 um about its centre, so that single markers show at full-die scale.
import os
import re

import klayout.db as db
import klayout.lay as lay

print(f"Reading {boxes}", flush=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("violations")
macro_layer = layout.layer(1, 0, "macro")
cell_layer = layout.layer(2, 0, "cell")
marker_layer = layout.layer(10, 0, "violation")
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

print(f"Reading {report}", flush=True)
pattern = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\)\s*-\s*\(\s*([\d.]+),\s*([\d.]+)\)")
with open(report) as source:
    text = source.read()
count = len(re.findall(r"^\s*violation type:", text, re.M))
boxes_found = pattern.findall(text)
if len(boxes_found) != count:
    raise SystemExit(f"{count} violations but {len(boxes_found)} boxes in {report}")
half = round(5.0 / layout.dbu)
for corners in boxes_found:
    x1, y1, x2, y2 = (float(value) / layout.dbu for value in corners)
    x, y = round((x1 + x2) / 2), round((y1 + y2) / 2)
    top.shapes(marker_layer).insert(db.Box(x - half, y - half, x + half, y + half))
print(f"{count} violations", flush=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, fill, frame in [(macro_layer, "#c8c8c8", "#404040"), (cell_layer, "#b8d0e8", "#b8d0e8"),
                           (marker_layer, "#d00000", "#d00000")]:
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
    raise SystemExit(f"no picture written to {picture}")
print(f"Wrote {picture}", flush=True)
