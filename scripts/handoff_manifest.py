# ============================================================================
# handoff_manifest.py : manifest of one level's hand-off folder
# ============================================================================
# Run by make handoff (mk/handoff.mk) once the folder holds its files:
#
#   python3 scripts/handoff_manifest.py --level hpf_lane \
#     --folder build/handoff/hpf_lane --record <views record> \
#     --source build/hpf_lane/final.odb --gds build/hpf_lane/final.gds \
#     [--block-lib build/handoff/work/hpf_lane/hpf_lane_SS.lib ...]
#
# The folder must hold exactly the files that "Barramundi-HPF integration
# datasheet", section 9, names for the level. The record is the one that
# flow/common/abstract.tcl writes beside the views (FLOW_VIEW=shared): its
# source must be the database given, and that database must be routed.
# The script stops, and writes no manifest, when
#   - a named file is missing or empty, or the folder holds another file,
#   - the record is missing, has an unparsed line, names another database
#     or a database that is not routed,
#   - a Liberty file's library is not <level>_<corner>,
#   - the LEF has no MACRO of the level's name,
#   - the three SPEF files are not one and the same extraction,
#   - a hardened block's timing view (--block-lib, <master>_<corner>.lib) is
#     missing, of no corner, or holds another library.
# The manifest, <level>.manifest, gives each file with its size in bytes,
# its sha256 and its source database, and notes how each kind was made.

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")
RECORD_KEYS = ("source", "routed", "clocks", "parasitics", "constraints", "netlist")


class HandoffError(Exception):
    pass


def expected_files(level):
    """The level's files, in the order of the integration notes' table."""
    names = [f"{level}.gds", f"{level}.lef"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}.v"]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}.{mode}.sdc" for mode in MODES]
    return names


def manifest_name(level):
    return f"{level}.manifest"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_record(path):
    """The views record: one 'key value' line for each key."""
    if not os.path.isfile(path):
        raise HandoffError(f"missing views record {path}")
    record = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            key, _, value = line.partition(" ")
            if key not in RECORD_KEYS or not value.strip() or key in record:
                raise HandoffError(f"{path}:{number}: unparsed line '{line}'")
            record[key] = value.strip()
    missing = [key for key in RECORD_KEYS if key not in record]
    if missing:
        raise HandoffError(f"{path}: no {', '.join(missing)} line")
    return record


def check_folder(folder, level):
    names = expected_files(level)
    if not os.path.isdir(folder):
        raise HandoffError(f"missing folder {folder}")
    present = set(os.listdir(folder)) - {manifest_name(level)}
    problems = [f"missing {name}" for name in names if name not in present]
    problems += [f"empty {name}" for name in names
                 if name in present and os.path.getsize(os.path.join(folder, name)) == 0]
    problems += [f"unexpected {name}" for name in sorted(present - set(names))]
    if problems:
        raise HandoffError(f"{folder}: " + ", ".join(problems))
    return names


