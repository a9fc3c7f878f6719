# ============================================================================
# test_scan_flush.py : the scan flush on small good and bad netlists
# ============================================================================
# Each case is a netlist or chain description in tests/cases/scan_flush_*,
# built from the kit's own cell models. The flush must pass the good pair
# and fail each bad one for its own reason, named in its report. A missing
# tool fails these tests; none is skipped.

from pathlib import Path
import random
import re
import subprocess
import sys

import pytest

ROOT   = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "scan_flush.py"
CASES  = ROOT / "tests" / "cases"

sys.path.insert(0, str(ROOT / "scripts"))
import scan_flush  # noqa: E402
import scan_flush_parse  # noqa: E402

ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+([01])\s+(\S+)\s+(PASS|FAIL)(?:\s+\((.*)\))?$")


@pytest.fixture(scope="module")
def cells(tmp_path_factory):
    """Kit cell models, made once for the module."""
    return tmp_path_factory.mktemp("cells")


@pytest.fixture(scope="module")
def shared_out(tmp_path_factory):
    """One output folder for the runs on scan_flush_mini.v, so that they
    share one Verilator build."""
    return tmp_path_factory.mktemp("mini")


def flush_command(out, cells, netlist, chains, macros=1, jobs=4, mode="lane"):
    return [sys.executable, str(SCRIPT), "flush", "--mode", mode,
            "--netlist", str(CASES / netlist), "--chains", str(CASES / chains),
            "--macros", str(macros), "--out", str(out), "--cells", str(cells), "-j", str(jobs)]


def report_of(out):
    report = out / "flush.txt"
    return report.read_text() if report.exists() else ""


