# ============================================================================
# test_rstn_multicycle.py : the top bench's test-mode input checks
# ============================================================================
# The shift and capture constraints give rst_n to the lane reset registers a
# multicycle path of 2 on phases 0 to 3. Its premise is step 5 of the tester
# sequence ("Barramundi-HPF specification", section 5.1): rst_n changes 4 ns
# to 5 ns after a rise of shift_clk4, counted from its mean arrival at the
# registers (in the RTL bench, the test_clk edge), and test_clk stays low
# from the fall after that rise until at least 12 ns after it, so phase k
# rises at least 7 + 2k ns after the change. tb/hpf_rstn_multicycle_check.sv
# asserts it in the top bench (rst_n_step5_window, rst_n_lane_setup). The
# sign-off bench's scan and phase runs must pass with the check measuring
# the release of rst_n, and the bench's bad resets must fail it, each on
# the assertion that it breaks: a hold of test_clk to 11 ns only, and a
# change at the rise, at the fall of test_clk 1 ns after it and 6 ns after
# it.
#
# The same step 5 gives the functional inputs and hresetn their least and
# most input delay of 4,000 and 5,000 ps on shift_clk4 in the shift and
# capture constraints. tb/hpf_test_input_check.sv asserts it in the top
# bench (test_input_step5_window). The scan run must drive every one of
# them in that window and the phase run hresetn, and the bench's three bad
# input timings must fail it: at the rise itself, at the fall of test_clk
# 1 ns after it, and 6 ns after it. A missing tool, a failed build or a
# run without its summary lines fails these tests; none is skipped.

import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT     = Path(__file__).resolve().parents[1]
DESIGN   = json.loads((ROOT / "designs" / "hpf_top.json").read_text())
CHECKERS = ["tb/hpf_rstn_multicycle_check.sv", "tb/hpf_test_input_check.sv"]
MODELS   = ["sim/kit_cells.sv", "sim/fakeram7_2048x39.sv", "sim/fakeram7_128x64.sv", "sim/fakeram7_64x256.sv"]
PERIOD   = DESIGN["clocks"][0]["period_ns"]
RUNS     = ["+test=scan", "+test=phase"]
SUMMARY  = re.compile(r"^rst_n in test mode: (\d+) changes, (\d+) rises of shift_clk0 to shift_clk3, "
                      r"(\d+) after a change, least margin (-?\d+) ps$", re.MULTILINE)
INPUTS   = re.compile(r"^functional inputs and hresetn in test mode: (\d+) changes on (\d+) of 18 ports, "
                      r"(-?\d+) to (-?\d+) ps after a rise of shift_clk4$", re.MULTILINE)

# The warnings that sign-off's own bench build waives
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-j", "2"]


