#!/usr/bin/env python3
# ============================================================================
# reset_sim.py : four-state reset simulation of a gate-level netlist
# ============================================================================
# Builds sim/reset/reset_tb.sv around the routed netlist of a level with
# Icarus Verilog (iverilog -g2012, zero delay), and runs it once for each
# reset port of the level alone. Every register and SRAM word starts at X.
# The reset under test is held low over the shortest reset that
# "Barramundi-HPF ports, registers and timing", section 4.1 allows (three
# cycles of its clock), while the other reset port is held inactive from
# time 0, the clocks run, and the level is in function mode. After the
# release the run goes on for a stated number of cycles, and every control
# output that the reset must make known is sampled in every cycle of its
# clock. An X or Z on one of them in any cycle from the one in which the
# last register of the level takes the reset (LEVELS below) to the end
# fails the run ("Barramundi-HPF specification", section 13.4, four-state
# reset simulation).
#
# Cell models. sim/kit_cells.sv covers five masters only, in their RVT
# flavour, and its latches hold their state when the clock is X, so it
# would hide an unknown. The models here are the kit's own Verilog models,
# read where the platform keeps them ($FLOW_HOME/platforms/asap7/verilog/
# stdcell, the RVT files). They are gate primitives and the kit's UDP tables:
#   - each gate gives X unless its known inputs decide the output
#     (an AND with a 0 input gives 0, with a 1 and an X gives X);
#   - a flop that sees a rising clock edge with X on its next-state
#     function (D, SE or SI) loads X; a clock step from 0 or 1 to X keeps
#     the state only where it equals the next state, otherwise X, and a
#     step from X to 1 loads the next state when the clock came from 0;
#   - a latch is transparent with its clock low and loads X from an X
#     input; a clock gate's enable latch works the same way, and its
#     output is the AND of the clock and the latch, so an unknown enable
#     gives an unknown gated clock.
# So an X on a flop's D, or on the logic of its synchronous reset, reaches
# its output: the kit's flops have no asynchronous reset, and every reset
# of the design is logic in front of D. The kit's Verilog comes only in
# the RVT flavour. An LVT or SLVT cell has the pins and function of the RVT
# cell of the same name, so it takes the RVT model under its own name.
# Flop and latch outputs get a 10 ps delay, and so do SRAM outputs
# (sim/reset/reset_sram.v), so that in a zero-delay run every clock tree
# has settled before a register output moves. Physical-only cells (tap,
# fill, decap) have no function and get empty modules. SRAM macros use
# sim/reset/<macro>.v, four-state models with the function of
# sim/<macro>.sv. Any other master stops the run with an error.
#
# Exit status: 0 when every run passed, 1 when one failed, 2 when an input
# was missing or could not be read, or a tool failed or timed out. Each of
# these writes a report whose last line is "reset <level>: PASS" or
# "reset <level>: FAIL (...)".

import argparse
import math
import os
from pathlib import Path
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT      = Path(__file__).resolve().parents[1]
BENCH_DIR = ROOT / "sim" / "reset"
BENCH     = BENCH_DIR / "reset_tb.sv"

# Clock-to-output delay of the flop, latch and SRAM models, ps
CLK_TO_Q_PS = 10

# Samples fall this fraction of a period after each rising edge of their
# clock (sim/reset/reset_tb.sv)
SAMPLE_FRACTION = 0.75

# Physical-only cells of the kit: no pins that carry a function
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
KIT_CELL      = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Seconds allowed for the compile and for each run
COMPILE_TIMEOUT = 900
RUN_TIMEOUT     = 1200


