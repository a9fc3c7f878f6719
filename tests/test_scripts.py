# ============================================================================
# test_scripts.py : own layout checks on good and bad cases
# ============================================================================

import os
from pathlib import Path
import re
import shutil
import subprocess
import sys

import pytest

ROOT     = Path(__file__).resolve().parents[1]
SCRIPTS  = ROOT / "scripts"
CASES    = ROOT / "tests" / "cases"
LANE_LEF = CASES / "hpf_lane_abstract.lef"

VERDICT = re.compile(r"^(\w+)\s+.*?\s(PASS|FAIL|NOT RUN)(:.*)?$")


def run_script(script, *args, env=None):
    command = [sys.executable, str(SCRIPTS / f"{script}.py"), *(str(arg) for arg in args)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=env, timeout=300)


def verdicts(output):
    found = {}
    for line in output.splitlines():
        if not line or line[0] in " [" or re.match(r"^\w+: ", line):
            continue
        match = VERDICT.match(line)
        assert match, f"unparsed report line: {line!r}"
        found[match.group(1)] = match.group(2)
    return found


def failures(output):
    return {name for name, verdict in verdicts(output).items() if verdict == "FAIL"}


def case_args(case):
    args = [CASES / case]
    if case.startswith("top_"):
        args += ["--lef", LANE_LEF]
    return args


def settings_args(*names):
    args = []
    for name in names:
        args += ["--settings", CASES / name]
    return args


# ============================================================================
# Tools
# ============================================================================

def test_openroad_present():
    assert shutil.which("openroad"), "openroad is not on the PATH, so no layout check can run"


def test_platform_present():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME is not set"
    assert (Path(flow_home) / "platforms" / "asap7" / "lef" / "asap7_tech_1x_201209.lef").is_file()


# ============================================================================
# Share and outline scripts
# ============================================================================

@pytest.mark.parametrize("script, case, failed", [
    ("vt_share",    "lane_good.def",        set()),
    ("vt_share",    "top_good.def",         set()),
    ("vt_share",    "lane_slvt.def",        {"slvt_share_pct"}),
    ("hold_share",  "lane_good.def",        set()),
    ("hold_share",  "top_good.def",         set()),
    ("hold_share",  "lane_hold.def",        {"hold_buffer_share_pct"}),
    ("hold_share",  "lane_eco_hold.def",    {"hold_buffer_share_pct"}),
    ("utilization", "lane_good.def",        set()),
    ("utilization", "lane_utilization.def", {"utilization_pct"}),
    ("utilization", "lane_aspect.def",      {"aspect_ratio"}),
])
def test_share_and_outline(script, case, failed):
    result = run_script(script, *case_args(case))
    assert failures(result.stdout) == failed, result.stdout + result.stderr
    assert result.returncode == (1 if failed else 0), result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == f"{script}: {'FAIL' if failed else 'PASS'}"


def test_share_figures():
    vt = run_script("vt_share", CASES / "lane_good.def").stdout
    assert "counted: 55 standard cells, 5 SLVT, 7 LVT, 43 RVT" in vt
    assert "not counted: 6 macros, 12 taps, 0 fill cells, 0 decap cells" in vt
    assert re.search(r"^slvt_share_pct\s+9\.09\s", vt, re.M)
    hold = run_script("hold_share", CASES / "lane_hold.def").stdout
    assert "hold buffers: 12 instances named hold<number> or eco_hold_<number>, 1.604 um2" in hold
    # The same cells, ten of them named as the flow's ECO stages name theirs
    eco = run_script("hold_share", CASES / "lane_eco_hold.def").stdout
    assert "hold buffers: 12 instances named hold<number> or eco_hold_<number>, 1.604 um2" in eco
    assert re.search(r"^hold_buffer_share_pct\s+11\.66\s", eco, re.M)
    assert re.search(r"^hold_buffer_share_pct\s+11\.66\s", hold, re.M)
    outline = run_script("utilization", CASES / "lane_good.def").stdout
    assert re.search(r"^utilization_pct\s+52\.69\s", outline, re.M)
    assert re.search(r"^aspect_ratio\s+1\.400\s", outline, re.M)


