# ============================================================================
# test_reset_sim.py : the four-state reset simulation on small netlists
# ============================================================================
# The cases under tests/cases/reset_* are written by hand for these tests,
# in kit cells and the project's SRAM macro:
#   reset_lane_good.v          a lane whose control outputs rst_n resets;
#                              its data outputs stay unknown. Must pass.
#   reset_lane_no_reset.v      cfg_busy from a flop with no reset. Must fail.
#   reset_lane_sram.v          cand_valid from an SRAM word that is never
#                              written. Must fail.
#   reset_lane_unknown_cell.v  a master that nothing models. Must stop with
#                              an error, not pass.
#   reset_lane_bad_pin.v       a cell pin that the kit's model does not
#                              have. Icarus stops, and so must the run.
#   reset_top_good.v           a top with both resets, with
#                              reset_lane_good.v as its lane. Must pass.
#   reset_top_cross.v          ahb_hresp reads a flop that only rst_n
#                              resets. Must fail after hresetn alone, and
#                              pass after rst_n alone.
#   reset_sram_tb.sv           a bench of the four-state SRAM model:
#                              unknown enables, write enable and address.
#   reset_record_unparsed.txt  a run record with a value that is not 0, 1,
#                              X or Z.
#   reset_record_truncated.txt a run record that ends before its done line.
#   reset_record_short.txt     a complete run record with fewer samples than
#                              its run length gives.
# The kit's cell models are read from $FLOW_HOME, as in the level runs; a
# missing tool or model fails these tests, and none is skipped.

from pathlib import Path
import re
import subprocess
import sys

import pytest

ROOT   = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "reset_sim.py"
CASES  = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "scripts"))
import reset_sim  # noqa: E402

SUMMARY = re.compile(r"^reset (hpf_lane|hpf_top): (PASS|FAIL)( \(.*\))?$")


class Result:
    def __init__(self, completed, out):
        self.status = completed.returncode
        self.stdout = completed.stdout + completed.stderr
        report = out / "reset.txt"
        self.report = report.read_text() if report.exists() else ""
        self.out = out

    @property
    def summary(self):
        lines = self.report.splitlines()
        return lines[-1] if lines else ""

    def row(self, reset, output):
        """The table row of output in the run of reset."""
        section = self.report.split(f"\n{reset} alone:")[1].split("\n\n")[0]
        for line in section.splitlines():
            fields = line.split()
            if fields and fields[0] == output:
                return line
        raise AssertionError(f"no row for {output} after {reset} in\n{self.report}")


def simulate(out, level, *netlists):
    command = [sys.executable, str(SCRIPT), "--level", level, "--out", str(out)]
    for netlist in netlists:
        command += ["--netlist", str(CASES / netlist)]
    completed = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    return Result(completed, out)


@pytest.fixture(scope="module")
def runs(tmp_path_factory):
    cases = {
        "lane_good":     ("lane", "reset_lane_good.v"),
        "lane_no_reset": ("lane", "reset_lane_no_reset.v"),
        "lane_sram":     ("lane", "reset_lane_sram.v"),
        "lane_unknown":  ("lane", "reset_lane_unknown_cell.v"),
        "lane_bad_pin":  ("lane", "reset_lane_bad_pin.v"),
        "top_good":      ("top", "reset_top_good.v", "reset_lane_good.v"),
        "top_cross":     ("top", "reset_top_cross.v", "reset_lane_good.v"),
        "top_no_lane":   ("top", "reset_top_good.v"),
    }
    return {name: simulate(tmp_path_factory.mktemp(name), *case) for name, case in cases.items()}


def test_every_report_ends_in_one_summary_line(runs):
    for name, result in runs.items():
        assert SUMMARY.match(result.summary), f"{name}: {result.summary!r}"
        assert sum(bool(SUMMARY.match(line)) for line in result.report.splitlines()) == 1, name


def test_good_lane_passes(runs):
    result = runs["lane_good"]
    assert result.status == 0, result.report + result.stdout
    assert result.summary.startswith("reset hpf_lane: PASS")
    for output in ("seg_ready", "cand_valid", "cfg_busy"):
        assert result.row("rst_n", output).endswith("PASS")
    # Data outputs are reported and not judged
    assert "cand_data 2 of 2 bits unknown" in result.report


def test_run_starts_unknown(runs):
    """Every flop starts at X: before the reset has reached them the
    control outputs read X."""
    record = (runs["lane_good"].out / "rst_n.record").read_text().splitlines()
    first = next(line for line in record if line.startswith("sample"))
    assert "cand_valid=x" in first and "cfg_busy=x" in first, first


