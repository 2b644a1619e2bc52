"""Utilization and threshold-voltage mix"""

import os
import sys

import odb

# specification targets: SLVT at most 28% of cells
SLVT_LIMIT_PCT = 28.0

# ASAP7 library suffixes of the three threshold voltages
VT_SUFFIXES = {"L": "_ASAP7_75t_L", "R": "_ASAP7_75t_R", "SL": "_ASAP7_75t_SL"}

# LEF classes of cells that are not logic
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP")
FILL_TYPES = ("CORE_SPACER",)

# ASAP7 decap cells are class CORE SPACER like fill, so they are told apart by name
DECAP_PREFIX = "DECAP"


def fail(message):
    print(f"measure_area: {message}", flush=True)
    print("MEASURE FAIL", flush=True)
    sys.exit(1)


def measure(name, value, unit):
    digits = 0 if unit == "cells" else 3 if unit == "um" else 2
    print(f"MEASURE {name} {value:.{digits}f} {unit}", flush=True)


def open_block(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    db = odb.dbDatabase.create()
    try:
        if odb.read_db(db, path) is None:
            fail(f"cannot read {path}")
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def kind_of(master):
    """Return macro, tap, fill, decap or logic for a master."""
    if master.isBlock():
        return "macro"
    if master.getType() in TAP_TYPES:
        return "tap"
    if master.getType() in FILL_TYPES:
        return "decap" if master.getName().startswith(DECAP_PREFIX) else "fill"
    return "logic"


def vt_of(master):
    for vt, suffix in VT_SUFFIXES.items():
        if master.getName().endswith(suffix):
            return vt
    fail(f"cell master {master.getName()} has no threshold-voltage suffix")


def count_cells(block):
    """Return area by kind, and count and area of logic cells by threshold voltage."""
    area = {"macro": 0.0, "tap": 0.0, "fill": 0.0, "decap": 0.0, "logic": 0.0}
    vt_count = {vt: 0 for vt in VT_SUFFIXES}
    vt_area = {vt: 0.0 for vt in VT_SUFFIXES}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        cell_area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        kind = kind_of(master)
        area[kind] += cell_area
        if not inst.isPlaced():
            unplaced += 1
        if kind == "logic":
            vt = vt_of(master)
            vt_count[vt] += 1
            vt_area[vt] += cell_area
    if unplaced:
        fail(f"{unplaced} instances are not placed")
    return area, vt_count, vt_area


def measure_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        fail("the database has no core area (no rows)")
    measure("die_width", microns(block, die.dx()), "um")
    measure("die_height", microns(block, die.dy()), "um")
    measure("die_area", box_area(block, die), "um2")
    measure("core_width", microns(block, core.dx()), "um")
    measure("core_height", microns(block, core.dy()), "um")
    measure("core_area", box_area(block, core), "um2")
    return box_area(block, core)


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -python -exit tools/measure_area.py DATABASE")
    path = sys.argv[1]
    print(f"measure_area: reading {path}", flush=True)
    block = open_block(path)
    core_area = measure_outline(block)
    area, vt_count, vt_area = count_cells(block)
    logic_count = sum(vt_count.values())
    if logic_count == 0:
        fail("no logic cells")

    # utilization
    measure("logic_cell_area", area["logic"], "um2")
    measure("tap_area", area["tap"], "um2")
    measure("macro_area", area["macro"], "um2")
    measure("utilization", 100.0 * (area["logic"] + area["tap"] + area["macro"]) / core_area, "pct")
    measure("cell_utilization", 100.0 * area["logic"] / core_area, "pct")

    # threshold-voltage mix of logic cells
    measure("logic_cells", logic_count, "cells")
    for vt in VT_SUFFIXES:
        measure(f"vt_{vt}_cells", vt_count[vt], "cells")
        measure(f"vt_{vt}_share", 100.0 * vt_count[vt] / logic_count, "pct")
        measure(f"vt_{vt}_area_share", 100.0 * vt_area[vt] / area["logic"], "pct")
    slvt_pct = 100.0 * vt_count["SL"] / logic_count
    measure("slvt_limit", SLVT_LIMIT_PCT, "pct")
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"measure_area: SLVT share {slvt_pct:.2f}% of cells is over the limit")
        print("MEASURE FAIL")
        sys.exit(1)
    print("MEASURE PASS")


main()
