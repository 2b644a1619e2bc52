"""Floorplan check"""

import fnmatch
import re
import sys
import tomllib

import odb

TOP_SIGNAL_LAYER = "M7"
failures = []


def report(ok, item, detail):
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def read_settings(path):
    """Return the 'set NAME VALUE' lines of the flow's setup file."""
    settings = {}
    for line in open(path):
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match and not match.group(2).startswith(("[", "$")):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name.lstrip("M"))


def check_settings(settings):
    print("check_floorplan: flow settings")
    bottom, top = settings["signal_layers"][0].split("-")
    report(layer_number(bottom) >= 1 and layer_number(top) <= layer_number(TOP_SIGNAL_LAYER),
           "settings/signal_layers", f"{bottom} to {top}, signals on M1 to {TOP_SIGNAL_LAYER}")
    bottom, top = settings["clock_layers"][0].split("-")
    report(layer_number(top) <= layer_number(TOP_SIGNAL_LAYER),
           "settings/clock_layers", f"{bottom} to {top}")
    pin_layers = settings["north_layers"] + settings["east_layers"] + settings["west_layers"]
    report(all(layer_number(layer) <= layer_number(TOP_SIGNAL_LAYER) for layer in pin_layers),
           "settings/pin_layers", " ".join(pin_layers))
    report(float(settings["utilization"][0]) == 0.54, "settings/utilization", settings["utilization"][0])
    report(float(settings["aspect_ratio"][0]) == 1.5, "settings/aspect_ratio", settings["aspect_ratio"][0])


def die_ceiling(path):
    """Return the die_area_um2 maximum of the locked limits."""
    with open(path, "rb") as file:
        limits = tomllib.load(file)
    return next(goal["max"] for goal in limits["goal"] if goal["figure"] == "die_area_um2")


def check_outline(block, settings, ceiling):
    """Starting utilization, 3:2 outline and die ceiling, on the floorplan database."""
    print("check_floorplan: floorplan database")
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    site = block.getRows()[0].getSite()
    site_width = microns(block, site.getWidth())
    row_height = microns(block, site.getHeight())
    report(abs(width - 1.5 * height) <= 1.5 * row_height + site_width,
           "outline/aspect", f"core {width:.3f} x {height:.3f} um, ratio {width / height:.4f}")

    scan_area = float(settings["scan_flop_area"][0])
    flop_pattern = settings["scan_flop_masters"][0]
    cells = taps = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            taps += area
        elif fnmatch.fnmatch(master.getName(), flop_pattern):
            cells += scan_area
        else:
            cells += area
    utilization = (cells + taps + macros) / (width * height)
    target = float(settings["utilization"][0])
    report(abs(utilization - target) <= 0.005, "outline/utilization",
           f"{100 * utilization:.2f}% (cells {cells:.1f}, taps {taps:.1f}, macros {macros:.1f} um2, target {100 * target:.0f}%)")

    die = block.getDieArea()
    die_area = microns(block, die.dx()) * microns(block, die.dy())
    report(die_area <= ceiling, "outline/die_area",
           f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, {die_area:.1f} um2 (ceiling {ceiling} um2)")


def check_macros(block, settings):
    print("check_floorplan: macros")
    core = block.getCoreArea()
    site = block.getRows()[0].getSite()
    orientations = settings["macro_orientations"]
    halo = int(round(float(settings["macro_halo"][0]) * block.getDbUnitsPerMicron()))
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) == 10, "macros/count", f"{len(macros)} macros")
    for inst in macros:
        box = inst.getBBox()
        x = microns(block, box.xMin())
        y = microns(block, box.yMin())
        problems = []
        if inst.getOrient() not in orientations:
            problems.append(f"orientation {inst.getOrient()}")
        off_x = (box.xMin() - core.xMin()) % site.getWidth()
        off_y = (box.yMin() - core.yMin()) % site.getHeight()
        if off_x or off_y:
            problems.append(f"off the site and row grid by {off_x}, {off_y} dbu")
        if not (box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
                and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()):
            problems.append("outside the core")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {inst.getPlacementStatus()}")
        report(not problems, f"macros/{inst.getName()}",
               f"{inst.getOrient()} at ({x:.3f}, {y:.3f})" + (", " + ", ".join(problems) if problems else ", on the grid, in the core, fixed"))
    check_keepouts(block, macros, halo)


def check_keepouts(block, macros, halo):
    """No row, cell or other macro in a macro's halo."""
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def overlaps(zone, box):
        _, x0, y0, x1, y1 = zone
        return box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax()

    for zone in zones:
        intruders = [inst.getName() for inst in block.getInsts()
                     if inst.getName() != zone[0] and inst.isPlaced() and overlaps(zone, inst.getBBox())]
        rows = [row.getName() for row in block.getRows() if overlaps(zone, row.getBBox())]
        report(not intruders and not rows, f"keepout/{zone[0]}",
               f"{len(intruders)} instances, {len(rows)} rows in the halo"
               + (f" ({', '.join(intruders[:3])})" if intruders else ""))


def side_of(block, box):
    die = block.getDieArea()
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def check_pins(block, settings):
    print("check_floorplan: pins")
    sides = [("m_axis_*", "east"), ("m_axi_*", "north"), ("*", "west")]
    misplaced = {}
    count = 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        side = next(edge for pattern, edge in sides if fnmatch.fnmatch(name, pattern))
        layers = settings[f"{side}_layers"]
        pins = term.getBPins()
        if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED"):
            misplaced[name] = "not placed"
            continue
        for box in pins[0].getBoxes():
            found = side_of(block, box)
            layer = box.getTechLayer().getName()
            if found != side or layer not in layers:
                misplaced[name] = f"{found} on {layer}, wanted {side} on {'/'.join(layers)}"
        count += 1
    report(not misplaced, "pins/sides_and_layers",
           f"{count} pins placed, {len(misplaced)} misplaced"
           + "".join(f"\n    {name}: {why}" for name, why in list(misplaced.items())[:10]))


def check_wires(block):
    """No signal wire above the top signal layer."""
    print("check_floorplan: routing layers")
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
            layer = shape.getTechLayer()
            if layer is not None and layer.getName().startswith("M") and layer_number(layer.getName()) > layer_number(TOP_SIGNAL_LAYER):
                high.add(net.getName())
    report(not high, "routing/top_layer", f"{len(high)} signal nets above {TOP_SIGNAL_LAYER}")


def report_placed_utilization(block):
    core = block.getCoreArea()
    area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
               for i in block.getInsts())
    print(f"check_floorplan: placed utilization {100 * area / (microns(block, core.dx()) * microns(block, core.dy())):.2f}%"
          " (cells, taps and macros over the core, after repair)")


def main():
    if len(sys.argv) != 5:
        print("usage: openroad -python -exit tools/check_floorplan.py FLOORPLAN.odb PLACED.odb SETUP.tcl LIMITS.toml")
        sys.exit(2)
    floorplan_path, placed_path, settings_path, limits_path = sys.argv[1:]
    settings = read_settings(settings_path)
    check_settings(settings)
    floorplan_db, floorplan = open_block(floorplan_path)
    check_outline(floorplan, settings, die_ceiling(limits_path))
    placed_db, placed = open_block(placed_path)
    check_macros(placed, settings)
    check_pins(placed, settings)
    check_wires(placed)
    report_placed_utilization(placed)
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
