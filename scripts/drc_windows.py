#!/usr/bin/env python3
"""Finds the 10 um windows that each sampled DRC run of a level checked, and
how many distinct windows the runs covered together.

Exits 1 when a run cannot be read, or when its windows cannot be placed on
the die's grid or disagree with the count that the run reports.
"""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

WINDOW_UM = 10
MARGIN_UM = 0.6
FEW_LAYERS = (20, 30)
RAN_ON = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
NOT_JUDGED = re.compile(r"(\d+) markers lie in (\d+) rules that stock blocks break too")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_layout(path, layers=None):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if layers:
        options.layer_map = db.LayerMap()
        for number in layers:
            options.layer_map.map(db.LayerInfo(number, 0), layout.layer(number, 0))
        options.create_other_layers = False
    layout.read(str(path), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def grid(outline):
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    xs = np.linspace(outline.left, outline.right, columns + 1)
    ys = np.linspace(outline.bottom, outline.top, lines + 1)
    return xs, ys


def shape_boxes(path, layers=None):
    layout, top = read_layout(path, layers)
    boxes = [(box.left, box.bottom, box.right, box.top)
             for index in layout.layer_indexes()
             for shape in top.shapes(index).each()
             if not (box := shape.dbbox()).empty()]
    return np.array(boxes, dtype=float).reshape(-1, 4)


def place_window(path, xs, ys):
    """The grid square whose window, widened by the cut's margin, touches the
    most of the file's shapes. The cut keeps every shape that touches it, so
    the right square touches all but the copied tap's."""
    # the wires of M2 and M3 read fast and mostly settle it; a window where
    # they do not, such as one over an SRAM, is placed on every layer
    try:
        return best_square(path, shape_boxes(path, FEW_LAYERS), xs, ys)
    except ValueError:
        return best_square(path, shape_boxes(path), xs, ys)


def best_square(path, boxes, xs, ys):
    if not len(boxes):
        raise ValueError(f"{path} holds no shape")
    # columns i whose widened window [xs[i] - m, xs[i + 1] + m] meets [left, right]
    first_x = np.searchsorted(xs[1:] + MARGIN_UM, boxes[:, 0] - 1e-6, side="left")
    last_x = np.searchsorted(xs[:-1] - MARGIN_UM, boxes[:, 2] + 1e-6, side="right") - 1
    first_y = np.searchsorted(ys[1:] + MARGIN_UM, boxes[:, 1] - 1e-6, side="left")
    last_y = np.searchsorted(ys[:-1] - MARGIN_UM, boxes[:, 3] + 1e-6, side="right") - 1
    columns, lines = len(xs) - 1, len(ys) - 1
    first_x, first_y = np.clip(first_x, 0, columns), np.clip(first_y, 0, lines)
    last_x, last_y = np.clip(last_x, -1, columns - 1), np.clip(last_y, -1, lines - 1)
    inside = (first_x <= last_x) & (first_y <= last_y)

    # two-dimensional difference array, summed up
    counts = np.zeros((columns + 1, lines + 1))
    x0, x1 = first_x[inside], last_x[inside] + 1
    y0, y1 = first_y[inside], last_y[inside] + 1
    np.add.at(counts, (x0, y0), 1)
    np.add.at(counts, (x1, y0), -1)
    np.add.at(counts, (x0, y1), -1)
    np.add.at(counts, (x1, y1), 1)
    counts = counts.cumsum(0).cumsum(1)[:columns, :lines]

    order = np.argsort(counts, axis=None)[::-1]
    best, second = counts.flat[order[0]], counts.flat[order[1]] if counts.size > 1 else -1
    if best <= second or best < 0.9 * len(boxes):
        raise ValueError(f"{path}: no single grid square holds its shapes "
                         f"({best:.0f} and {second:.0f} of {len(boxes)})")
    return tuple(int(index) for index in np.unravel_index(order[0], counts.shape))


def placements(def_path, lef_path, master):
    """Outlines in um of every placement of master in the DEF."""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef_path).read_text())
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(def_path).read_text(errors="replace")[:100000])
    if not size or not units:
        raise ValueError(f"no SIZE in {lef_path} or no UNITS in {def_path}")
    width, height, scale = float(size.group(1)), float(size.group(2)), int(units.group(1))
    outlines = []
    with open(def_path, errors="replace") as lines:
        for line in lines:
            if (found := PLACED.match(line)) and found.group(2) == master:
                x, y = int(found.group(3)) / scale, int(found.group(4)) / scale
                turned = found.group(5) in ("E", "W", "FE", "FW")
                outlines.append((x, y, x + (height if turned else width), y + (width if turned else height)))
    if not outlines:
        raise ValueError(f"{def_path} places no {master}")
    return outlines


