"""Tests of the database-free part of flow/common/route_keep.tcl: whether a
pin's box meets one of its net's guide boxes (route_keep::meets).

They run in tclsh. Boxes are in database units, as the route stage reads
them. A missing tclsh fails these tests; none is skipped.
"""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "common" / "route_keep.tcl"

# Two guide boxes of one gcell row (0.54 um a gcell at 1,000 units a um).
GUIDES = "{0 0 540 540} {540 0 1080 540}"


def meets(tmp_path, pin, guides=GUIDES):
    assert shutil.which("tclsh"), "tclsh is not on the PATH"
    script = tmp_path / "run.tcl"
    script.write_text(f"source {SCRIPT}\nputs [route_keep::meets {{{guides}}} {pin}]\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def test_pin_inside_a_guide(tmp_path):
    assert meets(tmp_path, "100 100 120 130") == "1"


def test_pin_across_two_guides(tmp_path):
    assert meets(tmp_path, "530 100 550 130") == "1"


def test_pin_touching_a_guide_edge(tmp_path):
    # A pin whose box ends on the guide's edge is reached from that gcell.
    assert meets(tmp_path, "1080 100 1100 130") == "1"
    assert meets(tmp_path, "100 540 120 560") == "1"
    assert meets(tmp_path, "-20 100 0 130") == "1"
    assert meets(tmp_path, "100 -20 120 0") == "1"


def test_pin_over_a_guide_corner(tmp_path):
    # A pin that starts below and west of the guides and reaches into them.
    assert meets(tmp_path, "-20 -20 10 10") == "1"


def test_pin_beyond_the_guides(tmp_path):
    # The load of a hold buffer taken out: one gcell past the guides' end.
    assert meets(tmp_path, "1081 100 1100 130") == "0"
    assert meets(tmp_path, "100 541 120 560") == "0"
    assert meets(tmp_path, "-30 100 -1 130") == "0"


def test_net_without_guides(tmp_path):
    assert meets(tmp_path, "100 100 120 130", guides="") == "0"
