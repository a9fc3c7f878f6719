"""Tests of m7_strap_offset in flow/hpf_top/pdn_m7.tcl, the offset of the
top's M7 supply straps that keeps them off the breaks between the lanes'
1.8 um M6 pin shapes.

The breaks of the first case are those of run top-13's lanes: lane x 1.08 um
plus 1.8 um steps, the lanes at x 67.776 um, so top x 70.656 um onwards in
steps of 1.8 um, with the core's west edge at 1.08 um.
"""
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "hpf_top" / "pdn_m7.tcl"

PITCH, WIDTH, SPACING, CORE_X0 = 1.8, 0.544, 0.356, 1.08


def offset(tmp_path, breaks, stock=1.0):
    tcl = tmp_path / "run.tcl"
    tcl.write_text(
        f"source {SCRIPT}\n"
        f"puts [m7_strap_offset {{{' '.join(str(b) for b in breaks)}}} 1000 "
        f"{CORE_X0} {PITCH} {WIDTH} {SPACING} {stock}]\n")
    return subprocess.run(["tclsh", str(tcl)], capture_output=True, text=True)


def straps(first_centre, count=200):
    """The strap edges in um, both rails, from the first strap's centre."""
    edges = []
    for k in range(count):
        for centre in (first_centre + k * PITCH, first_centre + k * PITCH + WIDTH + SPACING):
            edges.append((centre - WIDTH / 2, centre + WIDTH / 2))
    return edges


def gap_to_straps(x, edges):
    """Distance from x to the nearest strap edge, negative inside a strap."""
    best = None
    for low, high in edges:
        if low < x < high:
            return -min(x - low, high - x)
        distance = min(abs(x - low), abs(x - high))
        best = distance if best is None else min(best, distance)
    return best


def test_top13_breaks(tmp_path):
    breaks = [70656 + 1800 * k for k in range(119)]
    result = offset(tmp_path, breaks)
    assert result.returncode == 0, result.stderr
    value = float(result.stdout)
    assert value == pytest.approx(0.726)
    edges = straps(CORE_X0 + value)
    for b in breaks:
        # the break stands in the middle of the 0.356 um gap
        assert gap_to_straps(b / 1000, edges) == pytest.approx(SPACING / 2, abs=0.001)


def test_stock_offset_lies_across_the_breaks(tmp_path):
    """The stock offset, 1.0 um, puts a strap across every break (run top-13)."""
    edges = straps(CORE_X0 + 1.0)
    for k in range(119):
        assert gap_to_straps((70656 + 1800 * k) / 1000, edges) < 0


@pytest.mark.parametrize("shift", [0, 137, 450, 900, 1333, 1799])
def test_any_lane_position(tmp_path, shift):
    breaks = [70656 + shift + 1800 * k for k in range(5)]
    result = offset(tmp_path, breaks)
    assert result.returncode == 0, result.stderr
    edges = straps(CORE_X0 + float(result.stdout))
    for b in breaks:
        assert gap_to_straps(b / 1000, edges) == pytest.approx(SPACING / 2, abs=0.001)


def test_no_breaks_keeps_the_stock_offset(tmp_path):
    result = offset(tmp_path, [])
    assert result.returncode == 0, result.stderr
    assert float(result.stdout) == pytest.approx(1.0)


def test_breaks_at_two_places_stop(tmp_path):
    result = offset(tmp_path, [70656, 72456, 72500])
    assert result.returncode != 0
    assert "stand at 2 places in the M7 pitch" in result.stderr
