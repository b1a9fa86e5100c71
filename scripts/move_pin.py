#!/usr/bin/env python3
"""Writes a copy of a DEF with one pin moved to the middle of another edge."""

import re
import sys

source, pin, edge, target = sys.argv[1:5]
text = open(source).read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
xlo, ylo, xhi, yhi = (int(v) for v in die.groups())
place = {"north": ((xlo + xhi) // 2, yhi, "S"), "south": ((xlo + xhi) // 2, ylo, "N"),
         "west": (xlo, (ylo + yhi) // 2, "E"), "east": (xhi, (ylo + yhi) // 2, "W")}[edge]
pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \) \w+ ;",
                     re.S | re.M)
text, count = pattern.subn(lambda m: f"{m.group(1)}( {place[0]} {place[1]} ) {place[2]} ;", text, count=1)
if count != 1:
    sys.exit(f"no placed pin {pin} in {source}")
open(target, "w").write(text)
