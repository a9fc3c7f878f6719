"""Tests of the database-free parts of flow/common/clock_lanes.tcl: the
crossing test, the path round the lanes, the grouping of loads on bends,
and the verdict of the clock stage's global-route check of the clock nets.

They run in tclsh. The lane and SRAM boxes are the top's outlines in run
top-16 (um); the pin places and wire delays are those that the study
"Top-16's clock tree at its first global-route estimate: wires around
lanes" (section 3) read on run top-16's clock database. A missing tclsh
fails these tests; none is skipped.
"""
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "common" / "clock_lanes.tcl"

LANES = ("{u_lane0 67.8 50.0 284.6 205.5} {u_lane1 67.8 213.6 284.6 369.1} "
         "{u_lane2 67.8 377.0 284.6 532.6} {u_lane3 67.8 540.6 284.6 696.1}")
SRAMS = ("{s0 1.1 202.2 21.4 368.8} {s1 27.4 202.2 47.8 368.8} "
         "{s2 1.1 376.9 21.4 543.5} {s3 27.4 376.9 47.8 543.5}")
DIE = "{0 0 333 733}"


def tcl(tmp_path, body):
    assert shutil.which("tclsh"), "tclsh is not on the PATH"
    script = tmp_path / "run.tcl"
    script.write_text(f"source {SCRIPT}\nset lanes {{{LANES}}}\nset srams {{{SRAMS}}}\nset die {DIE}\n{body}\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stderr
    return result.stdout.strip()


def points(text):
    """A Tcl list of {x y} pairs as a list of float tuples."""
    values = [float(v) for v in text.replace("{", " ").replace("}", " ").split()]
    return list(zip(values[0::2], values[1::2]))


def test_net15231_crosses_lane1(tmp_path):
    # max_length15231/Y in the east band to wire15230/A in the channel
    # between lanes 1 and 2
    assert tcl(tmp_path, "puts [clock_lanes::crossed 291.1 299.3 167.3 370.8 $lanes]") == "u_lane1"


def test_wire_along_edge_or_in_channel_does_not_cross(tmp_path):
    out = tcl(tmp_path, "puts [llength [clock_lanes::crossed 67.8 100 67.8 300 $lanes]]\n"
                        "puts [llength [clock_lanes::crossed 80.0 209.5 280.0 209.5 $lanes]]\n"
                        "puts [llength [clock_lanes::crossed 291.0 40.0 291.0 700.0 $lanes]]")
    assert out.split() == ["0", "0", "0"]


def test_corner_cut_within_clip_is_not_a_crossing(tmp_path):
    # clkbuf_0_clonenet_1__09796_ in the east band to a load in the channel
    # above lane 1: the straight wire cuts the lane's corner by a few um
    out = tcl(tmp_path, "puts [llength [clock_lanes::crossed 286.5 359.0 278.6 371.7 $lanes]]\n"
                        "puts [llength [clock_lanes::crossed 286.5 359.0 278.6 371.7 "
                        "[clock_lanes::shrink $lanes 10.0]]]")
    assert out.split() == ["1", "0"]


def test_path_of_net15231_bends_once_in_the_east_band(tmp_path):
    out = tcl(tmp_path, "puts [clock_lanes::path {291.1 299.3} {167.3 370.8} $lanes $srams $die 3.0]")
    assert points(out) == [(291.1, 299.3), (291.1, 370.8), (167.3, 370.8)]


def test_path_across_a_whole_lane_goes_round_the_nearer_end(tmp_path):
    # net15245: wire15245 south of lane 0 to wire15244 in the channel
    # between lanes 0 and 1, round lane 0's east end
    out = tcl(tmp_path, "set p [clock_lanes::path {187.1 48.7} {204.7 206.7} $lanes $srams $die 3.0]\n"
                        "puts $p\nputs [clock_lanes::path_length $p]")
    lines = out.splitlines()
    assert points(lines[0]) == [(187.1, 48.7), (287.6, 48.7), (287.6, 206.7), (204.7, 206.7)]
    assert float(lines[1]) == pytest.approx(100.5 + 158.0 + 82.9)
    # every piece of the path is clear of the lanes
    body = "set p [clock_lanes::path {187.1 48.7} {204.7 206.7} $lanes $srams $die 3.0]\n" \
           "for {set n 1} {$n < [llength $p]} {incr n} {\n" \
           "  puts [llength [clock_lanes::crossed {*}[lindex $p [expr {$n - 1}]] {*}[lindex $p $n] $lanes]]\n}"
    assert set(tcl(tmp_path, body).split()) == {"0"}


def test_no_path_from_inside_a_lane(tmp_path):
    assert tcl(tmp_path, "puts \"<[clock_lanes::path {150 300} {160 400} $lanes $srams $die 3.0]>\"") == "<>"


def test_lane_pin_moves_to_the_lane_edge(tmp_path):
    # u_lane1/clk: its pin shape reaches into the lane's outline
    assert points(tcl(tmp_path, "puts [clock_lanes::to_edge 67.85 345.3 $lanes]")) == [(67.8, 345.3)]
    assert points(tcl(tmp_path, "puts [clock_lanes::to_edge 60.0 345.3 $lanes]")) == [(60.0, 345.3)]


def test_west_channel_loads_share_a_bend(tmp_path):
    # wire15241 in the channel between lanes 0 and 1 and its leaves in the
    # west channel (run top-16's clock_tree.odb)
    body = ("set members {{l31 49.8 258.0} {l32 52.6 261.8} {l34 54.9 255.0} {l35 52.4 252.6} "
            "{l36 49.5 249.6} {l37 54.3 246.4} {near 95.0 210.0}}\n"
            "set g [clock_lanes::groups {94.0 212.4} $members $lanes [clock_lanes::shrink $lanes 10.0] "
            "$srams $die 3.0]\n"
            "puts [llength $g]\nputs [lindex $g 0 0]\nputs [lindex $g 0 1]")
    lines = tcl(tmp_path, body).splitlines()
    assert lines[0] == "1"
    assert points(lines[1]) == [(49.8, 212.4)]
    assert lines[2].split() == ["l31", "l32", "l34", "l35", "l36", "l37"]


def test_groups_fail_without_a_path(tmp_path):
    script = tmp_path / "fail.tcl"
    script.write_text(f"source {SCRIPT}\n"
                      f"clock_lanes::groups {{150 300}} {{{{x 160 450}}}} {{{LANES}}} {{{LANES}}} {{}} {DIE} 3.0\n")
    result = subprocess.run(["tclsh", str(script)], capture_output=True, text=True, timeout=60)
    assert result.returncode != 0
    assert "no path round the lanes" in result.stderr


# Wire delays at SS, placement and first global-route estimate (ps)
TOP16 = [("net15231", 57.912659, 579.488953),
         ("clknet_1_0_1_ahb_clk", 47.554443, 144.520874),
         ("net15245", 47.811096, 142.030152),
         ("net15241", 28.107788, 44.826050),
         ("clknet_leaf_14_core_clk", 8.828247, 24.489502)]


def verdict(tmp_path, rows, limit=20.0):
    rows_tcl = " ".join("{%s %s %s}" % row for row in rows)
    body = (f"set j [clock_lanes::judge {{{rows_tcl}}} {limit}]\n"
            f"puts [dict get $j timed]\nputs [dict get $j worst]\n"
            f"puts [llength [clock_lanes::failures $j {limit}]]\n"
            f"foreach r [clock_lanes::failures $j {limit}] {{ puts $r }}")
    return tcl(tmp_path, body).splitlines()


def test_check_fails_on_top16(tmp_path):
    lines = verdict(tmp_path, TOP16)
    assert lines[0] == "5"
    assert lines[1].split()[0] == "net15231"
    assert float(lines[1].split()[1]) == pytest.approx(521.576294)
    assert lines[2] == "3"
    assert lines[3].startswith("net15231 grows by 521.6 ps")
    assert [line.split()[0] for line in lines[3:]] == ["net15231", "clknet_1_0_1_ahb_clk", "net15245"]


def test_check_met_within_limit(tmp_path):
    lines = verdict(tmp_path, TOP16[3:])
    assert lines[2] == "0"


def test_check_fails_on_untimed_or_empty(tmp_path):
    lines = verdict(tmp_path, TOP16[3:] + [("clklane_0_net", "{}", 12.0)])
    assert lines[2] == "1"
    assert lines[3].startswith("1 clock nets not timed")
    lines = verdict(tmp_path, [])
    assert lines[0] == "0"
    assert "no clock net timed" in lines[-1]


def test_growth_at_the_limit_is_met(tmp_path):
    # the limit is the largest growth allowed
    lines = verdict(tmp_path, [("a", 10.0, 30.0), ("b", 10.0, 30.5)])
    assert lines[2] == "1"
    assert lines[3].startswith("b grows by 20.5 ps")


def test_bends_cost_length(tmp_path):
    # From south of lane 0 to the west channel beside lane 1: the path of
    # the same length with a jog at the channel between lanes 0 and 1 takes
    # three bends (three buffers) where one does; each bend costs length.
    out = tcl(tmp_path, "puts [clock_lanes::path {150 40} {58 300} $lanes $srams $die 3.0]")
    assert points(out) == [(150.0, 40.0), (58.0, 40.0), (58.0, 300.0)]


def test_load_that_cannot_see_a_bend_starts_its_own(tmp_path):
    # The second load, south of lane 0, would be about as short by way of
    # the first load's bend in the west channel, but the straight wire from
    # that bend to it crosses lane 0.
    body = ("set g [clock_lanes::groups {94.0 212.4} {{w 62.0 258.0} {s 100.0 40.0}} $lanes "
            "[clock_lanes::shrink $lanes 10.0] $srams $die 3.0]\n"
            "puts [llength $g]\nforeach group $g { puts [lindex $group 1] }")
    assert tcl(tmp_path, body).splitlines() == ["2", "w", "s"]


def test_no_bend_inside_a_bend_box(tmp_path):
    # A buffer cannot stand on an SRAM: the one-bend path's corner at
    # (50, 260) lies inside one, so the path bends twice round the lane.
    out = tcl(tmp_path, "puts [clock_lanes::path {50 150} {150 260} {{m 100 100 200 200}} "
                        "{{s 40 250 60 270}} {0 0 400 400} 3.0]")
    assert points(out) == [(50.0, 150.0), (50.0, 203.0), (150.0, 203.0), (150.0, 260.0)]


# The side move's choice of a load's new net (clock_lanes::choose). Pin
# places and arrivals at SS on placement parasitics are those of a scratch
# session of the move alone on run top-16's clock_tree.odb.
SHRUNK = "[clock_lanes::shrink $lanes 10.0]"


def choose(tmp_path, load, old_ps, candidates, reach=150.0, ps_per_um=0.3):
    cands = " ".join("{%s %s %s %s}" % c for c in candidates)
    return tcl(tmp_path, f"puts \"<[clock_lanes::choose {{{load[0]} {load[1]}}} {old_ps} "
                         f"{{{cands}}} {SHRUNK} {reach} {ps_per_um}]>\"")


def parsed(out):
    assert out.startswith("<") and out.endswith(">")
    fields = out[1:-1].split()
    return fields[0], *[float(v) for v in fields[1:]]


WIRE15242 = ((65.5, 259.1), 2400.8)
WEST_LEAVES = [("clknet_leaf_23_core_clk", 51.3, 234.2, 2402.9),
               ("clknet_leaf_24_core_clk", 54.6, 235.8, 2403.1),
               # wire15233 in the channel between lanes 0 and 1: earlier,
               # but its straight wire to the load crosses lane 1
               ("net15233", 90.5, 212.4, 2387.4)]


def test_choose_takes_the_closest_arrival_plus_wire_on_the_load_side(tmp_path):
    name, cost, distance, skew = parsed(choose(tmp_path, *WIRE15242, WEST_LEAVES))
    assert name == "clknet_leaf_24_core_clk"
    assert distance == pytest.approx(10.9 + 23.3)
    assert skew == pytest.approx(2.3)
    assert cost == pytest.approx(2.3 + 0.3 * 34.2)


def test_choose_never_takes_a_driver_across_a_lane(tmp_path):
    # Only the crossing candidate is left: no choice, though it is the
    # nearest in arrival
    assert choose(tmp_path, *WIRE15242, WEST_LEAVES[2:]) == "<>"


def test_net15231_load_goes_to_the_west_channel(tmp_path):
    # wire15230 in the channel between lanes 1 and 2; its old driver
    # max_length15231 stands in the east band. A driver in the east band
    # at the same arrival crosses lane 1's corner by more than the clip.
    cands = [("east", 291.0, 340.0, 2440.0),
             ("clknet_leaf_47_core_clk", 45.7, 370.0, 2571.2)]
    name, cost, distance, skew = parsed(choose(tmp_path, (166.2, 370.8), 2436.7, cands))
    assert name == "clknet_leaf_47_core_clk"
    assert distance == pytest.approx(121.3)
    assert skew == pytest.approx(134.5)


def test_choose_reach(tmp_path):
    # Both west leaves lie beyond 30 um of the load
    assert choose(tmp_path, *WIRE15242, WEST_LEAVES, reach=30.0) == "<>"
    # the limit is the longest distance taken
    cands = [("at", 60.0, 10.0, 101.0)]
    assert parsed(choose(tmp_path, (0.0, 10.0), 100.0, cands, reach=60.0))[0] == "at"
    assert choose(tmp_path, (0.0, 10.0), 100.0, cands, reach=59.5) == "<>"


def test_arrival_outweighs_a_shorter_wire(tmp_path):
    # 5 um at +50 ps costs 51.5 ps; 60 um at +1 ps costs 19 ps
    cands = [("near_late", 5.0, 10.0, 150.0), ("far_close", 60.0, 10.0, 101.0)]
    name, cost, *_ = parsed(choose(tmp_path, (0.0, 10.0), 100.0, cands))
    assert name == "far_close"
    assert cost == pytest.approx(19.0)
    # and an earlier driver counts as a later one of the same difference
    cands = [("early", 5.0, 10.0, 50.0), ("far_close", 60.0, 10.0, 101.0)]
    assert parsed(choose(tmp_path, (0.0, 10.0), 100.0, cands))[0] == "far_close"


def test_choose_skips_untimed_candidates_and_fails_on_an_untimed_driver(tmp_path):
    cands = [("untimed", 55.0, 236.0, "{}")] + WEST_LEAVES
    assert parsed(choose(tmp_path, *WIRE15242, cands))[0] == "clknet_leaf_24_core_clk"
    # An old driver without an arrival is an error, with candidates or none
    for cands in ("{{a 54.6 235.8 2403.1}}", "{}"):
        out = tcl(tmp_path, f"puts [catch {{clock_lanes::choose {{65.5 259.1}} {{}} {cands} {{}} 150 0.3}} msg]\n"
                            "puts $msg").splitlines()
        assert out[0] == "1"
        assert out[1].startswith("clock_lanes::choose: old driver's arrival is '', not a number")


def test_choose_keeps_the_first_of_equal_costs(tmp_path):
    # Equal cost: the earlier candidate (the order of the tree's nets) stays
    cands = [("first", 10.0, 10.0, 103.0), ("second", 0.0, 20.0, 97.0)]
    assert parsed(choose(tmp_path, (0.0, 10.0), 100.0, cands))[0] == "first"
