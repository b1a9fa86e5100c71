#!/usr/bin/env python3
"""Writes the stitch record of the top's own scan chains from a routed netlist.

Each chain is followed from its scan_in port through buffers into a scan
input, from flop to flop through QN, to the scan_out port, and each flop's
clock is traced back through the clock tree to an input port. The rows are
those that the stitch writes to scan_chains.tsv, names spelled as the
layout database spells them. Exits 1 when a chain or a clock cannot be
traced.
"""

import argparse
import sys
from pathlib import Path

from check_chains import BUFFER, INVERTER, Reader, Tracer, Unreadable, Untraceable, connect, lef_directions


def database_name(name):
    """The layout database's spelling of a netlist instance name."""
    if not any(char in name for char in "[]"):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def chain_numbers(text):
    first, _, last = text.partition("-")
    return list(range(int(first), int(last or first) + 1))


class Loads:
    """Input pins on each net, and the port bits that an assign names."""

    def __init__(self, module, directions):
        self.module = module
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            for pin, net in pins.items():
                if directions[cell].get(pin) == "input":
                    self.pins.setdefault(net, []).append((name, cell, pin))
        self.assigned = {}
        for target, (kind, *source) in module.drivers.items():
            if kind == "assign":
                self.assigned.setdefault(source[0], []).append(target)

    def scan_loads(self, net):
        """Scan inputs and scan_out bits behind a net, through buffers and
        inverters; the net's functional loads are passed over."""
        found = []
        frontier = [net]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append(("port", net))
            for target in self.assigned.get(net, []):
                frontier.append(target)
            for name, cell, pin in self.pins.get(net, []):
                if pin == "SI":
                    found.append(("flop", name))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    frontier.append(self.module.instances[name][1]["Y"])
        return found


def trace(module, loads, tracer, chain):
    flops = []
    net = f"scan_in[{chain}]"
    while True:
        found = loads.scan_loads(net)
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else f"from scan_in[{chain}]"
            names = ", ".join(name for _, name in found) or "nothing"
            raise Untraceable(f"chain {chain} {where} reaches {names}")
        kind, name = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise Untraceable(f"chain {chain} ends at {name}")
            break
        if name in flops:
            raise Untraceable(f"chain {chain} loops at {name}")
        flops.append(name)
        net = module.instances[name][1].get("QN")
        if net is None:
            raise Untraceable(f"chain {chain}: {name} has no QN")

    clocks = set()
    for name in flops:
        port, inverted = tracer.root(module.instances[name][1]["CLK"], gates=True)
        if inverted:
            raise Untraceable(f"chain {chain}: {name} is clocked by {port} inverted")
        clocks.add(port)
    if len(clocks) != 1:
        raise Untraceable(f"chain {chain}: flops on {', '.join(sorted(clocks))}")
    return clocks.pop(), flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", default="96-127", help="the top's own chains, as first-last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        directions = lef_directions(args.lef)
        modules = Reader(args.netlist).modules()
        tops = [module for module in modules.values() if module.name not in directions]
        if len(tops) != 1:
            raise Unreadable(f"{args.netlist}: one top module expected, found {len(tops)}")
        top = tops[0]
        connect(top, directions)
    except (OSError, Unreadable, ValueError) as error:
        print(f"scan_chains: cannot read the inputs: {error}")
        return 1

    loads = Loads(top, directions)
    tracer = Tracer(top, directions)
    rows = ["chain\tclock\tlength\tfirst\tlast"]
    try:
        for chain in chain_numbers(args.chains):
            clock, flops = trace(top, loads, tracer, chain)
            rows.append(f"{chain}\t{clock}\t{len(flops)}\t{database_name(flops[0])}\t{database_name(flops[-1])}")
            print(f"scan_chains: chain {chain}: {len(flops)} flops on {clock}")
    except (Untraceable, KeyError) as error:
        print(f"scan_chains: cannot trace: {error}")
        return 1

    Path(args.out).write_text("\n".join(rows) + "\n")
    print(f"scan_chains: wrote {args.out}, {len(rows) - 1} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
