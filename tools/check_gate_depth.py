"""Clock gate depth check"""

# A clock passes at most one clock gate on its way from a clock port to a
# register or macro, besides the core gate, which stops the clock of every
# gated group at idle and clocks only gates; a gated clock drives clock pins
# only.

import argparse
import json
import os
import shutil
import subprocess
import sys
import tempfile

TOP = "orb_top"
CLOCK_PORTS = ("clk", "ring_clk")
GATE_PREFIX = "ICG"
MACRO_PREFIX = "fakeram"

# clock pins of the yosys internal cells: registers, memory ports, and the
# trigger of an assertion, which samples on its clock like a register
INTERNAL_CLOCK_PINS = ("CLK", "C", "RD_CLK", "WR_CLK", "TRG")

# root gates of the top level, named by their orb_icg instances, and the
# core gate ahead of them and of the bank gates
ROOT_GATE_PREFIX = "u_gate_"
CORE_GATE = "u_gate_core"

# lines listed for a load or clock pin finding before the rest are counted
LINES_SHOWN = 20

failures = []


def report(ok, item, detail):
    print(f"check_gate_depth: {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    here = os.path.dirname(os.path.abspath(__file__))
    parser.add_argument("--root", default=os.path.dirname(here),
                        help="repository whose design.json and RTL are read")
    parser.add_argument("--work", default=None, help="folder for the yosys script, log and netlist")
    return parser.parse_args()


def elaborate(root, work):
    """Flatten the top in yosys and return its netlist as JSON."""
    design = json.load(open(os.path.join(root, "design.json")))
    files = [os.path.join(root, name) for name in design["files"]]
    models_dir = os.path.join(root, "tb", "models")
    models = sorted(os.path.join(models_dir, name) for name in os.listdir(models_dir) if name.endswith(".v"))
    netlist = os.path.join(work, "flat.json")
    script = os.path.join(work, "gate_depth.ys")
    log = os.path.join(work, "gate_depth.log")

    # read cells and macros as black boxes, so that their clock pins stay visible
    with open(script, "w") as out:
        out.write(f"read_verilog -lib {' '.join(models)}\n")
        out.write(f"read_slang {' '.join(files)} --top {TOP}\n")
        out.write(f"hierarchy -check -top {TOP}\n")
        out.write("proc\n")
        out.write("flatten\n")
        out.write("opt_clean\n")
        out.write(f"write_json {netlist}\n")

    print(f"check_gate_depth: elaborate {TOP} of {root} in yosys")
    if shutil.which("yosys") is None:
        report(False, "yosys", "not found")
        return None
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.PIPE, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        report(False, "yosys", f"exit {result.returncode}, see {log}")
        print(result.stderr[-2000:])
        return None
    return json.load(open(netlist))["modules"][TOP]


def short_name(name):
    """Name a gate by its orb_icg wrapper instance."""
    name = name.lstrip("\\")
    return name[:-len(".u_icg")] if name.endswith(".u_icg") else name


def is_gate(cell):
    return cell["type"].startswith(GATE_PREFIX)


def is_macro(cell):
    return cell["type"].startswith(MACRO_PREFIX)


def parameter(cell, name, default):
    value = cell.get("parameters", {}).get(name)
    return default if value is None else int(value, 2)


def is_clock_pin(cell, pin):
    if is_gate(cell):
        return pin == "CLK"
    if is_macro(cell):
        return pin == "clk"
    if cell["type"] in ("$memrd_v2", "$memwr_v2") and parameter(cell, "CLK_ENABLE", 1) == 0:
        return False
    return cell["type"].startswith("$") and pin in INTERNAL_CLOCK_PINS


def index_netlist(top):
    """Return the driver of every net bit and the loads of every net bit."""
    drivers = {}
    loads = {}
    for port, data in top["ports"].items():
        for bit in data["bits"]:
            if data["direction"] == "input":
                drivers[bit] = ("port", port, None)
            else:
                loads.setdefault(bit, []).append(("port", port, None))
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                report(False, "netlist", f"cell {name} ({cell['type']}) has no direction for pin {pin}")
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions[pin] == "output":
                    drivers[bit] = ("cell", name, pin)
                else:
                    loads.setdefault(bit, []).append(("cell", name, pin))
    return drivers, loads


def clock_bit(cell, pin):
    bits = cell["connections"][pin]
    return bits[0] if len(bits) == 1 else None


def show(lines, label, limit=LINES_SHOWN):
    for line in lines[:limit]:
        print(f"check_gate_depth: {label} {line}")
    if len(lines) > limit:
        print(f"check_gate_depth: {label} ... {len(lines) - limit} more")


def check_gates(top, drivers, loads):
    """No gate is clocked by another, and a gated clock reaches only clock pins."""
    cells = top["cells"]
    gates = sorted(name for name, cell in cells.items() if is_gate(cell))
    report(len(gates) > 0, "gates", f"{len(gates)} clock gates found")
    if not gates:
        return

    pairs = []
    data_loads = []
    core_loads = []
    for name in gates:
        source = drivers.get(clock_bit(cells[name], "CLK"))
        behind_core = False
        if source and source[0] == "cell" and is_gate(cells[source[1]]):
            if short_name(source[1]) == CORE_GATE:
                behind_core = True
            else:
                pairs.append(f"{short_name(source[1])} -> {short_name(name)}")
        if short_name(name) == CORE_GATE and source and source[0] == "cell":
            pairs.append(f"{short_name(source[1])} -> {short_name(name)}")

        # sort the loads of the gated clock
        registers = 0
        register_bits = 0
        macros = []
        below = 0
        for kind, load, pin in loads.get(clock_bit(cells[name], "GCLK"), []):
            if kind == "port":
                data_loads.append(f"{short_name(name)} drives output port {load}")
            elif not is_clock_pin(cells[load], pin):
                data_loads.append(f"{short_name(name)} drives {short_name(load)}.{pin} ({cells[load]['type']})")
            elif is_gate(cells[load]):
                below += 1
            elif is_macro(cells[load]):
                macros.append(short_name(load))
            elif pin != "TRG":
                registers += 1
                register_bits += parameter(cells[load], "WIDTH", 1)

        # The core gate clocks gates only.
        if short_name(name) == CORE_GATE and (registers or macros):
            core_loads.append(f"{CORE_GATE} clocks {registers} register cells and {len(macros)} macros")

        # the root gates of the top level and what they clock
        if short_name(name).startswith(ROOT_GATE_PREFIX) and short_name(name) != CORE_GATE:
            print(f"check_gate_depth: root gate {short_name(name)}: {registers} register cells "
                  f"({register_bits} bits), {len(macros)} macros ({', '.join(macros) or 'none'}), "
                  f"{below} gates")

    show(sorted(pairs), "series", len(pairs))
    report(not pairs, "series", f"{len(pairs)} of {len(gates)} gates behind a gate other than {CORE_GATE}")
    found = CORE_GATE in {short_name(name) for name in gates}
    report(found and not core_loads, "core gate",
           "; ".join(core_loads) or (f"{CORE_GATE} clocks gates only" if found else f"no {CORE_GATE}"))
    show(data_loads, "load")
    report(not data_loads, "loads", f"{len(data_loads)} gated clock loads other than a clock pin")


def check_clock_pins(top, drivers):
    """Every clock pin hangs on a clock port or on a gate."""
    cells = top["cells"]
    pins = 0
    bad = []
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if not is_clock_pin(cell, pin):
                continue
            for bit in bits:
                pins += 1
                source = drivers.get(bit)
                if source and source[0] == "port" and source[1] in CLOCK_PORTS:
                    continue
                if source and source[0] == "cell" and is_gate(cells[source[1]]):
                    continue
                bad.append(f"{short_name(name)}.{pin} from {source}")
    show(bad, "clock pin")
    report(pins > 0 and not bad, "clock_pins", f"{pins} clock pins, {len(bad)} from neither a clock port nor a gate")


def main():
    args = parse_arguments()
    work = args.work or tempfile.mkdtemp(prefix="gate_depth_")
    os.makedirs(work, exist_ok=True)
    top = elaborate(args.root, work)
    if top is not None:
        drivers, loads = index_netlist(top)
        check_gates(top, drivers, loads)
        check_clock_pins(top, drivers)
    print(f"check_gate_depth: {'FAIL' if failures else 'PASS'}"
          f"{' (' + ', '.join(failures) + ')' if failures else ''}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
