#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : gate-level scan chain flush and shift-slot dump
# ============================================================================
# flush      Builds tb/scan/scan_flush_tb.sv around a gate-level netlist with
#            Verilator (zero delay), shifts a pseudo-random pattern through
#            every chain with scan_en at 1, and compares each chain's length
#            and polarity, measured at scan_out, with its chain description.
#            Every SRAM macro's ce_in and we_in are watched in every cycle
#            (DR-07). Verilator has two states only, so X is sought two
#            ways: the flush runs twice, from two random initial states, so
#            that a scan_out bit that depends on uninitialized state fails
#            the pattern match in at least one run; and every net bit that
#            a cell or port reads must have exactly one driver, because an
#            undriven net reads 0 in Verilator where it is X in a four-state
#            simulator.
# shift-vcd  Runs the same bench with random scan data and dumps one 2 ns
#            shift slot, from a rising shift clock edge, as a VCD of every
#            net of the netlist, with the window in ps beside it.
# check      Judges flush records already made, without simulating.
#
# Kit cell models are made from the kit's Liberty (corner TT, the flavours
# of flow/common/library.tcl) by Yosys read_liberty. read_liberty leaves out
# the integrated clock gates, which get the model of their Liberty
# statetable here. SRAM macros use sim/<macro>.sv.
#
# Exit status: 0 when every check passed, 1 when one failed, 2 when an
# input was missing or could not be read, or a tool failed.

import argparse
import gzip
import hashlib
import os
from pathlib import Path
import re
import subprocess
import sys
import time

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_flush_parse as parse  # noqa: E402

ROOT         = Path(__file__).resolve().parents[1]
BENCH        = ROOT / "tb" / "scan" / "scan_flush_tb.sv"
VLT          = ROOT / "tb" / "scan" / "scan_flush.vlt"
LIBRARY_TCL  = ROOT / "flow" / "common" / "library.tcl"
SIM_DIR      = ROOT / "sim"
CORNER       = "TT"

# The pattern must match over this many strobes at the measured delay
MATCH_WINDOW = 256
# Delays are searched up to this many cycles beyond the longest expected chain
SEARCH_MARGIN = 64

# Ports that the bench drives itself in each mode; every other input is held
# at 0, and the active-low resets at 1 (inactive).
MODE_PORTS = {
    "lane": ("clk", "scan_en", "scan_in", "scan_out"),
    "top":  ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"),
}
HELD_HIGH = ("rst_n", "hresetn")

# Integrated clock gate: the statetable of the kit's ICG cells
# (latch_posedge_precontrol): IQ follows ENA | SE while CLK is low, and
# GCLK = CLK & IQ.
ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


class FlushError(Exception):
    """An input, tool or run that stops the flush before it can judge."""


def log(message):
    print(message, flush=True)


# ============================================================================
# Kit cell models
# ============================================================================

def liberty_files():
    """The standard-cell Liberty files of the corner, as the flow's own
    library.tcl names them."""
    script = f"source {LIBRARY_TCL}; puts [join [cell_liberty {CORNER}] \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            cwd=ROOT, env=os.environ.copy())
    if result.returncode != 0:
        raise FlushError(f"library.tcl gave no Liberty list: {result.stderr.strip()}")
    files = [Path(line) for line in result.stdout.split()]
    missing = [str(path) for path in files if not path.exists()]
    if not files or missing:
        raise FlushError(f"Liberty files missing: {' '.join(missing) or 'none listed'}")
    return files


def liberty_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def icg_cells(files):
    """Names of the cells that the Liberty gives as latch_posedge_precontrol
    clock gates with pins CLK, ENA, SE and GCLK."""
    names = set()
    for path in files:
        text = liberty_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if not re.search(r"clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", body):
                continue
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            if {"CLK", "ENA", "SE", "GCLK"} <= pins and 'state_function : "CLK & IQ"' in body:
                names.add(name)
    return names


