# ============================================================================
# layout_db.py : layout reading and report lines for own checks
# ============================================================================

import argparse
import os
from pathlib import Path
import re
import shutil
import subprocess
import sys

LEVELS = ("hpf_lane", "hpf_top")

KIT_LEFS = (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_128x64.lef",
    "fakeram7_64x256.lef",
    "fakeram7_2048x39.lef",
)

FLAVOUR_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOURS       = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
BUFFER_MASTER  = re.compile(r"^(BUF|HB\d)")
INVERT_MASTER  = re.compile(r"^(INV|CKINV)")
LATCH_MASTER   = re.compile(r"^(DLL|DHL)x")

# OpenROAD takes its own flags from anywhere on the command line, so the
# scripts' own options have two dashes.
OPENROAD_FLAGS = ("-no_splash", "-no_init", "-threads", "1", "-exit", "-python")

# LEF and DEF reading notes that the report does not need
QUIET_MESSAGES = ("ODB 127", "ODB 128", "ODB 130", "ODB 131", "ODB 132", "ODB 133", "ODB 134",
                  "ODB 227", "ODB 394")


class CheckError(Exception):
    pass


class Layout:

    def __init__(self, tech, design, block) -> None:
        # The block lives only as long as the Tech that owns its database
        self.tech = tech
        self.design = design
        self.block = block


# ============================================================================
# Start under OpenROAD
# ============================================================================

def ensure_openroad(script: str) -> None:
    try:
        import odb  # noqa: F401
        return
    except ImportError:
        pass
    tool = shutil.which("openroad")
    if tool is None:
        print(f"{Path(script).stem}: ERROR openroad is not on the PATH, so no layout can be read")
        sys.exit(2)
    command = [tool, *OPENROAD_FLAGS, script, *sys.argv[1:]]
    sys.exit(subprocess.run(command).returncode)


def arguments(description: str) -> argparse.ArgumentParser:
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("layout", type=Path, help="placed or routed .odb, or a .def")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="further LEF for a DEF, such as a hardened block's abstract")
    return parser


# ============================================================================
# Read the layout
# ============================================================================

def load(layout: Path, extra_lefs: list[Path]) -> Layout:
    import openroad

    if not layout.is_file():
        raise CheckError(f"{layout} does not exist")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    for message in QUIET_MESSAGES:
        design.evalTclString(f"suppress_message {message}")

    try:
        if layout.suffix == ".odb":
            if extra_lefs:
                raise CheckError("--lef applies to a DEF only, since a database holds its LEFs")
            design.readDb(str(layout))
        elif layout.suffix == ".def":
            for lef in kit_lefs() + extra_lefs:
                if not lef.is_file():
                    raise CheckError(f"LEF {lef} does not exist")
                tech.readLef(str(lef))
            design.readDef(str(layout))
        else:
            raise CheckError(f"{layout} is neither an .odb nor a .def")
    except RuntimeError as error:
        raise CheckError(f"OpenROAD could not read {layout} ({error})") from error

    block = design.getBlock()
    if block is None:
        raise CheckError(f"{layout} holds no design")
    return Layout(tech, design, block)


def kit_lefs() -> list[Path]:
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the platform LEFs cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "lef"
    return [folder / name for name in KIT_LEFS]


def level(block) -> str:
    name = block.getName()
    if name not in LEVELS:
        raise CheckError(f"design {name} is neither hpf_lane nor hpf_top, so its limits are unknown")
    return name


# ============================================================================
# Instance classes
# ============================================================================

def instance_class(inst) -> str:
    master = inst.getMaster()
    kind = master.getType()
    if kind.startswith("BLOCK"):
        return "macro"
    if kind == "CORE_WELLTAP":
        return "tap"
    if kind == "CORE_SPACER":
        return "decap" if master.getName().startswith("DECAP") else "fill"
    if kind in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
        return "cell"
    raise CheckError(f"instance {inst.getName()} has master {master.getName()} of class {kind}, "
                     "which no rule covers")


def flavour(master) -> str:
    match = FLAVOUR_SUFFIX.search(master.getName())
    if match is None:
        raise CheckError(f"master {master.getName()} has no threshold suffix (_SL, _L or _R)")
    return FLAVOURS[match.group(1)]


def area_um2(block, master) -> float:
    dbu = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / dbu / dbu


def rect_um(block, rect) -> tuple[float, float, float, float]:
    dbu = block.getDbUnitsPerMicron()
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# ============================================================================
# Report lines
# ============================================================================

class Report:

    def __init__(self, script: str, block, layout: Path) -> None:
        self.script = Path(script).stem
        self.failed = False
        print(f"{self.script}: {block.getName()} from {layout}")

    def note(self, text: str) -> None:
        print(f"  {text}")

    def figure(self, name: str, measured: str, limit: str, passed: bool) -> None:
        verdict = "PASS" if passed else "FAIL"
        self.failed |= not passed
        print(f"{name:<24} {measured:>10}  {limit:<36} {verdict}")

    def not_run(self, name: str, reason: str) -> None:
        print(f"{name:<24} {'-':>10}  {'':<36} NOT RUN: {reason}")

    def fail(self, name: str, reason: str) -> None:
        self.failed = True
        print(f"{name:<24} {'-':>10}  {'':<36} FAIL: {reason}")

    def finish(self) -> int:
        verdict = "FAIL" if self.failed else "PASS"
        print(f"{self.script}: {verdict}")
        return 1 if self.failed else 0


def run(script: str, body) -> None:
    try:
        code = body()
    except CheckError as error:
        print(f"{Path(script).stem}: ERROR {error}")
        code = 2
    sys.exit(code)