def squares_inside(outlines, xs, ys):
    return {(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
            if any(x0 <= xs[i] and xs[i + 1] <= x1 and y0 <= ys[j] and ys[j + 1] <= y1 for x0, y0, x1, y1 in outlines)}


def read_run(folder, xs, ys):
    folder = Path(folder)
    report = json.loads((folder / "report.json").read_text())
    drc = report["checks"]["drc"]
    if drc.get("status") not in ("pass", "fail"):
        raise ValueError(f"{folder}: the drc check did not run ({drc.get('status')})")
    notes = drc.get("notes", [])
    ran = next((RAN_ON.search(note) for note in notes if RAN_ON.search(note)), None)
    stock = next((NOT_JUDGED.search(note) for note in notes if NOT_JUDGED.search(note)), None)
    total = (len(xs) - 1) * (len(ys) - 1)
    if ran and int(ran.group(2)) != total:
        raise ValueError(f"{folder}: the run counts {ran.group(2)} windows on the die, the grid {total}")

    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
    windows = [place_window(path, xs, ys) for path in files]
    drawn = int(ran.group(1)) if ran else total
    if len(files) != drawn or len(set(windows)) != drawn:
        raise ValueError(f"{folder}: {len(files)} window files on {len(set(windows))} squares, "
                         f"where the run reports {drawn}")

    markers = collections.Counter(line.split()[0] for line in
                                  (folder / "drc" / "violations.txt").read_text().splitlines() if line.strip())
    return {
        "run": folder.name,
        "windows": windows,
        "seconds": drc.get("seconds"),
        "violations": drc.get("figures", {}).get("drc_violations", {}).get("value"),
        "stock_markers": int(stock.group(1)) if stock else 0,
        "rules_not_judged": int(stock.group(2)) if stock else 0,
        "markers": dict(sorted(markers.items())),
        "failed": [item["name"] for item in drc.get("items", []) if item.get("status") != "pass"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the level's whole GDS, for the die's grid")
    parser.add_argument("--def", dest="def_path", help="the level's DEF, to count the windows inside a macro")
    parser.add_argument("--lef", help="the macro's LEF, for its size")
    parser.add_argument("--macro", help="the macro's name")
    parser.add_argument("runs", nargs="+", help="--out folders of the drc runs, in order")
    args = parser.parse_args()

    try:
        _, top = read_layout(args.gds)
        xs, ys = grid(top.dbbox())
        total = (len(xs) - 1) * (len(ys) - 1)
        seen = set()
        for folder in args.runs:
            run = read_run(folder, xs, ys)
            new = set(run["windows"]) - seen
            seen |= new
            print("\t".join(str(value) for value in (
                run["run"], len(run["windows"]), len(new), len(seen), f"{100 * len(seen) / total:.1f}%",
                run["violations"], run["stock_markers"], run["rules_not_judged"],
                f"{run['seconds']:.0f}" if run["seconds"] is not None else "",
                " ".join(f"{rule}={count}" for rule, count in run["markers"].items()),
                ",".join(run["failed"]))))
        print(f"total\t{total} windows on the die, {len(seen)} checked by these runs "
              f"({100 * len(seen) / total:.1f}%)")
        if args.macro:
            inside = squares_inside(placements(args.def_path, args.lef, args.macro), xs, ys)
            print(f"inside {args.macro}\t{len(inside)} windows lie wholly inside its placements, "
                  f"{len(inside & seen)} of them checked by these runs")
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"drc_windows: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
