# ============================================================================
# vt_share.py : SLVT share of standard cells at one level
# ============================================================================

from collections import Counter

import layout_db

layout_db.ensure_openroad(__file__)

SLVT_LIMIT_PCT = 25.0


def main() -> int:
    args = layout_db.arguments("SLVT share of the standard cells of hpf_lane or hpf_top").parse_args()
    layout = layout_db.load(args.layout, args.lef)
    block = layout.block
    layout_db.level(block)
    report = layout_db.Report(__file__, block, args.layout)

    # Count by flavour
    flavours = Counter()
    excluded = Counter()
    for inst in block.getInsts():
        kind = layout_db.instance_class(inst)
        if kind == "cell":
            flavours[layout_db.flavour(inst.getMaster())] += 1
        else:
            excluded[kind] += 1

    cells = sum(flavours.values())
    if cells == 0:
        raise layout_db.CheckError("the layout has no standard cells")

    # Share
    share = 100.0 * flavours["SLVT"] / cells
    report.note(f"counted: {cells} standard cells, {flavours['SLVT']} SLVT, "
                f"{flavours['LVT']} LVT, {flavours['RVT']} RVT")
    report.note(f"not counted: {excluded['macro']} macros, {excluded['tap']} taps, "
                f"{excluded['fill']} fill cells, {excluded['decap']} decap cells")
    report.figure("slvt_share_pct", f"{share:.2f}", f"at most {SLVT_LIMIT_PCT:.2f}",
                  share <= SLVT_LIMIT_PCT)
    return report.finish()


if __name__ == "__main__":
    layout_db.run(__file__, main)
