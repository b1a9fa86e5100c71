#!/usr/bin/env python3
"""Gathers the worst paths of the cells that an engineering change added,
from flat timing reports in func mode at the slow and the fast corner.

The cells are the change record's cell_added rows. Exits 1 when a report, a
cell or a figure is missing or not a number.
"""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
PATHS = {"register": ("launch", "capture"), "gate": ("through",)}


def added_cells(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "name", "detail"]:
        raise ValueError(f"{path}: header 'kind name detail' expected")
    cells = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) == 3 and fields[0] == "cell_added":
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
            if len(words) != 5:
                print(f"cell_slack_table: {report}: cannot read {line!r}")
                return 1
            mode, corner, where, figure, value = words
            try:
                slacks[(mode, corner, where, figure)] = float(value)
            except ValueError:
                print(f"cell_slack_table: {report}: {figure} of {where} is not a number: {value}")
                return 1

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
                        row.append(f"{slacks[key]:+.1f}")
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