def liberty_header(path):
    """Library name and nominal operating point from the file's head."""
    header = {}
    with open(path, errors="replace") as source:
        for number, line in enumerate(source):
            if number > 200:
                break
            match = re.match(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
            if match and "library" not in header:
                header["library"] = match.group(1)
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*([-\d.eE+]+)\s*;", line)
            if match:
                header[match.group(1)] = float(match.group(2))
    return header


def sourced_files(path):
    """Files that a constraint copy still sources (outside the project)."""
    with open(path, errors="replace") as source:
        return re.findall(r"^\s*source\s+(\S+)\s*$", source.read(), flags=re.MULTILINE)


def block_views(block_libs):
    """Hardened blocks' timing views by corner, each checked against its name."""
    views = {corner: [] for corner in CORNERS}
    for lib in block_libs:
        match = re.match(rf"^(\w+)_({'|'.join(CORNERS)})\.lib$", os.path.basename(lib))
        if not match:
            raise HandoffError(f"block view {lib} is not named <master>_<corner>.lib")
        if not os.path.isfile(lib):
            raise HandoffError(f"missing block view {lib}")
        library = liberty_header(lib).get("library")
        if library != f"{match.group(1)}_{match.group(2)}":
            raise HandoffError(f"block view {lib} holds library {library}")
        views[match.group(2)].append(lib)
    return views


def lef_macros(path):
    with open(path, errors="replace") as source:
        return re.findall(r"^\s*MACRO\s+(\S+)", source.read(), flags=re.MULTILINE)


def write_manifest(level, folder, record_file, source_db, gds_file, block_libs):
    names = check_folder(folder, level)
    record = read_record(record_file)
    if record["source"] != source_db:
        raise HandoffError(f"{record_file}: views of {record['source']}, not of {source_db}")
    if record["routed"] != "1":
        raise HandoffError(f"{record_file}: {source_db} is not routed; the hand-off needs the final "
                           "routed database")

    macros = lef_macros(os.path.join(folder, f"{level}.lef"))
    if level not in macros:
        raise HandoffError(f"{level}.lef has no MACRO {level} (macros: {', '.join(macros) or 'none'})")

    blocks = block_views(block_libs)
    corners = {}
    for corner in CORNERS:
        header = liberty_header(os.path.join(folder, f"{level}_{corner}.lib"))
        if header.get("library") != f"{level}_{corner}":
            raise HandoffError(f"{level}_{corner}.lib holds library {header.get('library')}, "
                               f"not {level}_{corner}")
        corners[corner] = header

    rows = [(name, os.path.getsize(os.path.join(folder, name)), sha256(os.path.join(folder, name)))
            for name in names]
    digests = {name: digest for name, _, digest in rows}
    spef_digests = {digests[f"{level}_{corner}.spef"] for corner in CORNERS}
    if len(spef_digests) != 1:
        raise HandoffError(f"the SPEF files of {level} differ; they are copies of one extraction")

    lines = [
        f"# Hand-off files of {level}, written by scripts/handoff_manifest.py (make handoff).",
        f"# Source database: {source_db}",
        "# Columns: file, size in bytes, sha256, source database.",
    ]
    width = max(len(name) for name in names)
    for name, size, digest in rows:
        lines.append(f"{name:<{width}}  {size:>11}  {digest}  {source_db}")

    lines += ["", "# How each file was made"]
    lines.append(f"# {level}.gds: taken from {gds_file}, which make gds-{level.split('_')[1]} streams "
                 "from the source database; this target does not compare the layout with the "
                 "database. The SRAMs are empty named cells.")
    lines.append(f"# {level}.lef: abstract of the source database, every layer that the level "
                 "uses blocked over it.")
    for corner in CORNERS:
        header = corners[corner]
        point = []
        if "nom_voltage" in header:
            point.append(f"{header['nom_voltage']:.2f} V")
        if "nom_temperature" in header:
            point.append(f"{header['nom_temperature']:g} C")
        note = f"# {level}_{corner}.lib: one session with the {corner} corner alone"
        if point:
            note += f" ({', '.join(point)})"
        for lib in blocks[corner]:
            note += (f"; the hardened block {os.path.basename(lib)[:-len(f'_{corner}.lib')]} "
                     f"by {os.path.basename(lib)}, sha256 {sha256(lib)}")
        lines.append(note + ".")
    lines.append(f"# Liberty views: clocks {record['clocks']}; parasitics {record['parasitics']}; "
                 f"constraints {record['constraints']}.")
    lines.append(f"# {level}.v: structural netlist {record['netlist']} (taps, fill and decaps).")
    lines.append(f"# {level}_SS.spef, {level}_TT.spef, {level}_FF.spef: one extraction "
                 f"({record['parasitics']}) under three names, sha256 {spef_digests.pop()}. The "
                 "kit's extraction rules have one corner; no per-corner scale is applied.")
    sdc_names = [f"{level}.{mode}.sdc" for mode in MODES]
    lines.append(f"# {', '.join(sdc_names)}: the constraint files of the checkout with the "
                 "project files that they source written in place.")
    for name in sdc_names:
        for sourced in sourced_files(os.path.join(folder, name)):
            lines.append(f"# {name}: still sources {sourced}, a file outside the project.")

    out_file = os.path.join(folder, manifest_name(level))
    partial = out_file + ".partial"
    with open(partial, "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(partial, out_file)
    return out_file


def main():
    parser = argparse.ArgumentParser(description="manifest of one level's hand-off folder")
    parser.add_argument("--level", required=True, choices=("hpf_lane", "hpf_top"))
    parser.add_argument("--folder", required=True)
    parser.add_argument("--record", required=True, help="views record written by abstract.tcl")
    parser.add_argument("--source", required=True, help="the level's final database")
    parser.add_argument("--gds", required=True, help="the layout file that was copied")
    parser.add_argument("--block-lib", action="append", default=[],
                        help="a hardened block's timing view that the Liberty sessions read")
    args = parser.parse_args()
    try:
        out_file = write_manifest(args.level, args.folder, args.record, args.source, args.gds,
                                  args.block_lib)
    except (HandoffError, OSError) as error:
        print(f"handoff_manifest.py: FAILED: {error}", file=sys.stderr)
        return 1
    print(f"wrote {args.level}.manifest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
