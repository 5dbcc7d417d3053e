#!/usr/bin/env python3
# ============================================================================
# plan.py
# Partition outline sized from the synthesized cell area
# ============================================================================
"""usage: plan.py [--core WIDTH HEIGHT] NETLIST.v TOP UTILIZATION OUT.tcl LEF ...

Sums the cell and macro area of the synthesized netlist, adds what the scan
swap will add (each DFFHQNxN becomes SDFHxN), and sizes a square core for
the given utilization. The core side is rounded up to whole pairs of rows
and whole sites. --core gives a core measured on an earlier layout instead,
which must be whole pairs of rows and whole sites. Writes the figures as Tcl
variables for the floorplan.
"""

import math
import re
import sys

ROW = 0.27
SITE = 0.054
CORE_MARGIN = 1.08


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_masters(netlist, top):
    pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
    masters = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
            elif line.startswith("endmodule"):
                inside = False
            elif inside:
                match = pattern.match(line)
                if match:
                    masters.append(match.group(1))
    return masters


def main(argv):
    core = None
    if len(argv) > 3 and argv[1] == "--core":
        core = (float(argv[2]), float(argv[3]))
        argv = argv[:1] + argv[4:]
    if len(argv) < 6:
        sys.exit(__doc__)
    netlist, top, utilization, out = argv[1], argv[2], float(argv[3]), argv[4]
    sizes = read_sizes(argv[5:])
    masters = read_masters(netlist, top)
    if not masters:
        sys.exit(f"plan.py: no instances of {top} in {netlist}")

    cell_area = macro_area = scan_area = 0.0
    flops = 0
    for master in masters:
        if master not in sizes:
            sys.exit(f"plan.py: {master} is in no LEF")
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
            continue
        cell_area += width * height
        twin = re.sub(r"^DFFHQN(x\d)_", r"SDFH\1_", master)
        if twin != master:
            flops += 1
            scan_area += (sizes[twin][0] - width) * height

    occupied = cell_area + scan_area + macro_area
    if core:
        side_x, side = core
        rows, sites = side / (2 * ROW), side_x / (10 * SITE)
        if abs(rows - round(rows)) > 1e-6 or abs(sites - round(sites)) > 1e-6:
            sys.exit(f"plan.py: core {side_x} by {side} um is not whole pairs of rows and tens of sites")
    else:
        side = math.sqrt(occupied / utilization)
        side = math.ceil(side / (2 * ROW)) * 2 * ROW
        side_x = math.ceil(side / (10 * SITE)) * 10 * SITE
    die_x = side_x + 2 * CORE_MARGIN
    die_y = side + 2 * CORE_MARGIN

    figures = [
        ("cell_area", cell_area, "synthesized standard cells, um2"),
        ("scan_area", scan_area, f"scan swap of {flops} flops, um2"),
        ("macro_area", macro_area, "SRAMs, um2"),
        ("target_utilization", utilization, ""),
        ("core_width", side_x, "um"),
        ("core_height", side, "um"),
        ("core_margin", CORE_MARGIN, "um"),
        ("die_width", die_x, "um"),
        ("die_height", die_y, "um"),
        ("planned_utilization", occupied / (side_x * side), "before taps and repair"),
    ]
    with open(out, "w") as handle:
        for name, value, note in figures:
            handle.write(f"set plan_{name:<20} {value:10.4f}")
            handle.write(f"   ;# {note}\n" if note else "\n")
    for name, value, note in figures:
        print(f"{name:<22}{value:12.3f}  {note}")


if __name__ == "__main__":
    main(sys.argv)
