# ============================================================================
# test_leaf_order.py : the clock stage's scan order by leaf on small cases
# ============================================================================
# Each case netlist in tests/cases/ is linked into a database with the kit's
# LEFs, and tests/cases/leaf_order_run.tcl runs flow/scan/leaf_order.tcl on
# it as the clock stage does. The good case must come out in the order of
# its description, with the stale link buffer removed, and walk cleanly in
# flow/scan/chains.tcl against the description that the step writes; the
# bad case must stop. A missing tool fails these tests; none is skipped.

import os
from pathlib import Path
import subprocess

import pytest

ROOT   = Path(__file__).resolve().parents[1]
CASES  = ROOT / "tests" / "cases"
RUN    = CASES / "leaf_order_run.tcl"
CHAINS = ROOT / "flow" / "scan" / "chains.tcl"

LINK_TCL = """source flow/common/library.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
write_db $::env(CASE_DB)
"""

DATABASES = {
    "mini":     "leaf_order_mini.v",
    "inverted": "leaf_order_inverted.v",
}


def openroad(script, env):
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            cwd=ROOT, capture_output=True, text=True, timeout=300,
                            env={**os.environ, **env})
    return result, result.stdout + result.stderr


@pytest.fixture(scope="module")
def databases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("databases")
    script = folder / "link.tcl"
    script.write_text(LINK_TCL)
    made = {}
    for name, netlist in DATABASES.items():
        database = folder / f"{name}.odb"
        result, text = openroad(script, {"CASE_NETLIST": str(CASES / netlist), "CASE_TOP": "leaf_order_mini",
                                         "CASE_DB": str(database)})
        assert result.returncode == 0 and database.exists(), text
        made[name] = database
    return made


def order(database, out):
    return openroad(RUN, {"LEAF_DB": str(database), "LEAF_DB_OUT": str(out / "ordered.odb"),
                          "LEAF_OUT": str(out)})


def body(path):
    """The description lines of a file, without comments."""
    return [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]


def test_segment_ordered_by_leaf(databases, tmp_path):
    result, text = order(databases["mini"], tmp_path)
    assert result.returncode == 0, text
    assert "SI pins moved 7, link buffers removed 1; links between leaves 7 -> 3 of 7" in text
    assert body(tmp_path / "scan_chains.stitch.txt") == body(CASES / "leaf_order_mini_chains.txt")
    assert body(tmp_path / "scan_chains.txt") == body(CASES / "leaf_order_mini_ordered_chains.txt")
    assert not list(tmp_path.glob("*.pending"))


def test_ordered_database_walks_as_described(databases, tmp_path):
    result, text = order(databases["mini"], tmp_path)
    assert result.returncode == 0, text
    out = tmp_path / "scan_chains.final.txt"
    result, text = openroad(CHAINS, {"CHAINS_SETTINGS": str(CASES / "leaf_order_settings.tcl"),
                                     "CHAINS_DB": str(tmp_path / "ordered.odb"),
                                     "CHAINS_STITCH": str(tmp_path / "scan_chains.txt"),
                                     "CHAINS_OUT": str(out)})
    assert result.returncode == 0, text
    assert "1 chains walked, the same as" in text
    # Against the stitch's order the same walk differs
    result, text = openroad(CHAINS, {"CHAINS_SETTINGS": str(CASES / "leaf_order_settings.tcl"),
                                     "CHAINS_DB": str(tmp_path / "ordered.odb"),
                                     "CHAINS_STITCH": str(CASES / "leaf_order_mini_chains.txt"),
                                     "CHAINS_OUT": str(tmp_path / "stitch.final.txt")})
    assert result.returncode != 0
    assert "CHAINS differs: chain 0: cell 1 is a1, the stitch has c1" in text


def test_inverter_on_a_link_fails(databases, tmp_path):
    result, text = order(databases["inverted"], tmp_path)
    assert result.returncode != 0
    assert "leaf_order: b1/QN reaches its next chain element through an inverter" in text
    assert not (tmp_path / "scan_chains.txt").exists()
