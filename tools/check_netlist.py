"""Netlist view check"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from rtl_ports import port_bits, read_ports  # noqa: E402

MACRO_MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_2048x39.v",
                "tb/models/fakeram_256x64.v", "tb/models/fakeram7_64x256.v"]

failures = []


def report(ok, item, detail):
    print(f"check_netlist: {'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        failures.append(item)


def read_module(path):
    """Port bits with their directions, and instance counts by cell, of module orb_top."""
    text = Path(path).read_text()
    module = re.search(r"^module orb_top\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        return None, None
    bits = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                 module.group(2), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    bits[f"{name}[{index}]"] = direction
            else:
                bits[name] = direction
    counts = {}
    for cell in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", module.group(2), re.M):
        if cell not in ("input", "output", "inout", "wire", "assign"):
            counts[cell] = counts.get(cell, 0) + 1
    return bits, counts


def check_header(label, bits, expected):
    missing = sorted(set(expected) - set(bits))
    extra = sorted(set(bits) - set(expected))
    wrong = [f"{name} {bits[name]}, RTL {direction}" for name, direction in sorted(expected.items())
             if name in bits and bits[name] != direction]
    report(not missing and not extra and not wrong, f"{label}/ports",
           f"{len(bits)} port bits, RTL {len(expected)}; {len(missing)} missing, {len(extra)} extra, "
           f"{len(wrong)} with another direction"
           + (f"\n    missing: {missing[:5]}" if missing else "") + (f"\n    extra: {extra[:5]}" if extra else "")
           + "".join(f"\n    {line}" for line in wrong[:5]))


def check_cells(label, counts, masters, physical, logic):
    """The final netlist has every instance of the database, the logic netlist all but the physical-only ones."""
    wanted = {name: count for name, count in masters.items() if not (logic and name in physical)}
    differ = [f"{name} {count} in the database, {counts.get(name, 0)} in the netlist"
              for name, count in sorted(wanted.items()) if counts.get(name, 0) != count]
    extra = sorted(set(counts) - set(wanted))
    report(not differ and not extra, f"{label}/cells",
           f"{sum(counts.values())} instances of {len(counts)} cells, database {sum(wanted.values())}"
           + (" without physical-only cells" if logic else "")
           + "".join(f"\n    {line}" for line in differ[:5])
           + (f"\n    cells not expected: {extra[:5]}" if extra else ""))


def compile_netlist(label, netlist, models, work):
    """Elaborate the netlist in Icarus with the kit's cell models and the SRAM models."""
    started = time.time()
    log = work / f"{label}.iverilog.log"
    command = ["iverilog", "-g2012", "-o", str(work / f"{label}.vvp"), "-s", "orb_top",
               str(netlist), str(models), *MACRO_MODELS]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=3600)
        output, code = result.stdout, result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output, code = str(error), -1
    log.write_text(output)
    errors = [line for line in output.splitlines() if "error" in line.lower()]
    report(code == 0 and not errors, f"{label}/icarus",
           f"iverilog exit {code}, {len(errors)} error lines, {time.time() - started:.0f} s (log {log})"
           + "".join(f"\n    {line}" for line in errors[:5]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", type=Path, required=True, help="netlist with every cell")
    parser.add_argument("--logic", type=Path, required=True, help="netlist without physical-only cells")
    parser.add_argument("--inventory", type=Path, required=True)
    parser.add_argument("--models", type=Path, required=True, help="cell models of tests/scan/cell_models.py")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    for path in (arguments.final, arguments.logic, arguments.inventory, arguments.models, *map(Path, MACRO_MODELS)):
        if not path.is_file():
            print(f"check_netlist: FAIL no file {path}")
            sys.exit(1)
    arguments.work.mkdir(parents=True, exist_ok=True)
    inventory = json.loads(arguments.inventory.read_text())
    expected = port_bits(read_ports())
    for label, netlist in (("final", arguments.final), ("logic", arguments.logic)):
        print(f"check_netlist: reading {netlist}", flush=True)
        bits, counts = read_module(netlist)
        if bits is None:
            report(False, f"{label}/module", f"no module orb_top in {netlist}")
            continue
        check_header(label, bits, expected)
        check_cells(label, counts, inventory["masters"], set(inventory["physical_only"]), label == "logic")
        compile_netlist(label, netlist, arguments.models, arguments.work)
    print(f"check_netlist: {'FAIL ' + ', '.join(failures) if failures else 'PASS'} {arguments.final} {arguments.logic}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
