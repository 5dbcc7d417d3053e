#!/usr/bin/env python3
# ============================================================================
# floorplan_plan.py
# Top outline, partition, SRAM and pin plan
# ============================================================================
"""usage: floorplan_plan.py [--east-region WIDTH] [--control-height HEIGHT] [--scan-under-partitions]
                          PARTITION.lef SRAM.lef NETLIST.v PLAN.tcl PINS.tcl

Derives the top outline from the partition's abstract, places the four
partitions in one column and the score SRAMs in the east region, and puts
every top pin on its edge. --east-region replaces the default width of the
top's own region beside the partitions, and --control-height that of its
control region at the north end. --scan-under-partitions puts the south scan
pins under the partitions' own scan pins rather than under the top's region.
PLAN.tcl holds the geometry as Tcl variables for
the floorplan stage; PINS.tcl holds one place_pin command a pin.
"""

import math
import re
import sys

# ----------------------------------------------------------------------------
# Sizes and grids (um)
# ----------------------------------------------------------------------------

WEST_CHANNEL   = 12.0     # die edge to the partitions, room for port buffers
CHANNEL        = 10.0     # between partitions and at the north and south edges
EAST_REGION    = 28.0     # top logic beside the partitions
CONTROL_HEIGHT = 36.0     # APB slave, bridge and register file
PARTITIONS     = 4

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Partitions sit on a grid common to the rows and the M4, M5 and M6 tracks,
# so their pins land on top tracks at the same place as inside
MACRO_X_GRID = 0.432
MACRO_Y_GRID = 8.64

PIN_DEPTH    = 0.2
EDGE_PITCH   = 0.192      # four M4 tracks
NORTH_PITCH  = 0.108      # three M3 tracks
SOUTH_PITCH  = 0.216      # six M3 tracks
LAYER_WIDTH  = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

# Offset and pitch of the top's tracks on the pin layers; a pin off its
# track can only be reached by an off-grid wire
TRACKS = {"M3": (0.009, 0.036), "M4": (0.012, 0.048)}


def snap_up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 4)


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(snap_up(value - offset, pitch) + offset, 4)


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_macro(path, name):
    """Size and signal pins {pin: (layer, x0, y0, x1, y1)} of one LEF macro."""
    text = open(path).read()
    start = re.search(r"^\s*MACRO\s+%s\s*$" % re.escape(name), text, re.M)
    if not start:
        sys.exit(f"floorplan_plan.py: {path} has no macro {name}")
    body = text[start.end():text.index(f"END {name}", start.end())]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin, block = match.group(1), match.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", block):
            continue
        layer = re.search(r"LAYER\s+(\S+)", block).group(1)
        rect = [float(v) for v in re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block).groups()]
        pins[pin] = (layer, *rect)
    return width, height, pins


