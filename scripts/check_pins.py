#!/usr/bin/env python3
"""Holds the routed top's pins and its partitions' pins to the floorplan's edges.

Exits 1 on a miss and on a DEF or LEF that can't be read.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

SIDES = ("west", "east", "south", "north")
TURN = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def turned(box, orientation):
    if orientation not in TURN:
        raise Unreadable(f"orientation {orientation} unknown")
    corners = [TURN[orientation](x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def pin_statement(text):
    """Name, signal use and shapes (layer, box) of one DEF pin."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"pin statement {text[:60]!r}")
    name = words[1]
    special = "SPECIAL" in words
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = [[]]
    shapes = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT":
            ports.append([])
        elif word == "LAYER":
            layer = words[index + 1]
            numbers = [w for w in words[index + 2:index + 12] if re.fullmatch(r"-?\d+", w)]
            if len(numbers) < 4:
                raise Unreadable(f"pin {name}: layer shape unreadable")
            ports[-1].append(("layer", layer, tuple(int(n) for n in numbers[-4:])))
            index += 2
            continue
        elif word == "POLYGON":
            raise Unreadable(f"pin {name}: polygon shapes are not handled")
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            ports[-1].append(("place", x, y, orientation))
            index += 6
            continue
        index += 1
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        layers = [item for item in port if item[0] == "layer"]
        if not layers:
            continue
        if len(places) != 1:
            raise Unreadable(f"pin {name}: a port without a placement")
        _, x, y, orientation = places[0]
        for _, layer, box in layers:
            low_x, low_y, high_x, high_y = turned(box, orientation)
            shapes.append((layer, (x + low_x, y + low_y, x + high_x, y + high_y)))
    return name, special or use in ("POWER", "GROUND"), shapes


def read_def(path, block=None):
    """Die box, database units, pins, and the placements of the instances of
    block, read up to the end of the PINS section."""
    die = None
    scale = None
    instances = {}
    pins = {}
    declared = None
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
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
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
                        raise Unreadable(f"{path}: placement of {line.strip()[:60]!r}")
                    instances[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "pins":
                if line.startswith("END PINS"):
                    section = "done"
                    break
                statement += line
                if line.rstrip().endswith(";"):
                    name, power, shapes = pin_statement(statement.strip().rstrip(";"))
                    pins[name] = (power, shapes)
                    statement = ""
    if die is None or scale is None:
        raise Unreadable(f"{path}: no DIEAREA or UNITS")
    if section != "done" or declared != len(pins):
        raise Unreadable(f"{path}: PINS section incomplete ({len(pins)} of {declared})")
    return die, scale, instances, pins


def read_lef_pins(path, macro, scale):
    """Size and signal pin shapes of one LEF macro, in database units."""
    size = None
    pins = {}
    inside = False
    pin = None
    use = None
    layer = None
    shapes = []
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "SIZE" and len(words) >= 4:
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], "SIGNAL", []
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            box = tuple(round(float(w) * scale) for w in words[1:5])
            shapes.append((layer, box))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            if use not in ("POWER", "GROUND"):
                pins[pin] = shapes
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            break
    if size is None or not pins:
        raise Unreadable(f"{path}: no macro {macro} with size and pins")
    return size, pins


def touched_sides(box, die):
    low_x, low_y, high_x, high_y = die
    sides = set()
    if box[0] <= low_x:
        sides.add("west")
    if box[2] >= high_x:
        sides.add("east")
    if box[1] <= low_y:
        sides.add("south")
    if box[3] >= high_y:
        sides.add("north")
    return sides


