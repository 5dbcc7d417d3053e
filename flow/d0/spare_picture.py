# ============================================================================
# spare_picture.py
# Placement picture with the spare cells marked
# ============================================================================
"""usage: spare_picture.py --def DEF --lef LEF... --out PNG [--width PIXELS]

Draws the die, the macros, every placed cell and, over them, the spare cells
(names spare_*) in a colour of their own, from the DEF and the LEF sizes.
Runs in KLayout's Python."""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

# Layers of the drawing: die, standard cells, macros, spares
LAYERS = {
    "die": (1, 0x808080, 0x000000, 1),
    "cells": (2, 0x3c5a78, 0x3c5a78, 0),
    "macros": (3, 0x9a9a9a, 0x505050, 0),
    "spares": (4, 0xffd400, 0xffd400, 0),
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = 1000
    die = None
    components = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if die is None:
        sys.exit(f"spare_picture.py: no DIEAREA in {path}")
    return units, die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layer = {name: layout.layer(number, 0) for name, (number, _, _, _) in LAYERS.items()}
    top.shapes(layer["die"]).insert(db.Box(*die))

    spares = 0
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture.py: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name.startswith("spare_"):
            top.shapes(layer["spares"]).insert(box)
            spares += 1
        elif width > 5 and height > 5:
            top.shapes(layer["macros"]).insert(box)
        else:
            top.shapes(layer["cells"]).insert(box)
    if spares == 0:
        sys.exit("spare_picture.py: no spare cell in the layout")

    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "picture.gds")
        layout.write(gds)
        view = lay.LayoutView()
        view.load_layout(gds, False)
        for name, (number, fill, frame, width) in LAYERS.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0 if name != "die" else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#000000")
        view.max_hier()
        view.zoom_fit()
        die_width = die[2] - die[0]
        die_height = die[3] - die[1]
        height = max(1, round(args.width * die_height / die_width))
        view.save_image(args.out, args.width, height)
    print(f"spare picture: {args.out}, {spares} spare cells marked")


if __name__ == "__main__":
    main()
