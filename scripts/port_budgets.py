#!/usr/bin/env python3
"""Writes the port budgets of a hardened partition: for every port of the
routed block in every mode, its clock and the time left outside it, with the
driver and load, from the sign-off configuration's [[timing.port]] entries.

Exits 1 on a configuration or port list that can't be read, a mode without
ports, and a port that no entry gives a budget.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def read_config(path, seen=()):
    """Modes and [[timing.port]] entries, included files' first."""
    path = Path(path)
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    modes = []
    entries = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        more_modes, more_entries = read_config(name, seen + (path,))
        modes += more_modes
        entries += more_entries
    modes += [mode["name"] for mode in config.get("mode", [])]
    entries += config.get("timing", {}).get("port", [])
    return modes, entries


def read_ports(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "mode", "state", "clock"]:
        raise Unreadable(f"{path}: no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 5:
            raise Unreadable(f"{path}, line {number}: {line[:60]!r}")
        rows.append(words)
    return rows


def binding(entries, port, mode, key):
    """The value of key in the first entry that names the port in this mode."""
    for entry in entries:
        if key not in entry:
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if fnmatch.fnmatchcase(port, entry.get("name", "*")):
            return entry[key]
    return None


def picoseconds(value):
    return f"{round(value * 1000, 1):g}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--ports", nargs="+", required=True, help="port lists of the routed block, one a mode")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modes, entries = read_config(args.config)
        ports = [row for path in args.ports for row in read_ports(path)]
    except (OSError, KeyError, tomllib.TOMLDecodeError, Unreadable) as error:
        print(f"port_budgets: cannot read the inputs: {error}")
        return 1
    misses = []
    if not modes:
        misses.append(f"{args.config} names no mode")
    if not entries:
        misses.append(f"{args.config} has no [[timing.port]] entry")
    listed = {row[2] for row in ports}
    misses += [f"no ports listed for mode {mode}" for mode in modes if mode not in listed]
    misses += [f"mode {mode} is not in {args.config}" for mode in sorted(listed - set(modes))]
    names = {mode: sorted(row[0] for row in ports if row[2] == mode) for mode in listed}
    if len({tuple(found) for found in names.values()}) > 1:
        misses.append("the modes list different ports")

    rows = []
    for port, direction, mode, state, clock in ports:
        if direction not in ("input", "output"):
            misses.append(f"{port} is {direction}, which has no budget")
            continue
        key = "input_ns" if direction == "input" else "output_ns"
        budget = binding(entries, port, mode, key)
        driver = binding(entries, port, mode, "driver")
        load = binding(entries, port, mode, "load_ff")
        against = binding(entries, port, mode, "against") or "mean"
        if driver is None or load is None:
            misses.append(f"{port} has no driver or load in mode {mode}")
            continue
        if state == "clock":
            low = high = reference = "-"
        else:
            if not (isinstance(budget, list) and len(budget) == 2):
                misses.append(f"{port} has no {key} in mode {mode}")
                continue
            low, high = picoseconds(budget[0]), picoseconds(budget[1])
            if state.startswith("held"):
                reference = "-"
            elif state == "timed" and against == "mean":
                reference = f"mean {clock} arrival"
            elif state == "timed" and against == "pin":
                reference = f"{clock} at its pin"
            else:
                misses.append(f"{port}: state {state!r} or reference {against!r} unknown")
                continue
        rows.append((natural(port), modes.index(mode) if mode in modes else 0, port, direction, mode, state,
                     clock, low, high, driver, f"{load:g}", reference))

    if misses:
        for miss in misses[:20]:
            print(f"port_budgets: MISS {miss}")
        print("port_budgets: FAIL")
        return 1

    lines = [
        f"# generated by scripts/port_budgets.py from the routed block and {args.config}",
        "# budgets in ps outside the partition, input or output by the port's direction, counted from"
        " the mean arrival of the clock at the partition's registers",
        "\t".join(("port", "direction", "mode", "state", "clock", "min_ps", "max_ps", "driver", "load_ff",
                   "counted_from")),
    ]
    lines += ["\t".join(row[2:]) for row in sorted(rows)]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"port_budgets: wrote {args.out}, {len(rows)} rows for {len(rows) // max(len(modes), 1)} ports"
          f" in {', '.join(modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
