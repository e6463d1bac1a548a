#!/usr/bin/env python3
"""Copy of a DEF with the places of two pins exchanged, for the pin order check's test.

Usage: swap_pins.py DEF PIN PIN > OUT.def
"""
import re
import sys

path, first, second = sys.argv[1:]
text = open(path).read()
places = {}
for name in (first, second):
    match = re.search(r"^    - " + re.escape(name) + r" \+.*?\+ (PLACED|FIXED) (\( -?\d+ -?\d+ \))", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in {path}")
    places[name] = match
a, b = places[first], places[second]
if a.start(2) > b.start(2):
    a, b = b, a
text = text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):]
sys.stdout.write(text)