# ============================================================================
# Levels
# ============================================================================
# Control outputs are the valid, ready, response and handshake outputs of
# "Barramundi-HPF ports, registers and timing": section 1 (top ports) and
# section 5 (lane ports). Data buses that a valid or a handshake qualifies
# (cand_data, ahb_hrdata, cfg_rdata) and the scan outputs, which carry
# chain data in shift only, are reported for information and not judged.
#
# Which reset makes which output known follows section 4.1 of the same
# document (Resets): rst_n alone resets the core domain, whose outputs at
# the top are in_ready and cand_valid; hresetn alone resets the AHB slave,
# whose ahb_hreadyout is high and ahb_hresp OKAY while it is in reset. The
# lane has one reset, rst_n, a synchronous input registered at the top
# (section 5), which resets all of it. An output that a reset does not
# make known is sampled and reported, not judged.
#
# Held inputs: function mode (section 4.2: test_mode and scan_en low, and
# test_clk low, which section 1 says the tester does in function mode), an
# idle bus with ahb_hready high, as section 4.1 requires while hresetn is
# asserted, and a candidate sink that is ready. Every other input is held at
# 0, and every reset port other than the one under test at 1.
#
# Run length after the release, in cycles of the reset's own clock:
#   top rst_n    2,100 clk cycles: in_ready must be high again by 2,064
#                cycles after rst_n (section 2.1, the tail-store sweep), so
#                the run covers the sweep and its end.
#   top hresetn  256 hclk cycles: the AHB side's reset and its round trip
#                through the command handshake (two synchronizers each
#                way) take about ten hclk cycles, and STATUS.CORE_RESET
#                settles within twelve (section 3.2). The core domain is
#                not reset, and the run shows whether its unknowns reach
#                the AHB outputs through the handshake.
#   lane rst_n   512 clk cycles: the lane has no sweep after reset.
#
# Judged from: the cycle after the release in which the last register of
# the level takes the reset, as "Barramundi-HPF specification", section
# 4.4 (Resets) places the reset registers. Cycle n is the n-th rising edge
# of the reset's clock after the release, and from it to the end of the run
# every judged output must be 0 or 1 in every cycle of its own clock.
#   top rst_n    4: the two-flop synchronizer gives the core reset up to
#                cycle 2, each lane's reset register at the top passes it
#                on in cycle 3, and the lane's own register in cycle 4.
#   top hresetn  2: the two-flop synchronizer.
#   lane rst_n   1: the lane's own reset register.
#
# Hold: section 4.1 says a reset must be held low for at least three cycles
# of its clock, so each reset is held over exactly three rising edges of
# its clock (the shortest allowed); --hold-cycles changes it.

LEVELS = {
    "lane": {
        "module":  "hpf_lane",
        # name, period ps, first rising edge ps
        "clocks":  [("clk", 909.0, 227.3)],
        "resets":  {"rst_n": "clk"},
        "run":     {"rst_n": 512},
        "settle":  {"rst_n": 1},
        "held":    {"scan_en": 0, "cand_ready": 1},
        # output: (clock, resets after which it must be known)
        "control": {
            "seg_ready":  ("clk", ("rst_n",)),
            "cand_valid": ("clk", ("rst_n",)),
            "cfg_busy":   ("clk", ("rst_n",)),
        },
        "data":    ("cand_data", "cfg_rdata", "scan_out"),
    },
    "top": {
        "module":  "hpf_top",
        # hclk's first edge is not a whole number of clk periods away from
        # clk's, so the two never share an edge
        "clocks":  [("clk", 909.0, 227.3), ("hclk", 1818.0, 640.7)],
        "resets":  {"rst_n": "clk", "hresetn": "hclk"},
        "run":     {"rst_n": 2100, "hresetn": 256},
        "settle":  {"rst_n": 4, "hresetn": 2},
        "held":    {"test_mode": 0, "scan_en": 0, "test_clk": 0, "ahb_hready": 1,
                    "ahb_hsel": 0, "ahb_htrans": 0, "cand_ready": 1, "in_valid": 0},
        "control": {
            "in_ready":      ("clk", ("rst_n",)),
            "cand_valid":    ("clk", ("rst_n",)),
            "ahb_hreadyout": ("hclk", ("hresetn",)),
            "ahb_hresp":     ("hclk", ("hresetn",)),
        },
        "data":    ("cand_data", "ahb_hrdata", "scan_out"),
    },
}

DEFAULT_HOLD = 3


class ResetError(Exception):
    """An input, tool or run that stops the simulation before it can judge."""


