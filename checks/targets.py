#!/usr/bin/env python3
# ============================================================================
# targets.py
# Vt share, utilization, channels and clock slew limit
# ============================================================================
"""usage: targets.py --pipe-def DEF --top-def DEF --lef LEF... --sdc SDC...
                  [--slvt-max PCT] [--slvt-rule NAME PCT] [--slvt-rule-binding]
                  [--utilization PCT] [--below POINTS] [--above POINTS] [--channel-max UM]"""

import argparse
import gzip
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class TargetError(Exception):
    pass


def fail(message):
    print(f"FAIL check-targets: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    if not sizes:
        raise TargetError("no macro sizes in the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise TargetError(f"{path}: no UNITS")
    dbu = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise TargetError(f"{path}: no rectangular DIEAREA")
    die = tuple(int(v) / dbu for v in match.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / dbu, y / dbu, (x + count_x * step_x) / dbu, count_y, step_y / dbu))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise TargetError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise TargetError(f"{path}: unparsed component: {statement[:60]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4))
        components.append((match.group(1), match.group(2), location))
    if len(components) != int(section.group(1)):
        raise TargetError(f"{path}: {len(components)} components for {section.group(1)} declared")
    return {"die": die, "rows": rows, "components": components}


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def vt_share(layout, level):
    counts = {"L": 0, "R": 0, "SL": 0}
    for _, master, _ in layout["components"]:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        raise TargetError(f"{level}: no standard cells")
    return cells, 100.0 * counts["SL"] / cells


def utilization(layout, sizes, level):
    if not layout["rows"]:
        raise TargetError(f"{level}: no rows")
    x_low = min(r[0] for r in layout["rows"])
    y_low = min(r[1] for r in layout["rows"])
    x_high = max(r[2] for r in layout["rows"])
    height = sizes_site_height(sizes)
    y_high = max(r[1] for r in layout["rows"]) + height
    core = (x_high - x_low) * (y_high - y_low)
    area = 0.0
    for name, master, _ in layout["components"]:
        if master not in sizes:
            raise TargetError(f"{level}: no LEF size for {master} ({name})")
        if re.match(r"^(FILLER|DECAP)", master):
            continue
        width, tall = sizes[master]
        area += width * tall
    return 100.0 * area / core, core


def sizes_site_height(sizes):
    heights = {round(h, 4) for m, (w, h) in sizes.items() if FLAVOUR.search(m) and m.startswith("INVx1")}
    if len(heights) != 1:
        raise TargetError("no single standard-cell height in the LEF files")
    return heights.pop()


def channels(layout, sizes, partition):
    if partition not in sizes:
        raise TargetError(f"no LEF size for {partition}")
    width, height = sizes[partition]
    boxes = []
    for name, master, location in layout["components"]:
        if master != partition:
            continue
        if location is None:
            raise TargetError(f"{name} is not placed")
        x, y, orient = location
        w, h = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + w, y + h))
    if len(boxes) != 4:
        raise TargetError(f"{len(boxes)} instances of {partition} at the top, 4 expected")
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    boxes.sort(key=lambda b: b[2])
    gaps = {}
    gaps["west"] = min(b[1] for b in boxes) - die_x0
    gaps[f"south to {boxes[0][0]}"] = boxes[0][2] - die_y0
    for lower, upper in zip(boxes, boxes[1:]):
        gaps[f"{lower[0]} to {upper[0]}"] = upper[2] - lower[4]
    gaps[f"{boxes[-1][0]} to north"] = die_y1 - boxes[-1][4]
    for _, x0, _, x1, _ in boxes:
        if x0 - die_x0 > gaps["west"] + 1e-6:
            raise TargetError("the partitions do not share their west edge")
    east = die_x1 - max(b[3] for b in boxes)
    return gaps, east


def clock_slew_limit(sdc_paths):
    found = []
    for path in sdc_paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if "set_max_transition" in code and "-clock_path" in code:
                    found.append(f"{path}:{number}")
    return found


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--pipe-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--partition", default="telemetry_pipe")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--slvt-rule", nargs=2, metavar=("NAME", "PCT"), default=["A0", "20"])
    parser.add_argument("--slvt-rule-binding", action="store_true")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--below", type=float, default=1.0)
    parser.add_argument("--above", type=float, default=3.5)
    parser.add_argument("--channel-max", type=float, default=12.0)
    options = parser.parse_args(argv[1:])

    try:
        sizes = read_lef(options.lef)
        pipe = read_def(options.pipe_def)
        top = read_def(options.top_def)
        faults = []
        lines = []

        # Vt share of each level, against the specification's limit and the
        # revision's planned rule, which only E0 is held to
        rule_name, rule = options.slvt_rule[0], float(options.slvt_rule[1])
        for level, layout in ((options.partition, pipe), ("dargaville", top)):
            cells, share = vt_share(layout, level)
            within = "within" if share <= rule else "over"
            lines.append(f"{level} SLVT {share:.2f}% of {cells} cells "
                         f"(limit {options.slvt_max:g}%, {within} the {rule_name} rule of {rule:g}%)")
            if share > options.slvt_max:
                faults.append(f"{level} SLVT {share:.2f}% over {options.slvt_max:g}%")
            if options.slvt_rule_binding and share > rule:
                faults.append(f"{level} SLVT {share:.2f}% over the {rule_name} rule of {rule:g}%")

        # Partition utilization
        percent, core = utilization(pipe, sizes, options.partition)
        low = options.utilization - options.below
        high = options.utilization + options.above
        lines.append(f"{options.partition} utilization {percent:.2f}% of {core:.1f} um2 "
                     f"(band {low:g}% to {high:g}%)")
        if not low <= percent <= high:
            faults.append(f"utilization {percent:.2f}% outside {low:g}% to {high:g}%")

        # Top channels
        gaps, east = channels(top, sizes, options.partition)
        widest = max(gaps.values())
        lines.append("channels " + ", ".join(f"{k} {v:.3f}" for k, v in gaps.items())
                     + f" um (limit {options.channel_max:g}); east region of top logic {east:.3f} um")
        for name, gap in gaps.items():
            if gap > options.channel_max + 1e-6:
                faults.append(f"channel {name} {gap:.3f} um over {options.channel_max:g} um")
            if gap < -1e-6:
                faults.append(f"channel {name} is negative ({gap:.3f} um): instances overlap")

        # Clock-pin slew
        limits = clock_slew_limit(options.sdc)
        if limits:
            faults.append("set_max_transition -clock_path found at " + ", ".join(limits)
                          + ": the clock slew measurement is not written yet")
        else:
            lines.append(f"clock slew not applicable: none of {len(options.sdc)} SDC files "
                         "sets set_max_transition -clock_path")
    except (TargetError, OSError, ValueError) as error:
        fail(str(error))

    for line in lines:
        print(f"  {line}")
    rule = f" against the {options.slvt_rule[0]} rule of {options.slvt_rule[1]}%" if options.slvt_rule_binding else ""
    figures = (f"SLVT {vt_share(pipe, 'p')[1]:.2f}% and {vt_share(top, 't')[1]:.2f}%{rule}, "
               f"utilization {percent:.2f}%, widest channel {widest:.3f} um")
    if faults:
        fail("; ".join(faults) + f" ({figures})")
    print(f"PASS check-targets: {figures}, clock slew not applicable")


if __name__ == "__main__":
    main(sys.argv)
