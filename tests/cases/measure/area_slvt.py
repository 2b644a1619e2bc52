"""Placed database with too many SLVT cells

Builds the area measurement's bad input from a real placed database: every
RVT logic cell is swapped for its SLVT twin of the same footprint, which takes
the SLVT share of cells over the specification's 28%.
"""

import sys

import odb

RVT = "_ASAP7_75t_R"
SLVT = "_ASAP7_75t_SL"

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# swap masters by name
swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.getType() != "CORE" or name.startswith("DECAP") or not name.endswith(RVT):
        continue
    twin = db.findMaster(name[: -len(RVT)] + SLVT)
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

odb.write_db(db, target)
print(f"area_slvt: {swapped} cells swapped to SLVT in {target}")
