#!/usr/bin/env python3
# ============================================================================
# cell_report.py
# Cell counts of a flat netlist by module and Vt
# ============================================================================
"""usage: cell_report.py NETLIST.v TOP

Counts the instances of the top module by the first level of their names
(u_bank, u_extractor ..), with registers, scan flops, clock gates and macros
apart, and gives the share of each threshold voltage.
"""

import collections
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def kind_of(cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("SDF"):
        return "scan_flop"
    if cell.startswith(("DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock_gate"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def module_of(name):
    name = name.lstrip("\\")
    match = re.match(r"([A-Za-z_]\w*)[./]", name)
    return match.group(1) if match else "(top)"


def read_cells(path, top):
    cells = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "wire", "inout", "assign"):
                cells.append((match.group(1), match.group(2)))
    return cells


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    cells = read_cells(argv[1], argv[2])
    if not cells:
        sys.exit(f"cell_report.py: no instances of {argv[2]} in {argv[1]}")

    kinds = ["logic", "register", "scan_flop", "clock_gate", "macro", "physical"]
    table = collections.defaultdict(collections.Counter)
    flavours = collections.Counter()
    for cell, name in cells:
        kind = kind_of(cell)
        table[module_of(name)][kind] += 1
        match = FLAVOUR.search(cell)
        if match and kind not in ("macro", "physical"):
            flavours[match.group(1)] += 1

    header = f"{'Module':<14}" + "".join(f"{k:>12}" for k in kinds) + f"{'cells':>10}"
    print(header)
    total = collections.Counter()
    for module in sorted(table, key=lambda m: -sum(table[m].values())):
        row = table[module]
        total.update(row)
        print(f"{module:<14}" + "".join(f"{row[k]:>12}" for k in kinds)
              + f"{sum(row.values()):>10}")
    print(f"{'total':<14}" + "".join(f"{total[k]:>12}" for k in kinds)
          + f"{sum(total.values()):>10}")

    counted = sum(flavours.values())
    print()
    print(f"{'Vt':<14}{'cells':>10}{'share':>10}")
    for flavour, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"), ("SRAM", "SRAM")):
        if flavours[flavour]:
            print(f"{label:<14}{flavours[flavour]:>10}{100.0 * flavours[flavour] / counted:>9.1f}%")
    print(f"slvt_share_pct {100.0 * flavours['SL'] / counted:.2f}")


if __name__ == "__main__":
    main(sys.argv)
