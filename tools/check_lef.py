"""LEF abstract check"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from rtl_ports import port_bits, read_ports  # noqa: E402

# pin sides of the floorplan (specification floorplan, flow/floorplan.tcl)
SIDES = [("m_axis_*", "east"), ("m_axi_*", "north"), ("*", "west")]

# every metal layer of the kit, signals on M1 to M7 and supplies on M8 and M9
METALS = [f"M{level}" for level in range(1, 10)]

failures = []


def report(ok, item, detail):
    print(f"check_lef: {'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def read_settings(path):
    """The 'set NAME VALUE' lines of the flow's setup file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match and not match.group(2).startswith(("[", "$")):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_macro(path, name):
    """SIZE, pins (direction, use, rectangles by layer) and obstruction layers of one MACRO."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes, layer = [], None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins[pin] = {"direction": direction.group(1) if direction else None,
                     "use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None,
            "pins": pins, "obstructions": obstructions}


def side_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(y1 - height) < 1e-6:
        return "north"
    if abs(y0) < 1e-6:
        return "south"
    if abs(x1 - width) < 1e-6:
        return "east"
    if abs(x0) < 1e-6:
        return "west"
    return "inside"


def check_ports(macro, bits):
    """The signal pins are orb_top's port bits, each with its direction."""
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(bits) - set(signals))
    extra = sorted(set(signals) - set(bits))
    wrong = [f"{name} {signals[name]['direction']}, RTL {direction}" for name, direction in sorted(bits.items())
             if name in signals and (signals[name]["direction"] or "").lower() != direction]
    report(not missing and not extra and not wrong, "ports",
           f"{len(signals)} signal pins, RTL {len(bits)} port bits; {len(missing)} missing, {len(extra)} extra, "
           f"{len(wrong)} with another direction"
           + (f"\n    missing: {missing[:5]}" if missing else "") + (f"\n    extra: {extra[:5]}" if extra else "")
           + "".join(f"\n    {line}" for line in wrong[:5]))


def check_sides(macro, settings):
    """Each signal pin on its floorplan edge and one of that edge's layers."""
    width, height = macro["size"]
    misplaced = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = next(edge for pattern, edge in SIDES if fnmatch.fnmatch(name, pattern))
        layers = settings[f"{side}_layers"]
        if not pin["shapes"]:
            misplaced.append(f"{name}: no shape")
        for layer, rect in pin["shapes"]:
            found = side_of(rect, width, height)
            if found != side or layer not in layers:
                misplaced.append(f"{name}: {found} on {layer}, wanted {side} on {'/'.join(layers)}")
    counts = {}
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            side = next(edge for pattern, edge in SIDES if fnmatch.fnmatch(name, pattern))
            counts[side] = counts.get(side, 0) + 1
    report(not misplaced, "sides",
           ", ".join(f"{count} {side}" for side, count in sorted(counts.items())) + f"; {len(misplaced)} misplaced"
           + "".join(f"\n    {line}" for line in misplaced[:5]))


def check_size(macro, inventory):
    dbu = inventory["dbu"]
    x0, y0, x1, y1 = inventory["die"]
    die = ((x1 - x0) / dbu, (y1 - y0) / dbu)
    ok = macro["size"] is not None and all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], die))
    report(ok, "size", f"LEF {macro['size']}, database die {die[0]:.3f} x {die[1]:.3f} um")


def check_supplies(macro):
    """VDD and VSS as supply pins with shapes."""
    found = {name: (pin["use"], len(pin["shapes"]), sorted({layer for layer, _ in pin["shapes"]}))
             for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ok = (found.get("VDD", (None,))[0] == "POWER" and found.get("VSS", (None,))[0] == "GROUND"
          and all(count > 0 for _, count, _ in found.values()))
    report(ok, "supplies", "; ".join(f"{name} {use} {count} shapes on {'/'.join(layers)}"
                                      for name, (use, count, layers) in sorted(found.items())) or "none")


def check_obstructions(macro):
    """Obstructions on every metal layer, over the core."""
    width, height = macro["size"]
    missing = [layer for layer in METALS if layer not in macro["obstructions"]]
    small = []
    for layer in METALS:
        for rect in macro["obstructions"].get(layer, []):
            if (rect[2] - rect[0]) * (rect[3] - rect[1]) >= 0.9 * width * height:
                break
        else:
            if layer not in missing:
                small.append(layer)
    report(not missing and not small, "obstructions",
           f"on {'/'.join(layer for layer in METALS if layer in macro['obstructions'])}"
           + (f"; missing on {missing}" if missing else "")
           + (f"; no rectangle over 90% of the outline on {small}" if small else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path)
    parser.add_argument("inventory", type=Path, help="the database inventory of tools/db_inventory.py")
    parser.add_argument("--setup", type=Path, default=Path("flow/setup.tcl"))
    arguments = parser.parse_args()
    for path in (arguments.lef, arguments.inventory, arguments.setup):
        if not path.is_file():
            print(f"check_lef: FAIL no file {path}")
            sys.exit(1)
    macro = read_macro(arguments.lef, "orb_top")
    if macro is None or macro["size"] is None:
        print(f"check_lef: FAIL {arguments.lef} has no MACRO orb_top with a SIZE")
        sys.exit(1)
    bits = port_bits(read_ports())
    inventory = json.loads(arguments.inventory.read_text())
    check_size(macro, inventory)
    check_ports(macro, bits)
    check_sides(macro, read_settings(arguments.setup))
    check_supplies(macro)
    check_obstructions(macro)
    print(f"check_lef: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} {arguments.lef}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