def log(message):
    print(message, flush=True)


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"wire", "reg", "tri", "supply0", "supply1", "assign", "parameter",
                "localparam", "defparam", "specify", "integer", "logic", "genvar"}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}       # name: (direction, width)
        self.masters = {}     # master: instance count


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    """The modules of a structural netlist, with their ports and the
    masters that they instantiate."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ResetError(f"cannot read netlist {path}: {error}")
    tokens = TOKEN.findall(strip_comments(text))
    modules = {}
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "module":
            raise ResetError(f"{path}: expected 'module', found '{tokens[index]}'")
        if index + 1 >= count:
            raise ResetError(f"{path}: module without a name")
        module = Module(tokens[index + 1], path)
        if module.name in modules:
            raise ResetError(f"{path}: module {module.name} is defined twice")
        index += 2
        # Header up to its semicolon
        while index < count and tokens[index] != ";":
            index += 1
        index += 1
        statement = []
        while index < count and tokens[index] != "endmodule":
            token = tokens[index]
            index += 1
            if token != ";":
                statement.append(token)
                continue
            read_statement(module, statement, path)
            statement = []
        if index >= count:
            raise ResetError(f"{path}: module {module.name} has no endmodule")
        if statement:
            raise ResetError(f"{path}: module {module.name} ends inside a statement")
        index += 1
        modules[module.name] = module
    if not modules:
        raise ResetError(f"{path}: no module")
    return modules


def read_statement(module, statement, path):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout"):
        width = 1
        names = statement[1:]
        if names and names[0] in ("wire", "reg", "logic"):
            names = names[1:]
        if names and names[0] == "[":
            close = names.index("]")
            bounds = "".join(names[1:close])
            match = re.fullmatch(r"(\d+):(\d+)", bounds)
            if not match:
                raise ResetError(f"{path}: unparsed port range [{bounds}] in {module.name}")
            width = abs(int(match.group(1)) - int(match.group(2))) + 1
            names = names[close + 1:]
        for name in names:
            if name == ",":
                continue
            module.ports[name.lstrip("\\")] = (head, width)
        return
    if head in DECLARATIONS:
        return
    # An instance: MASTER [#(...)] NAME ( ... )
    if not re.fullmatch(r"[A-Za-z_][\w$]*", head) or len(statement) < 3:
        raise ResetError(f"{path}: unparsed statement in {module.name}: {' '.join(statement[:6])}")
    module.masters[head] = module.masters.get(head, 0) + 1


# ============================================================================
# Models
# ============================================================================

def platform_cell_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ResetError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise ResetError(f"no kit cell models (asap7sc7p5t_*_RVT_*.v) in {folder}")
    return files


def platform_cells(files):
    """{RVT cell name: module text} and {primitive name: text} of the kit's
    Verilog models."""
    cells = {}
    primitives = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\b", text, re.M | re.S):
            cells[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return cells, primitives


def delayed_outputs(name, text):
    """The model with CLK_TO_Q_PS on each output of a flop or latch. A clock
    gate's output is a clock and keeps zero delay."""
    if not re.search(r"\baltos_(dff|latch)\w*\s*\(", text):
        return text
    outputs = []
    for match in re.finditer(r"^\s*output\s+([^;]+);", text, re.M):
        outputs += [port.strip() for port in match.group(1).split(",")]
    if "GCLK" in outputs:
        return text
    for port in outputs:
        pattern = re.compile(r"^(\s*)buf\s*\(\s*" + re.escape(port) + r"\s*,", re.M)
        if len(pattern.findall(text)) != 1:
            raise ResetError(f"cell model {name}: no single buffer drives output {port}, "
                             "so its clock-to-output delay cannot be placed")
        text = pattern.sub(lambda match: f"{match.group(1)}buf #({CLK_TO_Q_PS / 1000.0}) ({port},", text)
    return text


def project_models():
    """{module name: file} of the SRAM models in sim/reset/."""
    models = {}
    for path in sorted(BENCH_DIR.glob("*.v")):
        for match in re.finditer(r"^module\s+(\w+)", path.read_text(), re.M):
            models[match.group(1)] = path
    return models


def elaborated(modules, top):
    """{master: instances in the elaborated design under top}."""
    counts = {}

    def visit(module, copies):
        for master, number in module.masters.items():
            if master in modules:
                visit(modules[master], copies * number)
            else:
                counts[master] = counts.get(master, 0) + copies * number

    visit(modules[top], 1)
    return counts


