#!/usr/bin/env python3
"""Spare reach over every row site of a placed or routed DEF.

The spare check measures the distance rule from the logic cells that stand today. A later fix may place a cell
on any free site, so this measures it from every site of every row (every 0.5 um along each row, at the row's
centre line) to the nearest spare of each type of the plan, Manhattan and centre to centre, and fails where a
site lies beyond the plan's distance.
"""
import argparse
import re
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--plan", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

distance = None
prefix = None
types = {}
for line in open(args.plan):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "distance_um":
        distance = float(fields[1])
    elif fields[0] == "prefix":
        prefix = fields[1]
    elif fields[0] == "cell":
        types[fields[1]] = fields[2]
if distance is None or prefix is None or not types:
    sys.exit(f"{args.plan}: no distance, prefix or cell lines")

sizes = {}
for lef in args.lef:
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))

text = open(args.def_file).read()
scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    sys.exit(f"{args.def_file}: no COMPONENTS")
spares = {kind: [] for kind in types}
pattern = re.compile(re.escape(prefix) + r"\S+?_(" + "|".join(map(re.escape, types)) + r")_\d+$")
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)(?: \+ \S+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                     components.group(1), re.M):
    found = pattern.match(name)
    if found:
        width, height = sizes[master]
        spares[found.group(1)].append((int(x) / scale + width / 2, int(y) / scale + height / 2))
for kind, places in spares.items():
    if not places:
        sys.exit(f"{args.def_file}: no spare of type {kind}")

sites = []
for name, x, y, count, step in re.findall(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
    if name.startswith("M8_STUB_"):
        continue
    lx = int(x) / scale
    ux = lx + int(count) * int(step) / scale
    centre_y = int(y) / scale + 0.135
    for site_x in numpy.arange(lx + 0.25, ux, 0.5):
        sites.append((site_x, centre_y))
if not sites:
    sys.exit(f"{args.def_file}: no rows")
sites = numpy.array(sites)

failed = False
for kind, places in spares.items():
    places = numpy.array(places)
    nearest = numpy.full(len(sites), numpy.inf)
    for place_x, place_y in places:
        nearest = numpy.minimum(nearest, numpy.abs(sites[:, 0] - place_x) + numpy.abs(sites[:, 1] - place_y))
    worst = int(numpy.argmax(nearest))
    beyond = int(numpy.sum(nearest > distance))
    verdict = "FAIL" if beyond else "pass"
    failed = failed or beyond > 0
    print(f"{verdict} reach/{kind}: worst {nearest[worst]:.1f} um at ({sites[worst][0]:.2f}, {sites[worst][1]:.2f}), "
          f"{beyond} of {len(sites)} sites beyond {distance:g} um")
print("SPARE REACH FAIL" if failed else "SPARE REACH PASS")
sys.exit(1 if failed else 0)
