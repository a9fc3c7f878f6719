# ============================================================================
# bump_sources.py : the top's bump feed points for static IR analysis
# ============================================================================
# Prints the [power] sources block of the top's sign-off configuration: for
# each VDD and VSS bump, points on the M9 strap of its rail under the 16 um
# pad. Bumps and straps follow "Barramundi-HPF specification", section 8.1:
# VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j)
# um, each pad's centre at least half a pad inside the die, each pad centred
# on an M9 strap of its own rail. The pitch, offsets and pad size are read
# from the top's settings, so that they have one source.
#
# With --odb the die and the M9 straps are read from the database, and a
# point that lies on no M9 strap of its rail is left out (the straps stop at
# the core edge). A pad with no point on a strap stops the script. With
# --die the straps are taken to run over the whole core.
#
# --out writes the block to a file instead of the standard output, which
# under OpenROAD also carries its start-up notes. --pads writes the pads as
# net,x,y,size lines for flow/common/ir.tcl.

import argparse
from pathlib import Path
import re
import sys

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_db  # noqa: E402

SETTINGS = ("bump_pitch", "vdd_bump_offset", "vss_bump_offset", "bump_size", "core_margin")
RAILS    = (("VDD", "vdd_bump_offset"), ("VSS", "vss_bump_offset"))
LAYER    = "M9"


class SourceError(Exception):
    pass


def read_settings(path: Path) -> dict[str, float]:
    if not path.is_file():
        raise SourceError(f"settings file {path} does not exist")
    found = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*(#.*)?$", line)
        if match and match.group(1) in SETTINGS:
            try:
                found[match.group(1)] = float(match.group(2))
            except ValueError as error:
                raise SourceError(f"{path}: {match.group(1)} is not a number: {match.group(2)}") from error
    missing = [name for name in SETTINGS if name not in found]
    if missing:
        raise SourceError(f"{path} does not set {', '.join(missing)}")
    return found


def read_layout(path: Path):
    """Die size and the M9 strap boxes of each rail, in um."""
    layout = layout_db.load(path, [])
    block = layout.block
    die = layout_db.rect_um(block, block.getDieArea())
    if die[0] != 0 or die[1] != 0:
        raise SourceError(f"{path}: the die does not start at the origin ({die[0]}, {die[1]})")
    straps = {}
    for net_name, _ in RAILS:
        net = block.findNet(net_name)
        if net is None:
            raise SourceError(f"{path} has no net {net_name}")
        boxes = []
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == LAYER:
                    boxes.append(layout_db.rect_um(block, box))
        if not boxes:
            raise SourceError(f"{path}: net {net_name} has no {LAYER} strap")
        straps[net_name] = boxes
    return die[2], die[3], straps


def pads(settings: dict[str, float], width: float, height: float, offset: float) -> list[tuple[float, float]]:
    pitch = settings["bump_pitch"]
    half = settings["bump_size"] / 2
    found = []
    x = offset
    while x <= width - half + 1e-9:
        y = offset
        while y <= height - half + 1e-9:
            if x >= half and y >= half:
                found.append((x, y))
            y += pitch
        x += pitch
    return found


def on_strap(point: tuple[float, float], boxes) -> bool:
    x, y = point
    return any(x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6 for x0, y0, x1, y1 in boxes)


def pad_points(centre: tuple[float, float], size: float, step: float) -> list[tuple[float, float]]:
    # The M9 straps are columns, so the points run along y under the pad.
    count = int(round(size / step))
    x, y = centre
    return [(x, y - size / 2 + index * step) for index in range(count + 1)]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", type=Path, help="top database (default build/hpf_top/place.odb)")
    source.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="die size in um")
    parser.add_argument("--settings", type=Path, default=Path("flow/hpf_top/setup.tcl"))
    parser.add_argument("--step", type=float, default=2.0, help="point spacing along a strap, um")
    parser.add_argument("--out", type=Path, help="write the block to this file")
    parser.add_argument("--pads", type=Path, help="also write the pads as net,x,y,size lines")
    args = parser.parse_args()
    if args.die is None and args.odb is None:
        args.odb = Path("build/hpf_top/place.odb")
    if args.odb is not None:
        layout_db.ensure_openroad(__file__)

    try:
        settings = read_settings(args.settings)
        size = settings["bump_size"]
        if args.step <= 0 or abs(size / args.step - round(size / args.step)) > 1e-6:
            raise SourceError(f"--step {args.step} does not divide the {size:g} um pad")
        if args.odb is not None:
            width, height, straps = read_layout(args.odb)
            origin = f"the die and M9 straps of {args.odb}"
        else:
            width, height = args.die
            margin = settings["core_margin"]
            straps = None
            origin = f"a die of {width:g} x {height:g} um given on the command line"

        lines = []
        pad_lines = []
        counts = {}
        for net, offset_name in RAILS:
            centres = pads(settings, width, height, settings[offset_name])
            if not centres:
                raise SourceError(f"no {net} pad fits a die of {width:g} x {height:g} um")
            points = []
            for centre in centres:
                if straps is not None:
                    kept = [point for point in pad_points(centre, size, args.step) if on_strap(point, straps[net])]
                else:
                    kept = [point for point in pad_points(centre, size, args.step)
                            if margin <= point[1] <= height - margin]
                if not kept:
                    raise SourceError(f"{net} pad at ({centre[0]:g}, {centre[1]:g}) um has no {LAYER} strap of its rail under it")
                points.extend(kept)
                pad_lines.append(f"{net},{centre[0]:.3f},{centre[1]:.3f},{size:.3f}")
            counts[net] = (len(centres), len(points))
            entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points)
            lines.append(f"sources.{net} = [{entries}]")
    except (SourceError, layout_db.CheckError) as error:
        print(f"bump_sources: ERROR {error}", file=sys.stderr)
        return 2

    block = ["# Generated by scripts/bump_sources.py from " + origin + ",",
             f"# with the bump settings of {args.settings}; do not edit, run the script again."]
    for net, (pad_count, point_count) in counts.items():
        block.append(f"# {net}: {pad_count} pads, {point_count} points {args.step:g} um apart "
                     f"on the {LAYER} strap under each pad.")
    block.append("[power]")
    block.extend(lines)
    if args.out is not None:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(block) + "\n")
    else:
        print("\n".join(block))

    if args.pads is not None:
        args.pads.parent.mkdir(parents=True, exist_ok=True)
        header = (f"# Generated by scripts/bump_sources.py from {origin}; "
                  "net, pad centre x and y, pad size, in um\n")
        args.pads.write_text(header + "\n".join(pad_lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
