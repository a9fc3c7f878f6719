# ============================================================================
# hold_share.py : hold-buffer share of standard-cell area
# ============================================================================

import re

import layout_db

layout_db.ensure_openroad(__file__)

HOLD_LIMIT_PCT = 10.0

# Every hold cell that the flow inserts, whichever stage names it:
# repair_timing -hold names each buffer that it inserts hold<number>, and the
# flow's own ECO stages (flow/common/eco_cells.tcl, flow/common/eco_timing.tcl)
# name theirs eco_hold_<number>, to which insert_buffer may add digits.
HOLD_NAME = re.compile(r"(^|/)(hold|eco_hold_)\d+$")


def main() -> int:
    args = layout_db.arguments("hold-buffer share of the standard-cell area of hpf_lane or hpf_top").parse_args()
    layout = layout_db.load(args.layout, args.lef)
    block = layout.block
    layout_db.level(block)
    report = layout_db.Report(__file__, block, args.layout)

    # Sum areas
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for inst in block.getInsts():
        if layout_db.instance_class(inst) != "cell":
            continue
        master = inst.getMaster()
        area = layout_db.area_um2(block, master)
        cell_area += area
        if HOLD_NAME.search(inst.getName()):
            if not layout_db.BUFFER_MASTER.match(master.getName()):
                raise layout_db.CheckError(f"instance {inst.getName()} is named as a hold buffer "
                                           f"but is a {master.getName()}")
            hold_area += area
            hold_count += 1

    if cell_area == 0.0:
        raise layout_db.CheckError("the layout has no standard cells")

    # Share
    share = 100.0 * hold_area / cell_area
    report.note(f"hold buffers: {hold_count} instances named hold<number> or eco_hold_<number>, {hold_area:.3f} um2")
    report.note(f"standard cells: {cell_area:.3f} um2, without macros, taps, fill and decap cells")
    report.figure("hold_buffer_share_pct", f"{share:.2f}", f"below {HOLD_LIMIT_PCT:.2f}",
                  share < HOLD_LIMIT_PCT)
    return report.finish()


if __name__ == "__main__":
    layout_db.run(__file__, main)
