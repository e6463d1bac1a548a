#!/usr/bin/env python3
"""Copy of a DEF with one cluster's channel moved east: its four SRAMs and every row between its stacks (test input)."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_channel.py DEF CLUSTER SHIFT_UM")
text = open(sys.argv[1]).read()
cluster, shift_um = int(sys.argv[2]), float(sys.argv[3])
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
shift = round(shift_um * scale)
width = round(33.25 * scale)

pattern = r"^\s*- (u_line_buffer\.u_sram_([0-7])\.u_ram) fakeram7_256x256 \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) -?\d+ \)"
srams = {int(k): (name, int(x)) for name, k, x in re.findall(pattern, text, re.M)}
if len(srams) != 8 or cluster not in (0, 1):
    sys.exit(f"{sys.argv[1]}: {len(srams)} SRAMs, or no cluster {cluster}")
members = [srams[4 * cluster + k] for k in range(4)]
channel_lx = srams[4 * cluster][1] + width
channel_ux = srams[4 * cluster + 2][1]


def move_sram(match):
    return f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}"


for name, _ in members:
    text, count = re.subn(r"(^\s*- " + re.escape(name) + r" fakeram7_256x256 \+ \S+ \( )(-?\d+)( )", move_sram, text,
                          flags=re.M)
    if count != 1:
        sys.exit(f"SRAM {name} not found once")

moved = 0


def move_row(match):
    global moved
    x, count, step = int(match.group(3)), int(match.group(6)), int(match.group(7))
    if x >= channel_lx and x + count * step <= channel_ux:
        moved += 1
        x += shift
    return f"ROW {match.group(1)} {match.group(2)} {x} {match.group(4)} {match.group(5)} DO {count} BY 1 STEP {step} 0"


text = re.sub(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", move_row, text)
if not moved:
    sys.exit(f"no row lies in the channel of cluster {cluster}")
sys.stderr.write(f"cluster {cluster}: its four SRAMs and {moved} channel rows moved {shift_um} um east\n")
sys.stdout.write(text)
