# Tests that the layout pictures' klayout scripts (flow/common/picture.py, congestion_picture.py) end with a
# failing status when they write no picture: klayout ends with status 0 on SystemExit with a message

import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BOXES = "die 0 0 100000 100000 1000\ncell 10000 10000 20000 20000\nmacro 50000 50000 90000 90000\n"


def picture(tmp_path, script, target):
    if shutil.which("klayout") is None:
        pytest.fail("klayout is not installed")
    boxes = tmp_path / "boxes.txt"
    boxes.write_text(BOXES)
    return subprocess.run(["klayout", "-zz", "-r", str(ROOT / "flow" / "common" / script), "-rd", f"boxes={boxes}",
                           "-rd", f"picture={target}"], capture_output=True, text=True, timeout=120)


def test_picture_written(tmp_path):
    target = tmp_path / "placed.png"
    result = picture(tmp_path, "picture.py", target)
    assert result.returncode == 0, result.stdout + result.stderr
    assert target.stat().st_size > 0


def test_picture_unwritable_fails(tmp_path):
    """A picture that cannot be written ends the script with a failing status"""
    result = picture(tmp_path, "picture.py", tmp_path / "no_such_folder" / "placed.png")
    assert result.returncode != 0, result.stdout + result.stderr
    assert not (tmp_path / "no_such_folder").exists()