def resolve_masters(modules, top, out_dir):
    """Writes the cell model file for every kit master of the netlists and
    returns (the model files to compile, a line per kind of model). Stops on
    any master that nothing models."""
    masters = elaborated(modules, top)
    sram_models = project_models()
    kit_files = platform_cell_files()
    kit, primitives = platform_cells(kit_files)
    physical = []
    kit_used = []
    project_used = set()
    unknown = []
    for master in sorted(masters):
        if master in modules:
            continue
        if PHYSICAL_CELL.match(master):
            physical.append(master)
        elif master in sram_models:
            project_used.add(sram_models[master])
        elif KIT_CELL.match(master) and KIT_CELL.match(master).group(1) + "_ASAP7_75t_R" in kit:
            kit_used.append(master)
        else:
            unknown.append(master)
    if unknown:
        raise ResetError("no model for master " + ", ".join(
            f"{master} ({masters[master]} instances)" for master in unknown))
    if project_used:
        project_used.add(BENCH_DIR / "reset_sram.v")

    lines = ["// Kit cell models for the reset simulation, written by scripts/reset_sim.py",
             "// from the kit's RVT Verilog models:"]
    lines += [f"//   {path}" for path in kit_files]
    lines += [f"// LVT and SLVT cells take the RVT model under their own name. Flop and",
              f"// latch outputs have a {CLK_TO_Q_PS} ps delay. Physical-only cells are empty.",
              "`timescale 1ns/10ps", ""]
    used_primitives = set()
    for master in kit_used:
        text = kit[KIT_CELL.match(master).group(1) + "_ASAP7_75t_R"]
        used_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", text))
    for name in sorted(used_primitives):
        if name not in primitives:
            raise ResetError(f"kit cell models use primitive {name}, which they do not define")
        lines += [primitives[name], ""]
    for master in kit_used:
        rvt = KIT_CELL.match(master).group(1) + "_ASAP7_75t_R"
        text = delayed_outputs(master, kit[rvt])
        text = re.sub(r"^module\s+" + re.escape(rvt) + r"\b", f"module {master}", text, count=1, flags=re.M)
        lines += [text, ""]
    for master in physical:
        lines += [f"module {master};", "endmodule", ""]
    cell_file = out_dir / "kit_cells.v"
    cell_file.write_text("\n".join(lines) + "\n")

    summary = [f"kit cells: {len(kit_used)} masters, "
               f"{sum(masters[m] for m in kit_used)} instances, "
               f"kit Verilog models (RVT) from {kit_files[0].parent}",
               f"physical-only cells: {len(physical)} masters, "
               f"{sum(masters[m] for m in physical)} instances, empty modules",
               f"SRAM macros: " + (", ".join(
                   f"{m} x{masters[m]}" for m in sorted(masters) if m in sram_models) or "none")
               + " (sim/reset)"]
    return [cell_file] + sorted(project_used), summary


# ============================================================================
# Bench
# ============================================================================

