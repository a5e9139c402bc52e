#!/usr/bin/env python3
"""bp_core timing view for the top's flow"""
import re
import sys


def pin_block(text, name):
    start = re.search(r'pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not start:
        sys.exit(f"core_view: no pin {name} in the view")
    depth = 0
    for index in range(start.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start.start(), index + 1
    sys.exit(f"core_view: pin {name} does not close")


def cell_pin_capacitance(text, cell, pin):
    start = re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if not start:
        sys.exit(f"core_view: no cell {cell} in the cell library")
    first, last = pin_block(text[start.end():], pin)
    found = re.search(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", text[start.end() + first:start.end() + last], re.M)
    if not found:
        sys.exit(f"core_view: no capacitance on {cell}/{pin}")
    return float(found.group(1))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: core_view.py CORE_LIB CELL_LIB OUT_LIB")
    core_lib, cell_lib, out_lib = sys.argv[1:]
    text = open(core_lib).read()
    first, last = pin_block(text, "core_clk")
    block = text[first:last]

    # Read the insertion delay that the view gives
    latencies = re.findall(r"timing_type\s*:\s*max_clock_tree_path\s*;.*?values\(\"([0-9.eE+-]+)\"\)", block, re.S)
    if not latencies:
        sys.exit("core_view: core_clk has no max_clock_tree_path arc")
    insertion = max(float(value) for value in latencies)
    load = re.search(r"^(\s*capacitance\s*:\s*)([0-9.eE+-]+)(\s*;)", block, re.M)
    if not load:
        sys.exit("core_view: core_clk has no capacitance")
    print(f"core_view: {core_lib}: core_clk insertion {insertion:.3f} ns, load {float(load.group(2)):.4f} pF")

    # A view written before bp_core's tree was built loads core_clk with every
    # flip-flop of the partition. Load it like the tree's root buffer instead.
    if insertion == 0.0:
        root = cell_pin_capacitance(open(cell_lib).read(), "sg13g2_buf_16", "A")
        block = block[:load.start(2)] + f"{root:.6f}" + block[load.end(2):]
        print(f"core_view: no tree in the view, core_clk loaded as sg13g2_buf_16/A, {root:.4f} pF")
    text = text[:first] + block + text[last:]
    with open(out_lib, "w") as out:
        out.write(text)
    print(f"core_view: wrote {out_lib}")


if __name__ == "__main__":
    main()
