"""Inventory of a database for the hand-off checks"""

import json
import sys

import odb


def ports(block):
    """Each port with its direction, use and pin shapes in database units."""
    found = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append({"layer": box.getTechLayer().getName(),
                               "box": [box.xMin(), box.yMin(), box.xMax(), box.yMax()]})
        found.append({"name": bterm.getName(), "direction": bterm.getIoType(),
                      "use": bterm.getSigType(), "shapes": shapes})
    return found


def masters(block):
    """Instance count of each master, and the masters whose every pin is a supply."""
    counts, physical = {}, set()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        counts[name] = counts.get(name, 0) + 1
        if all(mterm.getSigType() in ("POWER", "GROUND") for mterm in master.getMTerms()):
            physical.add(name)
    return counts, sorted(physical)


def wire_vias(block):
    """Placements of each via in the signal and supply wiring."""
    counts = {}
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                counts[via.getName()] = counts.get(via.getName(), 0) + 1
    special = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                via = box.getBlockVia() or box.getTechVia()
                special[via.getName()] = special.get(via.getName(), 0) + 1
    return counts, special


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: openroad -python db_inventory.py ODB JSON")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    die = block.getDieArea()
    counts, physical = masters(block)
    signal_vias, supply_vias = wire_vias(block)
    inventory = {
        "top": block.getName(),
        "dbu": block.getDbUnitsPerMicron(),
        "die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()],
        "ports": ports(block),
        "masters": counts,
        "physical_only": physical,
        "signal_vias": signal_vias,
        "supply_vias": supply_vias,
    }
    with open(sys.argv[2], "w") as output:
        json.dump(inventory, output, indent=1)
    print(f"db_inventory: {len(inventory['ports'])} ports, {sum(counts.values())} instances, "
          f"{sum(signal_vias.values())} signal and {sum(supply_vias.values())} supply vias in {sys.argv[1]}")


if __name__ == "__main__":
    main()