def test_flop_without_reset_fails(runs):
    result = runs["lane_no_reset"]
    assert result.status == 1, result.report + result.stdout
    assert result.summary == "reset hpf_lane: FAIL (cfg_busy unknown after rst_n)"
    assert "FAIL (X or Z, first in cycle 1, last in cycle 512)" in result.row("rst_n", "cfg_busy")
    assert result.row("rst_n", "cand_valid").endswith("PASS")


def test_unwritten_sram_word_fails(runs):
    result = runs["lane_sram"]
    assert result.status == 1, result.report + result.stdout
    assert result.summary == "reset hpf_lane: FAIL (cand_valid unknown after rst_n)"


def test_unknown_master_is_an_error(runs):
    result = runs["lane_unknown"]
    assert result.status == 2, result.report + result.stdout
    assert result.summary.startswith("reset hpf_lane: FAIL (could not run: no model for master "
                                     "HPF_MYSTERY_CELL")


def test_compile_error_is_an_error(runs):
    result = runs["lane_bad_pin"]
    assert result.status == 2, result.report + result.stdout
    assert result.summary.startswith("reset hpf_lane: FAIL (could not run: iverilog failed")


def test_good_top_passes_each_reset_alone(runs):
    result = runs["top_good"]
    assert result.status == 0, result.report + result.stdout
    assert result.summary.startswith("reset hpf_top: PASS")
    for reset, output in (("rst_n", "in_ready"), ("rst_n", "cand_valid"),
                          ("hresetn", "ahb_hreadyout"), ("hresetn", "ahb_hresp")):
        assert result.row(reset, output).endswith("PASS"), result.report
    # The AHB slave is not reset by rst_n alone, nor the core by hresetn alone
    assert result.row("rst_n", "ahb_hreadyout").endswith("not judged")
    assert result.row("hresetn", "cand_valid").endswith("not judged")
    assert "in_ready first reads 1 in cycle 3 after the release" in result.report
    assert "hresetn held high from 0 ps" in result.report


def test_core_unknown_reaching_ahb_fails_after_hresetn(runs):
    result = runs["top_cross"]
    assert result.status == 1, result.report + result.stdout
    assert result.summary == "reset hpf_top: FAIL (ahb_hresp unknown after hresetn)"
    assert result.row("rst_n", "in_ready").endswith("PASS")
    assert "FAIL (X or Z, first in cycle 3," in result.row("hresetn", "ahb_hresp")


def test_top_without_lane_netlist_is_an_error(runs):
    result = runs["top_no_lane"]
    assert result.status == 2
    assert "no model for master hpf_lane" in result.summary


def test_missing_netlist_is_an_error(tmp_path):
    result = simulate(tmp_path, "lane", "reset_lane_missing.v")
    assert result.status == 2
    assert result.summary.startswith("reset hpf_lane: FAIL (could not run: missing netlist")


def test_make_target_stops_on_missing_netlist(tmp_path):
    completed = subprocess.run(["make", "-s", "reset-lane", f"RESET_DIR={tmp_path}",
                                "RESET_LANE_NETLIST=tests/cases/reset_lane_missing.v"],
                               cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert completed.returncode != 0
    assert "reset: missing input tests/cases/reset_lane_missing.v" in completed.stdout


def test_sram_model_keeps_unknowns(tmp_path):
    image = tmp_path / "sram.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), str(CASES / "reset_sram_tb.sv"),
                    str(ROOT / "sim" / "reset" / "fakeram7_128x64.v"),
                    str(ROOT / "sim" / "reset" / "reset_sram.v")],
                   cwd=ROOT, check=True, capture_output=True, text=True, timeout=60)
    output = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, check=True,
                            capture_output=True, text=True, timeout=60).stdout
    checks = re.findall(r"^check (\w+) (PASS|FAIL)", output, re.M)
    assert [name for name, _ in checks] == ["unwritten_word", "written_word", "enable_x_read",
                                            "idle_holds", "write_enable_x", "address_x_write"], output
    assert all(verdict == "PASS" for _, verdict in checks), output
    assert "done" in output


def test_unparsed_record_line_is_an_error():
    with pytest.raises(reset_sim.ResetError, match="unparsed value cfg_busy=maybe"):
        reset_sim.read_record(CASES / "reset_record_unparsed.txt", "rst_n", ["clk"])


def test_truncated_record_is_an_error():
    with pytest.raises(reset_sim.ResetError, match="incomplete"):
        reset_sim.read_record(CASES / "reset_record_truncated.txt", "rst_n", ["clk"])


def test_short_run_is_an_error():
    """A record that says 512 cycles and holds two is not judged a pass."""
    record = reset_sim.read_record(CASES / "reset_record_short.txt", "rst_n", ["clk"])
    with pytest.raises(reset_sim.ResetError, match="fewer than"):
        reset_sim.judge(reset_sim.LEVELS["lane"], record)
