# Layout picture
# Run as: klayout -zz -r flow/common/picture.py -rd boxes=FILE -rd picture=FILE.png
import os

import klayout.db as db
import klayout.lay as lay

COLORS = ["#2060c0", "#c03020", "#20a040", "#d08000", "#8030b0", "#008080", "#606060", "#b0a000"]

print(f"Reading {boxes}", flush=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
groups = {}
with open(boxes) as source:
    header = source.readline().split()
    dbu = float(header[5])
    scale = 1.0 / dbu / layout.dbu
    die = [round(int(value) * scale) for value in header[1:5]]
    for line in source:
        group, *corners = line.split()
        if group not in groups:
            groups[group] = layout.layer(len(groups) + 1, 0, group)
        x_low, y_low, x_high, y_high = (round(int(value) * scale) for value in corners)
        top.shapes(groups[group]).insert(db.Box(x_low, y_low, x_high, y_high))
outline = layout.layer(100, 0, "outline")
top.shapes(outline).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (group, layer) in enumerate(sorted(groups.items())):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    color = "#c8c8c8" if group == "macro" else COLORS[number % len(COLORS)]
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int("404040", 16) if group == "macro" else int(color[1:], 16)
    properties.dither_pattern = 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
    print(f"{group}: {color}", flush=True)
frame = lay.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1000, 1030)
if not os.path.exists(picture):
    # klayout ends with status 0 on SystemExit with a message, so raise an error, which ends it with status 1
    raise RuntimeError(f"no picture written to {picture}")
print(f"Wrote {picture}", flush=True)
