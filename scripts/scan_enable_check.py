#!/usr/bin/env python3
# ============================================================================
# scan_enable_check.py : every scan flop's SE driven from scan_en
# ============================================================================
# The functional constraints make setup to every SI pin a false path, on the
# proof of tests/formal/scan_si.sby that a scan flop with SE low takes D and
# ignores SI. The false path holds for the design only where SE is low in
# the functional mode, that is where every SE pin follows the scan_en port,
# which the functional constraints hold at 0. This check reads a routed
# structural netlist (OpenROAD's write_verilog) and follows each scan flop's
# SE net back to its source: through buffers (BUF*) unchanged, through
# inverters (INV*) each inverting once. It passes only when every SE pin
# reaches the scan_en port through an even number of inverters.
#
# Blocks that the netlist instantiates without defining them (the hardened
# lanes in the top's netlist) are black boxes: their scan_en pins are
# followed in the same way, and their own flops are checked on the block's
# netlist. Every scan-flop master must be one that the proof covers, as
# tests/formal/scan_si_cells.sv lists them.
#
# Pin directions come from the LEF views: the kit's cell and SRAM LEFs as
# flow/common/library.tcl names them, and any block LEF given with --lef.
#
# Exit status: 0 when every check passed, 1 when one failed, 2 when an input
# was missing or could not be read.

import argparse
import os
from pathlib import Path
import re
import subprocess
import sys

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_flush_parse as parse  # noqa: E402

ROOT        = Path(__file__).resolve().parents[1]
LIBRARY_TCL = ROOT / "flow" / "common" / "library.tcl"
PROVEN      = ROOT / "tests" / "formal" / "scan_si_cells.sv"

# Scan flops by master name; every kit scan flop is an SDFH or SDFL cell
SCAN_FLOP   = re.compile(r"^SDF[HL]")
BUFFER      = re.compile(r"^BUF")
INVERTER    = re.compile(r"^INV")


class CheckError(Exception):
    """An input that the check cannot read in full."""


# ============================================================================
# Inputs
# ============================================================================

def kit_lefs():
    """The cell and SRAM LEFs, as the flow's own library.tcl names them."""
    script = f"source {LIBRARY_TCL}; puts [join [concat $cell_lefs $macro_lefs] \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=ROOT, env=os.environ.copy())
    if result.returncode != 0:
        raise CheckError(f"library.tcl gave no LEF list: {result.stderr.strip()}")
    return [Path(line) for line in result.stdout.split()]


def lef_directions(paths):
    """{master: {pin base name: INPUT|OUTPUT|INOUT}} from LEF files. A bus
    pin NAME[k] is kept under NAME."""
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"{path}: cannot read LEF: {error.strerror}")
        macro = None
        pin = None
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = words[1]
                masters[macro] = {}
            elif macro and words[0] == "PIN" and len(words) >= 2:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif macro and pin and words[0] == "DIRECTION":
                if len(words) < 2 or words[1] not in ("INPUT", "OUTPUT", "INOUT"):
                    raise CheckError(f"{path}:{number}: unparsed direction {line.strip()!r}")
                masters[macro][pin] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if pin and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                    pin = None
    if not masters:
        raise CheckError("no MACRO in the LEF files " + " ".join(str(p) for p in paths))
    return masters


