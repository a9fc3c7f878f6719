# ============================================================================
# ir_sum.py : the IR budget split, per lane copy and rail
# ============================================================================
# "Barramundi-HPF specification", section 8.2, shares the 2.4% static drop
# between the levels: 1.4% inside the lane, from its M6 pins, and 1.0% from
# the bumps to the lane's M6 pins. Sign-off holds each level to 2.4% on its
# own, so this script holds the split: for each load, each lane copy and
# each rail, the top's drop at that copy's supply pins plus the lane's own
# worst drop, against 2.4%, and each share against its own bar.
#
# Each result folder holds VDD.voltage.csv and VSS.voltage.csv, the voltage
# files of OpenROAD's analyze_power_grid: the folders that
# flow/common/ir.tcl writes, or sign-off's ir folder. A lane copy's pins
# are the rows of the copy itself (sign-off's run) or of its load pieces,
# ir_load_COPY_* (flow/common/ir.tcl's run). A load with several top folders
# (the shift slots) takes the worst of them for each copy and rail.
#
# Exit status: 0 when every share and sum is within its bar, 1 on a miss,
# 2 on a missing or unparsed input.

import argparse
import csv
import math
from pathlib import Path
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS  = ("VDD", "VSS")

# Bars of the specification's section 8.2, in percent of the supply
LANE_BAR_PCT = 1.4
TOP_BAR_PCT  = 1.0
SUM_BAR_PCT  = 2.4
SUPPLY_V     = 0.70    # typical corner
COPIES       = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


class InputError(Exception):
    pass


def read_drops(folder: Path, rail: str, supply_v: float) -> list[tuple[str, float]]:
    """Each row's instance and drop in volts: supply less voltage on VDD, voltage on VSS."""
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        raise InputError(f"{path} does not exist")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise InputError(f"{path}: header {header} is not {HEADER}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(HEADER):
                raise InputError(f"{path}, line {number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                voltage = float(fields[5])
            except ValueError as error:
                raise InputError(f"{path}, line {number}: voltage '{fields[5]}' is not a number") from error
            if not math.isfinite(voltage):
                raise InputError(f"{path}, line {number}: voltage '{fields[5]}' is not finite")
            if fields[1] != rail:
                raise InputError(f"{path}, line {number}: terminal '{fields[1]}' is not {rail}")
            drop = supply_v - voltage if rail == "VDD" else voltage
            rows.append((fields[0].replace("\\", ""), drop))
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


def lane_worst(folder: Path, rail: str, supply_v: float) -> tuple[float, str]:
    drop, name = max((drop, name) for name, drop in read_drops(folder, rail, supply_v))
    return drop, name


def copy_drops(folder: Path, rail: str, supply_v: float, copies) -> dict[str, float]:
    """The top's worst drop at each copy's supply pins."""
    found = {}
    for name, drop in read_drops(folder, rail, supply_v):
        for copy in copies:
            if name == copy or name.startswith(f"ir_load_{copy}_"):
                found[copy] = max(drop, found.get(copy, -math.inf))
    missing = [copy for copy in copies if copy not in found]
    if missing:
        raise InputError(f"{folder / f'{rail}.voltage.csv'} has no supply pin of {', '.join(missing)}")
    return found


def activity(folder: Path) -> str:
    """The load's activity as flow/common/ir.tcl records it beside its results."""
    summary = folder / "summary.txt"
    if summary.is_file():
        for line in summary.read_text().splitlines():
            if line.startswith("# activity: "):
                return line[len("# activity: "):]
    return "not recorded beside the results"


def pct(drop: float, supply_v: float) -> float:
    return 100.0 * drop / supply_v


def main() -> int:
    parser = argparse.ArgumentParser(description="static IR sum of the lane and the top, per lane copy and rail")
    parser.add_argument("--load", nargs="+", action="append", required=True,
                        metavar=("NAME LANE_FOLDER TOP_FOLDER", "TOP_FOLDER"),
                        help="a load's name, the lane's result folder and one or more top result folders")
    parser.add_argument("--supply-v", type=float, default=SUPPLY_V)
    parser.add_argument("--lane-bar", type=float, default=LANE_BAR_PCT, help="percent of the supply")
    parser.add_argument("--top-bar", type=float, default=TOP_BAR_PCT, help="percent of the supply")
    parser.add_argument("--sum-bar", type=float, default=SUM_BAR_PCT, help="percent of the supply")
    parser.add_argument("--copies", default=",".join(COPIES), help="lane copies, comma separated")
    args = parser.parse_args()
    copies = [copy for copy in args.copies.split(",") if copy]
    supply_v = args.supply_v

    try:
        if supply_v <= 0:
            raise InputError(f"--supply-v {supply_v} is not positive")
        if not copies:
            raise InputError("no lane copy given")
        results = []
        for load in args.load:
            if len(load) < 3:
                raise InputError(f"--load {' '.join(load)}: needs a name, a lane folder and a top folder")
            name, lane_folder, top_folders = load[0], Path(load[1]), [Path(folder) for folder in load[2:]]
            for rail in RAILS:
                lane_drop, lane_where = lane_worst(lane_folder, rail, supply_v)
                worst_top = {}
                for folder in top_folders:
                    for copy, drop in copy_drops(folder, rail, supply_v, copies).items():
                        if copy not in worst_top or drop > worst_top[copy][0]:
                            worst_top[copy] = (drop, folder)
                for copy in copies:
                    top_drop, top_folder = worst_top[copy]
                    results.append((name, copy, rail, top_drop, top_folder, lane_drop, lane_where))
    except InputError as error:
        print(f"ir_sum: ERROR {error}")
        return 2

    print(f"ir_sum: supply {supply_v:.3f} V; bars of the supply: lane {args.lane_bar:.1f}%, "
          f"top {args.top_bar:.1f}%, sum {args.sum_bar:.1f}%")
    for load in args.load:
        for folder in load[1:]:
            print(f"  {load[0]} {folder}: activity {activity(Path(folder))}")
    print(f"{'load':<8} {'copy':<8} {'rail':<4} {'top mV':>8} {'top %':>7} {'lane mV':>8} {'lane %':>7} "
          f"{'sum mV':>8} {'sum %':>7}  verdict")
    misses = 0
    for name, copy, rail, top_drop, top_folder, lane_drop, lane_where in results:
        top_pct = pct(top_drop, supply_v)
        lane_pct = pct(lane_drop, supply_v)
        sum_pct = top_pct + lane_pct
        over = []
        if top_pct > args.top_bar:
            over.append(f"top over {args.top_bar:.1f}%")
        if lane_pct > args.lane_bar:
            over.append(f"lane over {args.lane_bar:.1f}%")
        if sum_pct > args.sum_bar:
            over.append(f"sum over {args.sum_bar:.1f}%")
        misses += bool(over)
        verdict = "FAIL: " + ", ".join(over) if over else "PASS"
        print(f"{name:<8} {copy:<8} {rail:<4} {top_drop * 1e3:8.2f} {top_pct:7.3f} {lane_drop * 1e3:8.2f} "
              f"{lane_pct:7.3f} {(top_drop + lane_drop) * 1e3:8.2f} {sum_pct:7.3f}  {verdict}")
        print(f"  top from {top_folder}, lane worst at {lane_where}")
    if misses:
        print(f"ir_sum: FAIL, {misses} of {len(results)} rows miss a bar")
        return 1
    print(f"ir_sum: PASS, {len(results)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
