#!/usr/bin/env python3
"""Write or check the [frozen] exceptions of a change from its records."""
import argparse
import csv
import sys

BEGIN = "except = ["
MARK = "# written by scripts/frozen_exceptions.py"


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def block(changes, nets):
    # names as sign-off reads them from the DEF, without the escapes
    added = [row["name"].replace("\\", "") for row in changes if row["kind"] == "cell_added"]
    rewired = sorted({row["name"].replace("\\", "") for row in changes if row["kind"] == "cell_rewired"})
    fillers = [row["name"] for row in changes if row["kind"] == "filler_removed"]
    planned = {row["name"].replace("\\", "") for row in changes if row["kind"] == "net_routed"}
    if not added or not rewired or not planned:
        sys.exit("frozen_exceptions: the change record lacks added cells, rewired cells or routed nets")
    missing = planned - {row["net"] for row in nets}
    if missing:
        sys.exit(f"frozen_exceptions: nets of the edit with unchanged wires: {' '.join(sorted(missing))}")
    router = sorted(row["net"] for row in nets if row["net"] not in planned)

    groups = [
        ("cells added", added),
        ("cells whose inputs moved to the gated nets, and the scan input that the new flop now drives", rewired),
        ("nets of the edit", sorted(planned)),
        ("nets that the router rerouted while it repaired the new wires' first violations", router),
    ]
    lines = [
        MARK + " from the change's",
        "# record and the DEFs; make check-eco1-exceptions compares it. The",
        f"# {len(fillers)} fillers removed under the new cells are in the record but not",
        "# here: the check counts no filler as a removed cell, and fails a name",
        "# that matches nothing.",
        BEGIN,
    ]
    for title, names in groups:
        lines.append(f"  # {title} ({len(names)})")
        for name in names:
            lines.append(f'  "{name}",')
    lines.append("]")
    return lines


def split(path):
    with open(path) as handle:
        text = handle.read().split("\n")
    try:
        first = next(i for i, line in enumerate(text) if line.startswith(MARK))
        opening = text.index(BEGIN, first)
        last = text.index("]", opening)
    except (StopIteration, ValueError):
        sys.exit(f"frozen_exceptions: {path} has no generated except list")
    return text[:first], text[first:last + 1], text[last + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    lines = block(read_tsv(args.changes), read_tsv(args.nets))
    head, current, tail = split(args.config)
    if args.write:
        with open(args.config, "w") as handle:
            handle.write("\n".join(head + lines + tail))
        print(f"frozen_exceptions: {args.config} written")
    elif current != lines:
        for line in sorted(set(current) ^ set(lines)):
            print(f"frozen_exceptions: differs: {line}")
        sys.exit(f"frozen_exceptions: FAIL, the except list of {args.config} differs from the records")
    else:
        count = sum(1 for line in lines if line.startswith('  "'))
        print(f"frozen_exceptions: PASS, {count} exceptions as recorded")


if __name__ == "__main__":
    main()
