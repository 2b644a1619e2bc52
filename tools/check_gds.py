"""GDS check against the database"""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as db

failures = []


def report(ok, item, detail):
    print(f"check_gds: {'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def layer_map(technology):
    """{name: (layer, datatype)} from the layer map of the platform's KLayout technology."""
    text = Path(technology).read_text()
    entries = re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text)
    if not entries:
        sys.exit(f"check_gds: FAIL no layer map in {technology}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def instance_counts(layout, top):
    """Placements of each cell in the top cell, arrays counted by their size."""
    names = {cell.cell_index(): re.sub(r"\$\d+$", "", cell.name) for cell in layout.each_cell()}
    counts = {}
    for instance in top.each_inst():
        name = names[instance.cell_index]
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def check_cells(inventory, counts):
    """Every master placed as often as in the database, and no other cell."""
    masters = inventory["masters"]
    differ = [f"{name} {count} in the database, {counts.get(name, 0)} in the GDS"
              for name, count in sorted(masters.items()) if counts.get(name, 0) != count]
    extra = sorted(name for name in counts if name not in masters and not name.startswith("VIA_"))
    report(not differ and not extra, "instances",
           f"{sum(masters.values())} instances of {len(masters)} masters in the database, "
           f"{sum(counts.get(name, 0) for name in masters)} in the GDS"
           + "".join(f"\n    {line}" for line in differ[:5])
           + (f"\n    cells not in the database: {extra[:5]}" if extra else ""))


def check_vias(inventory, counts, layout, layers):
    """Every via of the database's wiring placed as often in the GDS, and drawn on a cut layer."""
    wanted = {}
    for kind in ("signal_vias", "supply_vias"):
        for name, count in inventory[kind].items():
            wanted[name] = wanted.get(name, 0) + count
    differ = [f"{name} {count} in the database, {counts.get('VIA_' + name, 0)} in the GDS"
              for name, count in sorted(wanted.items()) if counts.get("VIA_" + name, 0) != count]
    cut_layers = [layout.find_layer(*layers[name]) for name in layers if re.fullmatch(r"V\d", name)]
    cut_layers = [index for index in cut_layers if index is not None]
    empty = []
    for name in wanted:
        if not layout.has_cell("VIA_" + name):
            continue
        cell = layout.cell("VIA_" + name)
        if all(cell.shapes(index).is_empty() for index in cut_layers):
            empty.append(name)
    report(bool(wanted) and not differ and not empty, "vias",
           f"{sum(wanted.values())} vias of {len(wanted)} kinds in the database wiring, "
           f"{sum(counts.get('VIA_' + name, 0) for name in wanted)} in the GDS"
           + "".join(f"\n    {line}" for line in differ[:5])
           + (f"\n    via cells without a cut shape: {empty[:5]}" if empty else ""))


def check_labels(inventory, layout, top, layers):
    """A text with each port's name on the label layer of its pin's metal, inside a pin shape.
    A supply port of several straps needs its label on one of them."""
    dbu = inventory["dbu"]
    texts = {}
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".LABEL") or layout.find_layer(layer, datatype) is None:
            continue
        metal = name[:-len(".LABEL")]
        for shape in top.shapes(layout.find_layer(layer, datatype)).each(db.Shapes.STexts):
            text = shape.dtext
            texts.setdefault(text.string.replace("\\", ""), []).append((metal, text.x, text.y))
    missing = []
    for port in inventory["ports"]:
        labelled = []
        for shape in port["shapes"]:
            x0, y0, x1, y1 = (value / dbu for value in shape["box"])
            labelled += [metal for metal, x, y in texts.get(port["name"], [])
                         if metal == shape["layer"] and x0 - 1e-6 <= x <= x1 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6]
        if not labelled:
            pins = sorted({shape["layer"] for shape in port["shapes"]})
            seen = sorted({metal for metal, *_ in texts.get(port["name"], [])})
            missing.append(f"{port['name']} (pins on {'/'.join(pins) or 'no layer'}): labels on {seen or 'no layer'} inside no pin shape")
    shapes = sum(len(port["shapes"]) for port in inventory["ports"])
    report(shapes > 0 and not missing, "labels",
           f"{len(inventory['ports'])} ports with {shapes} pin shapes, {len(missing)} ports without their label"
           + "".join(f"\n    {line}" for line in missing[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=Path)
    parser.add_argument("inventory", type=Path)
    parser.add_argument("technology", type=Path, help="the platform's KLayout .lyt")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.inventory, arguments.technology):
        if not path.is_file():
            print(f"check_gds: FAIL no file {path}")
            sys.exit(1)
    inventory = json.loads(arguments.inventory.read_text())
    layers = layer_map(arguments.technology)

    print(f"check_gds: reading {arguments.gds}", flush=True)
    layout = db.Layout()
    layout.read(str(arguments.gds))
    tops = [cell.name for cell in layout.top_cells()]
    report(tops == [inventory["top"]], "top_cell", f"top cells {tops}")
    if tops != [inventory["top"]]:
        sys.exit(1)
    top = layout.cell(inventory["top"])

    counts = instance_counts(layout, top)
    check_cells(inventory, counts)
    check_vias(inventory, counts, layout, layers)
    check_labels(inventory, layout, top, layers)

    print(f"check_gds: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} {arguments.gds}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