def cell_models(cache_dir):
    """The model file of every kit cell, made once a Liberty set and kept in
    cache_dir. Returns {master: module text}."""
    files = liberty_files()
    digest = hashlib.sha256()
    for path in files:
        stat = path.stat()
        digest.update(f"{path} {stat.st_size} {int(stat.st_mtime)}\n".encode())
    digest.update(Path(__file__).read_bytes())
    key = digest.hexdigest()[:16]
    cache_dir.mkdir(parents=True, exist_ok=True)
    models = cache_dir / f"kit_cells_{CORNER}.v"
    stamp = cache_dir / f"kit_cells_{CORNER}.v.inputs"
    if not (models.exists() and stamp.exists() and stamp.read_text().strip() == key):
        log(f"models: kit cells from {len(files)} Liberty files with yosys read_liberty")
        raw = cache_dir / f"read_liberty_{CORNER}.{os.getpid()}.v"
        commands = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
        commands += f" write_verilog -noattr {raw}"
        result = subprocess.run(["yosys", "-p", commands], capture_output=True, text=True)
        yosys_log = cache_dir / f"read_liberty_{CORNER}.log"
        yosys_log.write_text(result.stdout + result.stderr)
        if result.returncode != 0 or not raw.exists():
            raise FlushError(f"yosys read_liberty failed, see {yosys_log}")
        ignored = set(re.findall(r"Ignoring cell (\S+) with missing function", result.stdout))
        icgs = icg_cells(files)
        text = raw.read_text()
        header = ("// Kit cell models for the scan flush, written by scripts/scan_flush.py.\n"
                  "// Made by yosys read_liberty from:\n"
                  + "".join(f"//   {path}\n" for path in files)
                  + "// Clock gates that read_liberty leaves out take the model of their\n"
                  "// Liberty statetable, written by the script.\n")
        extra = "".join(ICG_MODEL.format(name=name) for name in sorted(ignored & icgs))
        unmodelled = sorted(ignored - icgs)
        header += "".join(f"// No model: {name}, read_liberty found no function\n" for name in unmodelled)
        # Written aside and renamed, so that flushes run side by side never
        # read a half-written file
        partial = cache_dir / f"kit_cells_{CORNER}.{os.getpid()}.v"
        partial.write_text(header + text + extra)
        os.replace(partial, models)
        raw.unlink()
        stamp.write_text(key + "\n")
    return split_modules(models.read_text(), models)


def ports_traced_only(text):
    """A cell model whose ports are traced and whose internal signals are
    not, so that the VCD holds each cell instance's pins as the netlist
    names them."""
    lines = text.splitlines()
    ports = set(re.search(r"\((.*)\)", lines[0]).group(1).replace(" ", "").split(",")) \
        if "(" in lines[0] else set()
    last = 0
    for number, line in enumerate(lines[1:], start=1):
        match = re.match(r"\s*(input|output|inout|wire|reg)\s+(\S+);", line)
        if match and match.group(2) in ports:
            last = number
        elif line.strip():
            break
    lines.insert(last + 1, "  /* verilator tracing_off */")
    lines.insert(1, "  /* verilator tracing_on */")
    return "\n".join(lines) + "\n"


def split_modules(text, path):
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        modules[match.group(1)] = match.group(0) + "\n"
    if not modules:
        raise FlushError(f"{path}: no cell model")
    return modules


# ============================================================================
# Bench
# ============================================================================

def port_bits(ports, name):
    port = ports.get(name)
    if port is None:
        return []
    step = -1 if port.msb >= port.lsb else 1
    return list(range(port.msb, port.lsb + step, step))


def chain_ports(chain_file, ports):
    """Checks the descriptions against the scan ports. Returns the chains as
    (index, in bit, out bit, chain) and the list of problems found."""
    problems = []
    in_bits = port_bits(ports, "scan_in")
    out_bits = port_bits(ports, "scan_out")
    if not in_bits or ports["scan_in"].direction != "input":
        problems.append("netlist has no input port scan_in")
    if not out_bits or ports["scan_out"].direction != "output":
        problems.append("netlist has no output port scan_out")
    if not problems and (ports["scan_in"].lsb != 0 or ports["scan_out"].lsb != 0
                         or ports["scan_in"].msb < 0 or ports["scan_out"].msb < 0):
        problems.append("scan_in and scan_out must be numbered from bit 0 up")
    if problems:
        return [], problems
    chains = []
    used_in, used_out = set(), set()
    for index, chain in sorted(chain_file.chains.items()):
        match_in = re.fullmatch(r"scan_in\[(\d+)\]", chain.port_in)
        match_out = re.fullmatch(r"scan_out\[(\d+)\]", chain.port_out)
        if not match_in or int(match_in.group(1)) not in in_bits:
            problems.append(f"chain {index}: input {chain.port_in} is not a bit of scan_in")
            continue
        if not match_out or int(match_out.group(1)) not in out_bits:
            problems.append(f"chain {index}: output {chain.port_out} is not a bit of scan_out")
            continue
        bit_in, bit_out = int(match_in.group(1)), int(match_out.group(1))
        if bit_in in used_in or bit_out in used_out:
            problems.append(f"chain {index}: port used by another chain")
            continue
        used_in.add(bit_in)
        used_out.add(bit_out)
        chains.append((index, bit_in, bit_out, chain))
    for bit in out_bits:
        if bit not in used_out:
            problems.append(f"scan_out[{bit}] has no chain description")
    for bit in in_bits:
        if bit not in used_in:
            problems.append(f"scan_in[{bit}] has no chain description")
    return chains, problems


