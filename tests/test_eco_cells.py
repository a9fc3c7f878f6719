# ============================================================================
# test_eco_cells.py : the placement and setup-edit checks of the cell-adding
# ECO
# ============================================================================
# Runs tests/cases/eco_cells_place.tcl in OpenROAD on the kit's LEFs and
# tests/cases/eco_cells_small.def, and reads its case lines. With every
# other instance FIRM, the legalizer must place the new cell alone and
# leave an off-grid instance where it is; with the other instances left
# PLACED it snaps them, and the check must refuse that, as it must refuse
# an instance moved by hand.
#
# Runs tests/cases/eco_cells_setup.tcl for the checks of the setup edits:
# the size ladder and its pin check, the keep rule, the displacement check
# of a resized cell, and the SPEF filter of the edit database's timing.
# Each check is shown refusing a bad input.
#
# Runs tests/cases/eco_cells_markers.tcl for the mend's reader of the
# router's marker report: a hand-written report of two markers is read, and
# the reader must refuse an unread line, a report without a marker block
# where markers were counted, a count other than the router's and a
# missing report.
#
# Runs tests/cases/eco_cells_modes.tcl for the hold in the test modes: the
# hold_modes setting must give the test modes of the top's setting and
# nothing by default, and refuse a mode that modes does not list, a list
# without the edit mode and a mode named twice; the reader of the test
# modes' hold plans must take the largest count of any mode for an
# endpoint and refuse a plan without its end line, an unread line and a
# count of 0 cells.

import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT   = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "tests" / "cases" / "eco_cells_place.tcl"
SETUP  = ROOT / "tests" / "cases" / "eco_cells_setup.tcl"
MARKERS = ROOT / "tests" / "cases" / "eco_cells_markers.tcl"
MODES  = ROOT / "tests" / "cases" / "eco_cells_modes.tcl"
CASE   = re.compile(r"^case (\w+): (ok|error) ?(.*)$")


def run_cases(script):
    assert shutil.which("openroad"), "openroad is not on the PATH"
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            cwd=ROOT, capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stdout + result.stderr
    found = {}
    for line in result.stdout.splitlines():
        match = CASE.match(line)
        if match:
            found[match.group(1)] = (match.group(2), match.group(3))
        elif line.startswith("case "):
            pytest.fail(f"unparsed case line: {line!r}")
    return found


@pytest.fixture(scope="module")
def cases():
    return run_cases(SCRIPT)


@pytest.fixture(scope="module")
def setup_cases():
    return run_cases(SETUP)


@pytest.fixture(scope="module")
def marker_cases():
    return run_cases(MARKERS)


@pytest.fixture(scope="module")
def mode_cases():
    return run_cases(MODES)


def test_every_case_ran(cases):
    assert set(cases) == {"held", "unheld", "moved_by_hand", "unmoved"}


def test_new_cell_placed_alone(cases):
    verdict, text = cases["held"]
    assert verdict == "ok", text
    match = re.match(r"^(\d+) \{(.*?)\} \{(.*?)\} \{(.*?)\} \{(.*?)\}$", text)
    assert match, text
    held, new, a, b, off = match.groups()
    assert held == "3"
    assert a == "u_a 0 0 PLACED"
    assert b == "u_b 432 0 PLACED"
    assert off == "u_off 550 270 PLACED"
    name, x, y, status = new.split()
    assert status == "PLACED"
    assert (x, y) != ("0", "0")


def test_unheld_legalizer_refused(cases):
    verdict, text = cases["unheld"]
    assert verdict == "error"
    assert "existing instances moved" in text
    assert "u_off moved from 550 270" in text


def test_hand_move_refused(cases):
    verdict, text = cases["moved_by_hand"]
    assert verdict == "error"
    assert "1 existing instances moved: u_b moved from 432 0 R0 to 486 0 R0" in text


def test_unmoved_passes(cases):
    assert cases["unmoved"] == ("ok", "0")


def test_every_setup_case_ran(setup_cases):
    assert set(setup_cases) == {"ladder_buf", "ladder_nand", "ladder_none", "same_function",
                                "other_function", "keep_ok", "keep_broken", "keep_missing",
                                "resized", "resized_too_far", "spef_filter", "spef_filter_clock",
                                "spef_truncated"}


def test_ladder_keeps_stem_and_flavour(setup_cases):
    verdict, text = setup_cases["ladder_buf"]
    assert verdict == "ok", text
    names = text.split()
    assert names[:5] == ["BUFx3_ASAP7_75t_R", "BUFx4_ASAP7_75t_R", "BUFx4f_ASAP7_75t_R",
                         "BUFx5_ASAP7_75t_R", "BUFx6f_ASAP7_75t_R"]
    assert all(name.startswith("BUFx") and name.endswith("_ASAP7_75t_R") for name in names)


def test_ladder_bars_dont_use(setup_cases):
    # NAND2x1p5 matches the flow's *x1p* pattern
    assert setup_cases["ladder_nand"] == ("ok", "NAND2x2_ASAP7_75t_SL")
    assert setup_cases["ladder_none"] == ("ok", "0")


def test_pin_check(setup_cases):
    assert setup_cases["same_function"][0] == "ok"
    verdict, text = setup_cases["other_function"]
    assert verdict == "error"
    assert "BUFx2_ASAP7_75t_R and AND2x2_ASAP7_75t_R differ in their pins" in text


