#!/usr/bin/env python3
"""Broken copy of a scan netlist for the fault runs."""

import argparse
import json
import pathlib
import re
import sys

# SI connection of an instance: a plain or an escaped net name, or a constant
SI_PIN = re.compile(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def verilog_name(name):
    # The database escapes brackets in instance names; the netlist does not.
    return re.sub(r"\\(.)", r"\1", name)


def find_instance(text, name):
    plain = re.escape(verilog_name(name))
    match = re.search(rf"^\s*\w+\s+\\?{plain}\s+\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"break_chain: instance {verilog_name(name)} not found")
    return match


def si_net(text, name):
    match = find_instance(text, name)
    pin = SI_PIN.search(match.group(1))
    if not pin:
        sys.exit(f"break_chain: instance {verilog_name(name)} has no SI connection")
    return pin.group(1).strip()


def set_si(text, name, net):
    match = find_instance(text, name)
    body = SI_PIN.sub(lambda _: f".SI({net}{' ' if net.startswith(chr(92)) else ''})", match.group(1), count=1)
    return text[:match.start(1)] + body + text[match.end(1):]


def flop(chains, place):
    chain, position = (int(part) for part in place.split(":"))
    flops = chains[chain]["flops"]
    if position >= len(flops):
        sys.exit(f"break_chain: chain {chain} has {len(flops)} flops, no position {position}")
    return flops, position


def apply(text, chains, name, edit):
    kind, places = edit[0], edit[1:]
    if kind == "swap" and len(places) == 2:
        (flops_a, a), (flops_b, b) = flop(chains, places[0]), flop(chains, places[1])
        net_a = si_net(text, flops_a[a])
        net_b = si_net(text, flops_b[b])
        text = set_si(text, flops_a[a], net_b)
        text = set_si(text, flops_b[b], net_a)
        print(f"break_chain: {name}: SI of {verilog_name(flops_a[a])} and {verilog_name(flops_b[b])} exchanged")
    elif kind == "remove" and len(places) == 1:
        flops, position = flop(chains, places[0])
        if position + 1 >= len(flops):
            sys.exit("break_chain: the last flop of a chain can't be removed")
        text = set_si(text, flops[position + 1], si_net(text, flops[position]))
        print(f"break_chain: {name}: {verilog_name(flops[position])} taken out of its chain")
    elif kind == "stuck" and len(places) == 1:
        flops, position = flop(chains, places[0])
        text = set_si(text, flops[position], "1'b0")
        print(f"break_chain: {name}: SI of {verilog_name(flops[position])} tied to 0")
    else:
        sys.exit(f"break_chain: {name}: unknown edit {' '.join(edit)}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--faults", required=True, help="fault list")
    parser.add_argument("--out", required=True, help="broken netlist")
    parser.add_argument("--expect", required=True, help="file for the chains that must fail")
    args = parser.parse_args()

    chains = {chain["index"]: chain for chain in json.loads(pathlib.Path(args.chains).read_text())["chains"]}
    text = pathlib.Path(args.netlist).read_text()

    # Apply every fault. Their chains must not overlap, so that each
    # chain's verdict shows one fault.
    expected = set()
    for line in pathlib.Path(args.faults).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        name, failing, edit = fields[0], {int(chain) for chain in fields[1].split(",")}, fields[2:]
        if failing & expected:
            sys.exit(f"break_chain: {name}: chains {sorted(failing & expected)} already broken")
        expected |= failing
        text = apply(text, chains, name, edit)

    pathlib.Path(args.out).write_text(text)
    pathlib.Path(args.expect).write_text(",".join(map(str, sorted(expected))) + "\n")


if __name__ == "__main__":
    main()
