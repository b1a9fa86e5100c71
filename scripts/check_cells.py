#!/usr/bin/env python3
"""Holds a routed block to its utilization and SLVT share.

Utilization counts cells, taps and macros over the core (the rows' extent),
without fill. With --area rows it counts cells and taps over the rows
themselves, which suits a top whose partitions stand outside its rows.
Without --utilization it is only reported. The SLVT share counts standard
cells without fill and taps. Exits 1 on a miss and on a DEF or LEF that
can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+$")


class Unreadable(Exception):
    pass


def lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes, blocks


def def_contents(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = float(units.group(1))
    rows = re.findall(r"^\s*ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise Unreadable(f"{path}: no rows or no components")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return scale, rows, masters


def core_box(scale, rows, site_height):
    xlo = min(int(r[0]) for r in rows) / scale
    ylo = min(int(r[1]) for r in rows) / scale
    xhi = max((int(r[0]) + int(r[3]) * int(r[5])) / scale for r in rows)
    yhi = max(int(r[1]) / scale for r in rows) + site_height
    return xlo, ylo, xhi, yhi


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, help="target, as a share")
    parser.add_argument("--tolerance", type=float, help="allowed distance from the target")
    parser.add_argument("--max-slvt", type=float, required=True, help="largest share of SLVT cells")
    parser.add_argument("--area", choices=("core", "rows"), default="core",
                        help="utilization over the core box or over the rows")
    args = parser.parse_args()
    if (args.utilization is None) != (args.tolerance is None):
        parser.error("--utilization and --tolerance go together")

    try:
        sizes, blocks = lef_sizes(args.lef)
        scale, rows, masters = def_contents(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"check_cells: cannot read the inputs: {error}")
        return 1

    missing = sorted({m for m in masters if m not in sizes})
    if missing:
        print(f"check_cells: {len(missing)} masters have no LEF size: {' '.join(missing[:10])}")
        return 1

    site_height = min(h for m, (w, h) in sizes.items() if m not in blocks)
    xlo, ylo, xhi, yhi = core_box(scale, rows, site_height)
    core = (xhi - xlo) * (yhi - ylo)
    if args.area == "rows":
        core = sum(int(r[3]) * int(r[5]) / scale * site_height for r in rows)

    placed = 0.0
    cells = 0
    slvt = 0
    flavors = {}
    for master in masters:
        width, height = sizes[master]
        if PHYSICAL.match(master) and not master.startswith("TAPCELL"):
            continue
        if args.area == "rows" and master in blocks:
            continue
        placed += width * height
        if master in blocks or master.startswith("TAPCELL"):
            continue
        cells += 1
        flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
        flavor = flavor.group(1) if flavor else "other"
        flavors[flavor] = flavors.get(flavor, 0) + 1
        if flavor == "SL":
            slvt += 1
    if cells == 0 or core <= 0:
        print("check_cells: no standard cells or no core")
        return 1

    utilization = placed / core
    share = slvt / cells
    if args.area == "rows":
        print(f"check_cells: {len(rows)} rows of {core:.1f} um2, placed area {placed:.1f} um2")
    else:
        print(f"check_cells: core {xhi - xlo:.3f} x {yhi - ylo:.3f} um, placed area {placed:.1f} um2")
    if args.utilization is None:
        print(f"check_cells: utilization {100 * utilization:.1f}% of the {args.area} (no target)")
    else:
        print(f"check_cells: utilization {100 * utilization:.1f}% (target {100 * args.utilization:.0f}%"
              f" +/- {100 * args.tolerance:.0f} points)")
    print(f"check_cells: {cells} cells, " + ", ".join(f"{k} {100 * v / cells:.1f}%" for k, v in sorted(flavors.items())))
    print(f"check_cells: SLVT share {100 * share:.1f}% (at most {100 * args.max_slvt:.0f}%)")

    misses = []
    if args.utilization is not None and abs(utilization - args.utilization) > args.tolerance:
        misses.append(f"utilization {100 * utilization:.1f}% is more than {100 * args.tolerance:.0f} points"
                      f" from {100 * args.utilization:.0f}%")
    if share > args.max_slvt:
        misses.append(f"SLVT share {100 * share:.1f}% is over {100 * args.max_slvt:.0f}%")
    for miss in misses:
        print(f"check_cells: MISS {miss}")
    print("check_cells: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
