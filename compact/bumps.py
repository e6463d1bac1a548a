#!/usr/bin/env python3
"""Supply sources of the compact derivative for its sign-off configuration, printed as TOML.

The chip feeds each supply through bumps on a 45 um grid, VDD at (22.5 + 45 i, 22.5 + 45 j) um and VSS offset
by half a pitch in both directions, over the block's own origin as for release 1.3. A bump's 16 um pad lands on
every M9 strap of its net whose centre lies under it (VDD straps at x = 9.16 + 10 k um, VSS at 4.16 + 10 k um),
and each such strap gets a source point at the bump's height. Bumps whose centre lies beyond the straps' ends
are left out. The die defaults to the compact derivative's, and another is given as width and height in um
(the wide-memory derivative's: 272.16 181.44).
"""
import sys

DIE = tuple(float(size) for size in sys.argv[1:3]) if len(sys.argv) == 3 else (304.56, 203.04)
CORE_MARGIN = 2.16
PITCH, PAD = 45.0, 16.0
FIRST_STRAP = {"VDD": 9.16, "VSS": 4.16}
FIRST_BUMP = {"VDD": 22.5, "VSS": 45.0}
STRAP_PITCH = 10.0

core_ux, core_uy = DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN
for net in ("VDD", "VSS"):
    straps = []
    x = FIRST_STRAP[net]
    while x < core_ux:
        straps.append(x)
        x += STRAP_PITCH
    points = []
    bump_y = FIRST_BUMP[net]
    while bump_y <= core_uy:
        bump_x = FIRST_BUMP[net]
        while bump_x < DIE[0]:
            points += [(strap, bump_y) for strap in straps if abs(strap - bump_x) <= PAD / 2]
            bump_x += PITCH
        bump_y += PITCH
    print(f"sources.{net} = [")
    line = "   "
    for strap, y in points:
        item = f' ["M9", {strap:.2f}, {y:.1f}],'
        if len(line) + len(item) > 110:
            print(line)
            line = "   "
        line += item
    print(line)
    print("]")
