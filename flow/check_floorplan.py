#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Placed partition against its floorplan and scan targets
# ============================================================================
"""usage: check_floorplan.py [--core WIDTH HEIGHT] PLACED.def PLAN.tcl LEF ...

Reads the placed DEF, the outline figures and the flow's layer settings,
and prints one line for each rule. Exits 1 if any rule fails. --core names
a core measured on an earlier layout (as plan.py takes it): the plan must
hold that core, in place of a square one sized for 50%.
"""

import pathlib
import re
import sys

# The core is planned at 50% so that the routed partition lands at the
# specification's 54%; the routed figure is held by the project's target check
PLANNED_UTILIZATION = 50.0
ROUTED_UTILIZATION = 54.0
PLACED_UTILIZATION = (50.0, 62.0)
HALO_X, HALO_Y = 1.08, 0.54
SCAN_CHAINS = 4
MAX_SCAN_FANOUT = 24
PIN_LAYERS = {"west": {"M4"}, "east": {"M4", "M6"}, "south": {"M3"}}
SIGNAL_LAYERS = "M2-M6"
SUPPLY_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}

FLOW = pathlib.Path(__file__).resolve().parent


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan.py: no {section} section")
    return [s.strip() for s in re.split(r";\s*\n", match.group(1)) if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }

    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        if re.search(r"\+\s*(SPECIAL|USE (POWER|GROUND))", statement):
            continue
        pins[unescape(words[1])] = {
            "net": unescape(net.group(1)) if net else None,
            "layer": layer.group(1) if layer else None,
            "x": float(placed.group(2)) / units if placed else None,
            "y": float(placed.group(3)) / units if placed else None,
        }

    nets = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]

    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+ SHAPE \S+)\s+(M\d+)", 
                                    re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)))
    return die, components, pins, nets, special_layers


def read_plan(path):
    plan = {}
    for line in open(path):
        match = re.match(r"set plan_(\w+)\s+(\S+)", line)
        if match:
            plan[match.group(1)] = float(match.group(2))
    return plan


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

results = []


