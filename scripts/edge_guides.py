"""Route guides that lie inside a macro's obstruction, from write_guides files.

Usage (OpenROAD's Python, for odb):
  openroad -python -exit scripts/edge_guides.py DB GUIDES [GUIDES ...]

DB gives the macros' outlines, their masters' obstruction layers and the
gcell grid. For each guide file the script prints:
  * the offset of the guides' west edges from the gcell grid's lines, in
    dbu, with the number of boxes at each offset;
  * for each macro, the guide boxes on a layer that its master obstructs
    that lie wholly inside its outline, the nets they belong to, how many
    are longer than one gcell along their layer's direction, and how many
    lie within 1.2 um of the macro's west edge.
A line of a guide file that is neither a net name, a bracket nor a box of
four integers and a layer stops the script with an error.
"""
import collections
import sys

import odb


def read_guides(path):
    boxes = []
    net = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            tokens = line.split()
            if not tokens or tokens in (["("], [")"]):
                continue
            if len(tokens) == 1:
                net = tokens[0]
                continue
            if len(tokens) == 5 and net is not None:
                try:
                    x0, y0, x1, y1 = (int(value) for value in tokens[:4])
                except ValueError:
                    raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
                boxes.append((net, x0, y0, x1, y1, tokens[4]))
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not boxes:
        raise SystemExit(f"{path}: no guide boxes")
    return boxes


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: edge_guides.py DB GUIDES [GUIDES ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    grid = block.getGCellGrid()
    if grid is None:
        raise SystemExit(f"{argv[1]}: no gcell grid")
    grid_x = grid.getGridX()
    pitch = grid_x[1] - grid_x[0]
    origin = grid_x[0]
    vertical = {layer.getName() for layer in tech.getLayers()
                if layer.getDirection() == "VERTICAL"}

    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        layers = {box.getTechLayer().getName() for box in master.getObstructions()
                  if box.getTechLayer().getType() == "ROUTING"}
        outline = inst.getBBox()
        macros.append((inst.getName(), master.getName(), str(inst.getOrient()),
                       (outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()),
                       layers))
    if not macros:
        raise SystemExit(f"{argv[1]}: no macro")
    macros.sort()
    near_edge = int(round(1.2 * block.getDbUnitsPerMicron()))

    for name, master, orient, outline, layers in macros:
        print(f"macro {name} {master} {orient} outline {outline} "
              f"obstructs {' '.join(sorted(layers))}")
    print(f"gcell grid: x from {origin} dbu, pitch {pitch} dbu")

    for path in argv[2:]:
        boxes = read_guides(path)
        offsets = collections.Counter((box[1] - origin) % pitch for box in boxes)
        print(f"{path}: {len(boxes)} guide boxes; west-edge offsets from the "
              f"gcell lines (dbu: boxes): "
              + ", ".join(f"{offset}: {count}" for offset, count in offsets.most_common()))
        total = collections.Counter()
        for name, master, orient, (mx0, my0, mx1, my1), layers in macros:
            inside = [box for box in boxes
                      if box[5] in layers and box[1] >= mx0 and box[3] <= mx1
                      and box[2] >= my0 and box[4] <= my1]
            nets = {box[0] for box in inside}
            longer = [box for box in inside
                      if (box[4] - box[2] if box[5] in vertical else box[3] - box[1]) > pitch]
            west = [box for box in inside if box[1] < mx0 + near_edge]
            total["boxes"] += len(inside)
            total["longer"] += len(longer)
            total["west"] += len(west)
            print(f"  {name}: {len(inside)} boxes inside on obstructed layers, "
                  f"{len(nets)} nets, {len(longer)} longer than one gcell "
                  f"({len({box[0] for box in longer})} nets), "
                  f"{len(west)} within 1.2 um of the west edge")
        print(f"  all macros: {total['boxes']} boxes, {total['longer']} longer "
              f"than one gcell, {total['west']} within 1.2 um of a west edge")


if __name__ == "__main__":
    main(sys.argv)
