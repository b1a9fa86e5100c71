#!/usr/bin/env python3
"""Gathers the worst paths of the cells that an engineering change added,
from flat timing reports in func mode at the slow and the fast corner.

The cells are the change record's cell_added rows. Exits 1 when a report, a
cell or a figure is missing or cannot be read, and when any figure read is
below zero; the table is still written then.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
PATHS = {"register": ("launch", "capture"), "gate": ("through",)}
NUMBER = re.compile(r"[+-]?[0-9]+(\.[0-9]+)?")


def added_cells(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "name", "detail"]:
        raise ValueError(f"{path}: header 'kind name detail' expected")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}: cannot read line {number}: {line!r}")
        if fields[0] == "cell_added":
            if fields[1] in [name for name, _ in cells]:
                raise ValueError(f"{path}: {fields[1]} added twice")
            cells.append((fields[1], fields[2]))
    if not cells:
        raise ValueError(f"{path}: no cell_added row")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports of func mode")
    parser.add_argument("--changes", required=True, help="the change record, eco_changes.tsv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        cells = added_cells(args.changes)
    except (OSError, ValueError) as error:
        print(f"cell_slack_table: cannot read the change record: {error}")
        return 1

    slacks = {}
    for report in args.reports:
        try:
            lines = Path(report).read_text().splitlines()
        except OSError as error:
            print(f"cell_slack_table: cannot read {report}: {error}")
            return 1
        for line in lines:
            words = line.split("\t")
            if len(words) != 5 or words[0] not in MODES or words[1] not in CORNERS \
                    or words[3].split("_")[-1] not in ("setup", "hold"):
                print(f"cell_slack_table: {report}: cannot read {line!r}")
                return 1
            mode, corner, where, figure, value = words
            if not NUMBER.fullmatch(value):
                print(f"cell_slack_table: {report}: {figure} of {where} is not a number: {value}")
                return 1
            key = (mode, corner, where, figure)
            if key in slacks:
                print(f"cell_slack_table: {report}: {mode} {corner} {where} {figure} given twice")
                return 1
            slacks[key] = value

    rows = []
    missing = []
    for name, master in cells:
        kind = "register" if master.startswith(("SDF", "DFF")) else "gate"
        for path in PATHS[kind]:
            row = [name, master, path]
            for corner in CORNERS:
                for check in ("setup", "hold"):
                    key = ("func", corner, name, f"{path}_{check}")
                    if key in slacks:
                        row.append(f"{float(slacks[key]):+.1f}")
                    else:
                        missing.append(" ".join(key))
            rows.append(row)
    if missing:
        for key in missing[:10]:
            print(f"cell_slack_table: no figure for {key}")
        print(f"cell_slack_table: FAIL, {len(missing)} figures missing")
        return 1

    header = ["cell", "master", "paths", "setup SS (ps)", "hold SS (ps)", "setup FF (ps)", "hold FF (ps)"]
    text = [".. list-table::", "   :header-rows: 1", ""]
    for number, row in enumerate([header] + rows):
        text.append(f"   * - {row[0]}" if number == 0 else f"   * - ``{row[0]}``")
        text.extend(f"     - {cell}" for cell in row[1:])
    Path(args.out).write_text("\n".join(text) + "\n")
    for row in rows:
        print("cell_slack_table: " + "  ".join(row))
    worst_setup = min(float(row[column]) for row in rows for column in (3, 5))
    worst_hold = min(float(row[column]) for row in rows for column in (4, 6))
    print(f"cell_slack_table: wrote {args.out}, {len(cells)} cells, worst setup {worst_setup:+.1f} ps,"
          f" worst hold {worst_hold:+.1f} ps")

    # every figure read is held to zero, the whole design's and the banks'
    # included; a slack just under zero is written -0.00 and taken by its sign
    below = [(key, value) for key, value in slacks.items() if value.startswith("-")]
    for (mode, corner, where, figure), value in below:
        name = "whole design" if where == "all" else where
        print(f"cell_slack_table: {mode} {corner} {name} {figure} is {value} ps, below zero")
    if below:
        print(f"cell_slack_table: FAIL, {len(below)} figures below zero")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
