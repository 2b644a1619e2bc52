"""Bad copies of the hand-off views"""

# Each kind writes a copy of one view with known faults, which the view's
# check must report. The faults are named on the lines starting 'fault:'.

import argparse
import re
import sys
from pathlib import Path


def fault(name):
    print(f"fault: {name}", flush=True)


def break_gds(source, target):
    """Drop the label of one port, one standard cell and one signal via."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cells()[0]
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        for shape in list(shapes.each(db.Shapes.STexts)):
            if shape.text_string == "m_axi_arvalid":
                shapes.erase(shape)
    fault("labels (m_axi_arvalid)")
    dropped = set()
    for instance in list(top.each_inst()):
        name = instance.cell.name
        kind = "via" if name.startswith("VIA_") else "cell"
        if kind not in dropped and instance.size() == 1 and (kind == "via" or name.startswith("DFF") or name.startswith("SDF")):
            instance.delete()
            dropped.add(kind)
            fault(f"{'vias' if kind == 'via' else 'instances'} ({name})")
        if len(dropped) == 2:
            break
    layout.write(str(target))


def break_lef(source, target):
    """Remove one pin, turn one pin's direction round and move one pin to the north edge."""
    text = source.read_text()
    text, count = re.subn(r"  PIN m_axis_tready\n.*?  END m_axis_tready\n", "", text, flags=re.S)
    assert count == 1
    fault("ports (m_axis_tready removed)")
    text, count = re.subn(r"(  PIN m_axi_arvalid\n    DIRECTION )OUTPUT", r"\1INPUT", text)
    assert count == 1
    fault("ports (m_axi_arvalid an input)")
    height = re.search(r"SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)", text).group(1)
    pin = re.search(r"  PIN ring_in_valid\n.*?  END ring_in_valid\n", text, re.S).group(0)
    moved = re.sub(r"RECT\s+[^;]+;", f"RECT 150 {float(height) - 0.24:.3f} 150.024 {height} ;", pin)
    text = text.replace(pin, moved)
    fault("sides (ring_in_valid north)")
    target.write_text(text)


def break_netlist(source, target, logic):
    """Final netlist: one instance of a cell the kit lacks. Logic netlist: one port taken out of the header."""
    text = source.read_text()
    if logic:
        text, count = re.subn(r"(module orb_top \()\s*clk,", r"\1", text, count=1)
        text, count2 = re.subn(r"\n\s*input clk;", "\n", text, count=1)
        assert count == 1 and count2 == 1
        fault("logic/ports (clk removed)")
    else:
        match = re.search(r"\n\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", text)
        name = match.group(1)
        text = text[:match.start(1)] + name + "_MISSING" + text[match.end(1):]
        fault(f"final/cells ({name}_MISSING)")
        fault(f"final/icarus ({name}_MISSING)")
    target.write_text(text)


def break_spef(source, target):
    """Leave the first net's parasitics out."""
    with open(source) as lines, open(target, "w") as output:
        state = "before"
        for line in lines:
            if state == "before" and line.startswith("*D_NET"):
                state = "skipping"
                fault(f"unannotated ({line.split()[1]})")
            if state == "skipping":
                if line.startswith("*END"):
                    state = "after"
                continue
            output.write(line)


def break_liberty_pins(source, target):
    """Turn one output pin into an input."""
    text = source.read_text()
    text, count = re.subn(r'(pin\("m_axis_tvalid"\) \{\s*direction : )output', r"\1input", text)
    assert count == 1
    fault("pins (m_axis_tvalid an input)")
    target.write_text(text)


def break_liberty_arcs(source, target):
    """Make one output's clock-to-output arcs 20 ps slower."""
    text = source.read_text()
    start = text.index('pin("m_axi_arvalid")')
    end = text.index('pin(', start + 10)

    def slower(match):
        values = [float(value) + 20.0 for value in re.findall(r"[-0-9.e]+", match.group(2))]
        return match.group(1) + ", ".join(f"{value:.6f}" for value in values) + match.group(3)

    block = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{[^}]*?values\s*\(\s*")([^"]*)(")', slower, text[start:end])
    if block == text[start:end]:
        sys.exit("break_views: no cell_rise or cell_fall table in m_axi_arvalid")
    fault("arcs (m_axi_arvalid clock_to_output_max)")
    target.write_text(text[:start] + block + text[end:])


def break_sdc(source, target, kind):
    text = source.read_text()
    if kind == "budget":
        text, count = re.subn(r"\nset_output_delay [^\n]*\$axis_outputs", "", text)
        assert count == 2
        fault("budget (AXI4-Stream outputs)")
    elif kind == "inside":
        text += "\n# an internal pin\nset_false_path -to [get_pins u_rst_sync/meta_q*/D]\n"
        fault("inside (get_pins)")
    elif kind == "warning":
        text = text.replace("[get_ports ring_rst_n]", "[get_ports ring_reset_n]")
        fault("warning (ring_reset_n)")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["gds", "lef", "netlist", "logic", "spef", "liberty_pins", "liberty_arcs",
                                         "sdc_budget", "sdc_inside", "sdc_warning"])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    arguments = parser.parse_args()
    if not arguments.source.is_file():
        sys.exit(f"break_views: no file {arguments.source}")
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    kind = arguments.kind
    if kind == "gds":
        break_gds(arguments.source, arguments.target)
    elif kind == "lef":
        break_lef(arguments.source, arguments.target)
    elif kind in ("netlist", "logic"):
        break_netlist(arguments.source, arguments.target, kind == "logic")
    elif kind == "spef":
        break_spef(arguments.source, arguments.target)
    elif kind == "liberty_pins":
        break_liberty_pins(arguments.source, arguments.target)
    elif kind == "liberty_arcs":
        break_liberty_arcs(arguments.source, arguments.target)
    else:
        break_sdc(arguments.source, arguments.target, kind[len("sdc_"):])


if __name__ == "__main__":
    main()
