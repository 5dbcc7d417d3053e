#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Top GDS from the routed DEF, cell and partition GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell and partition GDS")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros with no GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map; macros come in as empty cells that
    # the GDS files fill
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    # Relative LEF paths would count from the DEF's folder
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    used = {layout.cell(index).name for index in top.called_cells()}
    print(f"{top.name}: {len(used)} cells used")

    # Cells and the partition by name, each into its empty cell. A cell that
    # already has its layout keeps it, so the partition's copies of the kit's
    # cells add no second set of shapes.
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in args.gds:
        before = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
        layout.read(path, gds_options)
        after = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
        print(f"{path}: {len(after - before)} cells filled: {' '.join(sorted(after - before)[:12])}")

    # Every cell but the black boxes must have a layout now
    empty = sorted(name for name in used
                   if layout.cell(layout.cell_by_name(name)).is_empty()
                   and name not in args.black_box)
    if empty:
        sys.exit(f"merge_gds.py: no layout for {', '.join(empty[:20])}")

    # Cells that only the GDS files brought and the top does not use
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            layout.prune_cell(cell.cell_index(), -1)
    if len(layout.top_cells()) != 1:
        sys.exit("merge_gds.py: more than one top cell")

    layout.write(args.out)
    print(f"wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
