# Chip Activ and GatPoly fill, and metal keep-outs
# Run as: klayout -zz -r chip_fill.py -rd in_gds=GDS -rd areas=TXT -rd design=NAME -rd out=GDS
import pya

# Fill square and strip, in um. A GatPoly strip crosses every square and ends 0.3 um past it (GFil.j asks
# 0.18). Strips lie along x and y in turn, like a chessboard, so neighbouring strips stay 1.3 um apart.
ACTIV_SQUARE = 4.0
ACTIV_PITCH = 4.6
GATPOLY_WIDTH = 2.0
GATPOLY_OVERHANG = 0.3
PIECE = 400.0
PIECE_CUT = 1.0
SEAL_CLEARANCE = 2.0

# Clearance of the fill to device layers, the larger of the Activ and GatPoly rules
DEVICE_CLEARANCE = {
    (1, 0): 1.1,     # Activ, AFil.c1 and GFil.d
    (5, 0): 1.1,     # GatPoly, AFil.c and GFil.d
    (6, 0): 1.1,     # Cont, AFil.c and GFil.d
    (7, 21): 1.1,    # nSD:block, GFil.d
    (14, 0): 1.1,    # pSD, GFil.d
    (26, 0): 1.1,    # TRANS, AFil.e and GFil.f
    (28, 0): 1.1,    # SalBlock, GFil.d
    (31, 0): 1.1,    # NWell, AFil.d and GFil.e
    (32, 0): 1.1,    # nBuLay, AFil.d and GFil.e
    (46, 21): 1.5,   # PWell:block, AFil.i
    (1, 23): 0.0,    # Activ:nofill
    (5, 23): 0.0,    # GatPoly:nofill
}
CELL_CLEARANCE = 1.1

ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL = (39, 0)
METAL_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
CORE_NOFILL = [(8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23)]

print(f"chip_fill: reading {in_gds}", flush=True)
layout = pya.Layout()
layout.read(in_gds)
chip = layout.cell(design)
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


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
    raise RuntimeError("chip_fill: the areas file lacks the keep-out, bp_core or the cells")

# Block the cells inside bp_core rather than its box, so the space its own cells leave takes fill
device_layers = [layout.find_layer(*layer) for layer in DEVICE_CLEARANCE]
device_layers = [index for index in device_layers if index is not None]
macro_cells = pya.Region()
macro_instances = 0
for instance in chip.each_inst():
    box = instance.bbox()
    if not any(box.contains(macro.center()) and abs(box.area() / macro.area() - 1) < 0.01 for macro in boxes["macro"]):
        continue
    macro_instances += 1
    for child in instance.cell.each_inst():
        if any(not child.cell.bbox(index).empty() for index in device_layers):
            macro_cells.insert(child.bbox().transformed(instance.trans))
if macro_instances != len(boxes["macro"]):
    raise RuntimeError(f"chip_fill: {macro_instances} macros found in the layout, {len(boxes['macro'])} expected")
print(f"chip_fill: {macro_cells.count()} cells inside the macros", flush=True)