def level_include(level, top):
    """reset_level.svh: the level's clocks, resets, held inputs, watched
    outputs and DUT instance, from the level table and the netlist's ports."""
    ports = top.ports
    clocks = [name for name, _, _ in level["clocks"]]
    missing = [name for name in clocks + list(level["resets"]) + list(level["control"])
               if name not in ports]
    if missing:
        raise ResetError(f"{top.name} in {top.path} has no port {', '.join(missing)}")
    for name in clocks + list(level["resets"]):
        if ports[name] != ("input", 1):
            raise ResetError(f"{top.name}: {name} is not a one-bit input")
    for name in level["control"]:
        if ports[name] != ("output", 1):
            raise ResetError(f"{top.name}: control output {name} is not a one-bit output")
    held_missing = [name for name in level["held"] if name not in ports]
    if held_missing:
        raise ResetError(f"{top.name} has no input {', '.join(held_missing)}")

    resets = list(level["resets"])
    out = ["// Written by scripts/reset_sim.py for " + top.name + ", from " + str(top.path), ""]
    out.append(f"localparam integer CLOCKS = {len(clocks)};")
    out.append("")
    out.append(f"reg [CLOCKS-1:0] clock;")
    out.append("")
    out.append("function real clock_period_ps(input integer k);")
    out.append("  case (k)")
    for number, (name, period, _) in enumerate(level["clocks"]):
        out.append(f"    {number}: clock_period_ps = {period};  // {name}")
    out.append("    default: clock_period_ps = 0.0;")
    out.append("  endcase")
    out.append("endfunction")
    out.append("")
    out.append("function real clock_first_edge_ps(input integer k);")
    out.append("  case (k)")
    for number, (name, _, first) in enumerate(level["clocks"]):
        out.append(f"    {number}: clock_first_edge_ps = {first};  // {name}")
    out.append("    default: clock_first_edge_ps = 0.0;")
    out.append("  endcase")
    out.append("endfunction")
    out.append("")
    out.append("task wait_rising(input integer k);")
    out.append("  case (k)")
    for number in range(len(clocks)):
        out.append(f"    {number}: @(posedge clock[{number}]);")
    out.append("  endcase")
    out.append("endtask")
    out.append("")
    out.append("function integer reset_index(input string name);")
    out.append("  reset_index = -1;")
    for number, name in enumerate(resets):
        out.append(f"  if (name == \"{name}\") reset_index = {number};")
    out.append("endfunction")
    out.append("")
    out.append("function integer reset_clock(input integer r);")
    out.append("  case (r)")
    for number, name in enumerate(resets):
        out.append(f"    {number}: reset_clock = {clocks.index(level['resets'][name])};  // {name}")
    out.append("    default: reset_clock = 0;")
    out.append("  endcase")
    out.append("endfunction")
    out.append("")

    inputs = sorted(name for name, (direction, _) in ports.items()
                    if direction == "input" and name not in clocks)
    outputs = sorted(name for name, (direction, _) in ports.items() if direction != "input")
    for name in inputs:
        width = ports[name][1]
        out.append(f"reg  [{width - 1}:0] in_{name};")
    for name in outputs:
        width = ports[name][1]
        out.append(f"wire [{width - 1}:0] out_{name};")
    out.append("")
    out.append("task hold_inputs;")
    out.append("  begin")
    for name in inputs:
        value = 1 if name in level["resets"] else level["held"].get(name, 0)
        out.append(f"    in_{name} = {value};")
    out.append("  end")
    out.append("endtask")
    out.append("")
    out.append("task set_reset(input integer r, input reg value);")
    out.append("  case (r)")
    for number, name in enumerate(resets):
        out.append(f"    {number}: in_{name} = value;")
    out.append("  endcase")
    out.append("endtask")
    out.append("")
    out.append("task write_watched(input integer fd, input integer k);")
    out.append("  case (k)")
    for number, clock in enumerate(clocks):
        watched = [name for name, (domain, _) in level["control"].items() if domain == clock]
        out.append(f"    {number}: begin")
        for name in watched:
            out.append(f"      $fwrite(fd, \" {name}=%b\", out_{name});")
        out.append("    end")
    out.append("  endcase")
    out.append("endtask")
    out.append("")
    out.append("task write_outputs(input integer fd);")
    out.append("  begin")
    for name in outputs:
        out.append(f"    $fwrite(fd, \" {name}=%b\", out_{name});")
    out.append("  end")
    out.append("endtask")
    out.append("")
    connections = []
    for name in sorted(ports):
        if name in clocks:
            connections.append(f"  .{escaped(name)} (clock[{clocks.index(name)}])")
        elif ports[name][0] == "input":
            connections.append(f"  .{escaped(name)} (in_{name})")
        else:
            connections.append(f"  .{escaped(name)} (out_{name})")
    out.append(f"{top.name} dut (")
    out.append(",\n".join(connections))
    out.append(");")
    return "\n".join(out) + "\n"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# ============================================================================
# Build and run
# ============================================================================

