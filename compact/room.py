#!/usr/bin/env python3
"""Room by region of a placed or routed DEF: the row area left for cells, and the cell area placed there by unit.

Regions: the band under the bank (below the SRAMs' lower edge), the channels between facing SRAMs, the lone
SRAM's lane strip beside it, the back gaps, and the strips west and east of the bank, band height included. Taps, fill and
spares count apart. Prints a table in reStructuredText.
"""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not die or not components:
    sys.exit(f"{args.def_file}: no UNITS, DIEAREA or COMPONENTS")
scale = float(units.group(1))

srams = []
cells = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)(?: \+ \S+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
    if master not in sizes:
        sys.exit(f"no LEF size for {master}")
    width, height = sizes[master]
    box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
    if master.startswith("fakeram"):
        srams.append((box, orient))
    else:
        cells.append((name, master, box))
if len(srams) != 9:
    sys.exit(f"{len(srams)} SRAMs placed, expected 9")
srams.sort()
bank_ly = min(box[1] for box, _ in srams)
bank_lx = srams[0][0][0]
bank_ux = srams[-1][0][2]

# Row segments
rows = []
for name, site, x, y, orient, count, step in re.findall(
        r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    if name.startswith("M8_STUB_"):
        continue
    lx = int(x) / scale
    rows.append((lx, int(y) / scale, lx + int(count) * int(step) / scale, 0.27))

channels = []
for k in range(len(srams) - 1):
    (left, left_orient), (right, right_orient) = srams[k], srams[k + 1]
    if left_orient == "FN" and right_orient == "N":
        channels.append((left[2], right[0]))


def region(x, y):
    if y < bank_ly and bank_lx - 14.0 <= x < bank_ux:
        return "band under the bank"
    if x < bank_lx - 14.0:
        return "west of the bank"
    if x < bank_lx:
        return "lane strip of SRAM 0"
    if x >= bank_ux:
        return "east of the bank"
    for lx, ux in channels:
        if lx <= x < ux:
            return "channels"
    return "back gaps"


order = ["west of the bank", "lane strip of SRAM 0", "band under the bank", "channels", "back gaps",
         "east of the bank"]
row_area = collections.Counter()
for lx, ly, ux, height in rows:
    # A row may cross several regions along x; split it on a 0.5 um step
    x = lx
    while x < ux:
        step = min(0.5, ux - x)
        row_area[region(x + step / 2, ly + height / 2)] += step * height
        x += step

cell_area = collections.Counter()
unit_area = collections.defaultdict(collections.Counter)
other = collections.Counter()
for name, master, box in cells:
    area = (box[2] - box[0]) * (box[3] - box[1])
    place = region((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        other[place, "taps and fill"] += area
        continue
    if name.startswith("spare_"):
        other[place, "spares"] += area
        continue
    cell_area[place] += area
    unit = re.match(r"(u_[a-z_]+?)(?:_\d+)?\.", name)
    unit_area[place][unit.group(1) if unit else "unnamed logic and buffers"] += area

print(f"DEF: {args.def_file}")
print(f"bank {bank_lx:.2f} to {bank_ux:.2f} um, lower edge {bank_ly:.2f} um; channels "
      + ", ".join(f"{lx:.2f}-{ux:.2f}" for lx, ux in channels))
print()
print("=========================  ==========  ==========  ======  ==========================================")
print("region                     rows (um2)  cells(um2)  filled  largest units by cell area (um2)")
print("=========================  ==========  ==========  ======  ==========================================")
for place in order:
    named = [(unit, area) for unit, area in unit_area[place].most_common() if unit != "unnamed logic and buffers"][:3]
    listing = ", ".join(f"{unit} {area:.0f}" for unit, area in named) or "-"
    filled = 100 * cell_area[place] / row_area[place] if row_area[place] else 0.0
    print(f"{place:<25}  {row_area[place]:>10.0f}  {cell_area[place]:>10.0f}  {filled:>5.1f}%  {listing}")
print("=========================  ==========  ==========  ======  ==========================================")
total_rows = sum(row_area.values())
total_cells = sum(cell_area.values())
print(f"{'total':<25}  {total_rows:>10.0f}  {total_cells:>10.0f}  {100 * total_cells / total_rows:>5.1f}%")