# Fill inside the seal ring only, clear of every cell, pad and the keep-out
seal = pya.Region(chip.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes().sized(-to_dbu(SEAL_CLEARANCE))
if inside.is_empty():
    raise RuntimeError("chip_fill: no seal ring in the layout")
blocked = macro_cells
for kind in ("pad", "cell", "keepout"):
    for box in boxes[kind]:
        blocked.insert(box)
blocked.merge()
allowed = inside - blocked.sized(to_dbu(CELL_CLEARANCE))

# Keep clear of device shapes at any level
search = allowed.sized(to_dbu(2.0))
for layer, clearance in DEVICE_CLEARANCE.items():
    index = layout.find_layer(*layer)
    if index is None:
        continue
    shapes = pya.Region(pya.RecursiveShapeIterator(layout, chip, index, search, True))
    if not shapes.is_empty():
        allowed -= shapes.sized(to_dbu(clearance))
print(f"chip_fill: {allowed.area() * dbu * dbu / 1e6:.3f} mm2 open to Activ and GatPoly fill", flush=True)

# Cut the open area into pieces, each with a lattice of its own
square = to_dbu(ACTIV_SQUARE)
pitch = to_dbu(ACTIV_PITCH)
overhang = to_dbu(GATPOLY_OVERHANG)
cuts = pya.Region()
frame = allowed.bbox()
piece = to_dbu(PIECE)
half_cut = to_dbu(PIECE_CUT) // 2
for x in range(frame.left + piece, frame.right, piece):
    cuts.insert(pya.Box(x - half_cut, frame.bottom, x + half_cut, frame.top))
for y in range(frame.bottom + piece, frame.top, piece):
    cuts.insert(pya.Box(frame.left, y - half_cut, frame.right, y + half_cut))
pieces = (allowed - cuts).sized(-overhang)

# Build one fill cell per strip direction
strip_half = to_dbu(GATPOLY_WIDTH) // 2
cells = {}
for direction in ("x", "y"):
    cell = layout.create_cell(f"activ_fill_{direction}")
    cell.shapes(layout.layer(*ACTIV_FILLER)).insert(pya.Box(0, 0, square, square))
    middle = square // 2
    if direction == "x":
        strip = pya.Box(-overhang, middle - strip_half, square + overhang, middle + strip_half)
    else:
        strip = pya.Box(middle - strip_half, -overhang, middle + strip_half, square + overhang)
    cell.shapes(layout.layer(*GATPOLY_FILLER)).insert(strip)
    cells[direction] = cell.cell_index()

# Place each lattice at the offset that fits the most squares
offsets = [step * pitch // 4 for step in range(4)]
squares = 0
for polygon in pieces.each():
    target = pya.Region(polygon)
    box = polygon.bbox()
    best = []
    for dx in offsets:
        for dy in offsets:
            lattice = pya.Region()
            for x in range(box.left + dx, box.right - square + 1, pitch):
                for y in range(box.bottom + dy, box.top - square + 1, pitch):
                    lattice.insert(pya.Box(x, y, x + square, y + square))
            kept = lattice.inside(target)
            if kept.count() > len(best):
                best = [(item.bbox(), dx, dy) for item in kept.each()]
    for item, dx, dy in best:
        parity = ((item.left - box.left - dx) // pitch + (item.bottom - box.bottom - dy) // pitch) % 2
        direction = "x" if parity == 0 else "y"
        chip.insert(pya.CellInstArray(cells[direction], pya.Trans(item.left, item.bottom)))
    squares += len(best)
print(f"chip_fill: activ_fill {squares} squares, {squares * ACTIV_SQUARE ** 2 / 1e6:.3f} mm2 of Activ, "
      f"{squares * GATPOLY_WIDTH * (ACTIV_SQUARE + 2 * GATPOLY_OVERHANG) / 1e6:.3f} mm2 of GatPoly", flush=True)
if squares == 0:
    raise RuntimeError("chip_fill: no fill placed")

# Mark the keep-out and the pad ring cells as closed to metal fill, and bp_core on Metal1 to TopMetal1. The
# keep-out is held for the blocks inherited from the previous part. bp_core draws its own fill on those layers,
# and its parasitics hold that fill; TopMetal2 over it is the top's, and takes the kit's fill here.
closed = pya.Region()
for kind in ("pad", "keepout"):
    for box in boxes[kind]:
        closed.insert(box)
closed.merge()
for layer in METAL_NOFILL:
    chip.shapes(layout.layer(*layer)).insert(closed)
core = pya.Region()
for box in boxes["macro"]:
    core.insert(box)
core.merge()
for layer in CORE_NOFILL:
    chip.shapes(layout.layer(*layer)).insert(core)
print(f"chip_fill: bp_core closed to the chip's fill on Metal1 to TopMetal1", flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out, save)
print(f"chip_fill: wrote {out}", flush=True)
