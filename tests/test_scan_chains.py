# ============================================================================
# test_scan_chains.py : the chain walk of flow/scan/chains.tcl on small cases
# ============================================================================
# Each case netlist in tests/cases/ is linked into a database with the kit's
# LEFs (and tests/cases/scan_enable_block.lef for the top's block), and
# chains.tcl walks it with the case's settings in place of a level's. The
# walk must match the good descriptions and stop on each bad case for its
# own reason. A missing tool fails these tests; none is skipped.

import os
from pathlib import Path
import subprocess

import pytest

ROOT      = Path(__file__).resolve().parents[1]
CASES     = ROOT / "tests" / "cases"
CHAINS    = ROOT / "flow" / "scan" / "chains.tcl"
BLOCK_LEF = CASES / "scan_enable_block.lef"

LINK_TCL = """source flow/common/library.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(CASE_LEFS)] {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
write_db $::env(CASE_DB)
"""

# Netlist, top module and block LEFs of each database
DATABASES = {
    "mini":      ("scan_flush_mini.v", "scan_flush_mini", []),
    "broken":    ("scan_flush_broken.v", "scan_flush_mini", []),
    "fork":      ("scan_chains_fork.v", "scan_flush_mini", []),
    "top":       ("scan_chains_mini_top.v", "scan_chains_mini_top", [BLOCK_LEF]),
    "top_mixed": ("scan_chains_mini_top_mixed.v", "scan_chains_mini_top", [BLOCK_LEF]),
}


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("databases")
    script = folder / "link.tcl"
    script.write_text(LINK_TCL)
    made = {}
    for name, (netlist, top, lefs) in DATABASES.items():
        database = folder / f"{name}.odb"
        env = {"CASE_LEFS": " ".join(str(lef) for lef in lefs), "CASE_NETLIST": str(CASES / netlist),
               "CASE_TOP": top, "CASE_DB": str(database)}
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                cwd=ROOT, capture_output=True, text=True, timeout=300,
                                env={**os.environ, **env})
        assert result.returncode == 0 and database.exists(), result.stdout + result.stderr
        made[name] = database
    return made


def walk(database, settings, stitch, out, block=None):
    env = {"CHAINS_SETTINGS": str(CASES / settings), "CHAINS_DB": str(database),
           "CHAINS_STITCH": str(CASES / stitch), "CHAINS_OUT": str(out)}
    if block:
        env["CHAINS_BLOCK"] = str(CASES / block)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(CHAINS)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env={**os.environ, **env})
    return result, result.stdout + result.stderr


def body(path):
    """The description lines of a file, without comments."""
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


# ============================================================================
# Good cases
# ============================================================================

def test_lane_walk_matches_the_stitch(databases, tmp_path):
    out = tmp_path / "scan_chains.final.txt"
    result, text = walk(databases["mini"], "scan_chains_mini_settings.tcl", "scan_flush_mini_chains.txt", out)
    assert result.returncode == 0, text
    assert "2 chains walked, the same as" in text
    assert body(out) == body(CASES / "scan_flush_phase_chains.txt")
    assert Path(out).read_text().startswith(
        "# Scan chains of scan_flush_mini, written by flow/scan/chains.tcl from the routed database.")


def test_top_walk_through_a_block(databases, tmp_path):
    out = tmp_path / "scan_chains.final.txt"
    result, text = walk(databases["top"], "scan_chains_mini_top_settings.tcl", "scan_chains_mini_top_chains.txt",
                        out, block="scan_chains_block_chains.txt")
    assert result.returncode == 0, text
    assert "2 scan flops on chains, 1 off: r0" in text
    assert body(out) == body(CASES / "scan_chains_mini_top_phase_chains.txt")


# ============================================================================
# Bad cases
# ============================================================================

def test_description_that_differs_fails(databases, tmp_path):
    out = tmp_path / "scan_chains.final.txt"
    out.write_text("an earlier description\n")
    result, text = walk(databases["mini"], "scan_chains_mini_settings.tcl",
                        "scan_chains_mini_swapped_chains.txt", out)
    assert result.returncode != 0
    assert "CHAINS differs: chain 0: cell 0 is f0, the stitch has f1" in text
    # No description is left where the flush reads it; the walk goes beside
    assert not out.exists()
    assert body(Path(f"{out}.differs")) == body(CASES / "scan_flush_phase_chains.txt")


def test_cells_on_two_shift_clocks_fail(databases, tmp_path):
    result, text = walk(databases["top_mixed"], "scan_chains_mini_top_settings.tcl",
                        "scan_chains_mini_top_chains.txt", tmp_path / "out.txt",
                        block="scan_chains_block_chains.txt")
    assert result.returncode != 0
    assert "chain 0 has cells on shift_clk4 and shift_clk0" in text


def test_broken_chain_fails(databases, tmp_path):
    result, text = walk(databases["broken"], "scan_chains_mini_settings.tcl", "scan_flush_mini_chains.txt",
                        tmp_path / "out.txt")
    assert result.returncode != 0
    assert "chain 1 ends after f3 (SDFHx1_ASAP7_75t_L)" in text
    assert "reaches no chain element" in text


def test_forked_chain_fails(databases, tmp_path):
    result, text = walk(databases["fork"], "scan_chains_mini_settings.tcl", "scan_flush_mini_chains.txt",
                        tmp_path / "out.txt")
    assert result.returncode != 0
    assert "chain 0 forks after f0 (SDFHx1_ASAP7_75t_L)" in text


def test_missing_database_fails(tmp_path):
    result, text = walk(tmp_path / "absent.odb", "scan_chains_mini_settings.tcl", "scan_flush_mini_chains.txt",
                        tmp_path / "out.txt")
    assert result.returncode != 0
    assert "missing input" in text
