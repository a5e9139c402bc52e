# Chip Metal1 and Metal2 fill
# Run as: klayout -zz -r chip_metal_fill.py -rd in_gds=GDS -rd areas=TXT -rd design=NAME -rd out=GDS
import pya

# Fill pieces at most 5 um on a side (MFil.a2), at least 1 um wide (MFil.a1), 0.42 um from drawn metal
# (MFil.c) and 1 um from TRANS (MFil.d). Each layer is cut first across its routing direction, so the gaps
# between parallel wires and between the cell rails fill as strips. Metal2 takes the longer pieces: the
# window at the keep-out holds too little of it otherwise.
LAYERS = {
    "Metal1": {"drawn": (8, 0), "filler": (8, 22), "closed": [(8, 23), (8, 24)], "along": "x", "piece": 4.0,
               "pitch": 5.6},
    "Metal2": {"drawn": (10, 0), "filler": (10, 22), "closed": [(10, 23), (10, 24)], "along": "y", "piece": 5.0,
               "pitch": 5.8},
}
MINIMUM_WIDTH = 1.0
METAL_CLEARANCE = 0.42
TRANS_CLEARANCE = 1.0
TILE_PITCHES = 36
THREADS = 4

NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
EDGE_SEAL = (39, 0)

print(f"chip_metal_fill: reading {in_gds}", flush=True)
layout = pya.Layout()
layout.read(in_gds)
layout.update()
chip = layout.cell(design)
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


# Keep off bp_core, which draws its own fill on Metal1 to TopMetal1
macros = pya.Region()
with open(areas) as source:
    scale = 1.0
    for line in source:
        kind, *values = line.split()
        if kind == "dbu":
            scale = 1.0 / float(values[0]) / dbu
        elif kind == "macro":
            macros.insert(pya.Box(*(round(int(value) * scale) for value in values)))
if macros.is_empty():
    raise RuntimeError("chip_metal_fill: the areas file lacks bp_core")
