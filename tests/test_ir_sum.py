# ============================================================================
# test_ir_sum.py : the IR sum on good, missed and malformed results
# ============================================================================
# The cases under tests/cases/ir_* are written for these tests: voltage
# files in the form of OpenROAD's analyze_power_grid -voltage_file, a few
# rows each, at a 0.70 V supply.
#   ir_good/lane        lane drops of 5.0 mV (VDD) and 4.0 mV (VSS)
#   ir_good/top         top drops at the copies' pins of 4.0 to 6.0 mV, two
#                       copies as sign-off writes them (the copy's own row)
#                       and two as load pieces (ir_load_COPY_*), and a top
#                       cell at 10 mV that is no lane pin
#   ir_good/top_slot2   a second slot, u_lane1's VDD pins at 6.5 mV
#   ir_top_miss/top     u_lane3's VSS pins at 7.5 mV, over the 1.0% share
#   ir_lane_miss/lane   a lane VDD drop of 10.5 mV, over the 1.4% share
#   ir_malformed/top    a voltage that is not a number
#   ir_no_copy/top      no pin of u_lane2
#   ir_bad_header/lane  a header without the Terminal column
#   ir_no_vss/lane      no VSS voltage file

from pathlib import Path
import subprocess
import sys

ROOT  = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *args):
    command = [sys.executable, str(ROOT / "scripts" / script), *(str(arg) for arg in args)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)


def ir_sum(*args):
    return run("ir_sum.py", *args)


def rows(output):
    """Table rows by (load, copy, rail): the figures and the verdict."""
    found = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 10 and words[0] in ("func", "shift"):
            found[(words[0], words[1], words[2])] = (words[3:9], " ".join(words[9:]))
    return found


GOOD_LANE = CASES / "ir_good" / "lane"
GOOD_TOP  = CASES / "ir_good" / "top"


def test_good_passes():
    result = ir_sum("--load", "func", GOOD_LANE, GOOD_TOP)
    assert result.returncode == 0, result.stdout + result.stderr
    table = rows(result.stdout)
    assert len(table) == 8
    assert all(verdict == "PASS" for _, verdict in table.values())
    # u_lane3's VDD pins at 6.0 mV and the lane's 5.0 mV, the top cell's
    # 10 mV left out
    figures, _ = table[("func", "u_lane3", "VDD")]
    assert figures == ["6.00", "0.857", "5.00", "0.714", "11.00", "1.571"]
    # a copy's own row, as sign-off writes it
    assert table[("func", "u_lane0", "VSS")][0][0] == "4.50"
    # the worst of a copy's load pieces
    assert table[("func", "u_lane2", "VDD")][0][0] == "5.50"
    assert "ir_sum: PASS, 8 rows" in result.stdout


def test_worst_slot_is_taken():
    result = ir_sum("--load", "shift", GOOD_LANE, GOOD_TOP, CASES / "ir_good" / "top_slot2")
    assert result.returncode == 0, result.stdout + result.stderr
    figures, verdict = rows(result.stdout)[("shift", "u_lane1", "VDD")]
    assert figures[0] == "6.50" and verdict == "PASS"
    assert "top from " + str(CASES / "ir_good" / "top_slot2") in result.stdout


def test_top_share_miss_fails():
    result = ir_sum("--load", "func", GOOD_LANE, CASES / "ir_top_miss" / "top")
    assert result.returncode == 1, result.stdout + result.stderr
    table = rows(result.stdout)
    figures, verdict = table[("func", "u_lane3", "VSS")]
    assert figures[0] == "7.50"
    assert verdict == "FAIL: top over 1.0%"
    assert [key for key, (_, verdict) in table.items() if verdict != "PASS"] == [("func", "u_lane3", "VSS")]
    assert "ir_sum: FAIL, 1 of 8 rows miss a bar" in result.stdout


def test_lane_share_miss_fails():
    result = ir_sum("--load", "func", CASES / "ir_lane_miss" / "lane", GOOD_TOP)
    assert result.returncode == 1, result.stdout + result.stderr
    table = rows(result.stdout)
    for copy in ("u_lane0", "u_lane1", "u_lane2", "u_lane3"):
        assert table[("func", copy, "VDD")][1] == "FAIL: lane over 1.4%"
        assert table[("func", copy, "VSS")][1] == "PASS"


def test_sum_miss_fails():
    # Each share passes its bar, so a lower sum bar shows the sum's own check
    result = ir_sum("--load", "func", GOOD_LANE, GOOD_TOP, "--sum-bar", "1.5")
    assert result.returncode == 1, result.stdout + result.stderr
    assert rows(result.stdout)[("func", "u_lane3", "VDD")][1] == "FAIL: sum over 1.5%"


def test_malformed_voltage_is_an_error():
    result = ir_sum("--load", "func", GOOD_LANE, CASES / "ir_malformed" / "top")
    assert result.returncode == 2
    assert "line 3: voltage '0.69600x' is not a number" in result.stdout


def test_missing_copy_is_an_error():
    result = ir_sum("--load", "func", GOOD_LANE, CASES / "ir_no_copy" / "top")
    assert result.returncode == 2
    assert "has no supply pin of u_lane2" in result.stdout


def test_unknown_header_is_an_error():
    result = ir_sum("--load", "func", CASES / "ir_bad_header" / "lane", GOOD_TOP)
    assert result.returncode == 2
    assert "header" in result.stdout


def test_missing_file_is_an_error():
    result = ir_sum("--load", "func", CASES / "ir_no_vss" / "lane", GOOD_TOP)
    assert result.returncode == 2
    assert "VSS.voltage.csv does not exist" in result.stdout


def test_missing_folder_is_an_error():
    result = ir_sum("--load", "func", GOOD_LANE, CASES / "ir_good" / "absent")
    assert result.returncode == 2


def test_load_without_top_is_an_error():
    result = ir_sum("--load", "func", GOOD_LANE)
    assert result.returncode == 2


# ============================================================================
# Bump sources
# ============================================================================

def test_bump_sources_for_the_specified_die():
    # "Barramundi-HPF specification", section 8.1: the die of run top-03
    # holds 105 VDD and 84 VSS bumps; nine points a pad, 2 um apart, less
    # the points past the straps' ends in the core margin.
    result = run("bump_sources.py", "--die", "333.02", "733.05")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "# VDD: 105 pads" in result.stdout
    assert "# VSS: 84 pads" in result.stdout
    vdd = [line for line in result.stdout.splitlines() if line.startswith("sources.VDD")]
    assert len(vdd) == 1
    assert '["M9", 25.000, 17.000]' in vdd[0] and '["M9", 25.000, 33.000]' in vdd[0]
    assert '["M9", 325.000, 733.000]' not in vdd[0]


def test_bump_sources_refuse_a_die_without_pads():
    result = run("bump_sources.py", "--die", "10", "10")
    assert result.returncode == 2
    assert "no VDD pad fits" in result.stderr
