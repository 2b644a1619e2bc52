"""Router V1 vias too close, corner to corner, to a cell's own V1

The tech LEF gives V1 one spacing, 18 nm edge to edge. The ASAP7 DRC deck's
rule V1.S.2 asks 23 nm corner to corner between two V1 vias that sit
diagonally (their projections do not overlap on either axis). The detailed
router cannot see that rule, and where it drops a V1 onto a cell pin beside
a V1 inside the cell (a pin's own M2 strap or an obstruction), the pair can be
closer. Run 17's sign-off found one such pair at an ICGx5p33DC clock pin.

This tool lists those pairs in a routed database, for the repair stage
(flow/via_repair.tcl) to route the nets there again around the cell's via. It
reads only the 23 nm minimum: the deck's 27 and 30 nm minimums for vias
without a 5 nm M2 end-cap (V1.S.3, V1.S.4) are left to the sign-off DRC.

    openroad -python -exit tools/via_corner_pairs.py DB OUT [--expect-none]

OUT has one line per pair: net, the cell via's box (database units),
instance, corner distance in nm. With --expect-none the tool exits 1 when
it finds a pair.
"""

import collections
import math
import sys

import odb

# V1.S.2 of the ASAP7 DRC deck: 23 nm corner to corner, both vias with a 5 nm
# M2 end-cap
CORNER_SPACING_NM = 23

# bucket edge of the spatial index, nm: larger than any V1 (18 nm) plus the
# spacing, so that every neighbour is in the 3 x 3 buckets around a via
BUCKET = 200


def layer_boxes(shapes, layer_name):
    return [box for box in shapes if box.getTechLayer() is not None
            and box.getTechLayer().getName() == layer_name]


def placed_box(inst, box):
    """A master's box in block coordinates."""
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.getX(), high.getX()), min(low.getY(), high.getY()),
            max(low.getX(), high.getX()), max(low.getY(), high.getY()))


def cell_vias(block, nm):
    """V1 boxes of every instance's pins and obstructions, bucketed."""
    index = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        shapes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins()
                  for box in mpin.getGeometry()]
        shapes += list(master.getObstructions())
        for box in layer_boxes(shapes, "V1"):
            rect = tuple(value / nm for value in placed_box(inst, box))
            index[bucket(rect)].append((rect, inst.getName(), placed_box(inst, box)))
    return index


def router_vias(block, nm):
    """V1 boxes in the signal wiring, with their net."""
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if not shape.isVia() or shape.getTechVia() is None:
                    continue
                x, y = shape.getViaXY()
                for box in layer_boxes(shape.getTechVia().getBoxes(), "V1"):
                    rect = ((x + box.xMin()) / nm, (y + box.yMin()) / nm,
                            (x + box.xMax()) / nm, (y + box.yMax()) / nm)
                    found.append((net.getName(), rect))
    return found


def bucket(rect):
    return (int(rect[0] // BUCKET), int(rect[1] // BUCKET))


def diagonal_distance(a, b):
    """Corner-to-corner distance of two boxes that overlap on neither axis, else None."""
    gap_x = max(b[0] - a[2], a[0] - b[2])
    gap_y = max(b[1] - a[3], a[1] - b[3])
    if gap_x <= 0 or gap_y <= 0:
        return None
    return math.hypot(gap_x, gap_y)


def close_pairs(block):
    nm = block.getDbUnitsPerMicron() / 1000.0
    index = cell_vias(block, nm)
    pairs = []
    for net, rect in router_vias(block, nm):
        column, row = bucket(rect)
        for d_column in (-1, 0, 1):
            for d_row in (-1, 0, 1):
                for cell_rect, inst, dbu_box in index.get((column + d_column, row + d_row), ()):
                    distance = diagonal_distance(rect, cell_rect)
                    if distance is not None and distance < CORNER_SPACING_NM:
                        pairs.append((net, dbu_box, inst, distance))
    return pairs


def main(argv):
    if len(argv) not in (3, 4) or (len(argv) == 4 and argv[3] != "--expect-none"):
        sys.exit(__doc__)
    database = odb.dbDatabase.create()
    odb.read_db(database, argv[1])
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"via_corner_pairs: no block in {argv[1]}")
    pairs = close_pairs(chip.getBlock())
    with open(argv[2], "w") as out:
        for net, box, inst, distance in pairs:
            out.write(f"{net} {box[0]} {box[1]} {box[2]} {box[3]} {inst} {distance:.1f}\n")
    print(f"via_corner_pairs: {len(pairs)} router V1 vias under {CORNER_SPACING_NM} nm"
          f" corner to corner from a cell's V1 in {argv[1]}")
    if pairs and len(argv) == 4:
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv)