def tool_version():
    try:
        result = subprocess.run(["iverilog", "-V"], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ResetError(f"iverilog cannot be run: {error}")
    first = (result.stdout or result.stderr).splitlines()
    return first[0].strip() if first else "iverilog, version unknown"


def compile_bench(level, modules, netlists, out_dir):
    top = modules.get(level["module"])
    if top is None:
        raise ResetError(f"no module {level['module']} in {', '.join(map(str, netlists))}")
    (out_dir / "reset_level.svh").write_text(level_include(level, top))
    model_files, summary = resolve_masters(modules, top.name, out_dir)
    image = out_dir / "reset.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_tb", "-I", str(out_dir),
               str(BENCH)] + [str(path) for path in netlists] + [str(path) for path in model_files]
    compile_log = out_dir / "compile.log"
    log(f"reset: compiling {top.name} with Icarus, log in {compile_log}")
    result, seconds = run_timed(command, COMPILE_TIMEOUT, "iverilog")
    compile_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise ResetError(f"iverilog failed (exit {result.returncode}): "
                         + ("; ".join(errors[:3]) or f"see {compile_log}"))
    return image, summary, seconds


def run_timed(command, timeout, what):
    """Runs a command with a time-out; returns its result and its time in s."""
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ResetError(f"{what} did not finish within {timeout} s")
    return result, time.monotonic() - start


def run_reset(image, reset, hold, run, out_dir, vcd=False):
    record = out_dir / f"{reset}.record"
    run_log = out_dir / f"{reset}.log"
    if record.exists():
        record.unlink()
    command = ["vvp", "-n", str(image), f"+reset={reset}", f"+hold={hold}", f"+run={run}",
               f"+record={record}"]
    if vcd:
        command.append(f"+vcd={out_dir / (reset + '.vcd')}")
    result, seconds = run_timed(command, RUN_TIMEOUT, f"the {reset} run")
    run_log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    bench_errors = [line for line in result.stdout.splitlines() if "ERROR" in line]
    if result.returncode != 0 or bench_errors:
        raise ResetError(f"the {reset} run failed (exit {result.returncode}): "
                         + ("; ".join(bench_errors) or f"see {run_log}"))
    if not record.exists():
        raise ResetError(f"the {reset} run wrote no record, see {run_log}")
    return record, seconds


# ============================================================================
# Judgement
# ============================================================================

class Run:
    """What the record of one reset's run says."""

    def __init__(self, reset):
        self.reset = reset
        self.hold = None
        self.run = None
        self.release_time = None
        self.release_edges = None
        self.samples = {}     # output: [(clock index, edge, time, value)]
        self.final = {}
        self.done = False


def read_record(path, reset, clocks):
    result = Run(reset)
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        where = f"{path}:{number}"
        if not fields:
            raise ResetError(f"{where}: empty line")
        kind = fields[0]
        try:
            if kind == "start" and len(fields) == 4:
                if fields[1] != reset:
                    raise ResetError(f"{where}: record of {fields[1]}, not {reset}")
                result.hold, result.run = int(fields[2]), int(fields[3])
            elif kind == "sample" and len(fields) >= 4:
                clock, edge, stamp = int(fields[1]), int(fields[2]), float(fields[3])
                for name, value in (pair_of(field, where) for field in fields[4:]):
                    result.samples.setdefault(name, []).append((clock, edge, stamp, value))
            elif kind == "release" and len(fields) == 2 + len(clocks):
                result.release_time = float(fields[1])
                result.release_edges = [int(field) for field in fields[2:]]
            elif kind == "final" and len(fields) >= 2:
                for name, value in (pair_of(field, where) for field in fields[2:]):
                    result.final[name] = value
            elif kind == "done" and len(fields) == 1:
                result.done = True
            else:
                raise ResetError(f"{where}: unparsed record line: {line[:80]}")
        except ValueError:
            raise ResetError(f"{where}: unparsed record line: {line[:80]}")
    if result.hold is None or result.release_edges is None or not result.done:
        raise ResetError(f"{path}: the record is incomplete (no start, release or done line)")
    return result


def pair_of(field, where):
    match = re.fullmatch(r"([\w$]+)=([01xzXZ]+)", field)
    if not match:
        raise ResetError(f"{where}: unparsed value {field}")
    return match.group(1), match.group(2).lower()


def unknown(value):
    return any(bit in "xz" for bit in value)


