"""Antenna check of a GDS with the kit's antenna deck made stricter.

The kit's deck counts a gate as protected when any diode lies on its net, even
one that only a higher metal joins, so a wire that reaches a hardened block's
input on a lower metal, before the diode is joined, passes it. This script
writes a copy of the deck, at run time and into the build folder, in which a
diode protects a gate only at the layers that already join them, runs KLayout
with it, and reads its report.

  antenna_strict.py deck OUT.drc            write the stricter deck from the kit's
  antenna_strict.py fault OUT.gds           a GDS with an unprotected gate on a long Metal2 wire
  antenna_strict.py report REPORT.lyrdb LOG  count the markers; any marker fails

Every step fails when its input is missing or not as expected: the kit's deck
must take each of the three edits exactly where this script expects them, and
the report must exist and parse, after a log that reached the deck's last rule.
"""

import os
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
STDCELL_GDS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"

# The three edits, each with the number of places it must change in the kit's deck
EDITS = [
    # the diode flag of the whole net is dropped
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # each layer's ratio sees the diode that the layers up to it join ...
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # ... and is zero where that diode is large enough
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def write_deck(out):
    source = DECKS / "antenna.drc"
    text = source.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            sys.exit(f"antenna_strict: FAIL deck: '{old}' stands {found} times in {source}, expected {count}")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    script_dirs = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(script_dirs) != 1:
        sys.exit(f"antenna_strict: FAIL deck: {len(script_dirs)} script_dir lines in {source}, expected 1")
    indent = lines[script_dirs[0]][: len(lines[script_dirs[0]]) - len(lines[script_dirs[0]].lstrip())]
    lines[script_dirs[0]] = f"{indent}script_dir = '{DECKS}'\n"
    Path(out).write_text("".join(lines))
    print(f"antenna_strict: deck written to {out} from {source}")


def write_fault(out):
    import klayout.db as db

    if not STDCELL_GDS.exists():
        sys.exit(f"antenna_strict: FAIL fault: no {STDCELL_GDS}")
    library = db.Layout()
    library.read(str(STDCELL_GDS))
    inverter = library.cell("sg13g2_inv_1")
    if inverter is None:
        sys.exit("antenna_strict: FAIL fault: no sg13g2_inv_1 in the kit's GDS")
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_fault")
    cell = layout.create_cell("sg13g2_inv_1")
    cell.copy_tree(inverter)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    # The input pin's Metal1 shape is the one under the text A on Metal1's pin or text layer
    metal1 = layout.layer(8, 0)
    label = None
    for datatype in (25, 2):
        for shape in cell.shapes(layout.layer(8, datatype)).each():
            if shape.is_text() and shape.text_string == "A":
                label = shape.text_pos
    if label is None:
        sys.exit("antenna_strict: FAIL fault: no text A on Metal1 in sg13g2_inv_1")
    pin = None
    for shape in cell.shapes(metal1).each():
        if shape.polygon.inside(label):
            pin = shape.polygon.bbox()
    if pin is None:
        sys.exit("antenna_strict: FAIL fault: no Metal1 shape under the text A in sg13g2_inv_1")
    # A Via1 on the pin and a Metal2 wire 0.2 um wide and 1,000 um long from it, beside no diode: a ratio of
    # hundreds. Metal2, because a Metal1 wire would cross the cell's supply rails and join the source diffusion.
    half_via = int(round(0.095 / layout.dbu))
    half_width = int(round(0.1 / layout.dbu))
    length = int(round(1000.0 / layout.dbu))
    x, y = pin.center().x, pin.center().y
    top.shapes(layout.layer(19, 0)).insert(db.Box(x - half_via, y - half_via, x + half_via, y + half_via))
    top.shapes(layout.layer(10, 0)).insert(db.Box(x - half_width, y - half_width, x + half_width, y + length))
    layout.write(out)
    print(f"antenna_strict: fault written to {out}: sg13g2_inv_1 with a 1,000 um Metal2 wire on its input")


def read_report(report, log):
    if not Path(log).exists():
        sys.exit(f"antenna_strict: FAIL no log {log}")
    if "Executing rule Ant.i" not in Path(log).read_text():
        sys.exit(f"antenna_strict: FAIL {log} does not reach the deck's last rule (Ant.i)")
    if not Path(report).exists():
        sys.exit(f"antenna_strict: FAIL no report {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        sys.exit(f"antenna_strict: FAIL report {report} does not parse: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna_strict: FAIL report {report} has no categories or items section")
    counts = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"FAIL antenna {category}: {counts[category]} markers")
    total = sum(counts.values())
    print(f"antenna_strict: {total} markers in {report}")
    return 1 if total else 0


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "deck":
        write_deck(sys.argv[2])
        return 0
    if len(sys.argv) >= 3 and sys.argv[1] == "fault":
        write_fault(sys.argv[2])
        return 0
    if len(sys.argv) >= 4 and sys.argv[1] == "report":
        return read_report(sys.argv[2], sys.argv[3])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
