# ============================================================================
# check_floorplan.py : placed design and flow settings against floorplan targets
# ============================================================================

from fnmatch import fnmatch
from pathlib import Path
import re

import layout_db

layout_db.ensure_openroad(__file__)

import utilization  # noqa: E402

# Pin sides
PIN_SIDES = {
    "hpf_lane": [
        ("west",  ["seg_*", "clk", "rst_n"]),
        ("east",  ["cand_*"]),
        ("south", ["cfg_*", "scan_*"]),
    ],
    "hpf_top": [
        ("west",  ["in_*", "clk", "rst_n"]),
        ("east",  ["cand_*"]),
        ("south", ["ahb_*", "hclk", "hresetn", "test_*", "scan_*"]),
    ],
}

# Macro orientations. The segment buffers stand side by side without a
# quarter turn. A tail-store macro has its pins on its west edge when
# unturned, so MY and R180 face them east.
MACRO_ORIENTS = {
    "hpf_lane": {
        "fakeram7_128x64": ("filter bank",      {"R0", "MY"}),
        "fakeram7_64x256": ("segment buffer",   {"R0", "MX", "MY", "R180"}),
    },
    "hpf_top": {
        "fakeram7_2048x39": ("tail-store macro", {"MY", "R180"}),
        "hpf_lane":         ("lane",             {"R0"}),
    },
}

ROUTING_LAYER_LIMIT = {"hpf_lane": "M6", "hpf_top": "M7"}

SCAN_CHAINS         = 8
CHAIN_SPREAD_PCT    = 10.0
LANES               = 4
LANE_CHANNEL_MAX_UM = 10.0
LISTED              = 10


# ============================================================================
# Pin sides
# ============================================================================

def pin_edges(block, bterm) -> set[str]:
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if box.xMin() == die.xMin():
            edges.add("west")
        if box.xMax() == die.xMax():
            edges.add("east")
        if box.yMin() == die.yMin():
            edges.add("south")
        if box.yMax() == die.yMax():
            edges.add("north")
    return edges


def check_pins(report, block, level: str) -> None:
    rules = PIN_SIDES[level]
    wrong = {side: [] for side, _ in rules}
    totals = {side: 0 for side, _ in rules}
    without_rule = []
    supplies = 0

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            continue
        name = bterm.getName()
        side = next((side for side, patterns in rules if any(fnmatch(name, p) for p in patterns)), None)
        if side is None:
            without_rule.append(name)
            continue
        totals[side] += 1
        edges = pin_edges(block, bterm)
        if side not in edges:
            found = ", ".join(sorted(edges)) if edges else "not on the outline"
            wrong[side].append(f"{name} ({found})")

    report.note(f"supply pins not judged: {supplies}")
    for side, patterns in rules:
        report.figure(f"pins_off_{side}", f"{len(wrong[side])}",
                      f"0 of {totals[side]} ({', '.join(patterns)})", not wrong[side])
        for entry in wrong[side][:LISTED]:
            report.note(f"  {entry}")
    report.figure("pins_without_side", f"{len(without_rule)}", "0", not without_rule)
    for name in without_rule[:LISTED]:
        report.note(f"  {name}")


# ============================================================================
# Macros
# ============================================================================

def inside(outer, inner) -> bool:
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def keepout_box(block, inst, halo_um):
    box = inst.getBBox()
    if inst.getHalo() is not None:
        halo = inst.getTransformedHalo()
        left, bottom, right, top = halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()
    elif halo_um is not None:
        dbu = block.getDbUnitsPerMicron()
        left = right = round(halo_um[0] * dbu)
        bottom = top = round(halo_um[1] * dbu)
    else:
        raise layout_db.CheckError(f"macro {inst.getName()} has no keep-out in the layout, "
                                   "and neither --halo nor the settings give one")
    return (box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top)


