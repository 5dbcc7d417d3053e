# ============================================================================
# spare_picture.py
# Placement picture with the spare cells marked
# ============================================================================
"""usage: spare_picture.py --def DEF --lef LEF... --out PNG [--width PIXELS] [--used CSV]

Draws the die, the macros, every placed cell and, over them, the spare cells
(names spare_*) in a colour of their own, from the DEF and the LEF sizes.
With --used, the spares that a metal-only revision connected are drawn in a
second colour, and a legend below the die names both. The CSV lists them by
instance; a spare map with a status column marks them as used. Runs in
KLayout's Python."""

import argparse
import csv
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

# Used spares and the legend, drawn only with --used. A used spare gets a
# wide frame, since a single cell is under one pixel at the usual width.
USED_LAYERS = {
    "used": (5, 0xff2a6d, 0xff2a6d, 3),
    "legend": (6, 0xffffff, 0xffffff, 0),
}


def read_used(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or "instance" not in reader.fieldnames:
            sys.exit(f"spare_picture.py: {path} has no instance column")
        if "status" in reader.fieldnames:
            return {row["instance"] for row in reader if row["status"] == "used"}
        return {row["instance"] for row in reader}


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
    parser.add_argument("--used")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, die, components = read_def(args.def_path)
    used = read_used(args.used) if args.used else set()
    layers = dict(LAYERS, **USED_LAYERS) if args.used else LAYERS

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layer = {name: layout.layer(number, 0) for name, (number, _, _, _) in layers.items()}
    top.shapes(layer["die"]).insert(db.Box(*die))

    spares = 0
    marked = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            sys.exit(f"spare_picture.py: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * units), y + round(height * units))
        if name.startswith("spare_") and name in used:
            top.shapes(layer["used"]).insert(box)
            marked.add(name)
            spares += 1
        elif name.startswith("spare_"):
            top.shapes(layer["spares"]).insert(box)
            spares += 1
        elif width > 5 and height > 5:
            top.shapes(layer["macros"]).insert(box)
        else:
            top.shapes(layer["cells"]).insert(box)
    if spares == 0:
        sys.exit("spare_picture.py: no spare cell in the layout")
    if used - marked:
        sys.exit(f"spare_picture.py: {len(used - marked)} used spares are not in the layout, "
                 f"first {sorted(used - marked)[0]}")

    # Legend strip below the die, one swatch and label a kind
    die_width = die[2] - die[0]
    bottom = die[1]
    if args.used:
        row = die_width // 12
        bottom = die[1] - 3 * row
        labels = [("spares", f"free spare ({spares - len(marked)})"), ("used", f"used spare ({len(marked)})")]
        for index, (name, label) in enumerate(labels):
            y = die[1] - (index + 1) * row - row // 2
            swatch = row // 2
            top.shapes(layer[name]).insert(db.Box(die[0], y, die[0] + swatch, y + swatch))
            text = db.Text(label, db.Trans(die[0] + row, y + swatch // 2))
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layer["legend"]).insert(text)

    with tempfile.TemporaryDirectory() as folder:
        gds = os.path.join(folder, "picture.gds")
        layout.write(gds)
        view = lay.LayoutView()
        view.load_layout(gds, False)
        for name, (number, fill, frame, width) in layers.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0 if name != "die" else 1
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#000000")
        if args.used:
            view.set_config("grid-visible", "false")
            view.set_config("grid-show-ruler", "false")
        view.max_hier()
        view.zoom_fit()
        height = max(1, round(args.width * (die[3] - bottom) / die_width))
        view.save_image(args.out, args.width, height)
    used_note = f", {len(marked)} of them used" if args.used else ""
    print(f"spare picture: {args.out}, {spares} spare cells marked{used_note}")


if __name__ == "__main__":
    main()
