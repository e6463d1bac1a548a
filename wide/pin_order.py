#!/usr/bin/env python3
"""Signal pins of a routed DEF against a pin table: same names, and on every edge the same pins in the same order.

Usage: pin_order.py DEF PIN_TABLE
"""
import re
import sys


def fail(text):
    print(f"PIN ORDER FAIL: {text}")
    sys.exit(1)


def edge(x, y, width, height):
    margin = 0.5
    if x < margin:
        return "west"
    if x > width - margin:
        return "east"
    if y < margin:
        return "south"
    if y > height - margin:
        return "north"
    return None


def order(pins, width, height, source):
    edges = {}
    for name, (x, y) in pins.items():
        side = edge(x, y, width, height)
        if side is None:
            fail(f"{source}: {name} at ({x:.3f}, {y:.3f}) lies on no edge")
        edges.setdefault(side, []).append((y if side in ("west", "east") else x, name))
    return {side: [name for _, name in sorted(entries)] for side, entries in edges.items()}


def read_table(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            pins[fields[0]] = (float(fields[2]), float(fields[3]))
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, outline or pin section")
    scale = int(units.group(1))
    width, height = int(die.group(1)) / scale, int(die.group(2)) / scale
    pins = {}
    count = 0
    for entry in section.group(2).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry:
            continue
        count += 1
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            fail(f"{path}: pin {name} is not placed")
        pins[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    if count != int(section.group(1)):
        fail(f"{path}: {count} pins read, the section declares {section.group(1)}")
    return pins, width, height


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, table_path = sys.argv[1:]
    routed, width, height = read_def(def_path)
    table = read_table(table_path)
    table_width = max(x for x, _ in table.values()) + min(x for x, _ in table.values())
    table_height = max(y for _, y in table.values()) + min(y for _, y in table.values())

    missing = sorted(set(table) - set(routed))
    extra = sorted(set(routed) - set(table))
    if missing or extra:
        fail(f"pins missing {missing[:5]}, pins not in the table {extra[:5]}")

    ours = order(routed, width, height, def_path)
    theirs = order(table, table_width, table_height, table_path)
    status = 0
    for side in sorted(set(ours) | set(theirs)):
        got, want = ours.get(side, []), theirs.get(side, [])
        if got == want:
            print(f"{side}: {len(got)} pins in the table's order")
            continue
        status = 1
        first = next((index for index, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
        print(f"{side}: {len(got)} pins against {len(want)}, first difference at position {first}: "
              f"{got[first:first + 3]} against {want[first:first + 3]}")
    if status:
        fail("the order differs")
    print(f"PIN ORDER PASS: {len(routed)} signal pins on {len(ours)} edges in the order of {table_path}")


if __name__ == "__main__":
    main()
