"""Tests of the database-free part of flow/common/net_split.tcl: the
grouping of a net's loads by location.

They run in tclsh. The load places are written here as a grid; the sizes
follow the lane's setting (more than 64 loads split into groups of at
most 32, flow/hpf_lane/backend.tcl). A missing tclsh fails these tests;
none is skipped.
"""
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "common" / "net_split.tcl"


def tcl(tmp_path, body):
    assert shutil.which("tclsh"), "tclsh is not on the PATH"
    script = tmp_path / "run.tcl"
    script.write_text(f"source {SCRIPT}\n{body}\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    return result


def grid(columns, rows, pitch_x=1000, pitch_y=1000):
    """Items {name x y} on a grid, in database units."""
    items = []
    for column in range(columns):
        for row in range(rows):
            items.append(f"{{p{column}_{row} {column * pitch_x} {row * pitch_y}}}")
    return " ".join(items)


def groups_of(tmp_path, items, max_group):
    result = tcl(tmp_path, f"set items {{{items}}}\n"
                           f"foreach group [net_split::groups $items {max_group}] {{\n"
                           "  puts [join [lmap item $group {lindex $item 0}] { }]\n"
                           "}")
    assert result.returncode == 0, result.stderr
    return [line.split() for line in result.stdout.strip().splitlines()]


def test_small_net_is_one_group(tmp_path):
    groups = groups_of(tmp_path, grid(8, 4), 32)
    assert len(groups) == 1
    assert len(groups[0]) == 32


def test_72_loads_give_four_groups_of_18(tmp_path):
    # net8030 of run lane-10 had 72 loads
    groups = groups_of(tmp_path, grid(12, 6), 32)
    assert sorted(len(group) for group in groups) == [18, 18, 18, 18]
    names = [name for group in groups for name in group]
    assert len(names) == 72 and len(set(names)) == 72


def test_groups_split_the_wider_side_first(tmp_path):
    # 20 columns by 4 rows, 40 um by 4 um: the first cut is across x, so
    # each half holds columns 0 to 9 or 10 to 19 only
    groups = groups_of(tmp_path, grid(20, 4, pitch_x=2000), 40)
    assert len(groups) == 2
    for group in groups:
        columns = {int(name[1:].split("_")[0]) for name in group}
        assert columns == set(range(0, 10)) or columns == set(range(10, 20))


def test_every_group_within_the_limit(tmp_path):
    for count, limit in ((65, 32), (101, 32), (128, 32), (97, 24)):
        groups = groups_of(tmp_path, grid(count, 1), limit)
        assert all(len(group) <= limit for group in groups)
        assert sum(len(group) for group in groups) == count


def test_grouping_repeats(tmp_path):
    first = groups_of(tmp_path, grid(9, 9), 16)
    second = groups_of(tmp_path, grid(9, 9), 16)
    assert first == second


def test_centre_of_a_group(tmp_path):
    result = tcl(tmp_path, "puts [net_split::centre {{a 0 0} {b 4000 1000} {c 2000 3000}}]")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["2000", "1500"]


def test_group_limit_under_one_is_refused(tmp_path):
    result = tcl(tmp_path, "net_split::groups {{a 0 0} {b 1 1}} 0")
    assert result.returncode != 0
    assert "max_group must be at least 1" in result.stderr
