#!/usr/bin/env python3
"""Compare the port slack of the top's views with flat timing.

Reads the rows that scripts/view_context.tcl writes for each context, mode
and corner, and writes one row for each port group, mode, corner and check
with the flat slack, each view's slack and the view's slack less the flat
one. A positive difference means that the view is optimistic. Fails where a
figure is missing or cannot be read, and where a view times a path that flat
timing does not, or the reverse. A group that a view is known not to carry
is named with --absent and reported as such, and fails once the view times
it.
"""
import argparse
import sys

VIEWS = ('liberty', 'netlist')


def read_rows(paths):
    slacks = {}
    for path in paths:
        try:
            with open(path) as source:
                lines = [line.rstrip('\n') for line in source if line.strip()]
        except OSError as error:
            sys.exit(f'view_context_table: {error}')
        if not lines:
            sys.exit(f'view_context_table: {path} is empty')
        for line in lines:
            fields = line.split('\t')
            if len(fields) != 6:
                sys.exit(f'view_context_table: {path}: cannot read "{line}"')
            group, mode, corner, check, context, slack = fields
            if slack != 'none':
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit(f'view_context_table: {path}: no slack in "{line}"')
            key = (group, mode, corner, check)
            if (key, context) in slacks:
                sys.exit(f'view_context_table: {path}: {" ".join(key)} {context} twice')
            slacks[(key, context)] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('reports', nargs='+')
    parser.add_argument('--out', required=True)
    parser.add_argument('--absent', action='append', default=[], metavar='VIEW:GROUP:MODE')
    args = parser.parse_args()

    absent = set()
    for entry in args.absent:
        fields = tuple(entry.split(':'))
        if len(fields) != 3 or fields[0] not in VIEWS:
            sys.exit(f'view_context_table: cannot read --absent {entry}')
        absent.add(fields)

    slacks = read_rows(args.reports)
    keys = sorted({key for key, _ in slacks}, key=lambda key: (key[1], key[2], key[0], key[3]))
    contexts = {context for _, context in slacks}
    missing = {'flat', *VIEWS} - contexts
    if missing:
        sys.exit(f'view_context_table: no rows of {", ".join(sorted(missing))}')

    rows = []
    faults = []
    for key in keys:
        flat = slacks.get((key, 'flat'))
        row = list(key) + [flat]
        for view in VIEWS:
            slack = slacks.get((key, view))
            name = f'{" ".join(key)} {view}'
            if flat is None or slack is None:
                faults.append(f'{name}: no figure of {"flat timing" if flat is None else "the view"}')
                row += ['', '']
            elif (view, key[0], key[1]) in absent:
                if slack != 'none':
                    faults.append(f'{name}: the view now times this group ({slack:.2f}), which --absent leaves out')
                row += ['absent', '-']
            elif flat == 'none' and slack == 'none':
                row += ['none', '-']
            elif flat == 'none':
                faults.append(f'{name}: the view times a path that flat timing does not ({slack:.2f})')
                row += [slack, '']
            elif slack == 'none':
                faults.append(f'{name}: the view has no path where flat timing has {flat:.2f}')
                row += ['none', '']
            else:
                row += [slack, slack - flat]
        rows.append(row)

    with open(args.out, 'w') as target:
        target.write('\t'.join(['group', 'mode', 'corner', 'check', 'flat_ps',
                                'liberty_ps', 'liberty_minus_flat_ps',
                                'netlist_ps', 'netlist_minus_flat_ps']) + '\n')
        for row in rows:
            target.write('\t'.join(f'{value:.2f}' if isinstance(value, float) else str(value)
                                   for value in row) + '\n')
    if faults:
        for fault in faults:
            print(f'view_context_table: {fault}', file=sys.stderr)
        sys.exit(f'view_context_table: {len(faults)} figures cannot be compared')

    print(f'{"group":17} {"mode":5} {"corner":6} {"check":5} {"flat":>9} {"liberty":>9} {"diff":>9} {"netlist":>9} {"diff":>9}')
    for row in rows:
        print(f'{row[0]:17} {row[1]:5} {row[2]:6} {row[3]:5} '
              + ' '.join(f'{value:>9.2f}' if isinstance(value, float) else f'{value:>9}' for value in row[4:]))


if __name__ == '__main__':
    main()