def run(bench, plusargs):
    command = [str(bench)] + plusargs.split() + [f"+period_ns={PERIOD}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    """Builds the sign-off bench of the top from its design description."""
    assert shutil.which("verilator"), "verilator is not on PATH"
    out = tmp_path_factory.mktemp("rstn_bench")
    files = [str(ROOT / name) for name in DESIGN["files"] + DESIGN["bench"]["files"]]
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--Mdir", str(out), "--top-module", DESIGN["bench"]["top"], "-o", "bench",
                  "-I" + str(ROOT / "tb"), "-I" + str(ROOT / "rtl")]
               + [str(ROOT / name) for name in MODELS] + files)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1500)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    return out / "bench"


def test_checker_in_signoff_bench():
    """The checks are part of the bench that sign-off builds, and sign-off
    runs the scan and phase runs."""
    for checker in CHECKERS:
        assert checker in DESIGN["bench"]["files"]
    for plusargs in RUNS:
        assert plusargs in DESIGN["bench"]["plusargs"]


@pytest.mark.parametrize("plusargs", RUNS)
def test_release_meets_premise(bench, plusargs):
    code, output = run(bench, plusargs)
    assert code == 0, output[-3000:]
    # Verilator's closing report lines begin with "- "
    bench_lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    assert bench_lines[-1] == "BENCH PASS", output[-3000:]
    assert "Assertion failed" not in output and "%Error" not in output, output[-3000:]
    summary = SUMMARY.search(output)
    assert summary, "no rst_n summary line:\n" + output[-3000:]
    changes, rises, measured, margin_ps = (int(value) for value in summary.groups())

    # One release of rst_n in test mode, 4.5 ns after the rise of shift_clk4,
    # then every phase rise measured from it; the first rise of shift_clk0,
    # 12 ns after that rise, lies 7.5 ns after the change, 500 ps over the
    # premise's 7 ns
    assert changes == 1
    assert rises > measured > 4
    assert margin_ps == 500


# The scan run drives all 18 ports from its traffic and hresetn pulse; the
# phase run changes hresetn alone, at its release
@pytest.mark.parametrize("plusargs, ports", [("+test=scan", 18), ("+test=phase", 1)])
def test_inputs_meet_input_delay(bench, plusargs, ports):
    code, output = run(bench, plusargs)
    assert code == 0, output[-3000:]
    bench_lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    assert bench_lines[-1] == "BENCH PASS", output[-3000:]
    assert "Assertion failed" not in output and "%Error" not in output, output[-3000:]
    summary = INPUTS.search(output)
    assert summary, "no input summary line:\n" + output[-3000:]
    changes, changed, least_ps, most_ps = (int(value) for value in summary.groups())
    assert changed == ports
    assert changes >= ports
    assert least_ps == 4500 and most_ps == 4500


@pytest.mark.parametrize("plusargs, assertion, message", [
    ("+test=phase +bad_rstn_step=short_hold", "rst_n_lane_setup",
     "shift_clk0 rose at {time} ns, 6.500 ns after rst_n changed; the multicycle path needs 7.000 ns"),
    ("+test=scan +bad_rstn_step=short_hold", "rst_n_lane_setup",
     "shift_clk0 rose at {time} ns, 6.500 ns after rst_n changed; the multicycle path needs 7.000 ns"),
    ("+test=phase +bad_rstn_step=at_rise", "rst_n_step5_window",
     "rst_n changed to 1 at {time} ns with test_clk at 1,"),
    ("+test=phase +bad_rstn_step=at_fall", "rst_n_step5_window",
     "rst_n changed to 1 at {time} ns with test_clk at 0, 1.000 ns after the last rise of shift_clk4"),
    ("+test=phase +bad_rstn_step=late", "rst_n_step5_window",
     "rst_n changed to 1 at {time} ns with test_clk at 0, 6.000 ns after the last rise of shift_clk4"),
    ("+test=scan +bad_input_step=at_rise", "test_input_step5_window",
     "{port} changed at {time} ns with test_clk at 1, 0.000 ns after the last rise of shift_clk4"),
    ("+test=scan +bad_input_step=at_fall", "test_input_step5_window",
     "{port} changed at {time} ns with test_clk at 0, 1.000 ns after the last rise of shift_clk4"),
    ("+test=scan +bad_input_step=late", "test_input_step5_window",
     "{port} changed at {time} ns with test_clk at 0, 6.000 ns after the last rise of shift_clk4"),
])
def test_bad_step5_fails(bench, plusargs, assertion, message):
    code, output = run(bench, plusargs)
    assert code != 0, output[-3000:]
    assert "BENCH PASS" not in output, output[-3000:]
    assert re.search(r"Assertion failed in \S*\." + assertion + r"\b", output), output[-3000:]
    pattern = (re.escape(assertion + ": " + message)
               .replace(re.escape("{time}"), r"\d+\.\d{3}")
               .replace(re.escape("{port}"), r"(?:(?:in|cand|ahb)_\w+|hresetn)"))
    assert re.search(pattern, output), output[-3000:]
