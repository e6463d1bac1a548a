# Congestion map of the wide-memory derivative: the low-power derivative's map and shares, with the regions of
# this floorplan (two clusters of facing stacks, each with its channel, and the regions west, between and east of
# them). Run by KLayout like lp/congestion_map.py, with the same environment.
import os
import sys

base = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "lp", "congestion_map.py")
source = open(base).read()
# The map's own last line runs it; it runs here once the regions are replaced
body, call = source.rstrip().rsplit("\n", 1)
if call.strip() != "main()":
    print(f"congestion map: {base} no longer ends by calling main()", file=sys.stderr)
    sys.exit(1)
namespace = {"__name__": "congestion_map", "__file__": base}
exec(compile(body, base, "exec"), namespace)


# Regions
# SRAMs whose pins face east (MY, R180) form the west stack of a cluster, those whose pins face west (MX, R0)
# the east stack. A channel lies between a west stack and the next east stack; the gaps between the two SRAMs of
# a stack count apart.
def regions(grid):
    srams = sorted(grid["macros"], key=lambda macro: (macro["box"][0], macro["box"][1]))
    if not srams:
        namespace["fail"]("no macros in the grid file")
    columns = []
    for macro in srams:
        if columns and abs(columns[-1][0]["box"][0] - macro["box"][0]) < 1e-3:
            columns[-1].append(macro)
        else:
            columns.append([macro])
    east_facing = ("MY", "R180")
    channels = []
    for left, right in zip(columns, columns[1:]):
        if all(m["orient"] in east_facing for m in left) and all(m["orient"] not in east_facing for m in right):
            channels.append((max(m["box"][2] for m in left), min(m["box"][0] for m in right)))
    if not channels:
        namespace["fail"]("no facing stacks, so no channel to measure")
    die = grid["die"]
    boxes = [(f"channel {number}", (lx, die[1], ux, die[3])) for number, (lx, ux) in enumerate(channels)]
    west = min(m["box"][0] for m in srams)
    east = max(m["box"][2] for m in srams)
    boxes.append(("west of the clusters", (die[0], die[1], west, die[3])))
    boxes.append(("east of the clusters", (east, die[1], die[2], die[3])))
    for (_, ux), (lx, _) in zip(channels, channels[1:]):
        middle_lx = min(m["box"][2] for column in columns for m in column if m["box"][0] >= ux)
        middle_ux = max(m["box"][0] for column in columns for m in column if m["box"][2] <= lx)
        boxes.append(("between the clusters", (middle_lx, die[1], middle_ux, die[3])))
    boxes.append(("beside and between stacked SRAMs", (west, die[1], east, die[3])))
    return srams, boxes


namespace["regions"] = regions
namespace["main"]()
