#!/usr/bin/env python3
"""Gathers the flat timing reports into a table of each bank's request and
return paths, in both modes at both corners.

Exits 1 when a report, a bank or a figure is missing or cannot be read, and
when any figure read is below zero; the table is still written then.
"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BANKS = [f"u_bank{bank}" for bank in range(8)]
FIGURES = ("request_setup", "request_hold", "return_setup", "return_hold")
NUMBER = re.compile(r"[+-]?[0-9]+(\.[0-9]+)?")


def known(mode, corner, where, figure):
    if mode not in MODES or corner not in CORNERS:
        return False
    if where == "all":
        return figure in ("setup", "hold")
    if where in BANKS:
        return figure in FIGURES
    # the change's reports add its new cells' paths in func mode
    return figure.split("_")[-1] in ("setup", "hold")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slacks = {}
    for report in args.reports:
        try:
            lines = Path(report).read_text().splitlines()
        except OSError as error:
            print(f"bank_slack_table: cannot read {report}: {error}")
            return 1
        for number, line in enumerate(lines, 1):
            words = line.split("\t")
            if len(words) != 5 or not known(*words[:4]):
                print(f"bank_slack_table: {report}: cannot read line {number}: {line!r}")
                return 1
            mode, corner, where, figure, value = words
            if not NUMBER.fullmatch(value):
                print(f"bank_slack_table: {report}: {figure} of {where} is not a number: {value}")
                return 1
            key = (mode, corner, where, figure)
            if key in slacks:
                print(f"bank_slack_table: {report}: {mode} {corner} {where} {figure} given twice")
                return 1
            slacks[key] = value

    missing = [key for key in
               [(mode, corner, bank, figure) for mode in MODES for corner in CORNERS
                for bank in BANKS for figure in FIGURES]
               + [(mode, corner, "all", check) for mode in MODES for corner in CORNERS
                  for check in ("setup", "hold")]
               if key not in slacks]
    if missing:
        for key in missing[:10]:
            print(f"bank_slack_table: no figure for {' '.join(key)}")
        print(f"bank_slack_table: FAIL, {len(missing)} figures missing")
        return 1

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for bank in BANKS:
                rows.append([mode, corner, bank[2:]]
                            + [f"{float(slacks[(mode, corner, bank, figure)]):+.1f}" for figure in FIGURES])
            rows.append([mode, corner, "whole design", f"{float(slacks[(mode, corner, 'all', 'setup')]):+.1f}",
                         f"{float(slacks[(mode, corner, 'all', 'hold')]):+.1f}", "", ""])

    header = ["mode", "corner", "bank", "request setup (ps)", "request hold (ps)",
              "return setup (ps)", "return hold (ps)"]
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    Path(args.out).write_text("\n".join(text) + "\n")
    worst = min(float(value) for value in slacks.values())
    print(f"bank_slack_table: wrote {args.out}, {len(rows)} rows, worst slack {worst:+.1f} ps")

    # the report rounds to 0.01 ps, so a slack just under zero reads -0.00
    # and is taken by its sign
    below = [(key, value) for key, value in slacks.items() if value.startswith("-")]
    for (mode, corner, where, figure), value in below:
        name = "whole design" if where == "all" else where
        print(f"bank_slack_table: {mode} {corner} {name} {figure} is {value} ps, below zero")
    if below:
        print(f"bank_slack_table: FAIL, {len(below)} figures below zero")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
