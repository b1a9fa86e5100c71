#!/usr/bin/env python3
"""Gathers the flat timing reports into a table of each bank's request and
return paths, in both modes at both corners.

Exits 1 when a report, a bank or a figure is missing or not a number.
"""

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
BANKS = [f"u_bank{bank}" for bank in range(8)]
FIGURES = ("request_setup", "request_hold", "return_setup", "return_hold")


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
        for line in lines:
            words = line.split("\t")
            if len(words) != 5:
                continue
            mode, corner, where, figure, value = words
            try:
                slacks[(mode, corner, where, figure)] = float(value)
            except ValueError:
                print(f"bank_slack_table: {report}: {figure} of {where} is not a number: {value}")
                return 1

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
                            + [f"{slacks[(mode, corner, bank, figure)] :+.1f}" for figure in FIGURES])
            rows.append([mode, corner, "whole design", f"{slacks[(mode, corner, 'all', 'setup')]:+.1f}",
                         f"{slacks[(mode, corner, 'all', 'hold')]:+.1f}", "", ""])

    header = ["mode", "corner", "bank", "request setup (ps)", "request hold (ps)",
              "return setup (ps)", "return hold (ps)"]
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    Path(args.out).write_text("\n".join(text) + "\n")
    worst = min(slacks.values())
    print(f"bank_slack_table: wrote {args.out}, {len(rows)} rows, worst slack {worst:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
