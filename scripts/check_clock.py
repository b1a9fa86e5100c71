#!/usr/bin/env python3
"""Holds the register tree's insertion delay and skew to their limits.

Reads the figures that clock_report.tcl wrote for each corner. Exits 1 on a
miss and on a corner or figure that is missing or not a number.
"""

import argparse
import sys
from pathlib import Path

FIGURES = ("registers", "insertion_mean_ps", "insertion_min_ps", "insertion_max_ps", "skew_ps")


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if len(words) != 3:
            continue
        corner, name, value = words
        figures.setdefault(corner, {})[name] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--min-insertion", type=float, required=True, help="ps; below it there is no tree")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps, at the slow corner")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, at every corner")
    args = parser.parse_args()

    figures = {}
    try:
        for report in args.reports:
            figures.update(read_figures(report))
    except (OSError, ValueError) as error:
        print(f"check_clock: cannot read the figures: {error}")
        return 1

    misses = []
    for corner in ("SS", "TT", "FF"):
        have = figures.get(corner, {})
        lost = [name for name in FIGURES if name not in have]
        if lost:
            misses.append(f"{corner}: no figure for {', '.join(lost)}")
            continue
        print(f"check_clock: {corner} insertion {have['insertion_mean_ps']:.1f} ps"
              f" ({have['insertion_min_ps']:.1f} to {have['insertion_max_ps']:.1f}),"
              f" skew {have['skew_ps']:.1f} ps over {int(have['registers'])} registers")
        if have["insertion_min_ps"] < args.min_insertion:
            misses.append(f"{corner}: insertion {have['insertion_min_ps']:.1f} ps, under {args.min_insertion:.0f} ps:"
                          " no clock tree")
        if have["skew_ps"] > args.max_skew:
            misses.append(f"{corner}: skew {have['skew_ps']:.1f} ps, over {args.max_skew:.0f} ps")
        if corner == "SS" and have["insertion_max_ps"] > args.max_insertion:
            misses.append(f"SS: insertion {have['insertion_max_ps']:.1f} ps, over {args.max_insertion:.0f} ps")

    for miss in misses:
        print(f"check_clock: MISS {miss}")
    print("check_clock: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