def test_top_outline_not_judged():
    result = run_script("utilization", *case_args("top_good.def"))
    assert result.returncode == 0
    assert verdicts(result.stdout) == {"utilization_pct": "NOT RUN", "aspect_ratio": "NOT RUN"}


# ============================================================================
# Floorplan and scan targets
# ============================================================================

@pytest.mark.parametrize("case, settings, failed", [
    ("lane_good.def",          "lane_settings.mk",               set()),
    ("lane_no_halo.def",       "lane_settings.mk",               set()),
    ("lane_no_halo.def",       "lane_setup.tcl lane_place.tcl",  set()),
    ("lane_utilization.def",   "lane_settings.mk",               {"utilization_pct"}),
    ("lane_aspect.def",        "lane_settings.mk",               {"aspect_ratio"}),
    ("lane_bank_r90.def",      "lane_settings.mk",               {"macros_badly_turned"}),
    ("lane_outside_core.def",  "lane_settings.mk",               {"macros_outside_core"}),
    ("lane_keepout.def",       "lane_settings.mk",               {"cells_in_keepouts"}),
    ("lane_cand_west.def",     "lane_settings.mk",               {"pins_off_east"}),
    ("lane_chain_short.def",   "lane_settings.mk",               {"scan_chain_spread_pct", "scan_flops_off_chain"}),
    ("lane_good.def",          "lane_settings_m7.mk",            {"top_routing_layer"}),
    ("lane_good.def",          "lane_settings_no_layer.mk",      {"routing_layer_settings"}),
    ("top_good.def",           "top_settings.tcl",               set()),
    ("top_good.def",           "top_settings_m8.tcl",            {"top_routing_layer"}),
    ("top_channel.def",        "top_settings.tcl",               {"lane_channel_max_um"}),
    ("top_lane_order.def",     "top_settings.tcl",               {"lane0_to_lane3_upward"}),
    ("top_tailstore_west.def", "top_settings.tcl",               {"macros_badly_turned"}),
    ("top_ahb_east.def",       "top_settings.tcl",               {"pins_off_south"}),
    ("top_chain_skip.def",     "top_settings.tcl",               {"scan_chains_complete"}),
])
def test_floorplan(case, settings, failed):
    result = run_script("check_floorplan", *case_args(case), *settings_args(*settings.split()))
    assert failures(result.stdout) == failed, result.stdout + result.stderr
    assert result.returncode == (1 if failed else 0), result.stdout + result.stderr


def test_floorplan_covers_every_target():
    lane = verdicts(run_script("check_floorplan", CASES / "lane_good.def",
                               "--settings", CASES / "lane_settings.mk").stdout)
    assert set(lane) == {
        "utilization_pct", "aspect_ratio", "macros_badly_turned", "macros_outside_core",
        "macros_on_grid", "cells_in_keepouts", "pins_off_west", "pins_off_east", "pins_off_south",
        "pins_without_side", "top_routing_layer", "scan_chains_complete",
        "scan_chain_spread_pct", "scan_flops_off_chain",
    }
    top = verdicts(run_script("check_floorplan", *case_args("top_good.def"),
                              "--settings", CASES / "top_settings.tcl").stdout)
    assert {"lanes_in_one_column", "lane0_to_lane3_upward", "lane_channel_max_um"} <= set(top)
    assert lane["macros_on_grid"] == "NOT RUN"


