# Chip GDS merge
# Run as: klayout -zz -r chip_gds.py -rd tech=LYT -rd in_def=DEF -rd design=NAME -rd libraries="GDS ..."
#   -rd core=GDS_OR_EMPTY -rd seal=GDS -rd out=GDS
import re
import sys

import pya

# Read the die from the DEF header
with open(in_def) as source:
    header = source.read(20000)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]
die = pya.DBox(*corners)

print(f"chip_gds: reading {in_def}", flush=True)
technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(in_def, technology.load_layout_options)
chip = layout.cell(design)

# Empty every cell that the DEF took from a LEF, keeping the vias it generated.
# A ghost cell is filled by the next file that holds a cell of its name.
for cell in layout.each_cell():
    if cell.cell_index() != chip.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Read the cell libraries, then bp_core's own layout. A cell that is already
# filled keeps its first layout, so bp_core's copies of the standard cells and
# SRAMs do not add a second set of shapes.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
sources = libraries.split() + ([core] if core else [])
for source in sources:
    print(f"chip_gds: reading {source}", flush=True)
    layout.read(source, options)

# Keep the chip's own tree alone
merged = pya.Layout()
merged.dbu = layout.dbu
merged_chip = merged.create_cell(design)
merged_chip.copy_tree(chip)

# Cells that a library's own GDS leaves empty: the kit's SRAM layout holds eight BITKIT cells with no shapes
kit_empty = set()
for source in libraries.split():
    library = pya.Layout()
    library.read(source)
    kit_empty |= {cell.name for cell in library.each_cell() if cell.is_empty()}
if kit_empty:
    print(f"chip_gds: empty in the libraries' own GDS, so allowed empty: {' '.join(sorted(kit_empty))}", flush=True)

# Every cell must have a layout, except those and bp_core while its own GDS is missing
missing = sorted(cell.name for cell in merged.each_cell() if cell.is_empty() and cell.name != design)
allowed = kit_empty | (set() if core else {"bp_core"})
if set(missing) - allowed:
    print(f"chip_gds: cells without layout: {' '.join(sorted(set(missing) - allowed))}", flush=True)
    sys.exit(1)
if "bp_core" in missing:
    print("chip_gds: bp_core has no layout yet, so its cell is empty and the chip GDS is incomplete", flush=True)

# Add the kit's seal ring, which must span the die exactly
seal_layout = pya.Layout()
seal_layout.read(seal)
seal_top = seal_layout.top_cell()
seal_box = seal_top.dbbox()
if abs(seal_box.width() - die.width()) > 0.001 or abs(seal_box.height() - die.height()) > 0.001:
    print(f"chip_gds: seal ring {seal_box} does not span the die {die}", flush=True)
    sys.exit(1)
seal_cell = merged.create_cell("sealring")
seal_cell.copy_tree(seal_top)
merged_chip.insert(pya.CellInstArray(seal_cell.cell_index(), pya.DTrans(die.left - seal_box.left, die.bottom - seal_box.bottom)))

# Write the chip without PCell context
save = pya.SaveLayoutOptions()
save.write_context_info = False
merged.write(out, save)
print(f"chip_gds: wrote {out}, {merged.cells()} cells, die {die.width():.2f} x {die.height():.2f} um", flush=True)
