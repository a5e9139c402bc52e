#!/usr/bin/env python3
"""bp_core abstract for the top's flow"""
import re
import sys

# Layers whose obstructions may not reach past the partition's outline. Metal1
# keeps its overhang, which covers the half rails on the outline.
CLIPPED = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: core_lef.py CORE_LEF OUT_LEF")
    lines = open(sys.argv[1]).read().split("\n")
    size = None
    in_obstruction = False
    layer = None
    clipped = 0
    out = []
    for line in lines:
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", line)
        if found:
            size = (float(found.group(1)), float(found.group(2)))
        if re.match(r"\s*OBS\b", line):
            in_obstruction = True
        elif in_obstruction and re.match(r"\s*END\s*$", line):
            in_obstruction = False
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if in_obstruction and found:
            layer = found.group(1)
        found = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
        if in_obstruction and found and layer in CLIPPED:
            if size is None:
                sys.exit("core_lef: OBS before SIZE")
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:5])
            box = (max(x1, 0.0), max(y1, 0.0), min(x2, size[0]), min(y2, size[1]))
            if box != (x1, y1, x2, y2):
                clipped += 1
                line = found.group(1) + " ".join(f"{value:g}" for value in box) + found.group(6)
        out.append(line)
    if size is None:
        sys.exit("core_lef: no SIZE in the abstract")

    # Obstructions that reach past the outline cover the edge pins, so the
    # router finds no access to them (DRT-0073)
    print(f"core_lef: {clipped} obstructions clipped to the {size[0]:g} x {size[1]:g} um outline")
    with open(sys.argv[2], "w") as target:
        target.write("\n".join(out))


if __name__ == "__main__":
    main()
