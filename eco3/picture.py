#!/usr/bin/env python3
"""Picture of a metal-only ECO: the start DEF's cells in grey and SRAMs in blue, the spares that the map uses in
red, and the routed wires of every net whose routing differs from the start in yellow (nets of the fix) or
white (other nets). A window in um draws only that part, larger.

Usage: picture.py START.def FINAL.def MAP.tsv OUT.png PIXELS_PER_UM [X0 Y0 X1 Y1]
"""

import re
import struct
import sys
import zlib

SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    cells = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    if not cells:
        sys.exit(f"{path}: no placed components")
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for statement in section.split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            nets[statement.split()[1].replace("\\", "")] = statement
    return units, die, cells, nets


def segments(statement, units):
    """Straight wire pieces of a net's routing, as (x0, y0, x1, y1) in um."""
    pieces = []
    for path in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", path)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            pieces.append((last[0] / units, last[1] / units, point[0] / units, point[1] / units))
            last = point
    return pieces


def main():
    start_path, final_path, map_path, out_path = sys.argv[1:5]
    scale = float(sys.argv[5])
    units, die, start, start_nets = read_def(start_path)
    _, _, final, final_nets = read_def(final_path)
    window = [float(v) for v in sys.argv[6:10]] if len(sys.argv) >= 10 else die
    used = set()
    fix_nets = set()
    for line in open(map_path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "gate":
            used.add(fields[2])
            fix_nets.add(fields[5])
    missing = [name for name in used if name not in final]
    if missing:
        sys.exit(f"{final_path}: no spare {missing[0]}")

    width = int((window[2] - window[0]) * scale) + 1
    height = int((window[3] - window[1]) * scale) + 1
    image = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int((y0 - window[1]) * scale)), min(height, int((y1 - window[1]) * scale) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int((x0 - window[0]) * scale)), min(width, int((x1 - window[0]) * scale) + 1)):
                line[column] = colour

    for name, (master, x, y) in start.items():
        if SKIP.match(master):
            continue
        if master.startswith("fakeram"):
            fill(x, y, x + 20.33, y + 166.6, (40, 60, 140))
        else:
            fill(x, y, x + 0.5, y + 0.27, (90, 90, 90))
    changed = [name for name, statement in final_nets.items() if start_nets.get(name) != statement]
    thickness = 0.5 / scale
    for name in changed:
        colour = (250, 220, 40) if name in fix_nets else (240, 240, 240)
        for x0, y0, x1, y1 in segments(final_nets[name], units):
            fill(min(x0, x1) - thickness, min(y0, y1) - thickness, max(x0, x1) + thickness, max(y0, y1) + thickness,
                 colour)
    for name in used:
        master, x, y = final[name]
        fill(x - 0.3, y - 0.2, x + 0.8, y + 0.5, (230, 40, 40))

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out_path, "wb").write(png)
    print(f"{len(used)} spares used, {len(changed)} nets routed again, drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
