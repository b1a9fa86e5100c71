#!/usr/bin/env python3
"""Write a chip-level Verilog wrapper around a block's Liberty cell.

The wrapper has one port for each port of the cell, under the same name, so
that the block's own SDC applies to it unchanged. It fails where the LEF
abstract and the Liberty view do not list the same signal pins with the same
directions.
"""
import argparse
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
BIT = re.compile(r'^(.*)\[(\d+)\]$')


def liberty_ports(path, cell):
    """Return {port: (direction, (from, to) or None)} and {bit: direction}."""
    types = {}
    ports = {}
    bits = {}
    stack = []
    with open(path) as source:
        for line in source:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == 'type':
                    types[name] = {}
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and stack:
                    key, value = attribute.groups()
                    kind, name = stack[-1]
                    if kind == 'type':
                        types[name][key] = value
                    in_cell = any(k == 'cell' and n == cell for k, n in stack)
                    if in_cell and key == 'direction':
                        if kind == 'bus':
                            ports.setdefault(name, [None, None])[0] = value
                        elif kind == 'pin':
                            bits[name] = value
                            if not any(k == 'bus' for k, _ in stack):
                                ports[name] = [value, None]
                    if in_cell and kind == 'bus' and key == 'bus_type':
                        ports.setdefault(name, [None, None])[1] = value
            line_depth = line.count('{') - line.count('}')
            if line_depth < 0:
                for _ in range(-line_depth):
                    if stack:
                        stack.pop()
            elif line_depth > 0 and not group:
                sys.exit(f'view_wrapper: cannot read line "{line.strip()}" of {path}')
    if not ports:
        sys.exit(f'view_wrapper: no cell {cell} in {path}')
    result = {}
    for name, (direction, bus_type) in ports.items():
        if bus_type is None:
            result[name] = (direction, None)
            continue
        if bus_type not in types:
            sys.exit(f'view_wrapper: bus {name} has an unknown type {bus_type}')
        width = types[bus_type]
        result[name] = (direction, (int(width['bit_from']), int(width['bit_to'])))
        for index in range(min(result[name][1]), max(result[name][1]) + 1):
            bits.setdefault(f'{name}[{index}]', direction)
    return result, bits


def lef_pins(path, cell):
    """Return {pin: direction} of the signal pins of MACRO cell."""
    pins = {}
    macro = None
    pin = None
    direction = None
    use = 'SIGNAL'
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif macro == cell and words[0] == 'PIN':
                pin, direction, use = words[1], None, 'SIGNAL'
            elif pin and words[0] == 'DIRECTION':
                direction = words[1].lower()
            elif pin and words[0] == 'USE':
                use = words[1]
            elif pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                if use in ('SIGNAL', 'CLOCK'):
                    pins[pin] = direction
                pin = None
    if not pins:
        sys.exit(f'view_wrapper: no pins of {cell} in {path}')
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--cell', required=True)
    parser.add_argument('--instance', default='u_block')
    parser.add_argument('--module', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    ports, bits = liberty_ports(args.lib, args.cell)
    pins = lef_pins(args.lef, args.cell)

    differences = []
    for pin in sorted(set(pins) | set(bits)):
        if pin not in bits:
            differences.append(f'{pin} is in the LEF but not in the Liberty')
        elif pin not in pins:
            differences.append(f'{pin} is in the Liberty but not in the LEF')
        elif pins[pin] != bits[pin]:
            differences.append(f'{pin} is {pins[pin]} in the LEF and {bits[pin]} in the Liberty')
    if differences:
        for line in differences[:20]:
            print(f'view_wrapper: {line}', file=sys.stderr)
        sys.exit(f'view_wrapper: {len(differences)} pins differ between {args.lef} and {args.lib}')

    lines = [f'module {args.module} ({", ".join(sorted(ports))});']
    for name in sorted(ports):
        direction, width = ports[name]
        if direction not in ('input', 'output', 'inout'):
            sys.exit(f'view_wrapper: port {name} has no direction')
        declaration = f'[{width[0]}:{width[1]}] ' if width else ''
        lines.append(f'  {direction} {declaration}{name};')
    connections = ',\n    '.join(f'.{name}({name})' for name in sorted(ports))
    lines.append(f'  {args.cell} {args.instance} (\n    {connections}\n  );')
    lines.append('endmodule')
    with open(args.out, 'w') as target:
        target.write('// written by scripts/view_wrapper.py\n')
        target.write('\n'.join(lines) + '\n')
    print(f'view_wrapper: {len(ports)} ports, {len(bits)} pins in {args.out}')


if __name__ == '__main__':
    main()
