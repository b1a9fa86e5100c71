#!/usr/bin/env python3
"""Writes the pin order of a hardened partition from its routed DEF: layer,
edge and offset of every signal pin, in the partition's own frame, checked to
hold for every placement of it in the top's DEF.

Exits 1 on a DEF that can't be read, a pin off the edge, and placements that
would see the pins in different orders.
"""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("south", "east", "north", "west")
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def pin_statement(text):
    """Name, direction, use and shapes (layer, box in die units) of one DEF pin."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"pin statement {text[:60]!r}")
    name = words[1]
    direction = words[words.index("DIRECTION") + 1].lower() if "DIRECTION" in words else None
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if "POLYGON" in words:
        raise Unreadable(f"pin {name}: polygon shapes are not handled")
    layers = []
    places = []
    for index, word in enumerate(words):
        if word == "LAYER":
            numbers = [int(n) for n in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", n)]
            if len(numbers) < 4:
                raise Unreadable(f"pin {name}: layer shape unreadable")
            layers.append((words[index + 1], tuple(numbers[-4:])))
        elif word in ("FIXED", "PLACED", "COVER"):
            places.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
    shapes = []
    if use not in ("POWER", "GROUND"):
        if len(layers) != 1 or len(places) != 1:
            raise Unreadable(f"pin {name}: {len(layers)} shapes and {len(places)} placements, one of each expected")
        (layer, box), (x, y, orientation) = layers[0], places[0]
        if orientation not in TURN:
            raise Unreadable(f"pin {name}: orientation {orientation} unknown")
        corners = [TURN[orientation](cx, cy) for cx in (box[0], box[2]) for cy in (box[1], box[3])]
        xs = [cx for cx, _ in corners]
        ys = [cy for _, cy in corners]
        shapes.append((layer, (x + min(xs), y + min(ys), x + max(xs), y + max(ys))))
    return name, direction, use, shapes


def read_def(path, block=None):
    """Die box, units, signal pins and the placements of block's instances."""
    die = scale = declared = None
    pins = {}
    instances = {}
    section = None
    statement = ""
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                    declared = int(line.split()[1])
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                elif block and f" {block} " in line:
                    match = placement.match(line)
                    if not match or match.group(2) != block:
                        raise Unreadable(f"{path}: placement {line.strip()[:60]!r}")
                    instances[match.group(1)] = match.group(5)
            elif section == "pins":
                if line.startswith("END PINS"):
                    section = "done"
                    break
                statement += line
                if line.rstrip().endswith(";"):
                    name, direction, use, shapes = pin_statement(statement.strip().rstrip(";"))
                    pins[name] = (direction, use, shapes)
                    statement = ""
    if die is None or scale is None:
        raise Unreadable(f"{path}: no DIEAREA or UNITS")
    if section != "done" or declared != len(pins):
        raise Unreadable(f"{path}: PINS section incomplete ({len(pins)} of {declared})")
    return die, scale, pins, instances


def edge_of(box, die):
    touched = [edge for edge, touches in zip(EDGES, (box[1] <= die[1], box[2] >= die[2],
                                                   box[3] >= die[3], box[0] <= die[0])) if touches]
    return touched[0] if len(touched) == 1 else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed partition")
    parser.add_argument("--top-def", required=True, help="the routed top that places it")
    parser.add_argument("--block", required=True, help="the partition's module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        die, scale, pins, _ = read_def(args.def_file)
        _, _, _, instances = read_def(args.top_def, args.block)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"pin_order: cannot read the inputs: {error}")
        return 1
    misses = []

    rows = []
    for name, (direction, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if direction not in ("input", "output", "inout"):
            misses.append(f"pin {name} has no direction")
            continue
        layer, box = shapes[0]
        edge = edge_of(box, die)
        if edge is None:
            misses.append(f"pin {name} on {layer} does not touch exactly one edge")
            continue
        if edge in ("south", "north"):
            offset = (box[0] + box[2]) / 2 - die[0]
        else:
            offset = (box[1] + box[3]) / 2 - die[1]
        rows.append((EDGES.index(edge), offset, natural(name), name, direction, layer, edge))
    if not rows:
        misses.append("no signal pins")

    # every placement must run each used edge the same way, or the order
    # would differ between them
    if not instances:
        misses.append(f"{args.top_def} places no {args.block}")
    axes = {(1, 0) if row[6] in ("south", "north") else (0, 1) for row in rows}
    for axis in axes:
        runs = {name: TURN[orientation](*axis) for name, orientation in instances.items() if orientation in TURN}
        if len(runs) != len(instances):
            misses.append("a placement has an unknown orientation")
        elif len(set(runs.values())) > 1:
            misses.append(f"placements run the {'x' if axis == (1, 0) else 'y'} axis both ways: "
                          + ", ".join(f"{name} {instances[name]}" for name in sorted(instances, key=natural)))

    if misses:
        for miss in misses[:20]:
            print(f"pin_order: MISS {miss}")
        print("pin_order: FAIL")
        return 1

    by_orientation = {}
    for name in sorted(instances, key=natural):
        by_orientation.setdefault(instances[name], []).append(name)
    placed = ", ".join(f"{' '.join(names)} {orientation}" for orientation, names in by_orientation.items())
    lines = [
        f"# generated by scripts/pin_order.py from the routed {args.block} DEF",
        f"# offsets in um from the lower-left corner of {args.block} in its own frame,"
        f" along the edge; placements {placed}",
        "\t".join(("order", "pin", "direction", "layer", "edge", "offset_um")),
    ]
    for order, row in enumerate(sorted(rows), 1):
        _, offset, _, name, direction, layer, edge = row
        lines.append("\t".join((str(order), name, direction, layer, edge, f"{offset / scale:.3f}")))
    Path(args.out).write_text("\n".join(lines) + "\n")
    edges = {row[6] for row in rows}
    print(f"pin_order: wrote {args.out}, {len(rows)} pins on {', '.join(sorted(edges))},"
          f" {len(instances)} placements")
    return 0


if __name__ == "__main__":
    sys.exit(main())