def proven_masters(path):
    """The scan-flop masters that the SI proof instantiates."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"{path}: cannot read the proof's cell list: {error.strerror}")
    masters = set(re.findall(r"^\s*(SDF[HL]\w+)\s+\w+\s*\(", text, re.M))
    if not masters:
        raise CheckError(f"{path}: no scan-flop master listed")
    return masters


# ============================================================================
# Tracing
# ============================================================================

class Drivers:
    """The driver of every net bit of one module: a port, a constant, an
    assign or an instance output pin."""

    def __init__(self, module, directions, modules):
        self.module = module
        self.driver = {}
        self.problems = []
        for port in module.ports.values():
            if port.direction == "input":
                for bit in self.port_bits(port):
                    self.add(bit, ("port", port.name, bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.add(target, ("assign", source))
        for instance in module.instances:
            pins = self.pins_of(instance.master, directions, modules)
            for pin, bits in instance.pins.items():
                direction = pins.get(pin) if pins is not None else None
                if direction in ("OUTPUT", "INOUT", "output", "inout"):
                    for bit in bits:
                        self.add(bit, ("pin", instance, pin))
                elif direction is None and bits:
                    # Recorded, not judged: only a net on an SE path needs
                    # every pin on it known
                    for bit in bits:
                        self.add(bit, ("unknown", instance, pin))

    @staticmethod
    def port_bits(port):
        if port.width == 1 and port.msb == port.lsb == 0:
            return [port.name]
        step = -1 if port.msb >= port.lsb else 1
        return [f"{port.name}[{index}]" for index in range(port.msb, port.lsb + step, step)]

    @staticmethod
    def pins_of(master, directions, modules):
        if master in modules:
            return {name: port.direction for name, port in modules[master].ports.items()}
        return directions.get(master)

    def add(self, bit, source):
        if bit in ("0", "1"):
            return
        self.driver.setdefault(bit, []).append(source)

    def trace(self, bit, port_name):
        """Follows bit back to its source. Returns (verdict, detail, buffers,
        inverters) with verdict ok, inverted or a problem."""
        buffers = 0
        inverters = 0
        seen = set()
        while True:
            if bit in ("0", "1"):
                return "tied", f"tied to {bit}", buffers, inverters
            if bit in seen:
                return "loop", f"a loop through {bit}", buffers, inverters
            seen.add(bit)
            sources = self.driver.get(bit, [])
            known = [source for source in sources if source[0] != "unknown"]
            unknown = [source for source in sources if source[0] == "unknown"]
            if unknown:
                instance, pin = unknown[0][1], unknown[0][2]
                return "unknown", (f"net {bit} reaches {instance.name}/{pin}, a pin of "
                                   f"{instance.master} with no known direction"), buffers, inverters
            if not known:
                return "undriven", f"net {bit} has no driver", buffers, inverters
            if len(known) > 1:
                return "multiple", f"net {bit} has {len(known)} drivers", buffers, inverters
            source = known[0]
            if source[0] == "port":
                if source[1] != port_name:
                    return "port", f"port {source[2]}", buffers, inverters
                if inverters % 2:
                    return ("inverted", f"{port_name} through an odd number of inverters ({inverters})",
                            buffers, inverters)
                return "ok", port_name, buffers, inverters
            if source[0] == "assign":
                bit = source[1]
                continue
            instance, pin = source[1], source[2]
            if BUFFER.match(instance.master):
                buffers += 1
            elif INVERTER.match(instance.master):
                inverters += 1
            else:
                return "cell", f"{instance.name}/{pin} ({instance.master})", buffers, inverters
            inputs = instance.pins.get("A")
            if not inputs or len(inputs) != 1:
                return "cell", f"{instance.name} ({instance.master}) has no input A", buffers, inverters
            bit = inputs[0]


# ============================================================================
# Check
# ============================================================================

def check(netlist, top, lefs, proven_file, port_name, show):
    modules = parse.read_netlists([netlist])
    if top is None:
        # The top is the module that no other module of the file instantiates
        used = {i.master for m in modules.values() for i in m.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{netlist}: {len(tops)} top modules ({' '.join(tops)}); give --top")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{netlist}: no module {top}")
    module = modules[top]
    if port_name not in module.ports or module.ports[port_name].direction != "input":
        raise CheckError(f"{top} has no input port {port_name}")
    directions = lef_directions(lefs)
    proven = proven_masters(proven_file)
    unknown = sorted({i.master for i in module.instances
                      if i.master not in directions and i.master not in modules})
    if unknown:
        raise CheckError(f"no LEF view of {len(unknown)} masters: {' '.join(unknown[:5])}"
                         " (a block's LEF comes with --lef)")
    drivers = Drivers(module, directions, modules)

    lines = [f"# Scan enable of {top}, scripts/scan_enable_check.py",
             f"# netlist {netlist}",
             f"# every scan flop's SE and every block's {port_name} pin must reach port {port_name}",
             "# through buffers and an even number of inverters"]
    flops = []
    blocks = []
    unproven = {}
    for instance in module.instances:
        if SCAN_FLOP.match(instance.master):
            flops.append(instance)
            if instance.master not in proven:
                unproven.setdefault(instance.master, instance.name)
            continue
        pins = Drivers.pins_of(instance.master, directions, modules)
        if pins is not None and port_name in pins:
            blocks.append(instance)

    failed = False
    results = {}
    offenders = []
    depth = [0, 0]
    for kind, pin, instances in (("scan flop", "SE", flops), ("block", port_name, blocks)):
        for instance in instances:
            bits = instance.pins.get(pin)
            if not bits:
                verdict, detail, buffers, inverters = "unconnected", f"pin {pin} unconnected", 0, 0
            elif len(bits) != 1:
                verdict, detail, buffers, inverters = "width", f"pin {pin} has {len(bits)} bits", 0, 0
            else:
                verdict, detail, buffers, inverters = drivers.trace(bits[0], port_name)
            results.setdefault((kind, verdict), 0)
            results[(kind, verdict)] += 1
            if verdict == "ok":
                depth = [max(depth[0], buffers), max(depth[1], inverters)]
            else:
                offenders.append(f"{kind} {instance.name} ({instance.master}) {pin}: {verdict}, {detail}")

    def count(kind, verdict=None):
        return sum(n for (k, v), n in results.items() if k == kind and (verdict is None or v == verdict))

    flop_ok = count("scan flop", "ok")
    block_ok = count("block", "ok")
    lines.append(f"scan flops: {len(flops)}, SE from {port_name}: {flop_ok}, "
                 f"other: {len(flops) - flop_ok}")
    lines.append(f"blocks with a {port_name} pin: {len(blocks)}, from {port_name}: {block_ok}, "
                 f"other: {len(blocks) - block_ok}")
    for (kind, verdict), number in sorted(results.items()):
        if verdict != "ok":
            lines.append(f"  {kind}s {verdict}: {number}")
    lines.append(f"deepest path from {port_name}: {depth[0]} buffers, {depth[1]} inverters")
    masters = sorted({instance.master for instance in flops})
    lines.append(f"scan-flop masters: {' '.join(masters) if masters else 'none'}")
    if not flops:
        lines.append("no scan flop in the netlist")
        failed = True
    if offenders:
        failed = True
        lines.append(f"first {min(show, len(offenders))} of {len(offenders)} offenders:")
        lines += [f"  {line}" for line in offenders[:show]]
    if unproven:
        failed = True
        lines.append(f"scan-flop masters outside the SI proof ({proven_file}): "
                     + ", ".join(f"{m} (e.g. {n})" for m, n in sorted(unproven.items())))
    lines.append(f"scan enable {top}: {'FAIL' if failed else 'PASS'}")
    return lines, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description="Every scan flop's SE driven from scan_en")
    parser.add_argument("netlist", help="structural netlist of the level")
    parser.add_argument("--top", help="module to check, by default the netlist's top module")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a block that the netlist instantiates; repeat as needed")
    parser.add_argument("--no-kit-lefs", action="store_true",
                        help="read only the LEFs given, not the kit's")
    parser.add_argument("--proven", default=str(PROVEN), help="the SI proof's cell list")
    parser.add_argument("--port", default="scan_en", help="the scan enable port")
    parser.add_argument("--show", type=int, default=10, help="offenders listed")
    parser.add_argument("--report", help="file that gets the report too")
    args = parser.parse_args(argv)
    try:
        missing = [path for path in [args.netlist] + args.lef if not Path(path).is_file()]
        if missing:
            raise CheckError("missing input: " + " ".join(missing))
        lefs = ([] if args.no_kit_lefs else kit_lefs()) + [Path(path) for path in args.lef]
        missing = [str(path) for path in lefs if not path.is_file()]
        if missing:
            raise CheckError("missing LEF: " + " ".join(missing))
        lines, failed = check(args.netlist, args.top, lefs, args.proven, args.port, args.show)
    except (CheckError, parse.ParseError) as error:
        print(f"scan_enable_check: ERROR: {error}", file=sys.stderr)
        if args.report:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text(f"scan enable: ERROR: {error}\n")
        return 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
