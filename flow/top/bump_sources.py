#!/usr/bin/env python3
# ============================================================================
# bump_sources.py
# Bump supply points of the top for sign-off
# ============================================================================
"""usage: bump_sources.py PLAN.tcl OUT.toml

Reads the die area from the top's floorplan plan and writes the [power]
sources of sign-off's IR analysis: a checkerboard of bumps on a 43.2 um
pitch (every fourth M9 strap pair of flow/top/power_grid.tcl), VDD and VSS
alternating, each bump's 16 um pad taken as three points 7 um apart on the
centre line of its own rail's M9 strap. Bumps whose pad would cross the die
edge are left out.
"""

import re
import sys

# M9 straps of flow/top/power_grid.tcl: VSS centred at 4.0 um and VDD at
# 7.6 um from the die's west edge, repeating every 10.8 um
VSS_X = 4.0
VDD_X = 7.6
BUMP_PITCH = 43.2
FIRST_ROW = 21.6
PAD = 16.0
POINTS = (-7.0, 0.0, 7.0)


def read_die(path):
    text = open(path).read()
    match = re.search(r"set die_area \{0 0 ([\d.]+) ([\d.]+)\}", text)
    if not match:
        sys.exit(f"bump_sources.py: no die_area in {path}")
    return float(match.group(1)), float(match.group(2))


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    die_width, die_height = read_die(argv[1])
    sources = {"VDD": [], "VSS": []}
    row = 0
    while FIRST_ROW + row * BUMP_PITCH + PAD / 2 <= die_height:
        y = FIRST_ROW + row * BUMP_PITCH
        column = 0
        while VDD_X + column * BUMP_PITCH + PAD / 2 <= die_width:
            rail = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = (VDD_X if rail == "VDD" else VSS_X) + column * BUMP_PITCH
            for offset in POINTS:
                sources[rail].append((round(x, 3), round(y + offset, 3)))
            column += 1
        row += 1
    if not sources["VDD"] or not sources["VSS"]:
        sys.exit("bump_sources.py: the die holds no bump of each rail")

    with open(argv[2], "w") as out:
        out.write("# Written by flow/top/bump_sources.py from the top's floorplan plan\n")
        out.write(f"# Die {die_width} by {die_height} um\n\n[power]\n")
        for rail in ("VDD", "VSS"):
            out.write(f"sources.{rail} = [\n")
            for x, y in sorted(sources[rail], key=lambda point: (point[1] // BUMP_PITCH, point[0], point[1])):
                out.write(f'  ["M9", {x}, {y}],\n')
            out.write("]\n")
    print(f"bump_sources.py: {len(sources['VDD']) // 3} VDD and {len(sources['VSS']) // 3} VSS bumps "
          f"on a {die_width} by {die_height} um die")


if __name__ == "__main__":
    main(sys.argv)