def rule(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")


def main(argv):
    given_core = None
    if len(argv) > 3 and argv[1] == "--core":
        given_core = (float(argv[2]), float(argv[3]))
        argv = argv[:1] + argv[4:]
    if len(argv) < 4:
        sys.exit(__doc__)
    die, components, pins, nets, special_layers = read_def(argv[1])
    plan = read_plan(argv[2])
    sizes = read_lef_sizes(argv[3:])

    margin = plan["core_margin"]
    core = (margin, margin, margin + plan["core_width"], margin + plan["core_height"])
    core_area = plan["core_width"] * plan["core_height"]

    # Utilization
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    if unknown:
        sys.exit(f"check_floorplan.py: masters in no LEF: {', '.join(unknown[:5])}")
    occupied = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                   if not c["master"].startswith(("FILLER", "DECAP")))
    placed_pct = 100.0 * occupied / core_area
    planned_pct = 100.0 * plan["planned_utilization"]
    if given_core:
        # A measured core is sized for the routed figure, so the synthesized
        # area alone lands between the A0 plan and that figure
        rule("planned utilization", PLANNED_UTILIZATION - 1.0 <= planned_pct <= ROUTED_UTILIZATION,
             f"{planned_pct:.1f}% between {PLANNED_UTILIZATION - 1.0:.0f}% and {ROUTED_UTILIZATION:.0f}%")
    else:
        rule("planned utilization", abs(planned_pct - PLANNED_UTILIZATION) <= 1.0,
             f"{planned_pct:.1f}% against {PLANNED_UTILIZATION:.0f}%")
    low, high = PLACED_UTILIZATION
    rule("placed utilization", low <= placed_pct <= high,
         f"{placed_pct:.1f}% (cells, taps and macros over the core), bounds {low:.0f} to {high:.0f}%")
    if given_core:
        rule("core as measured", abs(plan["core_width"] - given_core[0]) < 1e-3
             and abs(plan["core_height"] - given_core[1]) < 1e-3,
             f"{plan['core_width']:.2f} x {plan['core_height']:.2f} um against {given_core[0]:.2f} x {given_core[1]:.2f} um")
    else:
        rule("square core", abs(plan["core_width"] - plan["core_height"]) < 0.6,
             f"{plan['core_width']:.2f} x {plan['core_height']:.2f} um")

    # Macros
    macros = {n: c for n, c in components.items() if c["master"].startswith("fakeram")}
    boxes = {}
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        boxes[name] = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
    rule("macro count", len(macros) == 4, f"{len(macros)} SRAMs")
    facing = [n for n, m in macros.items() if m["orient"] not in ("N", "FS")]
    rule("macro orientation", not facing and macros,
         "all R0 or MX, pins on the west edge" if not facing else f"turned: {', '.join(facing)}")
    east_half = [n for n, b in boxes.items() if b[0] < (core[0] + core[2]) / 2]
    rule("macros in the east half", not east_half, ", ".join(east_half) or "all four")
    # The floorplan moves each SRAM by up to half an M4 pitch so that its pins
    # lie on the M4 tracks, so flush means within one pitch of the edge
    flush = 0.049
    loose = []
    for name, box in boxes.items():
        flush_y = abs(box[1] - core[1]) < flush or abs(box[3] - core[3]) < flush
        if not flush_y:
            loose.append(name)
    outer = [n for n, b in boxes.items() if abs(b[2] - core[2]) < flush]
    rule("macros flush with the core", not loose and len(outer) == 2,
         f"{4 - len(loose)} on the north or south edge, {len(outer)} on the east edge")

    # Keep-outs
    intruders = []
    for name, cell in components.items():
        if name in macros or cell["x"] is None:
            continue
        width, height = sizes[cell["master"]]
        for box in boxes.values():
            if (cell["x"] < box[2] + HALO_X - 1e-3 and cell["x"] + width > box[0] - HALO_X + 1e-3 and
                    cell["y"] < box[3] + HALO_Y - 1e-3 and cell["y"] + height > box[1] - HALO_Y + 1e-3):
                intruders.append(name)
    rule("macro keep-outs", not intruders,
         f"no cell within {HALO_X} um beside or {HALO_Y} um above and below an SRAM"
         if not intruders else f"{len(intruders)} cells inside, such as {intruders[0]}")

    # Pin sides
    def side_of(pin):
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        return min(distances, key=distances.get)

    def wanted_side(name):
        if name.startswith("pipe_"):
            return "west"
        if name.startswith(("scan_", "test_mode")):
            return "south"
        return "east"

    wrong = [n for n, p in pins.items() if p["x"] is None or side_of(p) != wanted_side(n)]
    rule("pin sides", not wrong, f"{len(pins)} pins" if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")
    bad_layer = [n for n, p in pins.items() if p["x"] is not None and p["layer"] not in PIN_LAYERS[wanted_side(n)]]
    rule("pin layers", not bad_layer, "M4 west and east, M3 south" if not bad_layer else f"{len(bad_layer)}, such as {bad_layer[0]}")
    west = sorted(p["y"] for n, p in pins.items() if n.startswith("pipe_") and p["y"] is not None)
    spread = west and west[0] < 1.0 and west[-1] > die[3] - 1.0
    rule("pipe pin field", bool(spread) and len(west) == 584,
         f"{len(west)} pins from {west[0]:.2f} to {west[-1]:.2f} um" if west else "no pipe pins")
    middle = (max(b[3] for b in boxes.values() if b[1] < core[1] + flush),
              min(b[1] for b in boxes.values() if b[3] > core[3] - flush))
    east = [p["y"] for n, p in pins.items() if wanted_side(n) == "east" and p["y"] is not None]
    rule("east pins between SRAMs", east and middle[0] <= min(east) and max(east) <= middle[1],
         f"{len(east)} pins from {min(east):.2f} to {max(east):.2f} um, SRAMs leave {middle[0]:.2f} to {middle[1]:.2f}")

    # Routing layers
    place_script = (FLOW / "pipe" / "place.tcl").read_text()
    setting = re.search(r"set_routing_layers\s+-signal\s+(\S+)", place_script)
    rule("signal layers", setting and setting.group(1) == SIGNAL_LAYERS,
         f"set_routing_layers -signal {setting.group(1) if setting else 'missing'}")
    above = sorted(special_layers - SUPPLY_LAYERS)
    rule("supply layers", not above and {"M5", "M6"} <= special_layers,
         f"grid on {', '.join(sorted(special_layers))}")

    # Scan chains
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    plain = [n for n, c in components.items() if c["master"].startswith(("DFF", "DHL", "DLL"))]
    rule("every flop is a scan flop", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain")
    readers_of = {}
    output_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            readers_of.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                output_net[inst] = net

    # Scan inputs reached from a net, through buffers and inverters
    def next_flops(net):
        found, frontier, visited = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in readers_of.get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and master.startswith(("BUF", "INV", "HB")) and inst in output_net:
                    frontier.append(output_net[inst])
        return found, visited

    port_net = {n: p["net"] for n, p in pins.items()}
    seen = set()
    lengths = []
    broken = []
    for chain in range(SCAN_CHAINS):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        while True:
            found, visited = next_flops(net)
            if not found and end in visited:
                break
            if len(found) != 1 or found[0] in seen:
                broken.append(f"chain {chain} after {length} flops, {len(found)} next")
                break
            seen.add(found[0])
            length += 1
            net = output_net.get(found[0])
        lengths.append(length)
    missing = len(flops - seen)
    rule("scan chains", not broken and missing == 0 and max(lengths) - min(lengths) <= 1,
         f"lengths {lengths}, {missing} flops on no chain" + (f", broken: {broken[0]}" if broken else ""))

    # scan_en tree
    enable_nets = {port_net.get("scan_en")}
    frontier = list(enable_nets)
    widest = 0
    while frontier:
        net = frontier.pop()
        loads = [(i, p) for i, p in nets.get(net, []) if i != "PIN"]
        widest = max(widest, len([1 for i, p in loads if p not in ("Y",)]))
        for inst, pin in loads:
            master = components.get(inst, {}).get("master", "")
            if master.startswith(("BUF", "INV", "HB")) and pin == "A":
                for out_net, terms in nets.items():
                    if (inst, "Y") in terms and out_net not in enable_nets:
                        enable_nets.add(out_net)
                        frontier.append(out_net)
    reached = {i for net in enable_nets for i, p in nets.get(net, []) if p == "SE"}
    scan_flops_reached = len(reached & flops)
    rule("scan enable tree", scan_flops_reached == len(flops) and widest <= MAX_SCAN_FANOUT,
         f"{scan_flops_reached} of {len(flops)} flops, {len(enable_nets)} nets, widest fanout {widest}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
