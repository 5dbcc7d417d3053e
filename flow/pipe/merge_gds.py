#!/usr/bin/env python3
# ============================================================================
# merge_gds.py
# Partition GDS from its DEF and the kit's cell layouts
# ============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map; LEF paths are given in full, since
    # the technology file names them relative to the flow's folder
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: no cell {args.top} in {args.def_file}")

    # Cells take their layout from the kit's GDS, not from their LEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # Only the top cell's tree is written
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    missing = []
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if cell.name in args.black_box:
            print(f"merge_gds: {cell.name} is a black box without layout")
        else:
            missing.append(cell.name)
    orphans = [cell.name for cell in result.each_cell()
               if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0]
    for name in missing:
        print(f"merge_gds: cell {name} has no layout")
    for name in orphans:
        print(f"merge_gds: cell {name} is not placed in {args.top}")
    if missing or orphans:
        sys.exit(1)

    # No time stamps, so an unchanged layout streams to the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(args.out, save_options)
    print(f"merge_gds: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()