def test_keep_rule(setup_cases):
    assert setup_cases["keep_ok"] == ("ok", "0")
    verdict, text = setup_cases["keep_broken"]
    assert verdict == "ok", text
    breaks = text.split("; ")
    assert breaks == ["e_setup setup 21.0 ps to 19.9 ps (keep 20.0 ps)",
                      "e_hold hold 0.4 ps to -0.1 ps (keep 0.0 ps)",
                      "e_under setup 15.0 ps to 14.0 ps (keep 20.0 ps)",
                      "e_under hold -3.0 ps to -3.6 ps (keep 0.0 ps)"]
    verdict, text = setup_cases["keep_missing"]
    assert verdict == "error"
    assert "no slack after the edit for e_good" in text


def test_resized_cell_moves_alone(setup_cases):
    verdict, text = setup_cases["resized"]
    assert verdict == "ok", text
    held, x, y, bx, by, lines = text.split()
    assert held == "2"
    assert (bx, by) == ("432", "0")
    assert (x, y) != ("0", "0")
    assert lines == "1"


def test_displacement_check_refuses(setup_cases):
    verdict, text = setup_cases["resized_too_far"]
    assert verdict == "error"
    assert "1 resized instances moved more than 0.01 um: u_a moved" in text


def test_spef_filter(setup_cases):
    # u_x.bus[5] (escaped on both sides) and n_touched out, n_keep kept;
    # eco_hold_1_net is a new net that the SPEF does not hold
    assert setup_cases["spef_filter"] == ("ok", "{2 1} *1")
    # n_touched listed as a clock net of a moved clock pin stays
    assert setup_cases["spef_filter_clock"] == ("ok", "{1 1} {*1 *3}")
    verdict, text = setup_cases["spef_truncated"]
    assert verdict == "error"
    assert "ends inside a D_NET section" in text


def test_every_marker_case_ran(marker_cases):
    assert set(marker_cases) == {"markers_good", "markers_count", "markers_unread",
                                 "markers_empty", "markers_none", "markers_missing",
                                 "wall_octal", "wall_short", "wall_bad"}


def test_marker_report_read(marker_cases):
    # Names keep the report's escapes, as the database spells them
    verdict, text = marker_cases["markers_good"]
    assert verdict == "ok", text
    assert text == ("{Short M2 {{net n_a} {net {u_x.bus\\[3\\]}}}} "
                    "{{Metal Spacing} M1 {{net n_a} {net VDD}}}")
    assert marker_cases["markers_none"] == ("ok", "0")


def test_every_mode_case_ran(mode_cases):
    assert set(mode_cases) == {"modes_default", "modes_top", "modes_unknown", "modes_no_edit",
                               "modes_twice", "modes_no_edit_sdc", "plans_merge",
                               "plans_truncated", "plans_unread", "plans_zero"}


def test_hold_modes(mode_cases):
    # The default gives no test mode, so the edits are the edit mode's alone
    assert mode_cases["modes_default"] == ("ok", "0")
    assert mode_cases["modes_top"] == ("ok", "shift s.sdc capture c.sdc")


def test_hold_plans_merged(mode_cases):
    verdict, text = mode_cases["plans_merge"]
    assert verdict == "ok", text
    # The largest count of the two plans for each endpoint: the second plan
    # gives the synchronizer 5 cells against the first's 7
    assert text.startswith("{{{beat_data[85]$_DFF_P_/SI} 1} {{u_cdc.ahb_reset_c$_DFF_P_/SI} 8} "
                           "{{u_cdc.core_busy_q$_DFF_P_/SI} 2} "
                           "{{u_cdc.u_sync_request.stage1$_DFF_P_/D} 7}} ")
    assert ("{shift -60.0 ps, 6 cells, 14.9 ps after (setup 9154.4 ps)} "
            "{capture -60.0 ps, 8 cells, 24.9 ps after (setup untimed)}") in text
    assert text.endswith("3 {hold plan shift: 3846 scan flops with SE held at 1, whose D pins "
                         "are not sampled and take no hold cell; 0 scan flops whose SE is not "
                         "held at 1}")


# Each bad setting or plan and the words of its refusal
# Each bad input, the script whose cases hold it, and the words of its
# refusal
REFUSED = {
    "markers_unread": ("marker_cases", "line 3: unread line of the marker report"),
    "markers_empty": ("marker_cases", "has no marker block, and the router counted 5 markers"),
    "markers_count": ("marker_cases", "holds 2 markers, and the router counted 3"),
    "markers_missing": ("marker_cases", "no marker report"),
    "modes_unknown": ("mode_cases", "hold_modes names scan, which modes does not list"),
    "modes_no_edit": ("mode_cases", "hold_modes (shift capture) leaves out the edit mode func"),
    "modes_twice": ("mode_cases", "hold_modes names shift twice"),
    "modes_no_edit_sdc": ("mode_cases", "no mode of modes has the edit session's constraints f.sdc"),
    "plans_truncated": ("mode_cases", "eco_cells_plan_truncated.txt has no end line"),
    "plans_unread": ("mode_cases", "unread line in tests/cases/eco_cells_plan_unread.txt"),
    "plans_zero": ("mode_cases", "gives u_cdc.u_sync_request.stage1$_DFF_P_/D 0 cells"),
}


@pytest.mark.parametrize("name", sorted(REFUSED))
def test_bad_input_refused(request, name):
    fixture, words = REFUSED[name]
    verdict, text = request.getfixturevalue(fixture)[name]
    assert verdict == "error", text
    assert words in text


def test_wall_time_read(marker_cases):
    # "08" is read as eight seconds, not as a bad octal number
    assert marker_cases["wall_octal"] == ("ok", "5948.0")
    assert marker_cases["wall_short"] == ("ok", "240.78")
    verdict, text = marker_cases["wall_bad"]
    assert verdict == "error"
    assert "unread wall time '1:3x:08'" in text

