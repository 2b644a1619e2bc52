"""GDS of the block"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# The kit's cell outline layer (BOUNDARY in the platform's layer map)
BOUNDARY = (100, 0)

# layers that carry no mask shape: cell outline, DEF outline, die area
OUTLINE_LAYERS = {100, 101, 235}

# The platform's layer map puts pin labels on datatype 2 of each metal
# (M1 19, M2 20, M3 to M9 at 30 to 90).
METAL_LAYERS = {19, 20} | {10 * level for level in range(3, 10)}
LABEL_DATATYPE = 2

# the GDS being written, removed on a failure
output = None


def step(message):
    print(f"write_gds: {message}", flush=True)


def fail(message):
    print(f"write_gds: FAIL {message}", flush=True)
    if output:
        output.unlink(missing_ok=True)
    sys.exit(1)


def read_flow_variables(path):
    """The ORFS variables of the synthesis run, with FLOW_HOME resolved."""
    if not path.is_file():
        fail(f"no flow variables {path}")
    flow_home = os.environ["FLOW_HOME"]
    variables = {}
    for line in path.read_text().splitlines():
        match = re.match(r'^set env\((\w+)\) "(.*)"$', line)
        if match:
            variables[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", flow_home)
    return variables


def write_def(odb, folder):
    """Write the DEF and the database's cell counts and ports."""
    script = folder / "write_def.tcl"
    script.write_text(f"""read_db {odb}
write_def {folder}/orb_top.def
set block [ord::get_db_block]
set inventory [open {folder}/inventory.txt w]
foreach inst [$block getInsts] {{
  dict incr masters [[$inst getMaster] getName]
}}
dict for {{master count}} $masters {{
  puts $inventory "master $master $count"
}}
foreach bterm [$block getBTerms] {{
  puts $inventory "port [$bterm getName]"
}}
close $inventory
""")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    errors = [line for line in result.stdout.splitlines() if "ERROR" in line or line.startswith("Error")]
    if result.returncode != 0 or errors:
        print(result.stdout)
        fail(f"openroad could not write the DEF of {odb}")
    masters, ports = {}, []
    for line in (folder / "inventory.txt").read_text().splitlines():
        kind, *fields = line.split()
        if kind == "master":
            masters[fields[0]] = int(fields[1])
        else:
            ports.append(fields[0])
    return folder / "orb_top.def", masters, ports


def write_technology(variables, folder):
    """Write a run-time copy of the platform's .lyt, its LEF paths counted from the DEF's folder."""
    lefs = [variables["TECH_LEF"], variables["SC_LEF"], *variables["ADDITIONAL_LEFS"].split()]
    for lef in lefs:
        if not Path(lef).is_file():
            fail(f"no LEF {lef}")
    technology = folder / "klayout.lyt"
    subprocess.run([sys.executable, f"{variables['UTILS_DIR']}/generate_klayout_tech.py",
                    "--template", f"{variables['PLATFORM_DIR']}/KLayout/asap7.lyt",
                    "--output", str(technology), "--reference-dir", str(folder), "--lef-files", *lefs], check=True)

    # KLayout finds these LEFs from the DEF's folder, and streams without
    # vias or cell sizes, with warnings alone, where it misses one.
    for lef in re.findall(r"<lef-files>(.*?)</lef-files>", technology.read_text()):
        if not (folder / lef).is_file():
            fail(f"{technology} names {lef}, which is not found from the DEF's folder {folder}")
    return technology, lefs


def find_black_boxes(design, layouts):
    """The design's SRAM macros whose layout the kit does not ship."""
    shipped = set()
    for path in layouts:
        library = db.Layout()
        library.read(path)
        shipped.update(cell.name for cell in library.each_cell())
    return sorted(set(design["macros"]) - shipped)


def macro_sizes(lefs):
    """Width and height in um of each macro in the LEF files."""
    sizes, macro = {}, None
    for lef in lefs:
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def used_vias(def_path, lefs):
    """Names of the vias that the DEF's routing and supply wires place."""
    names = set()
    for lef in lefs:
        names.update(re.findall(r"^VIA (\S+)", Path(lef).read_text(), re.M))
    used, section = set(), None
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "VIAS" and words[0] == "-":
                names.add(words[1])
            elif section in ("NETS", "SPECIALNETS"):
                used.update(word for word in words if word in names)
    return used


def merge(variables, technology, def_path, layouts, black_boxes, gds):
    """Stream the DEF and merge the cells' layouts, as the platform flow's def2stream does."""
    sys.path.insert(0, variables["UTILS_DIR"])
    from def2stream import merge_gds

    allow_empty = "^(" + "|".join(re.escape(name) for name in black_boxes) + ")$" if black_boxes else ""
    errors = merge_gds(db, str(technology), "", str(def_path), "orb_top", " ".join(layouts), "", str(gds), allow_empty)
    if errors:
        fail(f"{errors} cells have no layout or are not placed")