def judge(level, record):
    """Lines of the report for one reset's run, and its failures."""
    clocks = [name for name, _, _ in level["clocks"]]
    reset_clock = level["resets"][record.reset]
    periods = {name: period for name, period, _ in level["clocks"]}
    firsts = {name: first for name, _, first in level["clocks"]}
    settle = level["settle"][record.reset]
    # The judged window opens at rising edge number settle of the reset's
    # clock after the release; on another clock, at its first rising edge
    # from that time on
    period = periods[reset_clock]
    after_release = math.floor((record.release_time - firsts[reset_clock]) / period) + 1
    opens_ps = firsts[reset_clock] + (after_release + settle - 1) * period
    lines = []
    failures = []
    lines.append(f"  {'output':<15} {'clock':<6} {'judged cycles':<14} {'unknown cycles':<16} "
                 f"{'known from':<11} {'at end':<7} verdict")
    for name, (clock, resets) in level["control"].items():
        index = clocks.index(clock)
        samples = record.samples.get(name, [])
        cycles = [(edge - record.release_edges[index], stamp, value) for _, edge, stamp, value in samples]
        after = [(cycle, stamp, value) for cycle, stamp, value in cycles if cycle >= 1]
        expected = least_samples(level, record.run, reset_clock, clock)
        if len(after) < expected:
            raise ResetError(f"{record.reset} run: {len(after)} samples of {name} after the release, "
                             f"fewer than the {expected} that the run should give")
        judged = record.reset in resets
        edge_of = SAMPLE_FRACTION * periods[clock]
        window = [(cycle, value) for cycle, stamp, value in after if stamp - edge_of >= opens_ps - 1.0]
        bad = [cycle for cycle, value in window if unknown(value)]
        last_unknown = max((cycle for cycle, _, value in cycles if unknown(value)), default=None)
        if last_unknown is None:
            known_from = f"{cycles[0][0]}"
        elif last_unknown == cycles[-1][0]:
            known_from = "never"
        else:
            known_from = f"{last_unknown + 1}"
        end_value = record.final.get(name)
        if end_value is None:
            raise ResetError(f"{record.reset} run: no final value of {name}")
        if not judged:
            verdict = "not judged"
            start = "none"
            unknown_count = f"{sum(unknown(value) for _, _, value in after)} of {len(after)}"
        elif not window:
            raise ResetError(f"{record.reset} run: no sample of {name} in the judged window")
        else:
            start = f"{window[0][0]} to {window[-1][0]}"
            unknown_count = f"{len(bad)} of {len(window)}"
            if bad:
                verdict = f"FAIL (X or Z, first in cycle {bad[0]}, last in cycle {bad[-1]})"
                failures.append(f"{name} unknown after {record.reset}")
            else:
                verdict = "PASS"
        lines.append(f"  {name:<15} {clock:<6} {start:<14} {unknown_count:<16} "
                     f"{known_from:<11} {end_value:<7} {verdict}")
    lines.append("  Cycle n is the sample after the n-th rising edge of the output's clock after "
                 "the release. 'unknown cycles'")
    lines.append("  counts the judged cycles, or for an output not judged every cycle after the "
                 "release. 'known from' is the")
    lines.append("  first cycle from which the output stays 0 or 1 to the end.")
    # Data outputs at the end, for information
    data = []
    for name in level["data"]:
        value = record.final.get(name)
        if value is None:
            continue
        data.append(f"{name} {sum(bit in 'xz' for bit in value)} of {len(value)} bits unknown")
    if data:
        lines.append("  Data outputs at the end (not judged): " + "; ".join(data))
    return lines, failures


def least_samples(level, run, reset_clock, clock):
    """The fewest samples of an output on clock that a run of run cycles of
    reset_clock gives after the release: its whole cycles in the run, less
    one for the last, whose sample may fall after the end."""
    periods = {name: period for name, period, _ in level["clocks"]}
    return max(1, int(run * periods[reset_clock] / periods[clock]) - 1)


