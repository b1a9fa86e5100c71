#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets.

Exits 1 on any miss, and on any input that is missing or can't be read.
"""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

TARGETS = {
    "hfc_bank": {
        "utilization": (0.52, 0.56),
        "halo": 2.0,
        "signal_layers": ("M1", "M6"),
        "supply_layers": {"M1", "M2", "M4", "M5", "M6"},
        "supply_straps": {"M1", "M2", "M5", "M6"},
        "supply_pins": {"M6"},
        "chains": [(chain, f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(12)],
    },
    "himachal_fc": {
        "aspect": (1.485, 1.515),
        "channel": 12.0,
        "signal_layers": ("M1", "M7"),
        "supply_layers": {"M1", "M2", "M5", "M6", "M7", "M8", "M9"},
        "supply_straps": {"M1", "M2", "M7", "M8", "M9"},
        "supply_pins": {"M9"},
        "chains": [(chain, f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(96, 128)],
        # registers of each unit within a stretch of the die's width, from the west
        "units": [(("u_lookup_port", "u_hash_stage", "u_request_xbar"), 0.0, 0.1),
                  (("u_ring_station", "u_bridge_ring"), 0.4, 0.6),
                  (("u_return_xbar", "u_merge", "u_engine"), 0.5, 1.0)],
    },
}

MAX_CHAIN = 400


class Unreadable(Exception):
    pass


def tokens_of(text):
    return re.findall(r"\(|\)|;|[^\s();]+", text)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^(PINS|COMPONENTS|NETS|SPECIALNETS) (\d+) ;(.*?)^END \1", text, re.S | re.M):
        statements = [s.strip() for s in re.split(r";\s*\n", match.group(3)) if s.strip()]
        if len(statements) != int(match.group(2)):
            raise Unreadable(f"{match.group(1)}: {len(statements)} statements, the header says {match.group(2)}")
        found[match.group(1)] = statements
    for name in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
        if name not in found:
            raise Unreadable(f"no {name} section")
    return found


def read_def(path, placed):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable("no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [], "components": {},
              "pins": {}, "nets": {}, "supply": set()}
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale, y / scale + 0.27))
    if not design["rows"]:
        raise Unreadable("no rows")
    parts = sections(text)

    for statement in parts["COMPONENTS"]:
        words = tokens_of(statement)
        if words[0] != "-":
            raise Unreadable(f"component: {statement[:60]}")
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "FIRM", "COVER")]
        if not place and not placed:
            continue
        if not place:
            raise Unreadable(f"unplaced component {words[1]}")
        at = place[0]
        design["components"][words[1]] = {
            "master": words[2], "x": int(words[at + 2]) / scale, "y": int(words[at + 3]) / scale,
            "orient": ORIENT[words[at + 5]]}

    for statement in parts["PINS"]:
        words = tokens_of(statement)
        name = words[1]
        layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
        place = [i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER")]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if not layers or not place:
            raise Unreadable(f"pin {name} has no layer or place")
        at = place[0]
        x, y = int(words[at + 2]), int(words[at + 3])
        turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
                "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
                "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}[words[at + 5]]
        first = words.index("LAYER")
        corners = [turn(int(words[first + 3]), int(words[first + 4])),
                   turn(int(words[first + 7]), int(words[first + 8]))]
        box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
               max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
        design["pins"][name] = {"layers": set(layers), "box": tuple(v / scale for v in box), "use": use}

    for statement in parts["NETS"]:
        words = tokens_of(statement)
        pins = []
        i = 2
        while i < len(words) and words[i] == "(":
            pins.append((words[i + 1], words[i + 2]))
            i += 4
        design["nets"][words[1]] = pins

    for statement in parts["SPECIALNETS"]:
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+)", statement):
            if int(width) > 0 and shape != "DRCFILL":
                design["supply"].add(layer)
    return design


def flow_layers(flow_dir):
    found = set()
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers\s+-signal\s+(M\d)-(M\d)", script.read_text()):
            found.add(match.groups())
    if not found:
        raise Unreadable(f"no set_routing_layers -signal in {flow_dir}")
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(design, name, sizes):
    component = design["components"][name]
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def chains(design, sizes, targets, misses, notes):
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    port_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    clock_of = {name: by_pin.get((name, "CLK")) for name in design["components"]
                if design["components"][name]["master"].startswith(("SDFH", "DFF"))}
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("QN", "Q") and inst in clock_of:
                driver_of[net] = inst
    loads_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads_of.setdefault(net, []).append((inst, pin))

    def next_stage(net, end):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        found, inversions, seen = [], {}, set()
        queue = [(net, 0)]
        while queue:
            current, flips = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                found.append(("PIN", flips))
            for inst, pin in loads_of.get(current, []):
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "SI" and inst in flops:
                    found.append((inst, flips))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    output = by_pin.get((inst, "Y"))
                    if output:
                        queue.append((output, flips + (1 if master.startswith("INV") else 0)))
        return found

    stitched = set()
    for chain, scan_in, scan_out in targets["chains"]:
        net = port_net.get(scan_in.replace("[", r"\[").replace("]", r"\]")) or port_net.get(scan_in)
        end = port_net.get(scan_out.replace("[", r"\[").replace("]", r"\]")) or port_net.get(scan_out)
        if net is None or end is None:
            misses.append(f"chain {chain}: {scan_in} or {scan_out} is not connected")
            continue
        members = []
        reached = False
        while True:
            stages = next_stage(net, end)
            flops_next = [stage for stage in stages if stage[0] != "PIN"]
            if not flops_next and len(stages) == 1:
                reached = True
                break
            if len(flops_next) != 1:
                misses.append(f"chain {chain}: net {net} feeds {len(flops_next)} scan inputs")
                break
            inst = flops_next[0][0]
            if inst in stitched:
                misses.append(f"chain {chain}: {inst} is on two chains or a loop")
                break
            stitched.add(inst)
            members.append(inst)
            net = by_pin.get((inst, "QN"))
            if net is None:
                misses.append(f"chain {chain}: {inst} drives nothing")
                break
        if not members:
            continue
        if not reached:
            misses.append(f"chain {chain}: does not reach {scan_out}")
        if len(members) > MAX_CHAIN:
            misses.append(f"chain {chain}: {len(members)} flops, over {MAX_CHAIN}")
        clocks = {clock_of[m] for m in members}
        if len(clocks) != 1:
            misses.append(f"chain {chain}: {len(clocks)} clocks")
        last = members[-1]
        source = driver_of.get(by_pin.get((last, "D")))
        if source and clock_of.get(source) != clock_of[last]:
            misses.append(f"chain {chain}: ends on a synchronizer's first stage, {last}")
        notes.append(f"chain {chain}: {len(members)} flops on {clocks.pop() if len(clocks) == 1 else '?'}")
    unstitched = flops - stitched
    if unstitched:
        misses.append(f"{len(unstitched)} scan flops on no chain, such as {sorted(unstitched)[0]}")


def check_bank(design, sizes, targets, misses, notes):
    xlo, ylo, xhi, yhi = design["die"]
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design["components"].values())
    utilization = area / ((xhi - xlo) * (yhi - ylo))
    notes.append(f"utilization {100 * utilization:.1f}%")
    low, high = targets["utilization"]
    if not low <= utilization <= high:
        misses.append(f"utilization {100 * utilization:.1f}%, outside {100 * low:.0f} to {100 * high:.0f}%")

    srams = sorted((n for n, c in design["components"].items() if c["master"] == "fakeram_256x128"),
                   key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)])
    if len(srams) != 4:
        misses.append(f"{len(srams)} SRAMs, not 4")
        return
    boxes = [macro_box(design, n, sizes) for n in srams]
    orients = [design["components"][n]["orient"] for n in srams]
    if orients != ["MY", "R0", "MY", "R0"]:
        misses.append(f"SRAM orientations {orients}, not MY R0 MY R0 from the west")
    for name, box in zip(srams, boxes):
        if abs(box[3] - yhi) > 0.001:
            misses.append(f"{name} is not flush with the north edge")
    if abs(boxes[0][0] - xlo) > 0.001 or abs(boxes[3][2] - xhi) > 0.001:
        misses.append("the outer SRAMs are not flush with the west and east edges")
    if abs(boxes[1][2] - boxes[2][0]) > 0.001:
        misses.append("the middle SRAMs do not stand back to back")
    for left, right in ((0, 1), (2, 3)):
        column = boxes[right][0] - boxes[left][2]
        notes.append(f"logic column between {srams[left]} and {srams[right]}: {column:.2f} um")
        if column < 14.0:
            misses.append(f"logic column of {column:.2f} um, under 14 um")

    halo = targets["halo"]
    for box in boxes:
        grown = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        if any(overlaps(row, grown) for row in design["rows"]):
            misses.append(f"a row lies within {halo} um of an SRAM")
            break
        for name, component in design["components"].items():
            if component["master"] in sizes and name not in srams:
                width, height = sizes[component["master"]]
                cell = (component["x"], component["y"], component["x"] + width, component["y"] + height)
                if overlaps(cell, grown):
                    misses.append(f"{name} lies in the keep-out of an SRAM")
                    break

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] - targets["supply_pins"]:
                misses.append(f"supply pin {name} on {sorted(pin['layers'])}")
            continue
        if abs(pin["box"][1] - ylo) > 0.001:
            misses.append(f"pin {name} is not on the south edge")
        if not pin["layers"] <= {"M3", "M5"}:
            misses.append(f"pin {name} on {sorted(pin['layers'])}, not M3 or M5")


def check_units(design, targets, misses, notes):
    width = design["die"][2] - design["die"][0]
    for units, low, high in targets["units"]:
        xs = [c["x"] for name, c in design["components"].items()
              if name.replace("\\", "").split(".")[0] in units and c["master"].startswith(("SDF", "DFF"))]
        if not xs:
            misses.append(f"no registers of {', '.join(units)}")
            continue
        notes.append(f"{', '.join(units)}: {len(xs)} registers from x {min(xs):.1f} to {max(xs):.1f} um")
        if min(xs) < low * width - 0.001 or max(xs) > high * width + 0.001:
            misses.append(f"registers of {', '.join(units)} reach from x {min(xs):.1f} to {max(xs):.1f} um, "
                          f"outside {low * width:.1f} to {high * width:.1f} um")


def check_top(design, sizes, targets, misses, notes):
    xlo, ylo, xhi, yhi = design["die"]
    aspect = (xhi - xlo) / (yhi - ylo)
    notes.append(f"die {xhi - xlo:.2f} x {yhi - ylo:.2f} um, {aspect:.3f} to 1")
    if not targets["aspect"][0] <= aspect <= targets["aspect"][1]:
        misses.append(f"die {aspect:.3f} to 1, not 1.5 to 1")
    banks = {int(n[len("u_bank"):]): n for n, c in design["components"].items() if c["master"] == "hfc_bank"}
    if sorted(banks) != list(range(8)):
        misses.append(f"partitions {sorted(banks)}, not u_bank0 to u_bank7")
        return
    boxes = {b: macro_box(design, banks[b], sizes) for b in banks}
    for bank in range(8):
        want = "R0" if bank < 4 else "MX"
        got = design["components"][banks[bank]]["orient"]
        if got != want:
            misses.append(f"u_bank{bank} is {got}, not {want}")
    for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
        if [boxes[b][0] for b in row] != sorted(boxes[b][0] for b in row):
            misses.append(f"banks {row} do not run west to east")
        gaps = [boxes[row[0]][0] - xlo] + [boxes[b][0] - boxes[a][2] for a, b in zip(row, row[1:])] + \
               [xhi - boxes[row[-1]][2]]
        if max(gaps) > targets["channel"] + 0.001 or min(gaps) < 0:
            misses.append(f"channels {[round(g, 2) for g in gaps]} in row {row}, over {targets['channel']} um")
    if min(boxes[b][1] for b in range(4)) <= max(boxes[b][3] for b in range(4, 8)):
        misses.append("table A is not north of table B")
    for bank in range(8):
        edge = yhi - boxes[bank][3] if bank < 4 else boxes[bank][1] - ylo
        if edge > targets["channel"] + 0.001:
            misses.append(f"u_bank{bank} stands {edge:.2f} um from the die edge")
        if any(overlaps(row, boxes[bank]) for row in design["rows"]):
            misses.append(f"a row runs under u_bank{bank}")
    band = (max(boxes[b][3] for b in range(4, 8)), min(boxes[b][1] for b in range(4)))
    notes.append(f"band from {band[0]:.2f} to {band[1]:.2f} um")

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") and pin["layers"] - targets["supply_pins"]:
            misses.append(f"supply pin {name} on {sorted(pin['layers'])}")

    sides = [(r"^(lookup_|clk$|rst_n$)", "west", {"M4", "M6"}),
             (r"^result_", "east", {"M4", "M6"}),
             (r"^(ring_|scan_)", "north", {"M7"})]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        plain = name.replace("\\", "")
        rule = [s for s in sides if re.search(s[0], plain)]
        if not rule:
            misses.append(f"pin {name} has no side in the plan")
            continue
        _, side, layers = rule[0]
        box = pin["box"]
        at = {"west": abs(box[0] - xlo) < 0.001, "east": abs(box[2] - xhi) < 0.001,
              "north": abs(box[3] - yhi) < 0.001}[side]
        if not at:
            misses.append(f"pin {name} is not on the {side} edge")
        if side in ("west", "east") and not band[0] <= box[1] <= band[1]:
            misses.append(f"pin {name} lies outside the band")
        if not pin["layers"] <= layers:
            misses.append(f"pin {name} on {sorted(pin['layers'])}, not {sorted(layers)}")

    by_inst_pin, loads_of = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_inst_pin[(inst, pin)] = net
            loads_of.setdefault(net, []).append((inst, pin))

    def reached(net):
        """Every pin that a net reaches through buffers and inverters."""
        found, queue, seen = set(), [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads_of.get(current, []):
                found.add((inst, pin.replace("\\", "")))
                master = design["components"].get(inst, {}).get("master", "")
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in by_inst_pin:
                    queue.append(by_inst_pin[(inst, "Y")])
        return found

    for bank in range(8):
        for chain in range(12):
            port = 12 * bank + chain
            net = by_inst_pin.get(("PIN", f"scan_in[{port}]"))
            if net is None or (f"u_bank{bank}", f"scan_in[{chain}]") not in reached(net):
                misses.append(f"scan_in[{port}] does not reach u_bank{bank} scan_in[{chain}]")
            net = by_inst_pin.get((f"u_bank{bank}", f"scan_out[{chain}]"))
            if net is None or ("PIN", f"scan_out[{port}]") not in reached(net):
                misses.append(f"u_bank{bank} scan_out[{chain}] does not reach scan_out[{port}]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--stage", choices=("grid", "placed"), default="placed",
                        help="grid: after the power grid, with cells not yet placed and chains not yet stitched")
    args = parser.parse_args()
    placed = args.stage == "placed"
    targets = TARGETS[args.level]
    misses, notes = [], []
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file, placed)
        for component in design["components"].values():
            if component["master"] not in sizes:
                raise Unreadable(f"no LEF size for {component['master']}")

        low_target, high_target = targets["signal_layers"]
        for low, high in flow_layers(args.flow):
            if LAYERS.index(low) < LAYERS.index(low_target) or high != high_target:
                misses.append(f"signals routed on {low}-{high}, not within {low_target}-{high_target}")
        top_signal = LAYERS.index(targets["signal_layers"][1])
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if any(LAYERS.index(layer) > top_signal for layer in pin["layers"]):
                misses.append(f"pin {name} above {targets['signal_layers'][1]}")
        if not design["supply"] <= targets["supply_layers"] or not targets["supply_straps"] <= design["supply"]:
            misses.append(f"supply on {sorted(design['supply'])}, not {sorted(targets['supply_straps'])}")

        if args.level == "hfc_bank":
            check_bank(design, sizes, targets, misses, notes)
        else:
            check_top(design, sizes, targets, misses, notes)
            if placed:
                check_units(design, targets, misses, notes)
        if placed:
            chains(design, sizes, targets, misses, notes)
    except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {args.level}: input not read: {error}")
        return 1

    for note in notes:
        print(f"  {note}")
    for miss in misses[:25]:
        print(f"  miss: {miss}")
    if len(misses) > 25:
        print(f"  and {len(misses) - 25} more misses")
    verdict = "FAIL" if misses else "PASS"
    print(f"{verdict} {args.level} ({args.stage}): {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