def parse_rules(values, what):
    rules = {}
    for value in values or []:
        if "=" not in value:
            raise SystemExit(f"check_pins: --{what} {value!r} is not SIDE=VALUES")
        side, items = value.split("=", 1)
        if side not in SIDES:
            raise SystemExit(f"check_pins: --{what} side {side!r} unknown")
        rules[side] = [item for item in items.split(",") if item]
    return rules


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top")
    parser.add_argument("--side", action="append", required=True, help="SIDE=PATTERN,... of port names")
    parser.add_argument("--layer", action="append", help="SIDE=LAYER,... allowed for that side's pins")
    parser.add_argument("--band", default="", help="sides whose pins must lie within the band, as west,east")
    parser.add_argument("--partition", required=True, help="module of the partitions")
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-layers", required=True, help="layers of the partition pins, as M3,M5")
    parser.add_argument("--rows", type=int, default=2, help="partition rows, north row first in numbering")
    args = parser.parse_args()

    sides = parse_rules(args.side, "side")
    layers = parse_rules(args.layer, "layer")
    band_sides = [side for side in args.band.split(",") if side]
    partition_layers = set(args.partition_layers.split(","))
    misses = []

    try:
        die, scale, instances, pins = read_def(args.def_file, args.partition)
        partition_die, partition_scale, _, partition_pins = read_def(args.partition_def)
        size, lef_pins = read_lef_pins(args.partition_lef, args.partition, partition_scale)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"check_pins: cannot read the inputs: {error}")
        return 1
    if partition_scale != scale:
        print(f"check_pins: the partition DEF has {partition_scale} units a micron, the top {scale}")
        return 1

    # partition placement: north row N and south row FS, each numbered from the west
    width = partition_die[2] - partition_die[0]
    height = partition_die[3] - partition_die[1]
    if size != (width, height):
        misses.append(f"{args.partition}: LEF size {size} differs from its DEF die {width} x {height}")
    numbered = sorted(instances, key=lambda name: int(re.search(r"(\d+)$", name).group(1))
                      if re.search(r"(\d+)$", name) else -1)
    band = None
    if not numbered or len(numbered) % args.rows:
        misses.append(f"{len(numbered)} instances of {args.partition}, not {args.rows} equal rows")
    else:
        per_row = len(numbered) // args.rows
        north = numbered[:per_row]
        south = numbered[per_row:2 * per_row]
        for row, orientation in ((north, "N"), (south, "FS")):
            ys = {instances[name][1] for name in row}
            if len(ys) != 1:
                misses.append(f"{', '.join(row)} do not stand in one row")
            for name in row:
                if instances[name][2] != orientation:
                    misses.append(f"{name} is placed {instances[name][2]}, {orientation} expected")
            xs = [instances[name][0] for name in row]
            if xs != sorted(xs):
                misses.append(f"{', '.join(row)} are not numbered from the west end")
        band = (max(instances[name][1] for name in south) + height, min(instances[name][1] for name in north))
        if band[0] >= band[1]:
            misses.append(f"no band between the rows (from y {band[0]} to {band[1]})")
            band = None

    # top pins
    counts = {side: 0 for side in SIDES}
    matched = {(side, pattern): 0 for side, patterns in sides.items() for pattern in patterns}
    for name, (power, shapes) in sorted(pins.items()):
        if power:
            continue
        base = name.split("[", 1)[0]
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
        for side, patterns in sides.items():
            for pattern in patterns:
                if fnmatch.fnmatchcase(base, pattern):
                    matched[(side, pattern)] += 1
        if len(wanted) != 1:
            misses.append(f"pin {name}: {len(wanted)} side rules match it")
            continue
        side = wanted[0]
        if not shapes:
            misses.append(f"pin {name}: no shape")
            continue
        for layer, box in shapes:
            found = touched_sides(box, die)
            if found != {side}:
                misses.append(f"pin {name} on {layer} touches {', '.join(sorted(found)) or 'no edge'},"
                              f" the {side} edge expected")
            if side in layers and layer not in layers[side]:
                misses.append(f"pin {name} is on {layer}, {'/'.join(layers[side])} expected")
            if side in band_sides and band and not (band[0] <= box[1] and box[3] <= band[1]):
                misses.append(f"pin {name} at y {box[1] / scale:.3f} is outside the band"
                              f" ({band[0] / scale:.3f} to {band[1] / scale:.3f})")
        counts[side] += 1
    for (side, pattern), count in matched.items():
        if count == 0:
            misses.append(f"no pin matches {pattern} ({side})")

    # partition pins, in the partition's own frame: they must touch the edge
    # that the north row turns towards the band, its south edge
    facing = "south"
    partition_box = (0, 0, width, height)
    layer_counts = {}
    for source, pin_shapes in (("DEF", {n: s for n, (p, s) in partition_pins.items() if not p}), ("LEF", lef_pins)):
        for name, shapes in sorted(pin_shapes.items()):
            if not shapes:
                misses.append(f"{args.partition} {source} pin {name}: no shape")
            for layer, box in shapes:
                shifted = (box[0] - partition_die[0], box[1] - partition_die[1],
                           box[2] - partition_die[0], box[3] - partition_die[1])
                found = touched_sides(shifted, partition_box)
                if found != {facing}:
                    misses.append(f"{args.partition} {source} pin {name} touches"
                                  f" {', '.join(sorted(found)) or 'no edge'}, the {facing} edge expected")
                if layer not in partition_layers:
                    misses.append(f"{args.partition} {source} pin {name} is on {layer}")
                if source == "DEF":
                    layer_counts[layer] = layer_counts.get(layer, 0) + 1
    def_names = {n for n, (p, _) in partition_pins.items() if not p}
    if def_names != set(lef_pins):
        misses.append(f"{args.partition}: DEF and LEF pins differ in {len(def_names ^ set(lef_pins))} names")

    # the same edge in the top's frame lies on the band's border
    if band:
        for name in numbered:
            x, y, orientation = instances[name]
            edge_y = y + TURN[orientation](0, 0)[1] - turned(partition_box, orientation)[1]
            if edge_y not in band:
                misses.append(f"{name}: its pin edge at y {edge_y / scale:.3f} does not border the band")

    print(f"check_pins: die {die[2] / scale:.3f} x {die[3] / scale:.3f} um, band from y"
          f" {band[0] / scale:.3f} to {band[1] / scale:.3f}" if band else "check_pins: no band")
    print("check_pins: top pins " + ", ".join(f"{side} {counts[side]}" for side in SIDES))
    print(f"check_pins: {len(numbered)} partitions, {len(def_names)} pins each on the {facing} edge, "
          + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items())))
    for miss in misses[:40]:
        print(f"check_pins: MISS {miss}")
    if len(misses) > 40:
        print(f"check_pins: {len(misses) - 40} more misses")
    print("check_pins: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
