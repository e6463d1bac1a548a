#!/usr/bin/env python3
"""Picture of an ECO: the cells that the final DEF has and the start DEF lacks, drawn in red over the start's
cells in grey and its SRAMs in blue. Fill, decaps and taps are left out.

Usage: picture.py START.def FINAL.def OUT.png [PIXELS_PER_UM]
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
        cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        sys.exit(f"{path}: no placed components")
    return die, cells


def main():
    start_path, final_path, out_path = sys.argv[1:4]
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    die, start = read_def(start_path)
    _, final = read_def(final_path)
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    image = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(height, int(y1 * scale) + 1)):
            line = image[height - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                line[column] = colour

    added = [name for name in final if name not in start and not SKIP.match(final[name][0])]
    for name, (master, x, y) in final.items():
        if SKIP.match(master) or name in added:
            continue
        if master.startswith("fakeram"):
            fill(x, y, x + 20.33, y + 166.6, (40, 60, 140))
        else:
            fill(x, y, x + 0.5, y + 0.27, (90, 90, 90))
    for name in added:
        master, x, y = final[name]
        fill(x - 0.6, y - 0.6, x + 1.2, y + 0.9, (230, 40, 40))

    raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(out_path, "wb").write(png)
    print(f"{len(added)} cells added, drawn on {width} x {height} pixels")


if __name__ == "__main__":
    main()
