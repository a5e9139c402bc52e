# Tests of the chip's own Metal1 and Metal2 fill (flow/berthoudpass/chip_metal_fill.py)

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "berthoudpass" / "chip_metal_fill.py"

# Drawn Metal2 around a corner from run r34's chip, moved to (100, 100) um: cut on either side of it, two fill
# pieces met corner to corner 0.15 um apart, against the 0.42 um fill spacing
CORNER = [(99.34, 100.50, 99.54, 103.10), (97.90, 100.50, 99.54, 100.70), (100.30, 96.18, 100.50, 99.785)]

LAYOUT = """
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.001
chip = layout.create_cell("chip")
seal = layout.layer(39, 0)
frame = db.Region(db.Box(0, 0, 300000, 300000)) - db.Region(db.Box(10000, 10000, 290000, 290000))
chip.shapes(seal).insert(frame)
metal2 = layout.layer(10, 0)
for box in BOXES:
    chip.shapes(metal2).insert(db.DBox(*box))
layout.write(OUT)
"""

CHECK = """
import klayout.db as db
layout = db.Layout()
layout.read(GDS)
chip = layout.cell("chip")
fill = db.Region(chip.begin_shapes_rec(layout.layer(10, 22)))
close = fill.space_check(420, False, db.Metrics.Euclidian)
print(f"pieces {fill.count()} close {close.count()}")
"""


def klayout(tmp_path, name, text, **variables):
    script = tmp_path / name
    script.write_text("".join(f"{key} = {value!r}\n" for key, value in variables.items()) + text)
    return subprocess.run(["klayout", "-zz", "-r", str(script)], capture_output=True, text=True, timeout=300)


def test_fill_pieces_keep_their_spacing(tmp_path):
    """Fill cut on either side of a drawn corner keeps 0.42 um between pieces"""
    if shutil.which("klayout") is None:
        pytest.fail("klayout is not installed")
    drawn = tmp_path / "drawn.gds"
    result = klayout(tmp_path, "layout.py", LAYOUT, BOXES=CORNER, OUT=str(drawn))
    assert result.returncode == 0, result.stdout + result.stderr
    areas = tmp_path / "areas.txt"
    areas.write_text("dbu 1000\ndie 0 0 300000 300000\nmacro 200000 200000 280000 280000\n")
    filled = tmp_path / "filled.gds"
    result = subprocess.run(["klayout", "-zz", "-r", str(SCRIPT), "-rd", f"in_gds={drawn}", "-rd", f"areas={areas}",
                             "-rd", "design=chip", "-rd", f"out={filled}"], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    log = result.stdout
    result = klayout(tmp_path, "check.py", CHECK, GDS=str(filled))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "close 0" in result.stdout and "pieces 0" not in result.stdout, result.stdout
    assert "Metal2" in log and "1 dropped for spacing" in log, log
