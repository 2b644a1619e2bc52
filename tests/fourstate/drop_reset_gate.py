#!/usr/bin/env python3
"""Netlist copy with the reset term of one flip-flop removed."""

import argparse
import collections
import gzip
import itertools
import pathlib
import re
import sys

# cell groups whose Liberty gives the combinational functions
LIBERTY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE"]

# ports as they stand in functional mode out of reset
FUNCTIONAL_PORTS = {"rst_n": 1, "ring_rst_n": 1, "test_mode": 0, "scan_en": 0}

# the core reset synchroniser's output flop, high once the core is out of reset
SYNC_FLOP = "u_rst_sync.sync_q"

# gate levels searched in front of the D pin
CONE_DEPTH = 6


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def read_functions(platform):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    folder = pathlib.Path(platform) / "lib" / "NLDM"
    for group in LIBERTY_GROUPS:
        paths = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*"))
        if not paths:
            sys.exit(f"drop_reset_gate: no Liberty for {group} in {folder}")
        opener = gzip.open if paths[0].suffix == ".gz" else open
        with opener(paths[0], "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell \((\w+)\) \{(.*?)\n  \}", text, re.S):
            outputs = {}
            for pin, function in re.findall(r'pin \((\w+)\) \{[^{}]*?function : "([^"]+)"', match.group(2), re.S):
                expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                outputs[pin] = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            if outputs:
                functions[cell_base(match.group(1))] = outputs
    return functions


def read_netlist(text):
    """Instances as {name: (cell, {pin: net})}, and the output port aliases."""
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        instances[name] = (cell, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)})
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+);", body, re.M))
    return instances, aliases


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = self.outputs(cell)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = name
                else:
                    self.loads[net].append((name, pin))

    def function(self, cell):
        return self.functions.get(cell_base(cell))

    def single_output(self, name):
        """The output pin of a one-output combinational gate, else None."""
        cell = self.instances[name][0]
        function = self.function(cell)
        if self.sequential(name) or not function or len(function) != 1:
            return None
        return next(iter(function))

    def outputs(self, cell):
        function = self.function(cell)
        if function:
            return set(function)
        return {"Q", "QN", "H", "L", "GCLK", "rd_out"}

    def sequential(self, name):
        return re.match(r"(S?DFF|SDF|DHL|DLL|ICG)", self.instances[name][0]) is not None

    def evaluate(self, name, known):
        """Output value of a gate from the known nets, or None when the rest decide it."""
        cell, pins = self.instances[name]
        output = self.single_output(name)
        expression = self.function(cell)[output]
        inputs = [pin for pin in pins if pin != output]
        free = [pin for pin in inputs if known.get(pins[pin]) is None]
        results = set()
        for values in itertools.product((0, 1), repeat=len(free)):
            v = {pin: known.get(pins[pin]) for pin in inputs}
            v.update(zip(free, values))
            results.add(int(eval(expression)))
        return results.pop() if len(results) == 1 else None

    def constant(self, net, known, depth=4):
        """Value of a net that only ports in functional mode and ties decide."""
        if net in known:
            return known[net]
        if net in ("1'b1", "1'h1"):
            return 1
        if net in ("1'b0", "1'h0"):
            return 0
        name = self.driver.get(net)
        if name is None or depth == 0:
            return None
        cell, pins = self.instances[name]
        if cell.startswith("TIEHI"):
            return 1
        if cell.startswith("TIELO"):
            return 0
        output = self.single_output(name)
        if output is None:
            return None
        local = dict(known)
        for pin, source in pins.items():
            if pin != output:
                local[source] = self.constant(source, known, depth - 1)
        return self.evaluate(name, local)

    def reset_tree(self, root, value, known):
        """Nets that the reset alone decides out of reset, with their values."""
        tree = {root: value}
        queue = [root]
        while queue:
            net = queue.pop()
            for name, _ in self.loads[net]:
                pins = self.instances[name][1]
                output = self.single_output(name)
                if output is None:
                    continue
                local = dict(known)
                local.update(tree)
                for pin, source in pins.items():
                    if pin != output and source not in local:
                        local[source] = self.constant(source, known)
                result = self.evaluate(name, local)
                if result is not None and pins[output] not in tree:
                    tree[pins[output]] = result
                    queue.append(pins[output])
        return tree

    def flop_behind(self, net):
        """The flip-flop that drives a net through buffers and inverters."""
        for _ in range(32):
            name = self.driver.get(net)
            if name is None:
                return None
            cell, pins = self.instances[name]
            if re.match(r"(S?DFF|SDF)", cell):
                return name
            base = cell_base(cell)
            if not (base.startswith("BUF") or base.startswith("INV") or base.startswith("HB")):
                return None
            net = pins["A"]
        return None

    def reset_gate(self, d_net, tree):
        """The gate nearest the D pin with an input from the reset tree."""
        level = [d_net]
        seen = set()
        for _ in range(CONE_DEPTH):
            following = []
            for net in level:
                name = self.driver.get(net)
                if name is None or name in seen or self.sequential(name):
                    continue
                seen.add(name)
                pins = self.instances[name][1]
                output = self.single_output(name)
                if output is None:
                    continue
                for pin, source in sorted(pins.items()):
                    if pin != output and source in tree and pins[output] not in tree:
                        return name, pin, source
                following += [source for pin, source in pins.items() if pin != output]
            level = following
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--output", required=True, help="output port whose flop loses its reset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    instances, aliases = read_netlist(text)
    netlist = Netlist(instances, read_functions(args.platform))
    print(f"drop_reset_gate: {len(instances)} instances in {args.netlist}")

    # flop behind the output
    flop = netlist.flop_behind(aliases.get(args.output, args.output))
    if flop is None:
        sys.exit(f"drop_reset_gate: no flip-flop found behind {args.output}")
    d_net = instances[flop][1]["D"]

    # reset tree from the synchroniser, whose QN is 0 out of reset
    syncs = [name for name in instances if SYNC_FLOP in name and "DFF" in instances[name][0]]
    if len(syncs) != 1:
        sys.exit(f"drop_reset_gate: {len(syncs)} instances named {SYNC_FLOP}")
    known = dict(FUNCTIONAL_PORTS)
    tree = netlist.reset_tree(instances[syncs[0]][1]["QN"], 0, known)
    print(f"drop_reset_gate: reset tree of {len(tree)} nets from {syncs[0]}")

    # tie the reset input of the gate in front of D to its value out of reset
    found = netlist.reset_gate(d_net, tree)
    if found is None:
        sys.exit(f"drop_reset_gate: no reset input within {CONE_DEPTH} gates of {flop}/D")
    gate, pin, net = found
    value = tree[net]
    pattern = re.compile(r"(\s" + re.escape(gate) + r"\s*\([^;]*?\." + pin + r"\()" + re.escape(net) + r"(\s*\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b" + str(value) + r"\g<2>", text)
    if count != 1:
        sys.exit(f"drop_reset_gate: {count} places to edit in {gate}")
    output_net = next(n for p, n in instances[gate][1].items() if p in netlist.outputs(instances[gate][0]))
    pathlib.Path(args.out).write_text(text)
    print(f"drop_reset_gate: {args.output} comes from {flop}; input {pin} of {instances[gate][0]} {gate} "
          f"({net}) tied to {value}, its value out of reset; the gate drives {len(netlist.loads[output_net])} "
          f"pin(s); written {args.out}")


if __name__ == "__main__":
    main()
