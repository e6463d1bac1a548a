#!/usr/bin/env python3
"""Copy of a DEF with one channel moved east: its two SRAMs and every row between them (test input)."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: move_channel.py DEF CHANNEL SHIFT_UM")
text = open(sys.argv[1]).read()
channel, shift_um = int(sys.argv[2]), float(sys.argv[3])
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
shift = round(shift_um * scale)
width = round(20.33 * scale)

srams = sorted((int(x), name) for name, x in
               re.findall(r"^\s*- (\S+) fakeram7_2048x39 \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) -?\d+ \)", text, re.M))
if len(srams) != 9 or not 1 <= channel <= 4:
    sys.exit(f"{sys.argv[1]}: {len(srams)} SRAMs, or no channel {channel}")
(left_x, left), (right_x, right) = srams[2 * channel - 1], srams[2 * channel]
channel_lx, channel_ux = left_x + width, right_x


def move_sram(match):
    return f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}"


for name in (left, right):
    text, count = re.subn(r"(^\s*- " + re.escape(name) + r" fakeram7_2048x39 \+ \S+ \( )(-?\d+)( )", move_sram, text,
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
    sys.exit(f"no row lies in channel {channel}")
sys.stderr.write(f"channel {channel}: {left} and {right} and {moved} rows moved {shift_um} um east\n")
sys.stdout.write(text)
