"""Tests of the database-free part of flow/common/channel_ends.tcl: the
boxes at the east ends of the channels between stacked lanes.

They run in tclsh. The lane boxes are the top's lane outlines in run
top-16's floorplan (um). A missing tclsh fails these tests; none is
skipped.
"""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "common" / "channel_ends.tcl"

LANES = ("{u_lane0 67.776 50.016 284.64 205.536} {u_lane1 67.776 213.552 284.64 369.072} "
         "{u_lane2 67.776 377.04 284.64 532.56} {u_lane3 67.776 540.576 284.64 696.096}")


def tcl(tmp_path, body):
    assert shutil.which("tclsh"), "tclsh is not on the PATH"
    script = tmp_path / "run.tcl"
    script.write_text(f"source {SCRIPT}\nset lanes {{{LANES}}}\n{body}\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)


def boxes(tmp_path, lanes, length, channels):
    result = tcl(tmp_path, f"puts [channel_ends::boxes {lanes} {length} {{{channels}}}]")
    assert result.returncode == 0, result.stderr
    values = [float(v) for v in result.stdout.replace("{", " ").replace("}", " ").split()]
    return [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]


def error_text(tmp_path, lanes, length, channels):
    result = tcl(tmp_path, f"channel_ends::boxes {lanes} {length} {{{channels}}}")
    assert result.returncode != 0, "no error: " + result.stdout
    return result.stderr


def test_channel_between_lanes_1_and_2(tmp_path):
    # The top's setting: 40 um west of the lanes' east edge, lane 1's top
    # to lane 2's bottom
    got = boxes(tmp_path, "$lanes", 40.0, "1")
    assert got == [(244.64, 369.072, 284.64, 377.04)]


def test_lanes_in_any_order_and_several_channels(tmp_path):
    shuffled = ("{u_lane2 67.776 377.04 284.64 532.56} {u_lane0 67.776 50.016 284.64 205.536} "
                "{u_lane3 67.776 540.576 284.64 696.096} {u_lane1 67.776 213.552 284.64 369.072}")
    got = boxes(tmp_path, "{" + shuffled + "}", 20.0, "2 0")
    assert got == [(264.64, 532.56, 284.64, 540.576), (264.64, 205.536, 284.64, 213.552)]


def test_no_channel_index(tmp_path):
    # Four lanes have channels 0 to 2
    assert "no channel 3" in error_text(tmp_path, "$lanes", 40.0, "3")
    assert "no channel -1" in error_text(tmp_path, "$lanes", 40.0, "-1")


def test_bad_length(tmp_path):
    assert "not a positive number" in error_text(tmp_path, "$lanes", 0, "1")
    assert "not a positive number" in error_text(tmp_path, "$lanes", "-5", "1")
    assert "not less than u_lane" in error_text(tmp_path, "$lanes", 216.864, "1")


def test_touching_lanes_leave_no_channel(tmp_path):
    touching = "{{a 0 0 100 50} {b 0 50 100 90}}"
    assert "leave no channel" in error_text(tmp_path, touching, 10.0, "0")


def test_lanes_not_in_one_column(tmp_path):
    # A lane that ends west of the others has no common east edge
    uneven = "{{a 0 0 100 50} {b 0 58 90 90}}"
    assert "not at the column's east edge" in error_text(tmp_path, uneven, 10.0, "0")


def test_single_lane(tmp_path):
    assert "no channel" in error_text(tmp_path, "{{a 0 0 100 50}}", 10.0, "0")


def test_length_of_the_whole_lane_width(tmp_path):
    # A box as wide as the lanes would block the whole channel: an error at
    # the width itself, a box just under it is given
    pair = "{{a 0 0 100 50} {b 0 58 100 90}}"
    assert "not less than a's width" in error_text(tmp_path, pair, 100.0, "0")
    assert boxes(tmp_path, pair, 99.5, "0") == [(0.5, 50.0, 100.0, 58.0)]
