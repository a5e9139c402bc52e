# Abutting pad pairs for DRC
# Run as: python3 pad_pairs.py IO_GDS OUT_GDS OUT_LIST
import sys

import klayout.db as db

SUPPLIES = ["sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"]
SIGNALS = ["sg13g2_IOPadIn", "sg13g2_IOPadOut16mA"]
FILLERS = ["sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000", "sg13g2_Filler4000",
           "sg13g2_Filler10000"]
SLOT = 80000
ROW = 400000

if len(sys.argv) != 4:
    sys.exit("usage: pad_pairs.py IO_GDS OUT_GDS OUT_LIST")
library = db.Layout()
library.read(sys.argv[1])
layout = db.Layout()
layout.dbu = library.dbu
top = layout.create_cell("pad_pairs")

# Copy each pad type once
cells = {}
for name in SUPPLIES + SIGNALS + FILLERS:
    cell = layout.create_cell(name)
    cell.copy_tree(library.cell(name))
    cells[name] = cell.cell_index()

# Take each cell's width from its layout, which overhangs both edges equally
cells_width = {name: layout.cell(index).bbox().right + layout.cell(index).bbox().left for name, index in cells.items()}

# Put every supply pad beside every pad and filler type, both ways round, one pair a row
others = SUPPLIES + SIGNALS + FILLERS
pairs = [(left, right) for left in others for right in others
         if (left in SUPPLIES or right in SUPPLIES) and not (left in FILLERS and right in FILLERS)]
with open(sys.argv[3], "w") as listing:
    for row, (left, right) in enumerate(pairs):
        width = cells_width[left]
        top.insert(db.CellInstArray(cells[left], db.Trans(0, row * ROW)))
        top.insert(db.CellInstArray(cells[right], db.Trans(width, row * ROW)))
        listing.write(f"{row} {left} {right}\n")
layout.write(sys.argv[2])
print(f"pad_pairs: {len(pairs)} pairs written to {sys.argv[2]}")
