# ============================================================================
# flat_summary.py : flat timing of hpf_top beside sign-off's hierarchical figures
# ============================================================================
# Reads the reports that flow/common/flat_sta.tcl writes (FOLDER/MODE_CORNER.txt)
# and sign-off's report of hpf_top, and writes one row per mode and corner to
# FOLDER/summary.txt and FOLDER/summary.csv. A report that is missing, or has
# a missing section or a line in its figures that is not understood, stops
# the summary with a non-zero exit after the rows that could be read are
# written. Sign-off's figures read "not run" when its report is missing or
# its slack check did not run, and "not in report" when the figure is absent;
# never zero.

import argparse
import csv
import json
from pathlib import Path
import re
import sys

FIGURES = ("setup_wns_ns", "setup_tns_ns", "setup_failing_endpoints",
           "hold_wns_ns", "hold_tns_ns", "hold_failing_endpoints")

# Sections in the order the report gives them
SECTIONS = ("Figures", "Worst path across each lane boundary", "Setup: ", "Hold: ",
            "Setup across a lane boundary", "Hold across a lane boundary", "Run")

HEADER = re.compile(r"^Flat timing of hpf_top, mode (\w+), corner (\w+)$")
FIGURE = re.compile(r"^(\w+)\s+(-?\d+(?:\.\d+)?)$")
CROSSING = re.compile(r"^(setup|hold)\s+(into|out_of)\s+(u_lane\d)\s+(?:none|(-?\d+\.\d+)\s+\S+ -> \S+)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")

LANES = 4
PATHS = 5


class ReportError(Exception):
    pass


def parse_report(path: Path, mode: str, corner: str) -> dict:
    """The figures, inputs and run of one flat report; any fault raises ReportError."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise ReportError(f"{path}: empty")
    header = HEADER.match(lines[0])
    if not header:
        raise ReportError(f"{path}: first line is not a flat timing header: {lines[0]!r}")
    if header.groups() != (mode, corner):
        raise ReportError(f"{path}: holds mode {header.group(1)} corner {header.group(2)}, "
                          f"not {mode} {corner}")
    if lines[-1] != "end":
        raise ReportError(f"{path}: does not end with 'end'; the run stopped early")

    # Head: 'Key: value' lines before the first section
    head = {}
    sections = {}
    current = None
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("== "):
            title = line[3:]
            match = [name for name in SECTIONS if title.startswith(name)]
            if len(match) != 1:
                raise ReportError(f"{path}:{number}: unknown section {title!r}")
            if match[0] in sections:
                raise ReportError(f"{path}:{number}: section {match[0]!r} twice")
            current = match[0]
            sections[current] = []
        elif current is None:
            if not line:
                continue
            if ": " not in line:
                raise ReportError(f"{path}:{number}: unparsed line {line!r}")
            key, value = line.split(": ", 1)
            head[key] = value
        else:
            sections[current].append((number, line))
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ReportError(f"{path}: missing sections {', '.join(missing)}")
    order = [name for name in sections]
    if order != list(SECTIONS):
        raise ReportError(f"{path}: sections out of order: {', '.join(order)}")
    for key in ("Inputs", "Clocks", "Annotation"):
        if key not in head:
            raise ReportError(f"{path}: no '{key}:' line")

    # Figures: every line a figure, each one once
    figures = {}
    for number, line in sections["Figures"]:
        if not line:
            continue
        match = FIGURE.match(line)
        if not match or match.group(1) not in FIGURES:
            raise ReportError(f"{path}:{number}: unparsed figure line {line!r}")
        if match.group(1) in figures:
            raise ReportError(f"{path}:{number}: figure {match.group(1)} twice")
        figures[match.group(1)] = match.group(2)
    absent = [name for name in FIGURES if name not in figures]
    if absent:
        raise ReportError(f"{path}: figures missing: {', '.join(absent)}")
    for name in FIGURES:
        if name.endswith("_endpoints") and not figures[name].isdigit():
            raise ReportError(f"{path}: {name} is not a count: {figures[name]}")

    # Boundary table: each check, direction and copy once
    crossings = {}
    for number, line in sections["Worst path across each lane boundary"]:
        if not line:
            continue
        match = CROSSING.match(line)
        if not match:
            raise ReportError(f"{path}:{number}: unparsed boundary line {line!r}")
        key = match.group(1, 2, 3)
        if key in crossings:
            raise ReportError(f"{path}:{number}: boundary row {' '.join(key)} twice")
        crossings[key] = match.group(4)
    if len(crossings) != 2 * 2 * LANES:
        raise ReportError(f"{path}: {len(crossings)} boundary rows, not {2 * 2 * LANES}")

    # Path sections: at least one path each, at most five, worst first
    for name in SECTIONS[2:6]:
        slacks = [float(match.group(1)) for _, line in sections[name] if (match := SLACK.match(line))]
        if not slacks:
            raise ReportError(f"{path}: section {name.strip()!r} holds no path")
        if len(slacks) > PATHS:
            raise ReportError(f"{path}: section {name.strip()!r} holds {len(slacks)} paths, more than {PATHS}")
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: section {name.strip()!r} is not worst first")

    # The worst listed path is the worst slack
    for side, section in (("setup", "Setup: "), ("hold", "Hold: ")):
        first = next(float(match.group(1)) for _, line in sections[section] if (match := SLACK.match(line)))
        if abs(first - float(figures[f"{side}_wns_ns"])) > 0.00015:
            raise ReportError(f"{path}: worst {side} path {first} ns is not the {side} WNS "
                              f"{figures[f'{side}_wns_ns']} ns")

    run = {}
    for number, line in sections["Run"]:
        if line == "end":
            continue
        parts = line.split()
        if len(parts) != 2 or parts[0] not in ("elapsed_s", "peak_memory_mb"):
            raise ReportError(f"{path}:{number}: unparsed run line {line!r}")
        run[parts[0]] = parts[1]
    for key in ("elapsed_s", "peak_memory_mb"):
        if key not in run:
            raise ReportError(f"{path}: no {key} in the run section")

    return {"figures": figures, "head": head, "run": run}


def signoff_figures(report: Path, mode: str, corner: str) -> tuple[str, str]:
    """Sign-off's hierarchical setup and hold slack (ns) of one mode and corner."""
    if not report.is_file():
        return "not run", "not run"
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{report}: not JSON: {error}")
    if not isinstance(data, dict) or not isinstance(data.get("figures"), dict):
        raise ReportError(f"{report}: no figures")
    if "slack" in (data.get("not_run") or []):
        return "not run", "not run"
    found = []
    for side in ("setup", "hold"):
        value = data["figures"].get(f"{side}_slack_{mode}_{corner}_ns")
        if value is None:
            found.append("not in report")
        elif isinstance(value, (int, float)) and not isinstance(value, bool):
            found.append(f"{value:.4f}")
        else:
            raise ReportError(f"{report}: {side}_slack_{mode}_{corner}_ns is not a number: {value!r}")
    return found[0], found[1]


