# ============================================================================
# test_handoff.py : the hand-off manifest and the inputs of make handoff
# ============================================================================
# The manifest writer (scripts/handoff_manifest.py) is run on a small folder
# of the lane or the top that each test lays out in a temporary folder, each
# file a line or two; the top's cases add the lane's timing views that the
# top's Liberty sessions read. The views records are cases under tests/cases/,
# written for these tests in the form that flow/common/abstract.tcl gives
# them:
#   handoff_record_good.txt      a routed database, build/hpf_lane/final.odb
#   handoff_record_unrouted.txt  the same database taken as not routed
#   handoff_record_unparsed.txt  a line with a key that the record has not
# make handoff is run with a database that does not exist, and must stop
# before its first session.

import hashlib
from pathlib import Path
import subprocess
import sys

ROOT   = Path(__file__).resolve().parents[1]
CASES  = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "handoff_manifest.py"
SOURCE = "build/hpf_lane/final.odb"
LEVEL  = "hpf_lane"

CORNER_POINTS = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}


def liberty(library, voltage, temperature):
    return (f"library ({library}) {{\n  time_unit : \"1ps\";\n"
            f"  nom_temperature : {temperature};\n  nom_voltage : {voltage};\n}}\n")


def lay_out(folder, level=LEVEL):
    """A folder with each hand-off file of the level, small and not empty."""
    folder.mkdir()
    (folder / f"{level}.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58")
    (folder / f"{level}.lef").write_text(f"MACRO {level}\n  CLASS BLOCK ;\nEND {level}\n")
    (folder / f"{level}.v").write_text(f"module {level} ();\nendmodule\n")
    for corner, (voltage, temperature) in CORNER_POINTS.items():
        (folder / f"{level}_{corner}.lib").write_text(liberty(f"{level}_{corner}", voltage, temperature))
        (folder / f"{level}_{corner}.spef").write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"hpf_lane\"\n")
    for mode in ("func", "shift", "capture"):
        (folder / f"{level}.{mode}.sdc").write_text(f"# {mode}\ncreate_clock -name clk -period 909\n")
    return folder


def write(folder, record="handoff_record_good.txt", level=LEVEL, source=SOURCE, block_libs=()):
    command = [sys.executable, str(SCRIPT), "--level", level, "--folder", str(folder),
               "--record", str(CASES / record), "--source", source,
               "--gds", f"build/{level}/final.gds"]
    for lib in block_libs:
        command += ["--block-lib", str(lib)]
    return subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)


def assert_fails(result, folder, message):
    assert result.returncode != 0, result.stdout
    assert message in result.stderr, result.stderr
    assert not (folder / f"{LEVEL}.manifest").exists()


# ============================================================================
# Good case
# ============================================================================

def test_manifest_gives_each_file(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    result = write(folder)
    assert result.returncode == 0, result.stderr
    lines = (folder / f"{LEVEL}.manifest").read_text().splitlines()
    rows = [line.split() for line in lines if line and not line.startswith("#")]
    names = [row[0] for row in rows]
    assert names == [f"{LEVEL}.gds", f"{LEVEL}.lef", f"{LEVEL}_SS.lib", f"{LEVEL}_TT.lib",
                     f"{LEVEL}_FF.lib", f"{LEVEL}.v", f"{LEVEL}_SS.spef", f"{LEVEL}_TT.spef",
                     f"{LEVEL}_FF.spef", f"{LEVEL}.func.sdc", f"{LEVEL}.shift.sdc",
                     f"{LEVEL}.capture.sdc"]
    for name, size, digest, source in rows:
        data = (folder / name).read_bytes()
        assert int(size) == len(data)
        assert digest == hashlib.sha256(data).hexdigest()
        assert source == SOURCE
    text = "\n".join(lines)
    assert "one extraction" in text and "no per-corner scale" in text
    assert f"{LEVEL}_SS.lib: one session with the SS corner alone (0.63 V, 100 C)." in text


def test_top_manifest_names_the_lane_views(tmp_path):
    lanes = tmp_path / "lanes"
    lanes.mkdir()
    block_libs = []
    for corner, (voltage, temperature) in CORNER_POINTS.items():
        lib = lanes / f"hpf_lane_{corner}.lib"
        lib.write_text(liberty(f"hpf_lane_{corner}", voltage, temperature))
        block_libs.append(lib)
    folder = lay_out(tmp_path / "hpf_top", level="hpf_top")
    result = write(folder, level="hpf_top", source=SOURCE, block_libs=block_libs)
    assert result.returncode == 0, result.stderr
    text = (folder / "hpf_top.manifest").read_text()
    digest = hashlib.sha256(block_libs[2].read_bytes()).hexdigest()
    assert (f"hpf_top_FF.lib: one session with the FF corner alone (0.77 V, 0 C); the hardened "
            f"block hpf_lane by hpf_lane_FF.lib, sha256 {digest}.") in text


# ============================================================================
# Bad cases
# ============================================================================

def test_missing_file_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}_FF.spef").unlink()
    assert_fails(write(folder), folder, f"missing {LEVEL}_FF.spef")


def test_extra_file_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}.views.sdc").write_text("# not a hand-off file\n")
    assert_fails(write(folder), folder, f"unexpected {LEVEL}.views.sdc")


def test_empty_file_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}.v").write_text("")
    assert_fails(write(folder), folder, f"empty {LEVEL}.v")


def test_unrouted_database_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    assert_fails(write(folder, record="handoff_record_unrouted.txt"), folder, "is not routed")


def test_unparsed_record_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    assert_fails(write(folder, record="handoff_record_unparsed.txt"), folder, "unparsed line 'corner SS'")


def test_views_of_another_database_fail(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    assert_fails(write(folder, source="build/hpf_lane/route.odb"), folder,
                 f"views of {SOURCE}, not of build/hpf_lane/route.odb")


def test_liberty_of_another_corner_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}_FF.lib").write_text(liberty(f"{LEVEL}_SS", 0.63, 100.0))
    assert_fails(write(folder), folder, f"{LEVEL}_FF.lib holds library {LEVEL}_SS")


def test_lef_of_another_design_fails(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}.lef").write_text("MACRO hpf_top\nEND hpf_top\n")
    assert_fails(write(folder), folder, f"{LEVEL}.lef has no MACRO {LEVEL}")


def test_spef_files_that_differ_fail(tmp_path):
    folder = lay_out(tmp_path / LEVEL)
    (folder / f"{LEVEL}_FF.spef").write_text("*SPEF \"IEEE 1481-1998\"\n*DESIGN \"other\"\n")
    assert_fails(write(folder), folder, "SPEF files of hpf_lane differ")


def test_block_view_of_another_corner_fails(tmp_path):
    lanes = tmp_path / "lanes"
    lanes.mkdir()
    lib = lanes / "hpf_lane_FF.lib"
    lib.write_text(liberty("hpf_lane_SS", 0.63, 100.0))
    folder = lay_out(tmp_path / "hpf_top", level="hpf_top")
    result = write(folder, level="hpf_top", block_libs=[lib])
    assert result.returncode != 0, result.stdout
    assert f"block view {lib} holds library hpf_lane_SS" in result.stderr
    assert not (folder / "hpf_top.manifest").exists()


def test_make_handoff_stops_on_a_missing_database(tmp_path):
    missing = CASES / "handoff_no_such_database.odb"
    assert not missing.exists()
    command = ["make", "--no-print-directory", "handoff", f"HANDOFF_LANE_DB={missing}",
               f"HANDOFF_DIR={tmp_path / 'handoff'}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert f"handoff: missing input {missing}" in result.stdout
    assert not (tmp_path / "handoff").exists()
