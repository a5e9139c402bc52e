# Chip Activ and GatPoly fill, and metal keep-outs
# Run as: klayout -zz -r chip_fill.py -rd in_gds=GDS -rd areas=TXT -rd design=NAME -rd out=GDS
import sys

import pya

# Fill shapes and pitches of the kit's own fill, and their clearance to any cell
ACTIV_FILL = (3.4, 3.4)
ACTIV_PITCH = (5.0, 5.0)
GATPOLY_FILL = (5.0, 1.4)
GATPOLY_PITCH = (10.0, 2.5)
CELL_CLEARANCE = 1.1
SEAL_CLEARANCE = 2.0

ACTIV = (1, 0)
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL = (39, 0)
METAL_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
SRAM_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23)]
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
SRAMS = 10

print(f"chip_fill: reading {in_gds}", flush=True)
layout = pya.Layout()
layout.read(in_gds)
chip = layout.cell(design)
dbu = layout.dbu

# Read the instance boxes and the keep-out
boxes = {"macro": [], "pad": [], "cell": [], "keepout": []}
with open(areas) as source:
    scale = 1.0
    for line in source:
        kind, *values = line.split()
        if kind == "dbu":
            scale = 1.0 / float(values[0]) / dbu
        elif kind in boxes:
            boxes[kind].append(pya.Box(*(round(int(value) * scale) for value in values)))
if len(boxes["keepout"]) != 1 or not boxes["macro"] or not boxes["cell"]:
    sys.exit("chip_fill: the areas file lacks the keep-out, bp_core or the cells")

# Fill inside the seal ring only, clear of every cell, bp_core and the keep-out
seal = pya.Region(chip.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes().sized(-round(SEAL_CLEARANCE / dbu))
if inside.is_empty():
    sys.exit("chip_fill: no seal ring in the layout")
blocked = pya.Region()
for kind in ("macro", "pad", "cell", "keepout"):
    for box in boxes[kind]:
        blocked.insert(box)
blocked.merge()
allowed = inside - blocked.sized(round(CELL_CLEARANCE / dbu))
allowed -= pya.Region(chip.begin_shapes_rec(layout.layer(*ACTIV))).sized(round(CELL_CLEARANCE / dbu))
print(f"chip_fill: {allowed.area() * dbu * dbu / 1e6:.3f} mm2 open to Activ and GatPoly fill", flush=True)


# Fill a region with one rectangle on a lattice
def fill(name, layer, size, pitch):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*layer)).insert(pya.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu)))
    outline = pya.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    row_step = pya.Vector(round(pitch[0] / dbu), 0)
    column_step = pya.Vector(0, round(pitch[1] / dbu))
    chip.fill_region(allowed, cell.cell_index(), outline, row_step, column_step, pya.Point(0, 0), None,
                     pya.Vector(0, 0), None, outline)
    count = sum(instance.size() for instance in chip.each_inst() if instance.cell_index == cell.cell_index())
    area = count * size[0] * size[1]
    print(f"chip_fill: {name} {count} shapes, {area / 1e6:.3f} mm2", flush=True)
    return area


activ_area = fill("activ_fill", ACTIV_FILLER, ACTIV_FILL, ACTIV_PITCH)
gatpoly_area = fill("gatpoly_fill", GATPOLY_FILLER, GATPOLY_FILL, GATPOLY_PITCH)
if activ_area <= 0 or gatpoly_area <= 0:
    sys.exit("chip_fill: no fill placed")

# Mark the keep-out, the pad ring cells and the SRAMs' Metal1 to Metal4 as closed to metal fill. The keep-out is
# held for the blocks inherited from the previous part; the SRAMs draw those layers themselves. The rest of
# bp_core takes the kit's metal fill in the chip's top cell, clear of its wires: bp_core's own layout has no
# fill, and run r30's chip DRC found 25 windows of 800 um over it under Metal5's 25% (M5Fil.h).
closed = pya.Region()
for kind in ("pad", "keepout"):
    for box in boxes[kind]:
        closed.insert(box)
closed.merge()
for layer in METAL_NOFILL:
    chip.shapes(layout.layer(*layer)).insert(closed)
srams = pya.Region()
for instance in chip.begin_instances_rec():
    if instance.inst_cell().name == SRAM:
        srams.insert(instance.inst_cell().bbox().transformed(instance.trans() * instance.inst_trans()))
if srams.count() != SRAMS:
    sys.exit(f"chip_fill: {srams.count()} SRAMs found in the layout, {SRAMS} expected")
srams.merge()
for layer in SRAM_NOFILL:
    chip.shapes(layout.layer(*layer)).insert(srams)
print(f"chip_fill: {SRAMS} SRAMs closed to fill on Metal1 to Metal4", flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out, save)
print(f"chip_fill: wrote {out}", flush=True)