def check_macros(report, block, level: str, halo_um, halo_source: str) -> None:
    rules = MACRO_ORIENTS[level]
    core = block.getCoreArea()
    macros = []
    cells = []
    for inst in block.getInsts():
        if layout_db.instance_class(inst) == "macro":
            macros.append(inst)
        else:
            box = inst.getBBox()
            cells.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), inst.getName()))

    # Orientation
    wrong = []
    for inst in macros:
        master = inst.getMaster().getName()
        if master not in rules:
            raise layout_db.CheckError(f"macro {inst.getName()} is a {master}, "
                                       f"for which {level} has no orientation rule")
        role, allowed = rules[master]
        if inst.getOrient() not in allowed:
            wrong.append(f"{inst.getName()} ({role}) is {inst.getOrient()}, allowed {' '.join(sorted(allowed))}")
    report.figure("macros_badly_turned", f"{len(wrong)}", f"0 of {len(macros)}", not wrong)
    for entry in wrong[:LISTED]:
        report.note(f"  {entry}")

    # Inside the core
    outside = [inst.getName() for inst in macros if not inside(core, inst.getBBox())]
    report.figure("macros_outside_core", f"{len(outside)}", f"0 of {len(macros)}", not outside)
    for name in outside[:LISTED]:
        report.note(f"  {name}")
    report.not_run("macros_on_grid", "the manufacturing grid is judged by the sign-off macros check")

    # Keep-outs
    intruders = []
    for inst in macros:
        x0, y0, x1, y1 = keepout_box(block, inst, halo_um)
        for cx0, cy0, cx1, cy1, name in cells:
            if cx0 < x1 and x0 < cx1 and cy0 < y1 and y0 < cy1:
                intruders.append(f"{name} in the keep-out of {inst.getName()}")
    with_halo = sum(inst.getHalo() is not None for inst in macros)
    report.note(f"keep-outs: {with_halo} macros from the layout's halos")
    if with_halo < len(macros):
        report.note(f"keep-outs: {len(macros) - with_halo} macros from {halo_source}, "
                    f"{halo_um[0]:g} um by {halo_um[1]:g} um")
    report.figure("cells_in_keepouts", f"{len(intruders)}", f"0 of {len(cells)}", not intruders)
    for entry in intruders[:LISTED]:
        report.note(f"  {entry}")


# ============================================================================
# Lane column at the top
# ============================================================================

def check_lane_column(report, block) -> None:
    lanes = sorted(
        (inst for inst in block.getInsts() if inst.getMaster().getName() == "hpf_lane"),
        key=lambda inst: inst.getName(),
    )
    names = [inst.getName() for inst in lanes]
    expected = [f"u_lane{index}" for index in range(LANES)]
    if names != expected:
        report.fail("lane_column", f"lanes {' '.join(names) or 'none'}, expected {' '.join(expected)}")
        return

    # One column, lane 0 at the bottom
    boxes = [layout_db.rect_um(block, inst.getBBox()) for inst in lanes]
    column = all(box[0] == boxes[0][0] for box in boxes)
    ordered = all(boxes[i][1] < boxes[i + 1][1] for i in range(LANES - 1))
    report.figure("lanes_in_one_column", "yes" if column else "no", "yes", column)
    report.figure("lane0_to_lane3_upward", "yes" if ordered else "no", "yes", ordered)

    # Channels
    if ordered:
        channels = [boxes[i + 1][1] - boxes[i][3] for i in range(LANES - 1)]
        report.note("channels " + ", ".join(f"{width:.3f}" for width in channels) + " um")
        widest = max(channels)
        report.figure("lane_channel_max_um", f"{widest:.3f}", f"at most {LANE_CHANNEL_MAX_UM:.2f}",
                      widest <= LANE_CHANNEL_MAX_UM and min(channels) >= 0.0)
    else:
        report.not_run("lane_channel_max_um", "the lanes are not in order from south to north")


# ============================================================================
# Routing layers in the flow settings
# ============================================================================

TCL_SET        = re.compile(r"^\s*set\s+(?:::env\()?(\w+)\)?\s+(.*?)\s*$")
MAKE_ASSIGN    = re.compile(r"^\s*(?:export\s+)?([A-Za-z_]\w*)\s*[:?+]?=\s*(.*?)\s*$")
ROUTING_LAYERS = re.compile(r"^\s*set_routing_layers\b(.*)$")
LAYER_RANGE    = re.compile(r"-(signal|clock)\s+(\S+)")
VARIABLE_USE   = re.compile(r"\$(?:::env\((\w+)\)|\{(\w+)\}|(\w+))")
LAYER_SETTING  = re.compile(r"^(max|top)_\w*routing_layer$", re.IGNORECASE)
HALO_SETTING   = re.compile(r"^macro(_place)?_halo$", re.IGNORECASE)


class Settings:

    def __init__(self) -> None:
        self.variables: dict[str, str] = {}
        self.layers: list[tuple[str, str]] = []
        self.halo: list[float] | None = None
        self.halo_source = ""


def substitute(text: str, variables: dict[str, str], where: str) -> str:
    def value(match):
        name = next(group for group in match.groups() if group)
        if name not in variables:
            raise layout_db.CheckError(f"{where}: ${name} is not set in the settings given")
        return variables[name]
    return VARIABLE_USE.sub(value, text)