COLUMNS = ("mode", "corner", "flat_setup_wns_ns", "flat_setup_tns_ns", "flat_setup_failing",
           "flat_hold_wns_ns", "flat_hold_tns_ns", "flat_hold_failing",
           "signoff_setup_slack_ns", "signoff_hold_slack_ns", "run_s", "memory_mb", "clocks", "inputs")


def main() -> int:
    parser = argparse.ArgumentParser(description="flat timing of hpf_top beside sign-off's figures")
    parser.add_argument("--folder", type=Path, default=Path("build/flat"), help="where MODE_CORNER.txt lie")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--signoff-report", type=Path, default=Path("build/signoff/hpf_top/report.json"))
    parser.add_argument("--judge", action="store_true",
                        help="exit 1 unless every session's flat setup and hold slack is zero or more")
    args = parser.parse_args()

    rows = []
    faults = []
    for mode in args.modes:
        for corner in args.corners:
            row = dict.fromkeys(COLUMNS, "")
            row["mode"], row["corner"] = mode, corner
            try:
                parsed = parse_report(args.folder / f"{mode}_{corner}.txt", mode, corner)
                figures = parsed["figures"]
                row.update({
                    "flat_setup_wns_ns": figures["setup_wns_ns"],
                    "flat_setup_tns_ns": figures["setup_tns_ns"],
                    "flat_setup_failing": figures["setup_failing_endpoints"],
                    "flat_hold_wns_ns": figures["hold_wns_ns"],
                    "flat_hold_tns_ns": figures["hold_tns_ns"],
                    "flat_hold_failing": figures["hold_failing_endpoints"],
                    "run_s": parsed["run"]["elapsed_s"],
                    "memory_mb": parsed["run"]["peak_memory_mb"],
                    "clocks": parsed["head"]["Clocks"],
                    "inputs": parsed["head"]["Inputs"],
                })
            except ReportError as error:
                faults.append(str(error))
                for column in COLUMNS[2:8]:
                    row[column] = "missing"
            try:
                row["signoff_setup_slack_ns"], row["signoff_hold_slack_ns"] = \
                    signoff_figures(args.signoff_report, mode, corner)
            except ReportError as error:
                faults.append(str(error))
                row["signoff_setup_slack_ns"] = row["signoff_hold_slack_ns"] = "unreadable"
            rows.append(row)

    args.folder.mkdir(parents=True, exist_ok=True)
    with open(args.folder / "summary.csv", "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    widths = {column: max(len(column), *(len(row[column]) for row in rows)) for column in COLUMNS[:-1]}
    lines = [
        "Flat timing of hpf_top beside sign-off's hierarchical figures",
        f"Flat: {args.folder}/MODE_CORNER.txt, from flow/common/flat_sta.tcl (the lane's netlist in every copy).",
        f"Sign-off: {args.signoff_report} (each lane copy by its Liberty view, so paths inside the lanes are left out).",
        "Slack and TNS in ns. Flat setup covers every late check (setup, recovery, gating, max delay), flat hold every",
        "early one. Failing counts endpoints with negative slack.",
        "",
        "  ".join(column.ljust(widths[column]) for column in COLUMNS[:-1]) + "  inputs",
    ]
    for row in rows:
        lines.append("  ".join(row[column].ljust(widths[column]) for column in COLUMNS[:-1]) + "  " + row["inputs"])
    if faults:
        lines.append("")
        lines.append("Not read:")
        lines.extend(f"  {fault}" for fault in faults)
    # Verdict: every session read, and no negative flat slack in any
    negative = []
    for row in rows:
        for column in ("flat_setup_wns_ns", "flat_hold_wns_ns"):
            try:
                if float(row[column]) < 0.0:
                    negative.append(f"{row['mode']} {row['corner']} {column.split('_')[1]} {row[column]} ns")
            except ValueError:
                pass
    lines.append("")
    if faults:
        verdict = f"flat_summary: FAIL, {len(faults)} inputs not read"
    elif negative:
        verdict = f"flat_summary: FAIL, negative slack in {len(negative)} figures: " + "; ".join(negative)
    else:
        verdict = f"flat_summary: PASS, no negative setup or hold slack in {len(rows)} sessions"
    lines.append(verdict)
    (args.folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        return 1
    return 1 if args.judge and negative else 0


if __name__ == "__main__":
    sys.exit(main())