seal = pya.Region(chip.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
inside = seal.holes() - macros
if inside.is_empty():
    raise RuntimeError("chip_metal_fill: no seal ring in the layout")
frame = inside.bbox()

trans = pya.Region()
if layout.find_layer(*TRANS) is not None:
    trans = pya.Region(chip.begin_shapes_rec(layout.find_layer(*TRANS))).merged()

for name, rule in LAYERS.items():
    drawn = layout.layer(*rule["drawn"])
    filler = layout.layer(*rule["filler"])
    piece = to_dbu(rule["piece"])
    pitch = to_dbu(rule["pitch"])

    # Draw the slots between pieces as lines over the whole chip, the x set cutting along x. Every slot on a
    # tile's edge cuts first, so that no piece runs from one tile into the next.
    slots = {"x": pya.Region(), "y": pya.Region()}
    edges = {"x": pya.Region(), "y": pya.Region()}
    for step in range(frame.left // pitch - 1, frame.right // pitch + 2):
        slot = pya.Box(step * pitch + piece, frame.bottom - pitch, (step + 1) * pitch, frame.top + pitch)
        slots["x"].insert(slot)
        if step % TILE_PITCHES == 0:
            edges["x"].insert(slot)
    for step in range(frame.bottom // pitch - 1, frame.top // pitch + 2):
        slot = pya.Box(frame.left - pitch, step * pitch + piece, frame.right + pitch, (step + 1) * pitch)
        slots["y"].insert(slot)
        if step % TILE_PITCHES == 0:
            edges["y"].insert(slot)
    across = "y" if rule["along"] == "x" else "x"
    first = slots[rule["along"]] + edges[across]

    closed = pya.Region()
    for layer in rule["closed"] + [NO_METAL_FILL]:
        if layout.find_layer(*layer) is not None:
            closed += pya.Region(chip.begin_shapes_rec(layout.find_layer(*layer)))
    closed.merge()

    # Tiles end in the middle of a slot, so no piece crosses a tile's edge. The layout is sorted before the
    # threads read it.
    layout.update()
    processor = pya.TilingProcessor()
    processor.threads = THREADS
    processor.dbu = dbu
    processor.tile_size(TILE_PITCHES * rule["pitch"], TILE_PITCHES * rule["pitch"])
    processor.tile_origin((rule["piece"] + rule["pitch"]) / 2, (rule["piece"] + rule["pitch"]) / 2)
    processor.tile_border(2.0, 2.0)
    processor.input("drawn", layout, chip.cell_index(), drawn)
    processor.input("filler", layout, chip.cell_index(), filler)
    processor.input("closed", closed)
    processor.input("trans", trans)
    processor.input("inside", inside)
    processor.input("first", first)
    processor.input("second", slots[across])
    processor.var("clearance", to_dbu(METAL_CLEARANCE))
    processor.var("trans_clearance", to_dbu(TRANS_CLEARANCE))
    processor.var("limit", piece)
    fill = pya.Region()
    processor.output("fill", fill)
    long = "with_bbox_height" if rule["along"] == "x" else "with_bbox_width"
    processor.queue(f"""
        var open = (_tile & inside) - drawn.sized(clearance) - filler.sized(clearance) - closed
            - trans.sized(trans_clearance);
        var cut = open - first;
        var pieces = cut.{long}(0, limit + 1, false) + (cut.{long}(limit + 1, nil, false) - second);
        _output(fill, pieces)
    """)
    processor.execute(f"{name} fill")

    # Keep each piece as one rectangle, the largest that it holds, so that no two rectangles of a piece meet
    # at a neck narrower than the minimum width
    width = to_dbu(MINIMUM_WIDTH)
    fill.merge()
    rectangles = fill.rectangles().with_bbox_min(width, None, False)
    for polygon in fill.non_rectangles().each():
        slabs = [trapezoid.bbox() for trapezoid in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
        slabs += [trapezoid.bbox() for trapezoid in polygon.decompose_trapezoids(pya.Polygon.TD_vtrapezoids)]
        slabs = [slab for slab in slabs if min(slab.width(), slab.height()) >= width]
        if slabs:
            rectangles.insert(max(slabs, key=lambda slab: slab.area()))

    # Drop the smaller of any two pieces closer than the fill spacing (MFil.b). Pieces cut on either side of a
    # drawn corner can meet corner to corner: in run r34 two Metal2 pieces stood 0.15 um apart.
    pieces = list(rectangles.each())
    bin_size = to_dbu(10.0)
    bins = {}
    for number, piece in enumerate(pieces):
        box = piece.bbox()
        for column in range(box.left // bin_size, box.right // bin_size + 1):
            for row in range(box.bottom // bin_size, box.top // bin_size + 1):
                bins.setdefault((column, row), []).append(number)
    dropped = set()
    for pair in rectangles.space_check(to_dbu(METAL_CLEARANCE), False, pya.Metrics.Euclidian).each():
        sides = []
        for edge in (pair.first, pair.second):
            near = bins.get((edge.p1.x // bin_size, edge.p1.y // bin_size), [])
            sides.append([number for number in near if pieces[number].bbox().enlarged(1, 1).contains(edge.p1)
                          and pieces[number].bbox().enlarged(1, 1).contains(edge.p2)])
        candidates = [number for side in sides for number in side]
        if len(candidates) < 2:
            raise RuntimeError(f"chip_metal_fill: {name} spacing marker {pair} not traced to two pieces")
        if not any(number in dropped for number in candidates):
            dropped.add(min(candidates, key=lambda number: pieces[number].area()))
    rectangles = pya.Region([piece for number, piece in enumerate(pieces) if number not in dropped])
    if rectangles.space_check(to_dbu(METAL_CLEARANCE), False, pya.Metrics.Euclidian).count():
        raise RuntimeError(f"chip_metal_fill: {name} pieces still closer than {METAL_CLEARANCE} um")
    chip.shapes(filler).insert(rectangles)
    print(f"chip_metal_fill: {name} {rectangles.count()} rectangles, {rectangles.area() * dbu * dbu / 1e6:.3f} mm2, "
          f"{len(dropped)} dropped for spacing", flush=True)

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(out, save)
print(f"chip_metal_fill: wrote {out}", flush=True)