def read_settings(paths: list[Path]) -> Settings:
    # Files are read in order, so a later file may use an earlier one's variables
    settings = Settings()
    for path in paths:
        if not path.is_file():
            raise layout_db.CheckError(f"settings file {path} does not exist")
        for number, raw in enumerate(path.read_text().splitlines(), start=1):
            where = f"{path}:{number}"
            line = raw.split("#", 1)[0].rstrip().rstrip(";")
            if not line.strip():
                continue

            # Router layer ranges
            routing = ROUTING_LAYERS.match(line)
            if routing:
                ranges = LAYER_RANGE.findall(routing.group(1))
                if not ranges:
                    raise layout_db.CheckError(f"{where}: set_routing_layers without a layer range")
                for kind, layer_range in ranges:
                    top = substitute(layer_range, settings.variables, where).split("-")[-1]
                    settings.layers.append((f"{where} set_routing_layers -{kind}", top))
                continue

            # Variables
            match = TCL_SET.match(line) or MAKE_ASSIGN.match(line)
            if match is None:
                continue
            name, value = match.group(1), match.group(2).strip("\"{} ")
            try:
                value = substitute(value, settings.variables, where)
            except layout_db.CheckError:
                pass
            settings.variables[name] = value
            if LAYER_SETTING.match(name):
                settings.layers.append((f"{where} {name}", substitute(value, settings.variables, where)))
            elif HALO_SETTING.match(name):
                settings.halo = halo_value(value, where)
                settings.halo_source = f"{name} at {where}"
    return settings


def halo_value(value: str, where: str) -> list[float]:
    try:
        numbers = [float(part) for part in value.split()]
    except ValueError:
        numbers = []
    if len(numbers) not in (1, 2):
        raise layout_db.CheckError(f"{where}: keep-out {value!r} is not one or two numbers")
    return numbers * 2 if len(numbers) == 1 else numbers


def check_routing_layers(report, block, level: str, layers: list[tuple[str, str]]) -> None:
    tech = block.getDb().getTech()
    limit_name = ROUTING_LAYER_LIMIT[level]
    limit = tech.findLayer(limit_name).getRoutingLevel()

    if not layers:
        report.fail("routing_layer_settings", "the settings name no top routing layer")
        return

    # Each setting, and the database's own limit once one is set
    entries = list(layers)
    stored = block.getMaxRoutingLayer()
    if stored > 0:
        entries.append(("database maximum routing layer", tech.findRoutingLayer(stored).getName()))

    above = []
    for source, name in entries:
        layer = tech.findLayer(name)
        if layer is None or layer.getRoutingLevel() == 0:
            raise layout_db.CheckError(f"{source} names {name}, which is no routing layer")
        report.note(f"{source} = {name}")
        if layer.getRoutingLevel() > limit:
            above.append(f"{source} = {name}")
    highest = max((name for _, name in entries), key=lambda name: tech.findLayer(name).getRoutingLevel())
    report.figure("top_routing_layer", highest, f"at most {limit_name}", not above)


# ============================================================================
# Scan chains
# ============================================================================

def is_scan_flop(master) -> bool:
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]
    return nets[0] if len(nets) == 1 else None


def chain_stops(net) -> list[tuple[str, object]]:
    # Buffers and inverters are followed, since placement repair may put them
    # on a chain net. Every other sink is functional fanout and is left out.
    stops = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                stops.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(master) and pin == "SI":
                stops.append(("flop", inst))
            elif layout_db.LATCH_MASTER.match(master.getName()) and pin == "D":
                stops.append(("latch", inst))
            elif master.getType().startswith("BLOCK") and re.fullmatch(r"scan_in\[\d+\]", pin):
                stops.append(("block", iterm))
            elif (layout_db.BUFFER_MASTER.match(master.getName())
                  or layout_db.INVERT_MASTER.match(master.getName())):
                after = output_net(inst)
                if after is not None:
                    pending.append(after)
    return stops


def trace_chain(block, index: int) -> dict:
    chain = {"flops": 0, "latches": 0, "lanes": [], "end": None, "visited": set(), "error": None}
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        chain["error"] = f"no net on port scan_in[{index}]"
        return chain

    net = port.getNet()
    while True:
        stops = chain_stops(net)
        if len(stops) != 1:
            found = ", ".join(kind for kind, _ in stops) or "nothing"
            chain["error"] = f"net {net.getName()} continues to {found}"
            return chain
        kind, item = stops[0]
        if kind == "port":
            chain["end"] = item
            if item != f"scan_out[{index}]":
                chain["error"] = f"ends at {item}"
            return chain
        inst = item.getInst() if kind == "block" else item
        if inst.getName() in chain["visited"]:
            chain["error"] = f"loops back to {inst.getName()}"
            return chain
        chain["visited"].add(inst.getName())
        if kind in ("flop", "latch"):
            chain["flops" if kind == "flop" else "latches"] += 1
            net = output_net(inst)
            if net is None:
                chain["error"] = f"{inst.getName()} drives no single net"
                return chain
        else:
            pin = item.getMTerm().getName()
            if pin != f"scan_in[{index}]":
                chain["error"] = f"enters {inst.getName()} at {pin}"
                return chain
            chain["lanes"].append(inst.getName())
            exit_pin = inst.findITerm(f"scan_out[{index}]")
            if exit_pin is None or exit_pin.getNet() is None:
                chain["error"] = f"{inst.getName()} has no net on scan_out[{index}]"
                return chain
            net = exit_pin.getNet()


