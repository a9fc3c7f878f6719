# ============================================================================
# test_scan_enable.py : the scan-enable check on small good and bad netlists
# ============================================================================
# Each case is a netlist in tests/cases/scan_enable_*.v with the kit's cells
# and one block, whose LEF is tests/cases/scan_enable_block.lef. The check
# must pass the good netlist and fail each bad one, naming its offenders.

from pathlib import Path
import re
import subprocess
import sys

ROOT      = Path(__file__).resolve().parents[1]
SCRIPT    = ROOT / "scripts" / "scan_enable_check.py"
CASES     = ROOT / "tests" / "cases"
BLOCK_LEF = CASES / "scan_enable_block.lef"

sys.path.insert(0, str(ROOT / "scripts"))
import scan_enable_check  # noqa: E402


def run_check(case, *extra, lef=True):
    command = [sys.executable, str(SCRIPT), str(CASES / case), *extra]
    if lef:
        command += ["--lef", str(BLOCK_LEF)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)


def verdict(text):
    match = re.search(r"^scan enable \S+: (PASS|FAIL)$", text, re.M)
    assert match, f"no verdict line in:\n{text}"
    return match.group(1)


def test_good_netlist_passes():
    result = run_check("scan_enable_good.v")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan flops: 4, SE from scan_en: 4, other: 0" in result.stdout
    assert "blocks with a scan_en pin: 1, from scan_en: 1, other: 0" in result.stdout
    assert "deepest path from scan_en: 2 buffers, 2 inverters" in result.stdout
    assert verdict(result.stdout) == "PASS"


def test_se_on_other_nets_fails():
    result = run_check("scan_enable_tied.v")
    assert result.returncode == 1
    text = result.stdout
    assert "scan flops: 4, SE from scan_en: 2, other: 2" in text
    assert "scan flop f1 (SDFHx2_ASAP7_75t_R) SE: port, port din" in text
    assert "scan flop f3 (SDFHx1_ASAP7_75t_L) SE: tied, tied to 0" in text
    assert "block u_blk (scan_enable_block) scan_en: cell, u_nand/Y (NAND2xp5_ASAP7_75t_L)" in text
    assert verdict(text) == "FAIL"


def test_odd_inverters_fail():
    result = run_check("scan_enable_inverted.v")
    assert result.returncode == 1
    assert "scan flop f2 (SDFHx4_ASAP7_75t_SL) SE: inverted" in result.stdout
    assert "scan flops inverted: 1" in result.stdout
    assert verdict(result.stdout) == "FAIL"


def test_master_outside_the_proof_fails():
    result = run_check("scan_enable_unproven.v")
    assert result.returncode == 1
    assert "scan flops: 4, SE from scan_en: 4, other: 0" in result.stdout
    assert "outside the SI proof" in result.stdout and "SDFLx1_ASAP7_75t_L (e.g. f3)" in result.stdout
    assert verdict(result.stdout) == "FAIL"


def test_first_offenders_only_are_listed():
    result = run_check("scan_enable_tied.v", "--show", "1")
    assert result.returncode == 1
    assert "first 1 of 3 offenders:" in result.stdout
    assert "f3" not in result.stdout.split("offenders:")[1].split("scan enable")[0]


def test_block_without_lef_is_an_error():
    result = run_check("scan_enable_good.v", lef=False)
    assert result.returncode == 2
    assert "no LEF view of 1 masters: scan_enable_block" in result.stderr


def test_missing_netlist_is_an_error():
    result = run_check("scan_enable_absent.v")
    assert result.returncode == 2
    assert "missing input" in result.stderr


def test_netlist_without_scan_flops_fails(tmp_path):
    netlist = tmp_path / "no_flops.v"
    netlist.write_text("module no_flops (scan_en, y);\n input scan_en;\n output y;\n"
                       " BUFx2_ASAP7_75t_L u_buf (.A(scan_en),\n    .Y(y));\nendmodule\n")
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist)], cwd=ROOT,
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 1
    assert "no scan flop in the netlist" in result.stdout


def test_proof_lists_every_sdfh_master():
    """The check's list of proven masters is the SI proof's own cell list:
    SDFHx1 to SDFHx4 in the flow's three flavours."""
    masters = scan_enable_check.proven_masters(scan_enable_check.PROVEN)
    assert masters == {f"SDFHx{size}_ASAP7_75t_{vt}" for size in range(1, 5) for vt in ("L", "R", "SL")}
