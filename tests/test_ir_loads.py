# ============================================================================
# test_ir_loads.py : the lane's load pieces laid on its M6 pin shapes
# ============================================================================
# Runs tests/cases/ir_loads_run.tcl in tclsh on the pin shapes of
# tests/cases/ir_loads_pins.txt (a VDD strap as three shapes of at most
# 1.8 um, as the lane's abstract gives its straps, and a VSS strap as one)
# and a loads file of the top's IR run (flow/common/ir_loads.tcl). The
# cases under tests/cases/ir_loads_*.csv are written for these tests:
#   ir_loads_good.csv      two VDD pieces of 2.5 um over the three shapes
#   ir_loads_off_pin.csv   a VDD piece at a y where no pin lies
#   ir_loads_overhang.csv  a VDD piece 0.5 um past the strap's end
#   ir_loads_gap.csv       the last VDD shape 1.0 um short of load
#   ir_loads_twice.csv     two VDD pieces over the same 0.5 um
#   ir_loads_shares.csv    VDD shares that add up to 0.9

from pathlib import Path
import shutil
import subprocess

import pytest

ROOT   = Path(__file__).resolve().parents[1]
CASES  = ROOT / "tests" / "cases"
SCRIPT = CASES / "ir_loads_run.tcl"
PINS   = CASES / "ir_loads_pins.txt"


def lay(loads):
    assert shutil.which("tclsh"), "tclsh is not on the PATH"
    return subprocess.run(["tclsh", str(SCRIPT), str(PINS), str(CASES / loads)],
                          cwd=ROOT, capture_output=True, text=True, timeout=60)


def pieces(output):
    found = []
    for line in output.splitlines():
        words = line.split()
        if not words or words[0] != "piece" or len(words) != 8:
            pytest.fail(f"unparsed output line: {line!r}")
        found.append((words[1], *(int(word) for word in words[2:6]), words[6], float(words[7])))
    return found


def test_shares_split_by_overlap():
    result = lay("ir_loads_good.csv")
    assert result.returncode == 0, result.stderr
    found = pieces(result.stdout)
    # One piece a pin shape, each on the shape itself
    assert [piece[:5] for piece in found] == [
        ("VDD", 1000, 2000, 2800, 2288),
        ("VDD", 2800, 2000, 4600, 2288),
        ("VDD", 4600, 2000, 6000, 2288),
        ("VSS", 1000, 3000, 6000, 3288),
    ]
    # 0.25 x 1.8/2.5; 0.25 x 0.7/2.5 + 0.75 x 1.1/2.5; 0.75 x 1.4/2.5
    assert [piece[6] for piece in found] == pytest.approx([0.18, 0.40, 0.42, 1.0])
    assert [piece[5] for piece in found] == ["south", "south", "south", "band"]


def test_piece_on_no_pin_fails():
    result = lay("ir_loads_off_pin.csv")
    assert result.returncode == 1
    assert "load piece VDD (3.5000, 5.0000) - (6.0000, 5.2880) lies on no M6 pin of block" in result.stderr
    assert result.stdout == ""


def test_piece_past_the_strap_fails():
    result = lay("ir_loads_overhang.csv")
    assert result.returncode == 1
    assert "lies 0.5000 um off the M6 pins of block" in result.stderr


def test_pin_shape_short_of_load_fails():
    result = lay("ir_loads_gap.csv")
    assert result.returncode == 1
    assert "the VDD load pieces cover 0.4000 um of the 1.4000 um M6 pin of block at (4.6000, 2.0000)" \
        in result.stderr


def test_pin_shape_covered_twice_fails():
    result = lay("ir_loads_twice.csv")
    assert result.returncode == 1
    assert "the VDD load pieces cover 2.3000 um of the 1.8000 um M6 pin of block at (2.8000, 2.0000)" \
        in result.stderr


def test_shares_not_one_fail():
    result = lay("ir_loads_shares.csv")
    assert result.returncode == 1
    assert "the VDD shares of" in result.stderr and "not 1" in result.stderr
