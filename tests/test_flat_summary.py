# ============================================================================
# test_flat_summary.py : the flat-timing summary on good and bad reports
# ============================================================================

import json
from pathlib import Path
import shutil
import subprocess
import sys

import pytest

ROOT    = Path(__file__).resolve().parents[1]
SCRIPT  = ROOT / "scripts" / "flat_summary.py"
GOOD    = ROOT / "tests" / "cases" / "flat_good_func_SS.txt"

sys.path.insert(0, str(ROOT / "scripts"))
import flat_summary  # noqa: E402


def write(tmp_path, text, name="func_SS.txt"):
    path = tmp_path / name
    path.write_text(text)
    return path


def good_text():
    return GOOD.read_text()


def test_good_report_is_read():
    parsed = flat_summary.parse_report(GOOD, "func", "SS")
    assert parsed["figures"] == {
        "setup_wns_ns": "-0.0120", "setup_tns_ns": "-0.0300", "setup_failing_endpoints": "3",
        "hold_wns_ns": "0.0136", "hold_tns_ns": "0.0000", "hold_failing_endpoints": "0",
    }
    assert parsed["head"]["Clocks"] == "ideal"
    assert parsed["run"] == {"elapsed_s": "61", "peak_memory_mb": "2179"}


# Each bad report: the good one with one fault, and the words the error must hold.
BAD = {
    "missing figure": (lambda t: t.replace("hold_tns_ns                0.0000\n", ""), "figures missing: hold_tns_ns"),
    "unparsed figure": (lambda t: t.replace("setup_tns_ns               -0.0300", "setup_tns_ns  n/a"),
                        "unparsed figure line"),
    "unknown figure": (lambda t: t.replace("hold_failing_endpoints     0", "hold_failing_endpoints     0\nmystery_ns 1.0"),
                       "unparsed figure line"),
    "count not whole": (lambda t: t.replace("setup_failing_endpoints    3", "setup_failing_endpoints    3.5"),
                        "is not a count"),
    "missing section": (lambda t: t.split("== Hold across a lane boundary")[0] + "== Run\nelapsed_s 1\npeak_memory_mb 1\nend\n",
                        "missing sections Hold across a lane boundary"),
    "unknown section": (lambda t: t.replace("== Run", "== Notes\n== Run"), "unknown section"),
    "stopped early": (lambda t: t.rsplit("end", 1)[0], "does not end with 'end'"),
    "wrong header": (lambda t: t.replace("mode func, corner SS", "mode shift, corner SS", 1), "not func SS"),
    "no header": (lambda t: t.split("\n", 1)[1], "not a flat timing header"),
    "boundary row lost": (lambda t: t.replace("hold   out_of  u_lane1      none\n", ""), "15 boundary rows"),
    "boundary row unparsed": (lambda t: t.replace("hold   out_of  u_lane1      none", "hold   out_of  u_lane1      ?"),
                              "unparsed boundary line"),
    "empty path section": (lambda t: t.replace("             0.0136   slack (MET)\n", ""), "holds no path"),
    "paths out of order": (lambda t: t.replace("-0.0100   slack (VIOLATED)", "-0.0200   slack (VIOLATED)"),
                           "not worst first"),
    "worst path not WNS": (lambda t: t.replace("setup_wns_ns               -0.0120", "setup_wns_ns               -0.0500"),
                           "is not the setup WNS"),
    "unparsed head line": (lambda t: t.replace("Clocks: ideal", "Clocks ideal"), "unparsed line"),
    "run figure lost": (lambda t: t.replace("peak_memory_mb 2179\n", ""), "no peak_memory_mb"),
}


@pytest.mark.parametrize("case", sorted(BAD))
def test_bad_report_fails(tmp_path, case):
    change, words = BAD[case]
    text = change(good_text())
    assert text != good_text(), "the fault was not made"
    path = write(tmp_path, text)
    with pytest.raises(flat_summary.ReportError) as error:
        flat_summary.parse_report(path, "func", "SS")
    assert words in str(error.value)


def test_missing_and_empty_reports_fail(tmp_path):
    with pytest.raises(flat_summary.ReportError, match="missing"):
        flat_summary.parse_report(tmp_path / "func_SS.txt", "func", "SS")
    with pytest.raises(flat_summary.ReportError, match="empty"):
        flat_summary.parse_report(write(tmp_path, ""), "func", "SS")


def test_signoff_figures(tmp_path):
    report = tmp_path / "report.json"
    assert flat_summary.signoff_figures(report, "func", "SS") == ("not run", "not run")

    report.write_text(json.dumps({"figures": {"setup_slack_func_SS_ns": 0.0123, "hold_slack_func_SS_ns": -0.004},
                                  "not_run": []}))
    assert flat_summary.signoff_figures(report, "func", "SS") == ("0.0123", "-0.0040")
    assert flat_summary.signoff_figures(report, "shift", "FF") == ("not in report", "not in report")

    report.write_text(json.dumps({"figures": {"setup_slack_func_SS_ns": 0.0123}, "not_run": ["slack"]}))
    assert flat_summary.signoff_figures(report, "func", "SS") == ("not run", "not run")

    report.write_text(json.dumps({"figures": {"setup_slack_func_SS_ns": "fast"}, "not_run": []}))
    with pytest.raises(flat_summary.ReportError, match="not a number"):
        flat_summary.signoff_figures(report, "func", "SS")

    report.write_text("{")
    with pytest.raises(flat_summary.ReportError, match="not JSON"):
        flat_summary.signoff_figures(report, "func", "SS")


def run_summary(folder, *args):
    command = [sys.executable, str(SCRIPT), "--folder", str(folder), *args]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def test_summary_of_good_reports(tmp_path):
    shutil.copy(GOOD, tmp_path / "func_SS.txt")
    result = run_summary(tmp_path, "--modes", "func", "--corners", "SS",
                         "--signoff-report", str(tmp_path / "none.json"))
    assert result.returncode == 0, result.stdout + result.stderr
    rows = (tmp_path / "summary.csv").read_text().splitlines()
    assert rows[0].startswith("mode,corner,flat_setup_wns_ns,")
    assert rows[1].startswith("func,SS,-0.0120,-0.0300,3,0.0136,0.0000,0,not run,not run,61,2179,ideal,")
    assert "not run" in (tmp_path / "summary.txt").read_text()


def test_summary_fails_on_a_missing_report(tmp_path):
    shutil.copy(GOOD, tmp_path / "func_SS.txt")
    result = run_summary(tmp_path, "--modes", "func", "--corners", "SS", "FF",
                         "--signoff-report", str(tmp_path / "none.json"))
    assert result.returncode == 1
    summary = (tmp_path / "summary.txt").read_text()
    assert "func_FF.txt: missing" in summary
    assert "func  FF      missing" in summary
    assert ",0.0000,0,not run" in (tmp_path / "summary.csv").read_text()


def test_summary_judges_negative_slack(tmp_path):
    # The good report holds -0.0120 ns of setup slack: a report without
    # --judge, a failure with it.
    shutil.copy(GOOD, tmp_path / "func_SS.txt")
    plain = run_summary(tmp_path, "--modes", "func", "--corners", "SS",
                        "--signoff-report", str(tmp_path / "none.json"))
    assert plain.returncode == 0, plain.stdout + plain.stderr
    judged = run_summary(tmp_path, "--modes", "func", "--corners", "SS",
                         "--signoff-report", str(tmp_path / "none.json"), "--judge")
    assert judged.returncode == 1
    assert "flat_summary: FAIL, negative slack in 1 figures: func SS setup -0.0120 ns" in judged.stdout
