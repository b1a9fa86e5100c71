#!/usr/bin/env python3
"""List the nets whose routing differs between two DEF files of one design."""
import argparse
import sys


def routes(path):
    nets = {}
    inside = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                return nets
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = []
            if "+ ROUTED" in stripped:
                text.append(stripped[stripped.index("+ ROUTED"):])
            elif text:
                text.append(stripped)
            if stripped.endswith(";"):
                nets[name] = " ".join(text)
    sys.exit(f"changed_nets: {path} has no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = routes(args.start)
    after = routes(args.final)
    rows = []
    for name in sorted(set(before) | set(after)):
        if before.get(name) == after.get(name):
            continue
        if name not in before:
            change = "added"
        elif name not in after:
            change = "removed"
        else:
            change = "rerouted"
        rows.append((name.replace("\\", ""), change))
    with open(args.out, "w") as handle:
        handle.write("net\tchange\n")
        for name, change in rows:
            handle.write(f"{name}\t{change}\n")
    print(f"changed_nets: {len(rows)} of {len(after)} nets differ")


if __name__ == "__main__":
    main()