def run_flush(out, cells, netlist, chains, macros=1):
    result = subprocess.run(flush_command(out, cells, netlist, chains, macros), cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result, report_of(out)


# The bad netlists each need a build of their own. They run side by side,
# one thread each, so that the tests use four threads at most.
BAD_NETLISTS = ("scan_flush_broken.v", "scan_flush_sram_enable.v", "scan_flush_undriven.v",
                "scan_flush_no_lockup.v")


@pytest.fixture(scope="module")
def bad_runs(tmp_path_factory, cells):
    # Models first, so that the parallel runs find them made
    run_flush(tmp_path_factory.mktemp("models"), cells, "scan_flush_mini.v", "scan_flush_unparsed_chains.txt")
    started = {}
    for netlist in BAD_NETLISTS:
        out = tmp_path_factory.mktemp(Path(netlist).stem)
        process = subprocess.Popen(flush_command(out, cells, netlist, "scan_flush_mini_chains.txt", jobs=1),
                                   cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        started[netlist] = (process, out)
    results = {}
    for netlist, (process, out) in started.items():
        stdout, stderr = process.communicate(timeout=600)
        results[netlist] = (subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr),
                            report_of(out))
    return results


def rows(text):
    """Chain rows of a flush report, by chain index."""
    found = {}
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            found[int(match.group(1))] = {
                "exp_len": int(match.group(4)), "meas_len": match.group(5),
                "exp_inv": int(match.group(6)), "meas_inv": match.group(7),
                "result": match.group(8), "note": match.group(9) or ""}
    return found


def line_verdicts(text, prefix):
    return [line.split()[-1] if not line.endswith(")") else re.search(r"\s(PASS|FAIL)\s", line).group(1)
            for line in text.splitlines() if line.startswith(prefix)]


def verdict(text):
    match = re.search(r"^flush \S+: (PASS|FAIL|ERROR)", text, re.M)
    assert match, f"no verdict line in:\n{text}"
    return match.group(1)


# ============================================================================
# The good pair
# ============================================================================

def test_good_netlist_passes(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_mini_chains.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    chains = rows(text)
    assert chains[0]["meas_len"] == "3/3" and chains[0]["meas_inv"] == "1/1"
    assert chains[1]["meas_len"] == "2/2" and chains[1]["meas_inv"] == "0/0"
    assert all(chain["result"] == "PASS" for chain in chains.values())
    assert line_verdicts(text, "DR-07") == ["PASS", "PASS"]
    assert "1 SRAM macros watched, 1 expected" in text
    assert line_verdicts(text, "drivers:") == ["PASS"]
    assert verdict(text) == "PASS"


# ============================================================================
# Bad descriptions of the good netlist
# ============================================================================

def test_wrong_length_fails(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_wrong_length_chains.txt")
    assert result.returncode == 1
    chains = rows(text)
    assert chains[0]["result"] == "FAIL" and chains[0]["exp_len"] == 4 and chains[0]["meas_len"] == "3/3"
    assert "length differs" in chains[0]["note"]
    assert chains[1]["result"] == "PASS"
    assert verdict(text) == "FAIL"


def test_wrong_polarity_fails(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_wrong_polarity_chains.txt")
    assert result.returncode == 1
    chains = rows(text)
    assert chains[1]["result"] == "FAIL" and chains[1]["exp_inv"] == 1 and chains[1]["meas_inv"] == "0/0"
    assert "polarity differs" in chains[1]["note"]
    assert chains[0]["result"] == "PASS"
    assert verdict(text) == "FAIL"


def test_missing_chain_fails(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_missing_chain_chains.txt")
    assert result.returncode == 1
    assert "description: scan_out[1] has no chain description" in text
    assert verdict(text) == "FAIL"


def test_unparsed_description_line_fails(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_unparsed_chains.txt")
    assert result.returncode == 2
    assert "scan_flush_unparsed_chains.txt:9: unparsed line" in result.stderr
    assert "ERROR" in text


def test_macro_count_is_checked(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_mini_chains.txt", macros=2)
    assert result.returncode == 1
    assert "1 SRAM macros watched, 2 expected" in text
    assert line_verdicts(text, "DR-07") == ["FAIL", "FAIL"]


def test_missing_input_fails(tmp_path, cells):
    result, text = run_flush(tmp_path, cells, "scan_flush_absent.v", "scan_flush_mini_chains.txt")
    assert result.returncode == 2
    assert "missing input" in result.stderr


# ============================================================================
# Bad netlists with the good description
# ============================================================================

def test_broken_chain_fails(bad_runs):
    result, text = bad_runs["scan_flush_broken.v"]
    assert result.returncode == 1
    chains = rows(text)
    assert chains[0]["result"] == "PASS"
    assert chains[1]["result"] == "FAIL" and chains[1]["meas_len"] == "none/none"
    assert "no delay up to" in chains[1]["note"]
    assert verdict(text) == "FAIL"


def test_sram_enable_in_shift_fails(bad_runs):
    result, text = bad_runs["scan_flush_sram_enable.v"]
    assert result.returncode == 1
    assert all(chain["result"] == "PASS" for chain in rows(text).values())
    assert line_verdicts(text, "DR-07") == ["FAIL", "FAIL"]
    counts = [int(value) for value in re.findall(r"(\d+) samples with ce_in or we_in high", text)]
    assert counts and all(count > 0 for count in counts)


def test_undriven_net_fails(bad_runs):
    result, text = bad_runs["scan_flush_undriven.v"]
    assert result.returncode == 1
    assert line_verdicts(text, "drivers:") == ["FAIL"]
    assert "floating (read by f4/SI)" in text
    assert rows(text)[1]["result"] == "FAIL"


def test_missing_lockup_fails(bad_runs):
    result, text = bad_runs["scan_flush_no_lockup.v"]
    assert result.returncode == 1
    chains = rows(text)
    assert chains[0]["result"] == "FAIL" and chains[0]["meas_len"] == "3/3"
    assert "changed at the clock's rising edge, the description has a lockup latch" in chains[0]["note"]
    assert chains[1]["result"] == "PASS"


def test_two_drivers_fail(tmp_path, cells):
    result, text = run_flush(tmp_path, cells, "scan_flush_two_drivers.v", "scan_flush_mini_chains.txt")
    assert result.returncode in (1, 2)
    assert line_verdicts(text, "drivers:") == ["FAIL"]
    assert "scan_out[0] (2 drivers)" in text
    assert verdict(text) != "PASS"


def test_cell_without_model_fails(tmp_path, cells):
    result, text = run_flush(tmp_path, cells, "scan_flush_unknown_cell.v", "scan_flush_mini_chains.txt")
    assert result.returncode == 2
    assert "no simulation model for BUFx99_ASAP7_75t_L" in result.stderr


# ============================================================================
# Top mode
# ============================================================================

def test_top_mode_phases(tmp_path, cells):
    """The five shift clocks from test_clk: a chain that crosses from each
    phase to the next through lockup latches shifts one element a cycle,
    and one where a phase-0 flop feeds a phase-4 flop loses a cycle there."""
    result = subprocess.run(flush_command(tmp_path, cells, "scan_flush_mini_top.v",
                                          "scan_flush_mini_top_chains.txt", macros=0, mode="top"),
                            cwd=ROOT, capture_output=True, text=True, timeout=600)
    text = report_of(tmp_path)
    assert result.returncode == 1, result.stdout + result.stderr
    chains = rows(text)
    assert chains[0]["result"] == "PASS" and chains[0]["meas_len"] == "5/5" and chains[0]["meas_inv"] == "1/1"
    assert chains[1]["result"] == "FAIL" and chains[1]["meas_len"] == "2/2" and chains[1]["meas_inv"] == "1/1"
    assert "0 SRAM macros watched, 0 expected" in text


# ============================================================================
# Shift-slot dump
# ============================================================================

def test_shift_slot_vcd(tmp_path, cells):
    command = [sys.executable, str(SCRIPT), "shift-vcd", "--mode", "lane",
               "--netlist", str(CASES / "scan_flush_mini.v"), "--top", "scan_flush_mini",
               "--out", str(tmp_path), "--cells", str(cells)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout + result.stderr
    window = dict(line.split(" ", 1) for line in (tmp_path / "shift_slot.txt").read_text().splitlines()
                  if not line.startswith("#"))
    # Shift cycle 25: clk rises at 10 ns x 25 + 2 ns
    assert window["window_start_ps"] == "252000" and window["window_end_ps"] == "254000"
    assert window["nets_missing"] == "0"
    vcd = (tmp_path / "shift_slot.vcd").read_text()
    times = re.findall(r"^#(\d+)$", vcd, re.M)
    assert times[0] == "251999" and times[-1] == "254000" and "252000" in times
    # Instance scopes carry the netlist's names, with the cells' pins
    assert "$scope module u_lockup0.u_latch $end" in vcd
    assert re.search(r"\$var wire 1 \S+ QN \$end", vcd)


# ============================================================================
# Delay search
# ============================================================================

def test_measure_finds_delay_and_polarity():
    generator = random.Random(7)
    cycles = 600
    driven = ["".join(generator.choice("01") for _ in range(2)) for _ in range(cycles)]
    strobed = []
    for cycle in range(cycles):
        bit0 = driven[cycle - 37][0] if cycle >= 37 else "0"
        bit1 = driven[cycle - 5][1] if cycle >= 5 else "1"
        strobed.append(bit0 + ("1" if bit1 == "0" else "0"))
    assert scan_flush.measure(driven, strobed, 0, 0, 200)[:2] == (37, 0)
    assert scan_flush.measure(driven, strobed, 1, 1, 200)[:2] == (5, 1)
    # A delay beyond the search range is no match
    delay, _, note = scan_flush.measure(driven, strobed, 0, 0, 20)
    assert delay is None and "no delay up to 20 cycles" in note


# ============================================================================
# Descriptions from the routed database
# ============================================================================
# flow/scan/chains.tcl writes the stitch's line format with a phase line per
# chain and a phase field on block lines. The flush reads it in full.

def test_routed_description_passes(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_phase_chains.txt")
    assert result.returncode == 0, result.stdout + result.stderr
    assert all(chain["result"] == "PASS" for chain in rows(text).values())
    assert verdict(text) == "PASS"


def test_routed_description_that_differs_fails(shared_out, cells):
    result, text = run_flush(shared_out, cells, "scan_flush_mini.v", "scan_flush_phase_differs_chains.txt")
    assert result.returncode == 1
    chains = rows(text)
    assert chains[0]["result"] == "PASS"
    assert chains[1]["result"] == "FAIL" and chains[1]["exp_len"] == 3 and chains[1]["meas_len"] == "2/2"
    assert "length differs" in chains[1]["note"] and "polarity differs" in chains[1]["note"]
    assert verdict(text) == "FAIL"


def test_description_reader_takes_phases():
    chain_file = scan_flush_parse.read_chain_file(CASES / "scan_flush_phase_chains.txt")
    assert [chain.phase for chain in chain_file.chains.values()] == ["clk", "clk"]
    top = scan_flush_parse.read_chain_file(CASES / "scan_chains_mini_top_phase_chains.txt")
    assert top.chains[0].phase == "shift_clk4"
    assert top.chains[0].blocks == [("u_lane0", 3, 1, "shift_clk0")]


def test_description_reader_rejects_second_phase(tmp_path):
    text = (CASES / "scan_flush_phase_chains.txt").read_text().replace("phase clk\n", "phase clk\nphase clk\n", 1)
    description = tmp_path / "two_phases_chains.txt"
    description.write_text(text)
    with pytest.raises(scan_flush_parse.ParseError, match="second phase line in chain 0"):
        scan_flush_parse.read_chain_file(description)


def test_description_reader_rejects_disorder(tmp_path):
    with pytest.raises(scan_flush_parse.ParseError, match="cell position 2, expected 1"):
        scan_flush_parse.read_chain_file(CASES / "scan_flush_cell_order_chains.txt")
