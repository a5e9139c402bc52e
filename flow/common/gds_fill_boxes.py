# Metal fill shapes of a GDS, as boxes for fill_parasitics.tcl
#
# Run as: klayout -zz -r gds_fill_boxes.py -rd in_gds=GDS -rd cell=NAME -rd dbu_per_um=N -rd out=TXT
#         [-rd exclude="x1 y1 x2 y2"]   (um, in the cell's coordinates: shapes inside it are left out)
#
# Writes one "LAYER xmin ymin xmax ymax" line for each fill shape on the metal layers' filler datatype (22), read
# through the whole hierarchy below the cell, in database units of dbu_per_um, and a count for each layer on the
# standard output. A shape that is not a rectangle is cut into rectangles. Fails when no fill is found.
import pya

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
FILLER = 22

layout = pya.Layout()
layout.read(in_gds)
top = layout.cell(cell)
if top is None:
    raise RuntimeError(f"gds_fill_boxes: no cell {cell} in {in_gds}")
scale = float(dbu_per_um) * layout.dbu
if abs(scale - round(scale)) > 1e-9 or round(scale) < 1:
    raise RuntimeError(f"gds_fill_boxes: {dbu_per_um} units per um is no whole multiple of the GDS unit")
scale = round(scale)

keep_out = None
try:
    values = [float(value) for value in exclude.split()]
    if len(values) != 4:
        raise RuntimeError(f"gds_fill_boxes: exclude needs four values, not '{exclude}'")
    keep_out = pya.Region(pya.Box(*(round(value / layout.dbu) for value in values)))
except NameError:
    pass

total = 0
with open(out, "w") as target:
    for name, number in METALS:
        index = layout.find_layer(number, FILLER)
        if index is None:
            print(f"gds_fill_boxes: {name} 0 shapes", flush=True)
            continue
        region = pya.Region(top.begin_shapes_rec(index))
        if keep_out is not None:
            region -= keep_out
        shapes = 0
        for polygon in region.each():
            if polygon.is_box():
                pieces = [polygon.bbox()]
            else:
                pieces = [piece.bbox() for piece in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
            for box in pieces:
                if box.empty() or box.width() == 0 or box.height() == 0:
                    continue
                target.write(f"{name} {box.left * scale} {box.bottom * scale} {box.right * scale} {box.top * scale}\n")
                shapes += 1
        print(f"gds_fill_boxes: {name} {shapes} shapes", flush=True)
        total += shapes
if total == 0:
    raise RuntimeError(f"gds_fill_boxes: no fill in {in_gds}")
print(f"gds_fill_boxes: wrote {total} shapes to {out}", flush=True)