def plural(count: int, noun: str) -> str:
    if count == 1:
        return f"1 {noun}"
    return f"{count} {noun}es" if noun.endswith("ch") else f"{count} {noun}s"


def check_chains(report, block, level: str, required: bool) -> None:
    scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    lanes = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == "hpf_lane")
    chains = [trace_chain(block, index) for index in range(SCAN_CHAINS)]

    # Chains exist once a scan input reaches anything
    reason = None
    if not scan_flops:
        reason = "the design has no scan flip-flops, so scan is not inserted yet"
    elif not any(chain["visited"] for chain in chains):
        reason = f"no scan_in port reaches a chain, so the {len(scan_flops)} scan flip-flops are not stitched yet"
    if reason:
        if required:
            report.fail("scan_chains", reason)
        else:
            report.not_run("scan_chains", reason)
        return

    traced = 0
    for index, chain in enumerate(chains):
        route = f"through {' '.join(chain['lanes'])}, " if chain["lanes"] else ""
        state = f"broken, {chain['error']}" if chain["error"] else f"ends at {chain['end']}"
        flops = plural(chain["flops"], "flip-flop")
        latches = plural(chain["latches"], "lockup latch")
        report.note(f"chain {index}: {flops}, {latches}, {route}{state}")
        if level == "hpf_top" and not chain["error"] and sorted(chain["lanes"]) != lanes:
            chain["error"] = "does not pass every lane once"
            report.note(f"chain {index}: passes {' '.join(chain['lanes']) or 'no lane'}, expected every lane once")
        traced += chain["error"] is None
    report.figure("scan_chains_complete", f"{traced}", f"{SCAN_CHAINS} of {SCAN_CHAINS}", traced == SCAN_CHAINS)

    # Lengths
    lengths = [chain["flops"] for chain in chains]
    longest = max(lengths)
    spread = 100.0 * (longest - min(lengths)) / longest if longest else 100.0
    own = "the top's own flip-flops" if level == "hpf_top" else "flip-flops"
    report.note("chain lengths " + " ".join(str(length) for length in lengths)
                + f" {own}, spread (longest - shortest) / longest")
    report.figure("scan_chain_spread_pct", f"{spread:.2f}", f"at most {CHAIN_SPREAD_PCT:.2f}",
                  spread <= CHAIN_SPREAD_PCT)

    # Scan flip-flops left out
    on_chains = set().union(*(chain["visited"] for chain in chains))
    left_out = [name for name in scan_flops if name not in on_chains]
    report.figure("scan_flops_off_chain", f"{len(left_out)}", f"0 of {len(scan_flops)}", not left_out)
    for name in left_out[:LISTED]:
        report.note(f"  {name}")


# ============================================================================
# Main
# ============================================================================

def main() -> int:
    parser = layout_db.arguments("placed design and flow settings against the floorplan and scan targets")
    parser.add_argument("--settings", type=Path, action="append", required=True,
                        help="the level's flow settings (make or Tcl), in the order the flow reads them")
    parser.add_argument("--halo", type=float, nargs=2, metavar=("X_UM", "Y_UM"),
                        help="macro keep-out where the layout stores none")
    parser.add_argument("--require-chains", action="store_true",
                        help="fail when the design has no scan chains")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layout = layout_db.load(args.layout, args.lef)
    block = layout.block
    level = layout_db.level(block)
    report = layout_db.Report(__file__, block, args.layout)
    report.note("settings " + " ".join(str(path) for path in args.settings))

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        raise layout_db.CheckError(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    if args.halo:
        halo, halo_source = args.halo, "--halo"
    else:
        halo, halo_source = settings.halo, settings.halo_source

    utilization.check_outline(report, block, level)
    check_macros(report, block, level, halo, halo_source)
    if level == "hpf_top":
        check_lane_column(report, block)
    check_pins(report, block, level)
    check_routing_layers(report, block, level, settings.layers)
    check_chains(report, block, level, args.require_chains)
    return report.finish()


if __name__ == "__main__":
    layout_db.run(__file__, main)
