# Tests of the route ECO's SPEF driver rewrite (flow/bp_core/spef_driver.py)

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "bp_core" / "spef_driver.py"
SMALL = ROOT / "tests" / "cases" / "spef_driver_small.spef"


def run(tmp_path, requests):
    (tmp_path / "requests.txt").write_text(requests)
    out = tmp_path / "out.spef"
    result = subprocess.run([sys.executable, str(SCRIPT), str(SMALL), str(out), str(tmp_path / "requests.txt")],
                            capture_output=True, text=True)
    return result, out


def test_driver_moves_to_buffer(tmp_path):
    """The net's former driver pin becomes the buffer's output in its connection, capacitance and resistance lines"""
    # The name map holds a net and an instance of the same name (*1 the instance, *2 the net)
    result, out = run(tmp_path, "u_row/_799_ u_row/_799_/Y xfix_buffer_1/X sg13g2_buf_4\n")
    assert result.returncode == 0, result.stdout + result.stderr
    text = out.read_text()
    section = text.split("*D_NET *2")[1].split("*END")[0]
    assert "*I xfix_buffer_1:X O *D sg13g2_buf_4" in section
    assert "1 xfix_buffer_1:X 0.001" in section
    assert "1 xfix_buffer_1:X *2:1 40.0" in section
    assert "*1:Y" not in section
    # Other nets are left as they were
    assert text.split("*D_NET *4")[1] == SMALL.read_text().split("*D_NET *4")[1]


def test_escaped_net_name(tmp_path):
    """A net named with a bus index is found by the name the timer gives it"""
    result, out = run(tmp_path, "link[2] u_row/_798_/Y xfix_buffer_2/X sg13g2_buf_4\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "*I xfix_buffer_2:X O *D sg13g2_buf_4" in out.read_text()


def test_missing_net_fails(tmp_path):
    """A request for a net that the SPEF lacks stops the rewrite, and nothing is written"""
    result, out = run(tmp_path, "no_such_net u_row/_799_/Y xfix_buffer_1/X sg13g2_buf_4\n")
    assert result.returncode != 0
    assert "not in" in result.stdout + result.stderr
    assert not out.exists()


def test_driver_not_on_net_fails(tmp_path):
    """A former driver that is not on the net stops the rewrite"""
    result, out = run(tmp_path, "u_row/_799_ u_row/_798_/Y xfix_buffer_1/X sg13g2_buf_4\n")
    assert result.returncode != 0
    assert not out.exists()
