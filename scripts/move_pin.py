#!/usr/bin/env python3
"""Copy a DEF with one pin moved to another edge, as a bad input for check_floorplan.tcl."""
import re
import sys

path, pin, edge = sys.argv[1:]
text = open(path).read()
die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
if not die:
    sys.exit('%s: no DIEAREA' % path)
lx, ly, ux, uy = map(int, die.groups())
entry = re.search(r'(- %s \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;)' % re.escape(pin), text, re.S)
if not entry:
    sys.exit('%s: pin %s is not placed' % (path, pin))
x, y = int(entry.group(2)), int(entry.group(3))
# The pin keeps its distance from the edge it leaves
if edge == 'west':
    x = lx + (ux - x)
elif edge == 'east':
    x = ux - (x - lx)
else:
    sys.exit('edge must be west or east')
moved = entry.group(1) + '%d %d' % (x, y) + entry.group(4)
sys.stdout.write(text[:entry.start()] + moved + text[entry.end():])
