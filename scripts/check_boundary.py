#!/usr/bin/env python3
"""Check that the delivered SDCs carry the boundary constraints of the views.

The constraints are those of a list-table in the integration notes, one row
a constraint with its exact SDC command in the first column and its modes in
the third. Every command must stand on a line of its own in the SDC of each
mode, as written there. Fails where one is missing, or where the table cannot
be read.
"""
import argparse
import re
import sys

MODES = ('func', 'shift')


def table_rows(path, title):
    """Return the rows of the list-table titled TITLE, each a list of cells."""
    with open(path) as source:
        lines = source.read().split('\n')
    heading = f'.. list-table:: {title}'
    starts = [number for number, line in enumerate(lines) if line.strip() == heading]
    if len(starts) != 1:
        sys.exit(f'check_boundary: {len(starts)} tables "{title}" in {path}')
    rows = []
    cell = None
    for line in lines[starts[0] + 1:]:
        if line.strip() and not line.startswith('   '):
            break
        item = re.match(r'^   (\*| ) - (.*)$', line)
        if item:
            if item.group(1) == '*':
                rows.append([])
            if not rows:
                sys.exit(f'check_boundary: a cell before the first row of "{title}"')
            cell = [item.group(2)]
            rows[-1].append(cell)
        elif cell is not None and line.startswith('       '):
            cell.append(line.strip())
    return [[' '.join(' '.join(cell).split()) for cell in row] for row in rows]


def commands(text):
    """The SDC's commands, one a line, with the whitespace closed up."""
    found = set()
    for line in text.replace('\\\n', ' ').split('\n'):
        line = ' '.join(line.split())
        if line and not line.startswith('#'):
            found.add(line)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--doc', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--sdc', action='append', required=True, metavar='MODE=FILE')
    args = parser.parse_args()

    sdcs = {}
    for entry in args.sdc:
        mode, _, path = entry.partition('=')
        if mode not in MODES or not path:
            sys.exit(f'check_boundary: cannot read --sdc {entry}')
        try:
            with open(path) as source:
                sdcs[mode] = (path, commands(source.read()))
        except OSError as error:
            sys.exit(f'check_boundary: {error}')

    rows = table_rows(args.doc, args.table)
    if len(rows) < 2:
        sys.exit(f'check_boundary: no constraints in "{args.table}"')
    header, rows = rows[0], rows[1:]
    if [cell.lower() for cell in header[:3]] != ['constraint', 'ports', 'mode']:
        sys.exit(f'check_boundary: "{args.table}" starts with {header[:3]}, not constraint, ports, mode')

    missing = []
    checked = 0
    for row in rows:
        literal = re.fullmatch(r'``(.+)``', row[0])
        modes = [mode for mode in MODES if re.search(rf'\b{mode}\b', row[2])] if len(row) > 2 else []
        if not literal or not modes:
            sys.exit(f'check_boundary: cannot read the row "{" | ".join(row)}"')
        command = ' '.join(literal.group(1).split())
        for mode in modes:
            if mode not in sdcs:
                sys.exit(f'check_boundary: no SDC given for mode {mode}')
            path, found = sdcs[mode]
            checked += 1
            if command not in found:
                missing.append(f'{path} lacks "{command}"')
    for line in missing:
        print(f'check_boundary: {line}', file=sys.stderr)
    if missing:
        sys.exit(f'check_boundary: {len(missing)} of {checked} boundary constraints missing')
    print(f'check_boundary: {checked} boundary constraints in {len(rows)} rows found in '
          + ', '.join(path for path, _ in sdcs.values()))


if __name__ == '__main__':
    main()