def draw_macro_outlines(gds, black_boxes, sizes):
    """Give each macro without a layout its LEF outline, on the cell outline layer alone."""
    layout = db.Layout()
    layout.read(str(gds))
    boundary = layout.layer(*BOUNDARY)
    for name in black_boxes:
        if layout.has_cell(name):
            width, height = sizes[name]
            layout.cell(name).shapes(boundary).insert(db.DBox(0, 0, width, height))
    layout.write(str(gds))


def check(gds, masters, ports, black_boxes, vias):
    """Read the GDS back and hold it to the database."""
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["orb_top"]:
        fail(f"top cells {tops}, not orb_top alone")
    top = layout.cell("orb_top")
    mask_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in OUTLINE_LAYERS]

    # every cell drawn
    empty, outline_only = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
        elif all(cell.begin_shapes_rec(layer).at_end() for layer in mask_layers):
            outline_only.append(cell.name)
    if empty:
        fail(f"{len(empty)} empty cells, such as {empty[:5]}")
    if sorted(outline_only) != [name for name in black_boxes if name in masters]:
        fail(f"cells with an outline alone {sorted(outline_only)}, expected the macros without a layout {black_boxes}")
    step(f"{len(top.called_cells())} cells drawn, {len(outline_only)} of them macro outlines")

    # every instance of the database in place
    counts = {}
    for instance in top.each_inst():
        name = re.sub(r"\$\d+$", "", instance.cell.name)
        counts[name] = counts.get(name, 0) + instance.size()
    differ = [f"{master} {count} in the database, {counts.get(master, 0)} in the GDS"
              for master, count in sorted(masters.items()) if counts.get(master, 0) != count]
    if differ:
        fail(f"{len(differ)} masters placed apart from the database, such as {differ[:3]}")
    step(f"{sum(masters.values())} instances of {len(masters)} masters as in the database")

    # every via of the DEF drawn
    via_cells = {name for name in counts if name.startswith("VIA_")}
    lost = sorted(via for via in vias if f"VIA_{via}" not in via_cells)
    if lost or not via_cells:
        fail(f"vias of the DEF missing from the GDS: {lost[:5]}; check the LEF paths of the .lyt")
    step(f"{len(vias)} vias of the DEF placed as {len(via_cells)} via cells")

    # every port labelled on a metal layer
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype == LABEL_DATATYPE:
            labels.update(text.string.replace("\\", "") for text in db.Texts(top.shapes(index)).each())
    unlabelled = sorted(set(ports) - labels)
    if unlabelled:
        fail(f"{len(unlabelled)} ports have no label, such as {unlabelled[:5]}")
    step(f"{len(ports)} ports labelled")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", type=Path)
    parser.add_argument("gds", type=Path)
    arguments = parser.parse_args()
    build = Path(os.environ.get("ORB_BUILD", "build/orb"))
    if not arguments.odb.is_file():
        fail(f"no database {arguments.odb}")
    folder = arguments.gds.parent / "gds"
    folder.mkdir(parents=True, exist_ok=True)
    folder = folder.resolve()
    global output
    output = arguments.gds
    output.unlink(missing_ok=True)

    step(f"writing the DEF of {arguments.odb}")
    variables = read_flow_variables(build / "synth" / "orfs_vars.tcl")
    def_path, masters, ports = write_def(arguments.odb.resolve(), folder)

    step("finding the layouts of the kit's cells and macros")
    design = json.loads(Path("design.json").read_text())
    technology, lefs = write_technology(variables, folder)
    layouts = variables["GDS_FILES"].split() + variables.get("ADDITIONAL_GDSOAS", "").split()
    for name in design["macros"]:
        path = f"{variables['PLATFORM_DIR']}/gds/{name}.gds"
        if Path(path).is_file():
            layouts.append(path)
    for path in layouts:
        if not Path(path).is_file():
            fail(f"no layout {path}")
    black_boxes = find_black_boxes(design, layouts)
    for name in black_boxes:
        step(f"{name} has no layout in the kit; drawn as its LEF outline, a black box")

    step(f"streaming {def_path} with {technology}")
    merge(variables, technology, def_path, layouts, black_boxes, arguments.gds)
    draw_macro_outlines(arguments.gds, black_boxes, macro_sizes(lefs))

    step("reading the GDS back")
    check(arguments.gds, masters, ports, black_boxes, used_vias(def_path, lefs))
    step(f"PASS {arguments.gds}")


if __name__ == "__main__":
    main()
