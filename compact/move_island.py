#!/usr/bin/env python3
"""Copy of a DEF with the spare and tie cells of one island moved north (test input)."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_island.py DEF ISLAND SHIFT_UM")
text = open(sys.argv[1]).read()
island, shift_um = sys.argv[2], float(sys.argv[3])
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))


def move(match):
    return f"{match.group(1)}{int(match.group(2)) + round(shift_um * scale)}{match.group(3)}"


text, moved = re.subn(r"(^\s*- spare_" + re.escape(island) + r"_\S+ \S+(?: \+ \S+)*? \+ PLACED \( -?\d+ )(-?\d+)( \))",
                      move, text, flags=re.M)
if not moved:
    sys.exit(f"no spare of island {island}")
sys.stderr.write(f"island {island}: {moved} cells moved {shift_um} um north\n")
sys.stdout.write(text)