@pytest.mark.parametrize("case, reason", [
    ("lane_no_scan.def",    "the design has no scan flip-flops"),
    ("lane_unstitched.def", "the 24 scan flip-flops are not stitched yet"),
])
def test_chains_not_run_before_stitching(case, reason):
    args = [CASES / case, "--settings", CASES / "lane_settings.mk"]
    result = run_script("check_floorplan", *args)
    assert result.returncode == 0
    assert verdicts(result.stdout)["scan_chains"] == "NOT RUN"
    assert reason in result.stdout
    required = run_script("check_floorplan", *args, "--require-chains")
    assert required.returncode == 1
    assert failures(required.stdout) == {"scan_chains"}


def test_chain_trace_details():
    output = run_script("check_floorplan", CASES / "lane_good.def",
                        "--settings", CASES / "lane_settings.mk").stdout
    assert "chain 0: 3 flip-flops, 1 lockup latch, ends at scan_out[0]" in output
    output = run_script("check_floorplan", *case_args("top_good.def"),
                        "--settings", CASES / "top_settings.tcl").stdout
    assert "chain 7: 1 flip-flop, 0 lockup latches, through u_lane0 u_lane1 u_lane2 u_lane3" in output


def test_keepout_needs_a_source():
    result = run_script("check_floorplan", CASES / "lane_no_halo.def",
                        "--settings", CASES / "lane_settings_no_halo.mk")
    assert result.returncode == 2
    assert "has no keep-out" in result.stdout


# ============================================================================
# Inputs that cannot be read
# ============================================================================

@pytest.mark.parametrize("script", ["vt_share", "hold_share", "utilization", "check_floorplan"])
@pytest.mark.parametrize("case, message", [
    ("lane_truncated.def",    "could not read"),
    ("lane_unknown_cell.def", "could not read"),
    ("lane_wrong_design.def", "limits are unknown"),
    ("lane_missing.def",      "does not exist"),
])
def test_unreadable_input(script, case, message):
    args = [CASES / case]
    if script == "check_floorplan":
        args += ["--settings", CASES / "lane_settings.mk"]
    result = run_script(script, *args)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "ERROR" in result.stdout and message in result.stdout


def test_settings_variable_unset():
    result = run_script("check_floorplan", CASES / "lane_good.def", *settings_args("lane_place.tcl"))
    assert result.returncode == 2
    assert "$top_routing_layer is not set" in result.stdout


def test_missing_settings():
    result = run_script("check_floorplan", CASES / "lane_good.def", "--settings", CASES / "none.mk")
    assert result.returncode == 2
    assert "does not exist" in result.stdout


def test_missing_platform():
    env = {key: value for key, value in os.environ.items() if key != "FLOW_HOME"}
    result = run_script("vt_share", CASES / "lane_good.def", env=env)
    assert result.returncode == 2
    assert "FLOW_HOME is not set" in result.stdout


def test_missing_openroad(tmp_path):
    env = dict(os.environ, PATH=str(tmp_path))
    result = run_script("vt_share", CASES / "lane_good.def", env=env)
    assert result.returncode == 2
    assert "openroad is not on the PATH" in result.stdout


# ============================================================================
# Database input
# ============================================================================

def test_database_input(tmp_path):
    database = tmp_path / "lane_good.odb"
    writer = tmp_path / "write_db.py"
    writer.write_text(
        "import sys\n"
        f"sys.path.insert(0, {str(SCRIPTS)!r})\n"
        "from pathlib import Path\n"
        "import layout_db\n"
        f"layout = layout_db.load(Path({str(CASES / 'lane_good.def')!r}), [])\n"
        f"layout.design.writeDb({str(database)!r})\n"
    )
    subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "-python", str(writer)],
                   cwd=ROOT, capture_output=True, text=True, timeout=300, check=True)
    assert database.is_file()
    for script in ("vt_share", "hold_share", "utilization"):
        assert run_script(script, database).returncode == 0
    result = run_script("check_floorplan", database, "--settings", CASES / "lane_settings.mk")
    assert result.returncode == 0, result.stdout
    assert "keep-outs: 6 macros from the layout's halos" in result.stdout
