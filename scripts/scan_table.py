#!/usr/bin/env python3
"""Writes or checks the top's hand-off scan table from the stitch records.

Chain c of bank b is top chain count * b + c, where count is the number of
the partition's chains; the top's own chains come from its record. A chain
inverts when its length is odd, since every SDFH stage shifts through QN.
Exits 1 when a record cannot be read, the chains do not cover the scan ports
once each, or a checked table differs from the records.
"""

import argparse
import sys
from pathlib import Path

RECORD = ["chain", "clock", "length", "first", "last"]
TABLE = ["chain", "clock", "length", "inverting", "first", "last"]


class Unreadable(Exception):
    pass


def read_rows(path, header):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: header {' '.join(header)!r} expected")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0].isdigit() or not fields[2].isdigit():
            raise Unreadable(f"{path}:{number}: cannot read {line!r}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise Unreadable(f"{path}: no chains")
    return rows


def table_of(bank_rows, banks, top_rows, width):
    count = len(bank_rows)
    table = {}
    for bank in range(banks):
        for row in bank_rows:
            chain = count * bank + int(row["chain"])
            table[chain] = dict(row, chain=str(chain), first=f"u_bank{bank}/{row['first']}",
                                last=f"u_bank{bank}/{row['last']}")
    for row in top_rows:
        chain = int(row["chain"])
        if chain in table:
            raise Unreadable(f"chain {chain} is both a partition chain and one of the top's")
        table[chain] = dict(row)
    if sorted(table) != list(range(width)):
        missing = sorted(set(range(width)) - set(table))
        extra = sorted(set(table) - set(range(width)))
        raise Unreadable(f"the records cover chains 0 to {width - 1} with {missing} missing and {extra} beyond")
    for row in table.values():
        row["inverting"] = "yes" if int(row["length"]) % 2 else "no"
    return [table[chain] for chain in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-chains", required=True, help="the partition's scan_chains.tsv")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--top-chains", required=True, help="the top's scan_chains.tsv")
    parser.add_argument("--width", type=int, default=128, help="scan ports of the top")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="table to write")
    action.add_argument("--check", help="table to check against the records")
    args = parser.parse_args()

    try:
        expected = table_of(read_rows(args.bank_chains, RECORD), args.banks,
                            read_rows(args.top_chains, RECORD), args.width)
        given = read_rows(args.check, TABLE) if args.check else None
    except (OSError, Unreadable) as error:
        print(f"scan_table: cannot read the inputs: {error}")
        return 1

    inverting = sum(row["inverting"] == "yes" for row in expected)
    if args.out:
        text = ["\t".join(TABLE)] + ["\t".join(row[column] for column in TABLE) for row in expected]
        Path(args.out).write_text("\n".join(text) + "\n")
        print(f"scan_table: wrote {args.out}, {len(expected)} chains, {inverting} inverting")
        return 0

    misses = []
    if len(given) != len(expected):
        misses.append(f"{len(given)} rows, the records give {len(expected)}")
    for row, want in zip(given, expected):
        for column in TABLE:
            if row[column] != want[column]:
                misses.append(f"chain {want['chain']}: {column} {row[column]}, the records give {want[column]}")
    for miss in misses[:20]:
        print(f"scan_table: MISS {miss}")
    if len(misses) > 20:
        print(f"scan_table: {len(misses) - 20} more misses")
    print(f"scan_table: {args.check}: {len(given)} chains, {inverting} inverting by the records")
    print("scan_table: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