def first_high(record, name, clock_index):
    for _, edge, _, value in record.samples.get(name, []):
        cycle = edge - record.release_edges[clock_index]
        if cycle >= 1 and value == "1":
            return cycle
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset simulation of a level's gate-level netlist in Icarus; "
                    "the report is OUT/reset.txt.")
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; the top takes its own and the lane's")
    parser.add_argument("--out", required=True, help="output folder; the report is reset.txt")
    parser.add_argument("--hold-cycles", type=int, default=DEFAULT_HOLD,
                        help="rising edges of its clock while a reset is low (default 3, "
                             "the shortest that the ports document allows)")
    parser.add_argument("--vcd", action="store_true",
                        help="also dump every net of the level's own module to <reset>.vcd, "
                             "to trace an unknown back")
    parser.add_argument("-j", "--jobs", type=int, default=2, help="runs side by side")
    args = parser.parse_args()

    level = LEVELS[args.level]
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    report = out_dir / "reset.txt"
    # A report left from an earlier run never stands for this one
    if report.exists():
        report.unlink()
    name = level["module"]
    lines = [f"Four-state reset simulation of {name}",
             "Netlists: " + ", ".join(args.netlist)]
    status = 2
    try:
        if args.hold_cycles < 1:
            raise ResetError("--hold-cycles must be 1 or more")
        modules = {}
        for path in args.netlist:
            if not Path(path).is_file():
                raise ResetError(f"missing netlist {path}")
            for module_name, module in read_netlist(path).items():
                if module_name in modules:
                    raise ResetError(f"module {module_name} is defined in {modules[module_name].path} "
                                     f"and in {path}")
                modules[module_name] = module
        version = tool_version()
        image, summary, compile_seconds = compile_bench(level, modules, args.netlist, out_dir)
        lines.append(f"Simulator: {version}, zero delay, compile {compile_seconds:.0f} s")
        lines += ["Models: " + line for line in summary]
        held = ", ".join(f"{port}={value}" for port, value in level["held"].items()
                         if port in modules[name].ports)
        lines.append(f"Function mode, held inputs: {held}; every other input 0")
        clocks = ", ".join(f"{clock} {period:.0f} ps from {first} ps"
                           for clock, period, first in level["clocks"])
        lines.append(f"Clocks: {clocks}")

        resets = list(level["resets"])
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {reset: pool.submit(run_reset, image, reset, args.hold_cycles,
                                          level["run"][reset], out_dir, args.vcd)
                       for reset in resets}
            results = {reset: future.result() for reset, future in futures.items()}

        failures = []
        clocks = [clock for clock, _, _ in level["clocks"]]
        for reset in resets:
            record_path, seconds = results[reset]
            record = read_record(record_path, reset, clocks)
            others = [other for other in resets if other != reset]
            clock = level["resets"][reset]
            lines.append("")
            lines.append(f"{reset} alone: low from 0 ps over {record.hold} rising edges of {clock}, "
                         f"released at {record.release_time:.1f} ps, run to {record.run} {clock} cycles "
                         f"after the release ({seconds:.0f} s)"
                         + (f"; {', '.join(others)} held high from 0 ps" if others else ""))
            run_lines, run_failures = judge(level, record)
            lines += run_lines
            if "in_ready" in level["control"] and reset in level["control"]["in_ready"][1]:
                cycle = first_high(record, "in_ready", clocks.index("clk"))
                lines.append("  in_ready first reads 1 in cycle "
                             + (f"{cycle}" if cycle is not None else "none of the run")
                             + " after the release (for information)")
            failures += run_failures
        lines.append("")
        if failures:
            lines.append(f"reset {name}: FAIL ({'; '.join(failures)})")
            status = 1
        else:
            judged = sum(len(resets_of) for _, resets_of in level["control"].values())
            lines.append(f"reset {name}: PASS ({judged} control outputs known in every cycle "
                         f"after their reset, from an all-X start)")
            status = 0
    except ResetError as error:
        lines.append("")
        lines.append(f"Error: {error}")
        lines.append(f"reset {name}: FAIL (could not run: {error})")
        status = 2
    except Exception as error:
        # A crash of the script is a failure too, never a silent pass
        lines.append("")
        lines.append(f"Error: the script stopped: {error!r}")
        lines.append(f"reset {name}: FAIL (could not run: the script stopped)")
        status = 2
        report.write_text("\n".join(lines) + "\n")
        raise
    report.write_text("\n".join(lines) + "\n")
    log("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
