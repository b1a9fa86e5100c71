#!/usr/bin/env python3
"""Traces the scan chains of the routed top and partition netlists.

The chains are held to the chain rules and to the stitch's record in
scan_chains.tsv. Exits 1 on a miss and on an input that can't be read or
traced.
"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.X | re.S)

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Unreadable(Exception):
    pass


class Untraceable(Exception):
    pass


def tokens(path):
    text = Path(path).read_text()
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "escaped":
            found.append(("name", match.group("escaped")))
        else:
            found.append((kind, match.group(kind)))
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.drivers = {}
        self.multiple = set()


class Reader:
    """A reader for the structural Verilog that the router writes."""

    def __init__(self, path):
        self.path = path
        self.items = tokens(path)
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise Unreadable(f"{self.path}: ends early")
        if value is not None and item[1] != value:
            raise Unreadable(f"{self.path}: {value!r} expected near token {self.index}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            size, digits = value.split("'", 1)
            width = int(size) if size else 32
            return [f"const:{digits}"] * width
        if kind != "name":
            raise Unreadable(f"{self.path}: net expected, found {value!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        if value in module.vectors:
            high, low = module.vectors[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            word = self.take()
            if word != "module":
                raise Unreadable(f"{self.path}: 'module' expected, found {word!r}")
            module = Module(self.take())
            self.skip_to(";")
            self.body(module)
            found[module.name] = module
        if not found:
            raise Unreadable(f"{self.path}: no module")
        return found

    def body(self, module):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = self.range()
                while True:
                    name = self.take()
                    if bits:
                        module.vectors[name] = bits
                    if word != "wire":
                        module.ports[name] = (word, bits)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Unreadable(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.drivers[target] = ("assign", source)
            else:
                self.instance(module, word)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
                pin = None
    if not directions:
        raise Unreadable("no pin directions in the LEF files")
    return directions


def base_pin(pin):
    return pin.split("[", 1)[0]


def connect(module, directions):
    for bit_name, (direction, bits) in module.ports.items():
        if direction == "input":
            if bits:
                high, low = bits
                for bit in range(min(high, low), max(high, low) + 1):
                    module.drivers[f"{bit_name}[{bit}]"] = ("port", f"{bit_name}[{bit}]")
            else:
                module.drivers[bit_name] = ("port", bit_name)
    for name, (cell, pins) in module.instances.items():
        if cell not in directions:
            raise Unreadable(f"{module.name}: no pin directions for cell {cell}")
        for pin, net in pins.items():
            direction = directions[cell].get(pin) or directions[cell].get(base_pin(pin))
            if direction is None:
                raise Unreadable(f"{module.name}: {cell} has no pin {pin}")
            if direction == "output" and not net.startswith("const:"):
                if net in module.drivers:
                    module.multiple.add(net)
                module.drivers[net] = ("pin", name, pin)


def is_flop(cell, directions):
    pins = directions.get(cell, {})
    return "CLK" in pins and ("QN" in pins or "Q" in pins) and not CLOCK_GATE.match(cell)


class Tracer:
    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.roots = {}

    def driver(self, net):
        if net in self.module.multiple:
            raise Untraceable(f"net {net} has more than one driver")
        if net.startswith("const:"):
            raise Untraceable(f"tied to a constant ({net[6:]})")
        if net not in self.module.drivers:
            raise Untraceable(f"net {net} has no driver")
        return self.module.drivers[net]

    def root(self, net, gates=False):
        """The input port behind a net, through buffers, inverters and, for a
        clock, clock gates; with the parity of the inverters."""
        if (net, gates) in self.roots:
            return self.roots[(net, gates)]
        start = net
        inverted = 0
        for _ in range(10000):
            kind, *where = self.driver(net)
            if kind == "port":
                break
            if kind == "assign":
                net = where[0]
                continue
            name, pin = where
            cell, pins = self.module.instances[name]
            if BUFFER.match(cell) and pin == "Y":
                net = pins["A"]
            elif INVERTER.match(cell) and pin == "Y":
                net = pins["A"]
                inverted ^= 1
            elif gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins["CLK"]
            else:
                raise Untraceable(f"net {start} reaches {cell} {name} pin {pin}")
        else:
            raise Untraceable(f"net {start} loops")
        self.roots[(net, gates)] = (where[0], inverted)
        self.roots[(start, gates)] = (where[0], inverted)
        return where[0], inverted


def plain(name):
    return name.replace("\\", "")


def read_chains_tsv(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "length", "first", "last"]:
        raise Unreadable(f"{path}: header 'chain clock length first last' expected")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": plain(fields[3]), "last": plain(fields[4])}
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def trace_chain(tracer, port_bit, into_bank=None):
    """Flops of the chain that ends at port_bit, from its scan input on, the
    inversion parity, and the input port it starts from."""
    module = tracer.module
    net = port_bit
    flops = []
    banks = []
    inverted = 0
    seen = set()
    while True:
        if net in seen:
            raise Untraceable(f"chain at {port_bit} loops at net {net}")
        seen.add(net)
        kind, *where = tracer.driver(net)
        if kind == "port":
            flops.reverse()
            banks.reverse()
            return flops, inverted, where[0], banks
        if kind == "assign":
            net = where[0]
            continue
        name, pin = where
        cell, pins = module.instances[name]
        if BUFFER.match(cell) and pin == "Y":
            net = pins["A"]
        elif INVERTER.match(cell) and pin == "Y":
            net = pins["A"]
            inverted ^= 1
        elif "SI" in pins and pin in ("Q", "QN"):
            flops.append(("", name, cell))
            inverted ^= pin == "QN"
            net = pins["SI"]
        elif into_bank and cell in into_bank and base_pin(pin) == "scan_out":
            inner = int(pin[len("scan_out["):-1])
            bank_flops, bank_inverted = into_bank[cell][inner]
            flops.extend((name, flop, flop_cell) for _, flop, flop_cell in reversed(bank_flops))
            banks.append((name, inner))
            inverted ^= bank_inverted
            net = pins.get(f"scan_in[{inner}]", "")
            if not net:
                raise Untraceable(f"{name} scan_in[{inner}] is not connected")
        else:
            raise Untraceable(f"chain at {port_bit} reaches {cell} {name} pin {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True, help="the top's scan_chains.tsv")
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-chains", required=True, help="the partition's scan_chains.tsv")
    parser.add_argument("--bank-module", default="hfc_bank")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-length", type=int, default=400)
    parser.add_argument("--first-stage", default=r"first_stage",
                        help="pattern of the synchronizers' first-stage flop names")
    parser.add_argument("--report", help="table of the traced chains")
    args = parser.parse_args()

    misses = []
    try:
        directions = lef_directions(args.lef)
        bank = Reader(args.bank_netlist).modules().get(args.bank_module)
        if bank is None:
            raise Unreadable(f"{args.bank_netlist}: no module {args.bank_module}")
        directions[args.bank_module] = {name: direction for name, (direction, _) in bank.ports.items()}
        top_modules = Reader(args.top_netlist).modules()
        tops = [m for name, m in top_modules.items() if name != args.bank_module]
        if len(tops) != 1:
            raise Unreadable(f"{args.top_netlist}: one top module expected, found {len(tops)}")
        top = tops[0]
        connect(bank, directions)
        connect(top, directions)
        bank_recorded = read_chains_tsv(args.bank_chains)
        top_recorded = read_chains_tsv(args.top_chains)
    except (OSError, Unreadable, ValueError) as error:
        print(f"check_chains: cannot read the inputs: {error}")
        return 1

    first_stage = re.compile(args.first_stage)
    rows = []
    try:
        # partition chains, on the partition's own ports
        bank_tracer = Tracer(bank, directions)
        bank_width = bank.ports.get("scan_out", ("output", None))[1]
        if not bank_width:
            raise Untraceable(f"{args.bank_module} has no scan_out bus")
        bank_count = abs(bank_width[0] - bank_width[1]) + 1
        if sorted(bank_recorded) != list(range(bank_count)):
            misses.append(f"{args.bank_module}: scan_chains.tsv lists chains {sorted(bank_recorded)},"
                          f" the netlist has {bank_count}")
        bank_chains = {}
        for chain in range(bank_count):
            flops, inverted, start, _ = trace_chain(bank_tracer, f"scan_out[{chain}]")
            if start != f"scan_in[{chain}]":
                misses.append(f"{args.bank_module} chain {chain}: starts at {start}")
            bank_chains[chain] = (flops, inverted)
            clocks = {bank_tracer.root(bank.instances[f][1]["CLK"], gates=True) for _, f, _ in flops}
            enables = {bank_tracer.root(bank.instances[f][1]["SE"]) for _, f, _ in flops}
            rows.append((args.bank_module, chain, clocks, enables, flops, inverted, bank_recorded.get(chain)))

        # top chains, with the partitions' chains spliced in
        top_tracer = Tracer(top, directions)
        top_width = top.ports.get("scan_out", ("output", None))[1]
        if not top_width:
            raise Untraceable(f"{top.name} has no scan_out bus")
        top_count = abs(top_width[0] - top_width[1]) + 1
        bank_instances = sorted(name for name, (cell, _) in top.instances.items() if cell == args.bank_module)
        own = sorted(top_recorded)
        for chain in range(top_count):
            flops, inverted, start, banks = trace_chain(top_tracer, f"scan_out[{chain}]",
                                                        {args.bank_module: bank_chains})
            if start != f"scan_in[{chain}]":
                misses.append(f"{top.name} chain {chain}: starts at {start}")
            clocks = set()
            enables = set()
            for instance, flop, _ in flops:
                if instance:
                    pins = top.instances[instance][1]
                    inner_clock, inner_inverted = bank_tracer.root(bank.instances[flop][1]["CLK"], gates=True)
                    port, port_inverted = top_tracer.root(pins[inner_clock], gates=True)
                    clocks.add((port, port_inverted ^ inner_inverted))
                    inner_enable, enable_inverted = bank_tracer.root(bank.instances[flop][1]["SE"])
                    port, port_inverted = top_tracer.root(pins[inner_enable])
                    enables.add((port, port_inverted ^ enable_inverted))
                else:
                    clocks.add(top_tracer.root(top.instances[flop][1]["CLK"], gates=True))
                    enables.add(top_tracer.root(top.instances[flop][1]["SE"]))
            if banks:
                recorded = None
                for instance, inner in banks:
                    number = re.search(r"(\d+)$", instance)
                    if not number or chain != bank_count * int(number.group(1)) + inner:
                        misses.append(f"{top.name} chain {chain}: carries {instance} chain {inner}")
                if len(banks) == 1:
                    inner = bank_recorded.get(banks[0][1])
                    if inner:
                        recorded = dict(inner, first=f"{banks[0][0]}/{inner['first']}",
                                        last=f"{banks[0][0]}/{inner['last']}")
            else:
                recorded = top_recorded.get(chain)
                if recorded is None:
                    misses.append(f"{top.name} chain {chain}: not in the top's scan_chains.tsv")
            rows.append((top.name, chain, clocks, enables, flops, inverted, recorded))
        if not bank_instances:
            misses.append(f"{top.name}: no instance of {args.bank_module}")
        missing = [chain for chain in own if chain >= top_count]
        if missing:
            misses.append(f"{top.name}: scan_chains.tsv lists chains {missing} beyond the scan ports")
    except Untraceable as error:
        print(f"check_chains: cannot trace a chain: {error}")
        return 1

    # synchronizer first stages, which must exist for the rule to mean anything
    stages = sorted(name for name, (cell, _) in top.instances.items()
                    if is_flop(cell, directions) and first_stage.search(name))
    stages += sorted(f"{args.bank_module}/{name}" for name, (cell, _) in bank.instances.items()
                     if is_flop(cell, directions) and first_stage.search(name))
    if not stages:
        misses.append(f"no flop matches the first-stage pattern {args.first_stage!r}")

    report = ["level\tchain\tclock\tlength\tinverting\tfirst\tlast"]
    chained = set()
    for level, chain, clocks, enables, flops, inverted, recorded in rows:
        where = f"{level} chain {chain}"
        names = [f"{instance}/{flop}" if instance else flop for instance, flop, _ in flops]
        if level == top.name:
            chained.update(names)
        if not flops:
            misses.append(f"{where}: no flop")
            continue
        clock_names = sorted(("~" if parity else "") + port for port, parity in clocks)
        if len(clocks) != 1:
            misses.append(f"{where}: flops on {len(clocks)} clocks ({', '.join(clock_names)})")
        if enables != {("scan_en", 0)}:
            misses.append(f"{where}: scan enables {sorted(enables)}, not scan_en alone")
        if len(flops) > args.max_length:
            misses.append(f"{where}: {len(flops)} flops, over {args.max_length}")
        if first_stage.search(flops[-1][1]):
            misses.append(f"{where}: ends on the synchronizer first stage {names[-1]}")
        if recorded is not None:
            if recorded["length"] != len(flops):
                misses.append(f"{where}: {len(flops)} flops, scan_chains.tsv says {recorded['length']}")
            if clock_names != [recorded["clock"]]:
                misses.append(f"{where}: on {', '.join(clock_names)}, scan_chains.tsv says {recorded['clock']}")
            if (recorded["first"], recorded["last"]) != (names[0], names[-1]):
                misses.append(f"{where}: runs from {names[0]} to {names[-1]}, scan_chains.tsv says"
                              f" {recorded['first']} to {recorded['last']}")
        report.append(f"{level}\t{chain}\t{','.join(clock_names)}\t{len(flops)}\t{'yes' if inverted else 'no'}"
                      f"\t{names[0]}\t{names[-1]}")

    # flops that no chain holds, listed for the record
    loose = sorted(name for name, (cell, _) in top.instances.items()
                   if is_flop(cell, directions) and name not in chained)
    bank_flops = sum(1 for cell, _ in bank.instances.values() if is_flop(cell, directions))
    bank_chained = sum(len(flops) for flops, _ in bank_chains.values())

    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")
    top_rows = [row for row in rows if row[0] == top.name]
    lengths = [len(row[4]) for row in top_rows]
    print(f"check_chains: {args.bank_module}: {bank_count} chains, {bank_chained} of {bank_flops} flops,"
          f" longest {max(len(f) for f, _ in bank_chains.values())}")
    print(f"check_chains: {top.name}: {top_count} chains through {len(bank_instances)} partitions,"
          f" {sum(lengths)} flops, longest {max(lengths)}")
    for clock in sorted({name for row in top_rows for name in
                         (("~" if parity else "") + port for port, parity in row[2])}):
        count = sum(1 for row in top_rows if any(port == clock.lstrip("~") for port, _ in row[2]))
        print(f"check_chains: {count} chains on {clock}")
    print(f"check_chains: synchronizer first stages: {' '.join(stages) if stages else 'none'}")
    print(f"check_chains: top flops outside the chains: {len(loose)} {' '.join(loose[:8])}")
    for miss in misses[:40]:
        print(f"check_chains: MISS {miss}")
    if len(misses) > 40:
        print(f"check_chains: {len(misses) - 40} more misses")
    print("check_chains: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
