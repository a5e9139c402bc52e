"""DRC markers of the chip inside bp_core

With bp_core's own sign-off passed, the chip's DRC takes bp_core as a black box:
its copy of the chip keeps bp_core's own wires but not the via cells under them,
so the kit's minimum-area rules mark wire ends that end on a via. This script
reads the chip's DRC reports and holds every marker inside bp_core to that
explanation: the rule is a minimum-area rule of a metal, and bp_core's own GDS
has a via of that metal at the marker. Any other marker inside bp_core fails.
Markers outside bp_core are counted and left to sign-off.

  drc_core_markers.py CHIP_GDS CORE_GDS DRC_FOLDER [--top NAME] [--core NAME]
  drc_core_markers.py case OUT_FOLDER     a chip, a core and a report with one explained marker and two others

A missing file, a report that does not parse, a marker that cannot be read or a
chip without exactly one bp_core fails.
"""

import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

# Minimum-area rules and the via layers that land on that metal
VIAS = {
    "M1.d": [(6, 0), (19, 0)],
    "M2.d": [(19, 0), (29, 0)],
    "M3.d": [(29, 0), (49, 0)],
    "M4.d": [(49, 0), (66, 0)],
    "M5.d": [(66, 0), (125, 0)],
}


def fail(message):
    print(f"drc_core_markers: FAIL {message}", flush=True)
    sys.exit(1)


def read_layout(path):
    if not Path(path).is_file():
        fail(f"no layout {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def core_placement(chip, top, core):
    """The transformation and outline of the one core instance in the chip's top cell"""
    top_cell = chip.cell(top)
    core_cell = chip.cell(core)
    if top_cell is None or core_cell is None:
        fail(f"the chip has no cell {top if top_cell is None else core}")
    instances = [instance for instance in top_cell.each_inst() if instance.cell_index == core_cell.cell_index()]
    if len(instances) != 1:
        fail(f"{len(instances)} instances of {core} in {top}, expected 1")
    trans = instances[0].dcplx_trans
    return trans, core_cell.dbbox().transformed(trans)


def markers(folder):
    """Every marker of every report in the folder: (report, rule, points in um)"""
    reports = sorted(Path(folder).glob("*.lyrdb"))
    if not reports:
        fail(f"no DRC report in {folder}")
    found = []
    for report in reports:
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            fail(f"{report} does not parse: {error}")
        for item in root.iter("item"):
            category = item.findtext("category")
            value = item.findtext("values/value")
            if category is None or value is None:
                fail(f"{report}: a marker without category or value")
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
            if not numbers or len(numbers) % 2:
                fail(f"{report}: marker {value[:80]} cannot be read")
            points = list(zip(numbers[0::2], numbers[1::2]))
            found.append((report.name, category.strip("'"), points))
    return reports, found


def check(chip_gds, core_gds, folder, top, core):
    chip = read_layout(chip_gds)
    trans, outline = core_placement(chip, top, core)
    core_layout = read_layout(core_gds)
    core_cell = core_layout.cell(core)
    if core_cell is None:
        fail(f"{core_gds} has no cell {core}")
    to_core = trans.inverted()
    reports, found = markers(folder)
    inside = explained = outside = 0
    unexplained = []
    for report, rule, points in found:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = db.DBox(min(xs), min(ys), max(xs), max(ys))
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            outside += 1
            continue
        inside += 1
        local = box.transformed(to_core).enlarged(0.001, 0.001)
        hit = False
        for layer in VIAS.get(rule, []):
            index = core_layout.find_layer(*layer)
            if index is not None and not db.Region(
                    core_cell.begin_shapes_rec_touching(index, local.to_itype(core_layout.dbu))).is_empty():
                hit = True
        if hit:
            explained += 1
        else:
            unexplained.append(f"{report}: {rule} at {box}")
    print(f"drc_core_markers: {len(reports)} reports, {len(found)} markers, {outside} outside {core}, "
          f"{inside} inside it", flush=True)
    print(f"drc_core_markers: {explained} inside {core} are minimum-area markers on a via of its own GDS", flush=True)
    for line in unexplained[:20]:
        print(f"drc_core_markers: not explained: {line}", flush=True)
    if unexplained:
        fail(f"{len(unexplained)} markers inside {core} are not minimum-area markers on one of its vias")
    print(f"drc_core_markers: PASS", flush=True)


def write_case(folder):
    """A core with a Metal2 wire ending on a via, a chip holding it at (100, 200) um, and a report with an M2.d
    marker on the via, an M2.d marker off it and an M3.b marker, the last two inside the core"""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    core = db.Layout()
    core.dbu = 0.001
    core_cell = core.create_cell("bp_core")
    core_cell.shapes(core.layer(10, 0)).insert(db.DBox(10.0, 10.0, 10.2, 10.57))
    core_cell.shapes(core.layer(19, 0)).insert(db.DBox(10.005, 10.5, 10.195, 10.69))
    core_cell.shapes(core.layer(235, 4)).insert(db.DBox(0, 0, 50, 50))
    core.write(str(folder / "core.gds"))
    chip = db.Layout()
    chip.dbu = 0.001
    top = chip.create_cell("berthoudpass")
    placed = chip.create_cell("bp_core")
    placed.shapes(chip.layer(235, 4)).insert(db.DBox(0, 0, 50, 50))
    top.insert(db.DCellInstArray(placed.cell_index(), db.DTrans(100.0, 200.0)))
    chip.write(str(folder / "chip.gds"))
    items = [("M2.d", "polygon: (110,210;110,210.57;110.2,210.57;110.2,210)"),
             ("M2.d", "polygon: (130,230;130,230.57;130.2,230.57;130.2,230)"),
             ("M3.b", "edge-pair: (120,220;120,221)|(120.1,221;120.1,220)")]
    body = "".join(f"<item><tags/><category>'{rule}'</category><cell>berthoudpass</cell><visited>false</visited>"
                   f"<multiplicity>1</multiplicity><values><value>{value}</value></values></item>"
                   for rule, value in items)
    (folder / "drc").mkdir(exist_ok=True)
    (folder / "drc" / "extra0.lyrdb").write_text(
        f"<?xml version=\"1.0\" encoding=\"utf-8\"?><report-database><items>{body}</items></report-database>")
    print(f"drc_core_markers: case written to {folder}", flush=True)


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "case":
        write_case(arguments[1])
        return
    top = "berthoudpass"
    core = "bp_core"
    if "--top" in arguments:
        top = arguments.pop(arguments.index("--top") + 1)
        arguments.remove("--top")
    if "--core" in arguments:
        core = arguments.pop(arguments.index("--core") + 1)
        arguments.remove("--core")
    if len(arguments) != 3:
        fail("usage: drc_core_markers.py CHIP_GDS CORE_GDS DRC_FOLDER [--top NAME] [--core NAME]")
    check(*arguments, top, core)


if __name__ == "__main__":
    main(sys.argv[1:])
