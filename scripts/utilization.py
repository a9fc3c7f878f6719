# ============================================================================
# utilization.py : utilization and outline aspect ratio against targets
# ============================================================================

import layout_db

layout_db.ensure_openroad(__file__)

# Target and tolerance per level. The utilization target holds for the
# placed design before the clock tree, since clock and hold buffers add to it.
TARGETS = {
    "hpf_lane": {
        "utilization_pct": (53.0, 3.0),
        "aspect_ratio":    (1.4, 0.02),
    },
}


def outline_figures(block) -> dict[str, float]:
    areas = {"cell": 0.0, "tap": 0.0, "macro": 0.0, "fill": 0.0, "decap": 0.0}
    for inst in block.getInsts():
        kind = layout_db.instance_class(inst)
        areas[kind] += layout_db.area_um2(block, inst.getMaster())

    core = layout_db.rect_um(block, block.getCoreArea())
    die = layout_db.rect_um(block, block.getDieArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    if core_area <= 0.0:
        raise layout_db.CheckError("the layout has no rows, so it has no core area")
    if die_width <= 0.0 or die_height <= 0.0:
        raise layout_db.CheckError("the layout has no die area")

    used = areas["cell"] + areas["tap"] + areas["macro"]
    return {
        "cell_area_um2":   areas["cell"],
        "tap_area_um2":    areas["tap"],
        "macro_area_um2":  areas["macro"],
        "core_area_um2":   core_area,
        "width_um":        die_width,
        "height_um":       die_height,
        "utilization_pct": 100.0 * used / core_area,
        "aspect_ratio":    die_width / die_height,
    }


def check_outline(report, block, level: str) -> None:
    figures = outline_figures(block)
    report.note(f"standard cells {figures['cell_area_um2']:.1f} um2, taps {figures['tap_area_um2']:.1f} um2, "
                f"macros {figures['macro_area_um2']:.1f} um2, core {figures['core_area_um2']:.1f} um2")
    report.note(f"outline {figures['width_um']:.3f} um wide, {figures['height_um']:.3f} um high")

    targets = TARGETS.get(level)
    if targets is None:
        report.note(f"utilization {figures['utilization_pct']:.2f}%, "
                    f"aspect ratio {figures['aspect_ratio']:.3f} : 1")
        report.not_run("utilization_pct", f"the specification sets no utilization target for {level}")
        report.not_run("aspect_ratio", f"the specification sets no aspect ratio for {level}")
        return

    target, tolerance = targets["utilization_pct"]
    measured = figures["utilization_pct"]
    report.figure("utilization_pct", f"{measured:.2f}", f"{target:.2f} +/- {tolerance:.2f} points",
                  abs(measured - target) <= tolerance)

    target, tolerance = targets["aspect_ratio"]
    measured = figures["aspect_ratio"]
    report.figure("aspect_ratio", f"{measured:.3f}", f"{target:.2f} +/- {tolerance:.2f}",
                  abs(measured - target) <= tolerance)


def main() -> int:
    args = layout_db.arguments("utilization and outline aspect ratio of hpf_lane or hpf_top").parse_args()
    layout = layout_db.load(args.layout, args.lef)
    block = layout.block
    level = layout_db.level(block)
    report = layout_db.Report(__file__, block, args.layout)
    check_outline(report, block, level)
    return report.finish()


if __name__ == "__main__":
    layout_db.run(__file__, main)
