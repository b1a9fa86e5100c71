#!/usr/bin/env python3
"""Writes models of the LVT and SLVT cells as wrappers of the RVT models.

The kit models only its RVT cells. The other flavors have the same
functions under other names, so each wrapper instantiates its RVT twin.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")


def modules(path):
    found = []
    current = None
    for line in Path(path).read_text().splitlines():
        header = HEADER.match(line)
        if header:
            current = {"name": header.group(1), "ports": [p.strip() for p in header.group(2).split(",") if p.strip()],
                       "directions": []}
            found.append(current)
            continue
        if current is None:
            continue
        direction = DIRECTION.match(line)
        if direction:
            current["directions"].append((direction.group(1), direction.group(2).strip()))
        elif line.strip().startswith("endmodule"):
            current = None
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flavor", action="append", required=True, help="suffix such as L or SL")
    parser.add_argument("--out", required=True)
    parser.add_argument("models", nargs="+", help="the kit's RVT model files")
    args = parser.parse_args()

    lines = []
    count = 0
    for path in args.models:
        for module in modules(path):
            for flavor in args.flavor:
                lines.append(f"module {module['name']}_ASAP7_75t_{flavor} ({', '.join(module['ports'])});")
                for direction, names in module["directions"]:
                    lines.append(f"  {direction} {names};")
                pins = ", ".join(f".{port}({port})" for port in module["ports"])
                lines.append(f"  {module['name']}_ASAP7_75t_R twin ({pins});")
                lines.append("endmodule")
                lines.append("")
                count += 1
    if count == 0:
        print("cell_models: no module found in the model files")
        return 1
    Path(args.out).write_text("\n".join(lines))
    print(f"cell_models: {count} wrappers in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