def hier_ref(path):
    return "dut." + ".".join(parse.verilog_name(name) for name in path)


def write_bench_files(out, mode, top, modules, cells, width, macros):
    """Writes the generated parts of the bench and the file list."""
    bench_dir = out / "bench"
    bench_dir.mkdir(parents=True, exist_ok=True)
    module = modules[top]
    ports = module.ports
    for name in MODE_PORTS[mode]:
        if name not in ports:
            raise FlushError(f"{top} has no port {name}, needed in {mode} mode")

    # Configuration
    (bench_dir / "scan_flush_config.svh").write_text(
        "// Written by scripts/scan_flush.py: settings of this flush bench.\n"
        f"localparam int CHAINS   = {width};\n"
        f"localparam bit TOP_MODE = 1'b{1 if mode == 'top' else 0};\n"
        f"localparam int MACROS   = {len(macros)};\n")

    # DUT instance
    lines = ["// Written by scripts/scan_flush.py from the netlist of "
             f"{top} ({module.path}).", ""]
    lines.append(f"  {parse.verilog_name(top)} dut (")
    connections = []
    for name in module.port_order:
        port = ports[name]
        if name in MODE_PORTS[mode]:
            value = name
        elif port.direction == "input":
            value = f"{port.width}'d{1 if name in HELD_HIGH and port.width == 1 else 0}"
        else:
            value = ""
        connections.append(f"    .{parse.verilog_name(name)}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # DR-07 watchers
    lines.append("  // SRAM macros watched for enables in shift (DR-07)")
    names = ", ".join(f'"{".".join(path)}"' for path, _ in macros) if macros else '""'
    lines.append(f"  string macro_path [MACROS > 0 ? MACROS : 1] = '{{{names}}};")
    for index, (path, instance) in enumerate(macros):
        for pin in ("clk", "ce_in", "we_in"):
            if not instance.pins.get(pin):
                raise FlushError(f"SRAM macro {'.'.join(path)} has pin {pin} unconnected")
        ref = hier_ref(path)
        lines.append(f"  always @(posedge {ref}.clk) dr07_check({index}, {ref}.ce_in, {ref}.we_in, 1'b1);")
    lines.append("")
    lines.append("  function automatic void dr07_sample();")
    for index, (path, _) in enumerate(macros):
        ref = hier_ref(path)
        lines.append(f"    dr07_check({index}, {ref}.ce_in, {ref}.we_in, 1'b0);")
    lines.append("  endfunction")
    (bench_dir / "scan_flush_dut.svh").write_text("\n".join(lines) + "\n")

    # Cell models of the masters used, and the macros' own models
    masters = parse.used_masters(modules, top)
    cell_text = ["// Kit cell models used by this netlist, written by scripts/scan_flush.py.\n"]
    sources = []
    for master, (example, connected) in sorted(masters.items()):
        if master in cells:
            cell_text.append(ports_traced_only(cells[master]))
        elif (SIM_DIR / f"{master}.sv").exists():
            sources.append(SIM_DIR / f"{master}.sv")
        elif not connected:
            # A physical-only cell (tap, filler, decap) with no pin
            cell_text.append(f"module {master} ();\nendmodule\n")
        else:
            raise FlushError(f"no simulation model for {master} (instance {example})")
    cell_file = bench_dir / "scan_flush_cells.v"
    cell_file.write_text("".join(cell_text))
    return [cell_file] + sources


# ============================================================================
# Build and run
# ============================================================================

def verilate(out, name, netlists, models, jobs, trace, timeout):
    """Builds the bench with Verilator. Returns the binary and the build
    time as text."""
    obj = out / f"obj_{name}"
    command = [
        "verilator", "--binary", "--timing",
        "--top-module", "scan_flush_tb",
        "-Mdir", str(obj), "-o", "scan_flush_sim",
        "-j", str(jobs),
        "--x-assign", "unique", "--x-initial", "unique",
        # The netlists and cell models carry no timescale of their own
        "--timescale", "1ps/1ps",
        # Every delay of the bench is above zero
        "--no-sched-zero-delay",
        # C++ optimization: -O1 for the evaluation code of the flush, -O0
        # for the one-time code (trace declarations, initial values) and for
        # the whole shift-slot build. GCC took 11 minutes at -O1 on one
        # 3 MB trace-declaration file of the lane that -O0 compiles in 6 s.
        "-MAKEFLAGS", f"OPT_FAST={'-O0' if trace else '-O1'}",
        "-MAKEFLAGS", "OPT_SLOW=-O0",
        "-MAKEFLAGS", "OPT_GLOBAL=-O1",
        "-I" + str(out / "bench"),
        str(VLT),
    ]
    if trace:
        command += ["--trace", "--trace-underscore"]
    command += [str(path) for path in models]
    command += [str(path) for path in netlists]
    command += [str(BENCH)]
    # The build is kept while its command and every input file are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    inputs = list(models) + list(netlists) + [BENCH, VLT] + sorted((out / "bench").glob("*.svh"))
    for path in inputs:
        digest.update(Path(path).read_bytes())
    key = digest.hexdigest()[:16]
    binary = obj / "scan_flush_sim"
    stamp = obj / "scan_flush_sim.inputs"
    kept = stamp.read_text().split() if stamp.exists() else []
    if binary.exists() and len(kept) == 2 and kept[0] == key:
        log(f"build: inputs unchanged, {binary} kept")
        return binary, f"kept from an earlier build of {kept[1]} s"
    if stamp.exists():
        stamp.unlink()
    start = time.monotonic()
    build_log = out / f"build_{name}.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise FlushError(f"Verilator build timed out after {timeout} s")
    build_log.write_text(" ".join(command) + "\n\n" + result.stdout + result.stderr)
    seconds = time.monotonic() - start
    if result.returncode != 0 or not binary.exists():
        raise FlushError(f"Verilator build failed, see {build_log}")
    stamp.write_text(f"{key} {seconds:.1f}\n")
    return binary, f"{seconds:.1f} s"


def simulate(binary, arguments, log_path, timeout):
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary), *arguments], capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise FlushError(f"simulation timed out after {timeout} s")
    log_path.write_text(" ".join([str(binary), *arguments]) + "\n\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise FlushError(f"simulation exited {result.returncode}, see {log_path}")
    return result.stdout, time.monotonic() - start


# ============================================================================
# Judging the records
# ============================================================================

def read_record(path, width):
    """The driven, strobed and held bits of every cycle, as lists of strings
    indexed by port bit."""
    driven, strobed, held = [], [], []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise FlushError(f"{path}: cannot read record: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        match = re.fullmatch(rf"(\d+) ([01]{{{width}}}) ([01]{{{width}}}) ([01]{{{width}}})", line)
        if not match or int(match.group(1)) != number - 1:
            raise FlushError(f"{path}:{number}: unparsed record line {line!r}")
        driven.append(match.group(2)[::-1])
        strobed.append(match.group(3)[::-1])
        held.append(match.group(4)[::-1])
    if not lines:
        raise FlushError(f"{path}: empty record")
    return driven, strobed, held


def column(rows, bit):
    """One port bit over all cycles, as an integer with cycle c at bit c."""
    return int("".join(row[bit] for row in reversed(rows)), 2)


def measure(driven, strobed, bit_in, bit_out, max_delay):
    """The delay d and polarity p with strobed[c] == driven[c - d] ^ p over
    the last MATCH_WINDOW cycles. Returns (d, p, note); d is None when no
    delay matches, and note then says what scan_out did."""
    cycles = len(driven)
    first = cycles - MATCH_WINDOW
    mask = (1 << MATCH_WINDOW) - 1
    source = column(driven, bit_in)
    out = (column(strobed, bit_out) >> first) & mask
    matches = []
    best = None
    for delay in range(0, min(max_delay, first) + 1):
        wrong = bin(((source >> (first - delay)) & mask) ^ out).count("1")
        if wrong == 0:
            matches.append((delay, 0))
        elif wrong == MATCH_WINDOW:
            matches.append((delay, 1))
        wrong = min(wrong, MATCH_WINDOW - wrong)
        if best is None or wrong < best[1]:
            best = (delay, wrong)
    if len(matches) == 1:
        return matches[0][0], matches[0][1], ""
    if len(matches) > 1:
        return None, None, f"{len(matches)} delays match, pattern too short"
    if out in (0, mask):
        return None, None, f"scan_out stuck at {1 if out else 0} over the last {MATCH_WINDOW} cycles"
    return None, None, (f"no delay up to {max_delay} cycles matches; nearest {best[0]} cycles "
                        f"with {best[1]} of {MATCH_WINDOW} bits wrong")


def flush_cycles(chains):
    longest = max(chain.length for _, _, _, chain in chains)
    max_delay = 2 * longest + SEARCH_MARGIN
    return max_delay + MATCH_WINDOW + 2, max_delay


def holds_at_edge(strobed, held, bit_out):
    """Whether scan_out kept its value from before the first shift clock edge
    to 1 ns after it in every one of the last MATCH_WINDOW cycles."""
    cycles = len(strobed)
    return all(strobed[c][bit_out] == held[c][bit_out] for c in range(cycles - MATCH_WINDOW, cycles))


def judge(chains, runs, max_delay, lockups):
    """Per chain: expected and measured length and polarity over all runs.
    With lockups, a chain described with a lockup latch must hold scan_out
    while the clock is high, and one without must not. Returns (rows,
    failed)."""
    rows = []
    failed = False
    for index, bit_in, bit_out, chain in chains:
        measured = []
        notes = []
        lockup_ok = True
        for seed, driven, strobed, held in runs:
            delay, polarity, note = measure(driven, strobed, bit_in, bit_out, max_delay)
            measured.append((delay, polarity))
            if note:
                notes.append(f"seed {seed}: {note}")
            if lockups and delay is not None:
                holds = holds_at_edge(strobed, held, bit_out)
                if holds != bool(chain.lockup):
                    lockup_ok = False
                    notes.append(f"seed {seed}: scan_out {'held' if holds else 'changed'} at the "
                                 f"clock's rising edge, the description has "
                                 f"{'a' if chain.lockup else 'no'} lockup latch")
        delays = {m[0] for m in measured}
        polarities = {m[1] for m in measured}
        ok = (len(delays) == 1 and len(polarities) == 1 and None not in delays
              and delays == {chain.length} and polarities == {chain.inverted} and lockup_ok)
        if len(delays) > 1 and None not in delays:
            notes.append("runs disagree")
        if None not in delays and delays != {chain.length}:
            notes.append("length differs from description")
        if None not in polarities and polarities != {chain.inverted}:
            notes.append("polarity differs from description")
        show = lambda values: "/".join("none" if v is None else str(v) for v in values)
        rows.append((index, chain.port_in, chain.port_out, chain.length,
                     show([m[0] for m in measured]), chain.inverted,
                     show([m[1] for m in measured]), "PASS" if ok else "FAIL", "; ".join(notes)))
        failed = failed or not ok
    return rows, failed


def parse_summary(text, path):
    """The bench's DR-07 summary line, or an error when it is missing."""
    match = re.search(r"^dr07 summary: macros (\d+) watched, samples (\d+), clock edges per macro "
                      r"(\d+) to (\d+), violations (\d+)$", text, re.M)
    if not match or not re.search(r"^flush end: ", text, re.M):
        raise FlushError(f"{path}: the bench did not finish the flush")
    return tuple(int(value) for value in match.groups())


def write_report(path, header, rows, dr07_lines, verdict):
    lines = [f"# {line}" for line in header]
    lines.append(f"{'chain':<6} {'in':<12} {'out':<13} {'exp_len':>8} {'meas_len':>10} "
                 f"{'exp_inv':>8} {'meas_inv':>9}  result")
    for row in rows:
        index, port_in, port_out, length, measured, inverted, polarity, result, note = row
        line = (f"{index:<6} {port_in:<12} {port_out:<13} {length:>8} {measured:>10} "
                f"{inverted:>8} {polarity:>9}  {result}")
        if note:
            line += f"  ({note})"
        lines.append(line)
    lines += dr07_lines
    lines.append(verdict)
    Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Commands
# ============================================================================

def require_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise FlushError("missing input: " + " ".join(missing))


def load_design(args):
    require_files(args.netlist + ([args.chains] if getattr(args, "chains", None) else []))
    try:
        chain_file = parse.read_chain_file(args.chains) if getattr(args, "chains", None) else None
        modules = parse.read_netlists(args.netlist)
    except parse.ParseError as error:
        raise FlushError(str(error))
    top = args.top or (chain_file.design if chain_file else None)
    if not top or top not in modules:
        raise FlushError(f"no module {top} in {' '.join(args.netlist)}")
    return chain_file, modules, top


def sram_macros(modules, top):
    masters = {path.stem for path in SIM_DIR.glob("fakeram7_*.sv")}
    return parse.instances_of(modules, top, masters)


def command_flush(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "flush.txt"
    if report.exists():
        report.unlink()
    chain_file, modules, top = load_design(args)
    ports = modules[top].ports
    chains, problems = chain_ports(chain_file, ports)
    width = len(port_bits(ports, "scan_in"))
    if width != len(port_bits(ports, "scan_out")):
        problems.append("scan_in and scan_out differ in width")
    macros = sram_macros(modules, top)
    header = [
        f"Scan chain flush of {top}, {args.mode} mode, zero-delay Verilator run of scripts/scan_flush.py",
        f"netlist {' '.join(args.netlist)}",
        f"chains  {args.chains}",
        f"scan_en 1 throughout; random initial state seeds {' '.join(str(s) for s in args.seeds)}; "
        f"length in shift cycles, strobed before the cycle's first shift clock edge",
        "length counts scan flops; a lockup latch adds none"
        + ("; a chain with a lockup latch must hold scan_out while the clock is high"
           if args.mode == "lane" else ""),
    ]
    if problems or not chains:
        write_report(report, header, [], [f"description: {p}" for p in problems],
                     f"flush {top}: FAIL (chain descriptions do not match the ports)")
        return 1

    cells = cell_models(Path(args.cells))
    models = write_bench_files(out, args.mode, top, modules, cells, width, macros)
    log(f"flush: {top}, {len(chains)} chains, {len(macros)} SRAM macros watched")

    # Undriven and multiply driven nets, the X sources that a two-state
    # simulation cannot show
    directions = parse.model_directions("".join(cells.values()))
    for path in SIM_DIR.glob("fakeram7_*.sv"):
        directions.update(parse.model_directions(path.read_text()))
    undriven, multiple, unknown = parse.driver_problems(modules, top, directions)
    drivers_ok = not (undriven or multiple or unknown)
    examples = (undriven + multiple + unknown)[:5]
    drivers_line = (f"drivers: {len(undriven)} net bits read with no driver, {len(multiple)} with more "
                    f"than one driver, {len(unknown)} pins unknown to their cell  "
                    f"{'PASS' if drivers_ok else 'FAIL'}"
                    + (f"  ({'; '.join(examples)})" if examples else ""))
    # A build or run that stops leaves a report of what was judged so far
    try:
        binary, build_text = verilate(out, "flush", args.netlist, models, args.jobs, False, args.timeout)
        log(f"flush: Verilator build {build_text}")

        cycles, max_delay = flush_cycles(chains)
        runs = []
        dr07 = []
        run_seconds = []
        for seed in args.seeds:
            record = out / f"record_seed{seed}.txt"
            if record.exists():
                record.unlink()
            stdout, seconds = simulate(binary, [f"+cycles={cycles}", f"+record={record}",
                                                f"+pattern={seed}", f"+verilator+seed+{seed}",
                                                "+verilator+rand+reset+2"],
                                       out / f"run_seed{seed}.log", args.timeout)
            run_seconds.append(seconds)
            dr07.append(parse_summary(stdout, out / f"run_seed{seed}.log"))
            driven, strobed, held = read_record(record, width)
            if len(driven) != cycles:
                raise FlushError(f"{record}: {len(driven)} cycles recorded, {cycles} run")
            runs.append((seed, driven, strobed, held))
            log(f"flush: seed {seed}, {cycles} shift cycles in {seconds:.1f} s")
    except FlushError as error:
        write_report(report, header, [], [drivers_line, f"error: {error}"],
                     f"flush {top}: ERROR (the flush did not run to its end)")
        print(f"scan_flush: ERROR: {error}", file=sys.stderr)
        return 2

    # The lockup latch is judged where it ends the chain at the port, in the
    # lane. At the top the lanes' lockups sit inside the chain, where a
    # missing one would shorten the measured length.
    rows, failed = judge(chains, runs, max_delay, args.mode == "lane")
    failed = failed or not drivers_ok
    dr07_lines = [drivers_line]
    for seed, (watched, samples, least, most, violations) in zip(args.seeds, dr07):
        ok = violations == 0 and watched == len(macros) and \
            (args.macros is None or watched == args.macros)
        expected = f", {args.macros} expected" if args.macros is not None else ""
        dr07_lines.append(
            f"DR-07 seed {seed}: {watched} SRAM macros watched{expected}, {samples} samples, "
            f"{least} to {most} clock edges per macro, {violations} samples with ce_in or we_in "
            f"high while scan_en is 1  {'PASS' if ok else 'FAIL'}")
        failed = failed or not ok
    dr07_lines.append(f"times: Verilator build {build_text}, runs "
                      + ", ".join(f"{s:.1f} s" for s in run_seconds)
                      + f", {cycles} shift cycles a run")
    verdict = f"flush {top}: {'FAIL' if failed else 'PASS'} ({len(chains)} chains)"
    write_report(report, header, rows, dr07_lines, verdict)
    return 1 if failed else 0


def command_check(args):
    """Judges records already made, for example after a changed description."""
    chain_file, modules, top = load_design(args)
    chains, problems = chain_ports(chain_file, modules[top].ports)
    if problems:
        for problem in problems:
            print(f"description: {problem}")
        return 1
    width = len(port_bits(modules[top].ports, "scan_in"))
    _, max_delay = flush_cycles(chains)
    runs = []
    for index, record in enumerate(args.record):
        runs.append((index, *read_record(record, width)))
    rows, failed = judge(chains, runs, max_delay, args.mode == "lane")
    write_report(args.report, [f"Scan chain records of {top} judged by scripts/scan_flush.py check"],
                 rows, [], f"flush {top}: {'FAIL' if failed else 'PASS'} ({len(chains)} chains)")
    return 1 if failed else 0


def read_vcd(path):
    """The variables of a VCD by dotted scope ({scope: {name: code}}), its
    time marks with the number of value changes at each, and the codes that
    change after the first mark."""
    scopes = {}
    stack = []
    marks = []
    changed = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                # The name, without the bit range of a bus
                scopes.setdefault(".".join(stack), {})[words[4]] = words[3]
            elif words[0] == "$enddefinitions":
                break
        for line in handle:
            if line.startswith("#"):
                marks.append([int(line[1:]), 0])
            elif line[0] in "01xzXZ" and marks:
                marks[-1][1] += 1
                if len(marks) > 1:
                    changed.add(line[1:].strip())
            elif line[0] in "bBrR" and marks:
                marks[-1][1] += 1
                if len(marks) > 1:
                    changed.add(line.split()[1])
    return scopes, marks, changed


def module_nets(modules, name, prefix, found):
    """Every net of module name and of the netlist modules below it, as
    dotted scopes and names, with bus bits as VCD writes them."""
    module = modules[name]
    found.setdefault(prefix, set()).update(module.nets)
    for instance in module.instances:
        if instance.master in modules:
            module_nets(modules, instance.master, f"{prefix}.{instance.name}", found)
    return found


def command_shift_vcd(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    vcd = out / "shift_slot.vcd"
    window = out / "shift_slot.txt"
    for path in (vcd, window):
        if path.exists():
            path.unlink()
    if args.cycle < 20:
        raise FlushError("the slot must come after at least 20 shift cycles")
    if args.mode == "lane" and args.phase != 0:
        raise FlushError("the lane has one shift clock, phase 0")
    if not 0 <= args.phase <= 4:
        raise FlushError("the top's shift clocks are phases 0 to 4")
    _, modules, top = load_design(args)
    ports = modules[top].ports
    width = len(port_bits(ports, "scan_in"))
    macros = sram_macros(modules, top)
    cells = cell_models(Path(args.cells))
    models = write_bench_files(out, args.mode, top, modules, cells, width, macros)
    binary, build_text = verilate(out, "vcd", args.netlist, models, args.jobs, True, args.timeout)
    log(f"shift-vcd: Verilator build {build_text}")
    stdout, seconds = simulate(binary, [f"+vcd={vcd}", f"+vcd_cycle={args.cycle}",
                                        f"+vcd_phase={args.phase}", f"+pattern={args.seed}",
                                        f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                               out / "run_vcd.log", args.timeout)
    match = re.search(r"^shift slot: cycle (\d+) phase (\d+), window (\d+) ps to (\d+) ps, "
                      r"dump opened at (\d+) ps$", stdout, re.M)
    if not match or not vcd.exists():
        raise FlushError(f"no shift slot dumped, see {out / 'run_vcd.log'}")
    start, end, opened = int(match.group(3)), int(match.group(4)), int(match.group(5))

    # Every net of the netlist, scope by scope
    expected = module_nets(modules, top, "scan_flush_tb.dut", {})
    scopes, marks, changed = read_vcd(vcd)
    missing = []
    toggling = 0
    for scope, nets in expected.items():
        have = scopes.get(scope, {})
        for net in nets:
            if net not in have:
                missing.append(f"{scope}.{net}")
            elif have[net] in changed:
                toggling += 1
    net_count = sum(len(nets) for nets in expected.values())

    # The dump holds the state before the edge, the edge's changes, and ends
    # at the window's end
    times = [mark[0] for mark in marks]
    edge_changes = dict(marks).get(start, 0)
    problems = []
    if not marks or times[0] != opened or times[-1] != end:
        problems.append(f"time marks {times[:1]} to {times[-1:]}, expected {opened} to {end}")
    if edge_changes == 0:
        problems.append(f"no value change at the edge, {start} ps")
    if any(time < opened or time > end for time in times):
        problems.append("time marks outside the window")
    clock = "clk" if args.mode == "lane" else f"shift_clk{args.phase} (from test_clk)"
    window.write_text(
        "# Shift slot of scripts/scan_flush.py shift-vcd: one 2 ns window from a rising\n"
        "# shift clock edge, zero delay, scan_en 1, random scan data.\n"
        f"design {top}\n"
        f"netlist {' '.join(args.netlist)}\n"
        f"vcd {vcd}\n"
        f"scope scan_flush_tb.dut\n"
        f"clock {clock}\n"
        f"shift_cycle {match.group(1)}\n"
        f"window_start_ps {start}\n"
        f"window_end_ps {end}\n"
        f"dump_start_ps {opened}\n"
        f"nets {net_count}\n"
        f"nets_missing {len(missing)}\n"
        f"nets_toggling {toggling}\n"
        f"changes_at_edge {edge_changes}\n")
    log(window.read_text().rstrip())
    log(f"shift-vcd: build {build_text}, run {seconds:.1f} s, VCD {vcd.stat().st_size} bytes")
    if missing:
        log("shift-vcd: FAIL, nets of the netlist missing from the VCD: " + " ".join(missing[:20]))
        return 1
    if problems:
        log("shift-vcd: FAIL, " + "; ".join(problems))
        return 1
    log(f"shift-vcd: PASS, {net_count} nets under scope scan_flush_tb.dut")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def common(sub, chains_required):
        sub.add_argument("--mode", choices=sorted(MODE_PORTS), required=True)
        sub.add_argument("--netlist", action="append", required=True,
                         help="netlist file; repeat for the lane netlist at the top")
        sub.add_argument("--chains", required=chains_required, help="chain descriptions")
        sub.add_argument("--top", help="top module, by default the description's design")
        sub.add_argument("--out", required=True)
        sub.add_argument("--cells", default=str(ROOT / "build" / "flush" / "cells"),
                         help="folder that keeps the kit cell models")
        sub.add_argument("-j", "--jobs", type=int, default=4)
        sub.add_argument("--timeout", type=int, default=3600, help="seconds a build or run may take")

    flush = commands.add_parser("flush")
    common(flush, True)
    flush.add_argument("--macros", type=int, help="SRAM macros the level must have")
    flush.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    vcd = commands.add_parser("shift-vcd")
    common(vcd, False)
    vcd.add_argument("--cycle", type=int, default=25, help="shift cycle of the slot, 20 or more")
    vcd.add_argument("--phase", type=int, default=0, help="shift clock of the slot, 0 to 4 at the top")
    vcd.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check")
    check.add_argument("--mode", choices=sorted(MODE_PORTS), default="lane")
    check.add_argument("--netlist", action="append", required=True)
    check.add_argument("--chains", required=True)
    check.add_argument("--top")
    check.add_argument("--record", action="append", required=True)
    check.add_argument("--report", required=True)

    args = parser.parse_args(argv)
    if getattr(args, "jobs", 1) > 4:
        parser.error("at most 4 jobs")
    try:
        if args.command == "flush":
            return command_flush(args)
        if args.command == "shift-vcd":
            return command_shift_vcd(args)
        return command_check(args)
    except FlushError as error:
        print(f"scan_flush: ERROR: {error}", file=sys.stderr)
        if args.command == "flush":
            report = Path(args.out) / "flush.txt"
            report.write_text(f"flush: ERROR: {error}\n")
        return 2


if __name__ == "__main__":
    sys.exit(main())