def read_ports(path):
    """Top ports in declaration order, as (direction, bit name)."""
    text = open(path).read()
    module = re.search(r"module\s+dargaville\b(.*?)endmodule", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb == "":
                ports.append((direction, name))
            else:
                high, low = int(msb), int(lsb)
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    ports.append((direction, f"{name}[{bit}]"))
    return ports


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def main(argv):
    east_region = EAST_REGION
    control_height = CONTROL_HEIGHT
    scan_under_partitions = False
    while len(argv) > 1 and argv[1] in ("--east-region", "--control-height", "--scan-under-partitions"):
        if argv[1] == "--scan-under-partitions":
            scan_under_partitions = True
            argv = argv[:1] + argv[2:]
            continue
        if argv[1] == "--east-region":
            east_region = float(argv[2])
        else:
            control_height = float(argv[2])
        argv = argv[:1] + argv[3:]
    if len(argv) != 6:
        sys.exit(__doc__)
    partition_lef, sram_lef, netlist, plan_path, pins_path = argv[1:]

    part_width, part_height, part_pins = read_macro(partition_lef, "telemetry_pipe")
    sram_width, sram_height, sram_pins = read_macro(sram_lef, "fakeram7_128x64")
    ports = read_ports(netlist)

    # Outline: one channel, the partition and the east region across; four
    # partitions and five channels up
    part_x = snap_down(WEST_CHANNEL, MACRO_X_GRID)
    east_x = part_x + part_width
    die_width = snap_up(east_x + east_region, SITE_WIDTH)

    origins = []
    # Channels round down onto the grid, so none grows past its limit
    y = snap_down(CHANNEL, MACRO_Y_GRID)
    for _ in range(PARTITIONS):
        origins.append(y)
        y = snap_down(y + part_height + CHANNEL, MACRO_Y_GRID)
    die_height = snap_up(origins[-1] + part_height + CHANNEL, ROW_HEIGHT)
    # u_pipe0 is the northernmost partition
    origins.reverse()

    channels = [origins[PARTITIONS - 1]]
    channels += [origins[n] - (origins[n + 1] + part_height) for n in range(PARTITIONS - 1)]
    channels += [die_height - (origins[0] + part_height)]
    if max(channels + [part_x]) > 12.0:
        sys.exit(f"floorplan_plan.py: a channel exceeds 12 um: {channels}")

    # East region segments: each destination's queues, shard and SRAM beside
    # the partition that it serves, split at the middle of the channels
    bounds = [die_height] + [origins[n] - (origins[n] - origins[n + 1] - part_height) / 2
                             for n in range(PARTITIONS - 1)] + [0.0]
    segments = []
    for n in range(PARTITIONS):
        top = bounds[n] - (control_height if n == 0 else 0.0)
        segments.append((round(east_x, 3), round(bounds[n + 1], 3), die_width, round(top, 3)))
    control = (round(east_x, 3), round(die_height - control_height, 3), die_width, die_height)

    # Score SRAMs flush with the east edge, pins (west side) towards the
    # shard logic, centred on the partition's score pins. Their M4 pins lie on
    # multiples of the M4 pitch above the origin, so the partitions' grid puts
    # them on tracks too.
    score_y = [v[2] for k, v in part_pins.items() if k.startswith("score_")]
    score_mid = (min(score_y) + max(score_y)) / 2 if score_y else part_height / 2
    sram_x = snap_down(die_width - sram_width, SITE_WIDTH)
    srams = []
    for n in range(PARTITIONS):
        low, high = segments[n][1] + 2.0, segments[n][3] - sram_height - 8.0
        centre = origins[n] + score_mid - sram_height / 2
        srams.append((sram_x, snap_down(min(max(centre, low), high), MACRO_Y_GRID)))

    # Soft blockages: the channels hold only buffers and repeaters
    blockages = [(0.0, 0.0, part_x, die_height)]
    for n in range(PARTITIONS):
        blockages.append((part_x, origins[n] + part_height,
                          east_x, die_height if n == 0 else origins[n - 1]))
    blockages.append((part_x, 0.0, east_x, origins[-1]))

    with open(plan_path, "w") as plan:
        plan.write("# Written by flow/top/floorplan_plan.py\n")
        plan.write(f"set die_area {{0 0 {die_width} {die_height}}}\n")
        plan.write(f"set partition_size {{{part_width} {part_height}}}\n")
        plan.write(f"set channel_widths {{{part_x} {' '.join(f'{c:.3f}' for c in channels)}}}\n")
        plan.write(f"set east_region_x {east_x:.3f}\n")
        for n in range(PARTITIONS):
            plan.write(f"set partition_origin({n}) {{{part_x} {origins[n]}}}\n")
            plan.write(f"set sram_origin({n}) {{{srams[n][0]} {srams[n][1]}}}\n")
            plan.write(f"set segment_box({n}) {{{' '.join(str(v) for v in segments[n])}}}\n")
        plan.write(f"set control_box {{{' '.join(str(v) for v in control)}}}\n")
        plan.write("set channel_boxes {\n")
        for box in blockages:
            plan.write(f"  {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        plan.write("}\n")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    placed = []

    def pin(name, layer, x, y, edge):
        width = LAYER_WIDTH[layer]
        if edge in ("west", "east"):
            size = (PIN_DEPTH, width)
            x = PIN_DEPTH / 2 if edge == "west" else die_width - PIN_DEPTH / 2
        else:
            size = (width, PIN_DEPTH)
            y = PIN_DEPTH / 2 if edge == "south" else die_height - PIN_DEPTH / 2
        placed.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size[0]} {size[1]}}}")

    names = [name for _, name in ports]

    # Pipe inputs: each at the height of the partition pin that it feeds
    for n in range(PARTITIONS):
        for name in names:
            match = re.match(rf"pipe{n}_(.*)", name)
            if not match:
                continue
            inner = "pipe_" + match.group(1)
            if inner not in part_pins:
                sys.exit(f"floorplan_plan.py: the partition has no pin {inner} for {name}")
            layer, x0, y0, x1, y1 = part_pins[inner]
            pin(name, layer, 0.0, origins[n] + (y0 + y1) / 2, "west")

    # Path reports on the east edge, just above the shard's SRAM
    for n in range(PARTITIONS):
        group = [name for name in names if name.startswith(f"report{n}_")]
        y = on_track(srams[n][1] + sram_height + 1.0, "M4")
        for name in group:
            pin(name, "M4", 0.0, y, "east")
            y += EDGE_PITCH

    # APB, time, clocks and resets on the north edge, over the control region.
    # North and south pins take M3, because the supply straps hold M5 and M7.
    north = [name for name in names
             if re.match(r"(clk|rst_n|pclk|presetn|psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|timestamp)\b", name)]
    x = on_track(die_width - 1.0 - (len(north) - 1) * NORTH_PITCH, "M3")
    if x < east_x - 30.0:
        sys.exit("floorplan_plan.py: the north pins do not fit")
    for name in north:
        pin(name, "M3", x, 0.0, "north")
        x += NORTH_PITCH

    # Scan on the south edge, under the top's region, or under the partitions'
    # own scan pins, so that the chains of the northern partition run straight
    # up the column
    south = [name for name in names if re.match(r"(scan_en|test_mode|scan_in|scan_out)\b", name)]
    x = on_track(east_x, "M3")
    if scan_under_partitions:
        scan_x = [v[1] for k, v in part_pins.items() if k.startswith("scan_")]
        if not scan_x:
            sys.exit("floorplan_plan.py: the partition has no scan pins")
        x = on_track(part_x + min(scan_x), "M3")
    for name in south:
        pin(name, "M3", x, 0.0, "south")
        x += SOUTH_PITCH

    left = set(names) - {line.split("{")[1].split("}")[0] for line in placed}
    if left:
        sys.exit(f"floorplan_plan.py: no edge for {sorted(left)[:5]}")

    with open(pins_path, "w") as pins:
        pins.write("# Written by flow/top/floorplan_plan.py\n")
        pins.write("\n".join(placed) + "\n")

    print(f"outline {die_width:.3f} x {die_height:.3f} um, partition {part_width} x {part_height} um")
    print(f"channels (west, south to north) {part_x:.3f} {' '.join(f'{c:.3f}' for c in channels)} um")


if __name__ == "__main__":
    main(sys.argv)
