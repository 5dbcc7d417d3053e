#!/usr/bin/env python3
# ============================================================================
# spare_check.py
# Spare cells of the routed layout and their reach
# ============================================================================
"""usage: spare_check.py check --lef LEF... --level NAME DEF SPARES MAP [--level ...]
       spare_check.py reach --lef LEF... --level NAME DEF MAP core|east BLOCK [--level ...]"""

import argparse
import collections
import csv
import math
import os
import re
import sys

# The BLAS behind numpy starts a thread per core on import, and no step here
# needs one
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

import cell_census
import targets

SPARE_PREFIX = "spare_"
MAP_HEADER = ["instance", "cell", "group", "clock", "x_um", "y_um"]
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_ENABLE_PORT = "scan_en"

# A clock or scan enable is traced back through at most this many cells
TRACE_CELLS = 64


class SpareError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def short(master):
    return master.replace("_ASAP7_75t", "")


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Layout:
    """Components, rows, ports and nets of one DEF."""

    def __init__(self, path):
        parsed = targets.read_def(path)
        self.path = path
        self.components = {}
        for name, master, location in parsed["components"]:
            self.components[unescape(name)] = (master, location)

        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            if count_y != 1:
                raise SpareError(f"{path}: a row of {count_y} sites high")
            self.rows.append((x / self.dbu, y / self.dbu, count_x, step_x / self.dbu))

        self.port_directions = {}
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.M | re.S)
        for statement in (section.group(1).split(";") if section else []):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            self.port_directions[unescape(name.group(1))] = direction.group(1) if direction else "INPUT"

        # Connections stand before the first option of a net statement
        self.nets = {}
        self.pin_nets = {}
        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, flags=re.M | re.S)
        if not section:
            raise SpareError(f"{path}: no NETS section")
        for statement in section.group(2).split(";"):
            option = re.search(r"\s\+\s", statement)
            head = statement[:option.start()] if option else statement
            words = head.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise SpareError(f"{path}: unparsed net: {head.strip()[:60]}")
            net = unescape(words[1])
            connections = []
            index = 2
            while index < len(words):
                if words[index] != "(":
                    raise SpareError(f"{path}: net {net}: unparsed connection at {words[index]}")
                end = words.index(")", index)
                if end - index < 3:
                    raise SpareError(f"{path}: net {net}: connection without a pin")
                instance, pin = unescape(words[index + 1]), words[index + 2]
                connections.append((instance, pin))
                if instance != "PIN":
                    self.pin_nets[(instance, pin)] = net
                index = end + 1
            self.nets[net] = connections
        if len(self.nets) != int(section.group(1)):
            raise SpareError(f"{path}: {len(self.nets)} nets for {section.group(1)} declared")


def read_spares(path, label):
    """Rows of a spare list or map, in file order."""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != MAP_HEADER:
            raise SpareError(f"{path}: header {header}, {','.join(MAP_HEADER)} expected")
        spares = collections.OrderedDict()
        for number, row in enumerate(reader, 2):
            if len(row) != len(MAP_HEADER):
                raise SpareError(f"{path}:{number}: {len(row)} fields")
            instance, cell, group, clock, x, y = row
            if not instance.startswith(SPARE_PREFIX):
                raise SpareError(f"{path}:{number}: {instance} is not named {SPARE_PREFIX}*")
            if instance in spares:
                raise SpareError(f"{path}:{number}: {instance} listed twice")
            spares[instance] = {"cell": cell, "group": group, "clock": clock, "x": float(x), "y": float(y)}
    if not spares:
        raise SpareError(f"{path}: no {label}")
    return spares


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = {}
        for name, (master, _) in layout.components.items():
            if master not in masters:
                raise SpareError(f"{layout.path}: component {name}: master {master} has no LEF")
            self.masters[name] = masters[master]

    def net(self, instance, pin):
        return self.layout.pin_nets.get((instance, pin))

    def direction(self, instance, pin):
        return self.masters[instance].pins.get(pin)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]

    def others(self, net, instance, pin):
        return [connection for connection in self.layout.nets.get(net, []) if connection != (instance, pin)]

    def trace(self, net):
        """Input ports that drive a net through buffers, inverters, gates and
        the clock pins of clock gates, and the faults met on the way."""
        ports = set()
        faults = []
        nets = [net]
        seen = set()
        cells = 0
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                inputs = [pin for instance, pin in self.layout.nets.get(net, [])
                          if instance == "PIN" and self.layout.port_directions.get(pin) == "INPUT"]
                if inputs:
                    ports.update(inputs)
                else:
                    faults.append(f"net {net} has no driver")
                continue
            if len(drivers) > 1:
                faults.append(f"net {net} has {len(drivers)} drivers")
                continue
            instance, _ = drivers[0]
            master = self.masters[instance]
            cells += 1
            if cells > TRACE_CELLS:
                faults.append(f"no port within {TRACE_CELLS} cells")
                break
            if master.kind.startswith("BLOCK"):
                faults.append(f"driven by block {instance}")
            elif master.clocks and CLOCK_GATE.match(master.name):
                nets += [self.net(instance, pin) for pin in master.clocks if self.net(instance, pin)]
            elif master.clocks:
                faults.append(f"driven by register {instance}")
            else:
                inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
                nets += [self.net(instance, pin) for pin in inputs if self.net(instance, pin)]
                if any(self.net(instance, pin) is None for pin in inputs):
                    faults.append(f"{instance} has an open input")
        return ports, faults


# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------

def cell_role(master):
    if master.kind.startswith("CORE TIE"):
        return "tie"
    if master.clocks and not CLOCK_GATE.match(master.name):
        return "flop"
    return "gate"


def check_level(name, def_path, list_path, masters):
    """Faults, table rows and figures of one level."""
    inserted = read_spares(list_path, "spares inserted")
    layout = Layout(def_path)
    netlist = Netlist(layout, masters)
    faults = []

    # Instances and masters
    routed = {instance: entry for instance, entry in layout.components.items()
              if instance.startswith(SPARE_PREFIX)}
    moves = {}
    for instance, spare in inserted.items():
        if spare["cell"] not in masters:
            raise SpareError(f"{list_path}: {instance}: master {spare['cell']} has no LEF")
        if instance not in routed:
            faults.append(f"{instance} ({short(spare['cell'])}) is not in the layout")
            continue
        master, location = routed[instance]
        if master != spare["cell"]:
            faults.append(f"{instance} is {short(master)} in the layout, {short(spare['cell'])} when inserted")
        if location is None:
            faults.append(f"{instance} is not placed")
            continue
        moves[instance] = math.hypot(location[0] - spare["x"], location[1] - spare["y"])
    for instance, (master, _) in routed.items():
        if instance not in inserted:
            faults.append(f"{instance} ({short(master)}) is named as a spare but was not inserted")

    # Counts by kind
    inserted_kinds = collections.Counter(spare["cell"] for spare in inserted.values())
    routed_kinds = collections.Counter(master for master, _ in routed.values())
    rows = []
    for kind in sorted(set(inserted_kinds) | set(routed_kinds), key=short):
        kind_moves = [moves[i] for i, s in inserted.items() if s["cell"] == kind and i in moves]
        rows.append((short(kind), inserted_kinds[kind], routed_kinds[kind], max(kind_moves, default=None)))
        if inserted_kinds[kind] != routed_kinds[kind]:
            faults.append(f"{short(kind)}: {inserted_kinds[kind]} inserted, {routed_kinds[kind]} routed")

    # Tie nets
    present = {instance: spare for instance, spare in inserted.items()
               if instance in routed and routed[instance][0] == spare["cell"]}
    tie_nets = {}
    for instance, spare in present.items():
        master = masters[spare["cell"]]
        if cell_role(master) != "tie":
            continue
        for pin in master.outputs():
            net = netlist.net(instance, pin)
            if net is None:
                faults.append(f"tie {instance} drives no net")
            elif len(netlist.drivers(net)) != 1:
                faults.append(f"tie net {net} has {len(netlist.drivers(net))} drivers")
            else:
                tie_nets[net] = instance

    # Gates: inputs tied, outputs open
    gates = flops = 0
    for instance, spare in present.items():
        master = masters[spare["cell"]]
        role = cell_role(master)
        if role == "gate":
            gates += 1
            if spare["clock"] != "-":
                faults.append(f"gate {instance} is listed with clock {spare['clock']}")
            for pin, direction in sorted(master.pins.items()):
                net = netlist.net(instance, pin)
                if direction == "INPUT" and net not in tie_nets:
                    faults.append(f"gate input {instance}/{pin} is on {net or 'no net'}, not a spare tie")
                elif direction == "OUTPUT" and net is not None and netlist.others(net, instance, pin):
                    faults.append(f"gate output {instance}/{pin} drives net {net}")
        elif role == "flop":
            flops += 1
            data = netlist.net(instance, "D")
            if data not in tie_nets:
                faults.append(f"flop {instance}/D is on {data or 'no net'}, not a spare tie")
            for pin, port in [(pin, spare["clock"]) for pin in sorted(master.clocks)] + [("SE", SCAN_ENABLE_PORT)]:
                net = netlist.net(instance, pin)
                if net is None:
                    faults.append(f"flop {instance}/{pin} is open")
                    continue
                ports, trace_faults = netlist.trace(net)
                if trace_faults or ports != {port}:
                    found = ", ".join(sorted(ports)) or "no port"
                    faults.append(f"flop {instance}/{pin} is reached from {found}, not from {port} alone"
                                  + (f" ({'; '.join(trace_faults[:2])})" if trace_faults else ""))

    figures = {
        "inserted": len(inserted), "routed": len(routed), "gates": gates, "flops": flops,
        "ties": len(tie_nets), "modules": len({s["group"] for s in inserted.values() if s["group"] != "cluster"}),
        "cluster": any(s["group"] == "cluster" for s in inserted.values()),
        "move": max(moves.values(), default=0.0),
        "moved": max(moves, key=moves.get) if moves else "-",
    }
    return layout, inserted, faults, rows, figures


def write_map(path, layout, inserted):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_HEADER)
        for instance, spare in inserted.items():
            master, (x, y, _) = layout.components[instance]
            writer.writerow([instance, master, spare["group"], spare["clock"], f"{x:.3f}", f"{y:.3f}"])


def check(options, masters):
    verdicts = []
    failed = False
    for name, def_path, list_path, map_path in options.level:
        if os.path.exists(map_path):
            os.remove(map_path)
        layout, inserted, faults, rows, figures = check_level(name, def_path, list_path, masters)

        print(f"Spare cells of {name} ({def_path})")
        print()
        print(f"{'Kind':<14} {'Inserted':>9} {'Routed':>9} {'Largest move um':>16}")
        print(f"{'-' * 14} {'-' * 9} {'-' * 9} {'-' * 16}")
        for kind, count_in, count_out, move in rows:
            moved = "-" if move is None else f"{move:.3f}"
            print(f"{kind:<14} {count_in:>9,} {count_out:>9,} {moved:>16}")
        print(f"{'-' * 14} {'-' * 9} {'-' * 9} {'-' * 16}")
        print(f"{'all':<14} {figures['inserted']:>9,} {figures['routed']:>9,} {figures['move']:>16.3f}")
        print()
        moved = f" ({figures['moved']})" if figures["move"] > 0 else ""
        groups = counted(figures["modules"], "grid module") + (" and a cluster" if figures["cluster"] else "")
        print(f"{groups}, {counted(figures['gates'], 'gate')}, {counted(figures['flops'], 'flop')}, "
              f"{counted(figures['ties'], 'tie net')}; largest move {figures['move']:.3f} um{moved}, "
              "between the lower left corners at insertion and in the layout")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            failed = True
            more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
            verdicts.append(f"{name}: {faults[0]}{more}")
        else:
            write_map(map_path, layout, inserted)
            print(f"Spare map {map_path}")
            verdicts.append(f"{name} {figures['routed']} of {figures['inserted']} spares, "
                            f"largest move {figures['move']:.3f} um")
        print()
    return failed, "; ".join(verdicts)


# ----------------------------------------------------------------------------
# Reach report
# ----------------------------------------------------------------------------

def box(layout, name, masters):
    master, location = layout.components[name]
    if location is None:
        raise SpareError(f"{layout.path}: {name} is not placed")
    x, y, orient = location
    width, height = masters[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def row_sites(layout):
    """Centres of every row site, as two arrays."""
    xs = []
    ys = []
    height = layout.site_height
    for x, y, count, step in layout.rows:
        xs.append(x + (numpy.arange(count) + 0.5) * step)
        ys.append(numpy.full(count, y + height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def nearest(points_x, points_y, targets_x, targets_y, chunk=50000):
    """Distance from each point to the nearest target."""
    result = numpy.empty(len(points_x))
    for start in range(0, len(points_x), chunk):
        px = points_x[start:start + chunk, None]
        py = points_y[start:start + chunk, None]
        result[start:start + chunk] = numpy.hypot(px - targets_x[None, :], py - targets_y[None, :]).min(axis=1)
    return result


def reach_level(name, def_path, map_path, region, block, masters, partition, radii):
    layout = Layout(def_path)
    spares = read_spares(map_path, "spares in the map")
    sizes = {master_name: master.size for master_name, master in masters.items()}
    layout.site_height = targets.sizes_site_height(sizes)

    # The map must be this layout's
    for instance, spare in spares.items():
        if instance not in layout.components:
            raise SpareError(f"{map_path}: {instance} is not in {def_path}")
        master, location = layout.components[instance]
        if master != spare["cell"] or location is None \
                or abs(location[0] - spare["x"]) > 5e-4 or abs(location[1] - spare["y"]) > 5e-4:
            raise SpareError(f"{map_path}: {instance} differs from {def_path}; run the spare check again")

    def centre(instance):
        x0, y0, x1, y1 = box(layout, instance, masters)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # Grid module centres
    members = collections.defaultdict(list)
    for instance, spare in spares.items():
        if spare["group"] != "cluster":
            members[spare["group"]].append(centre(instance))
    if not members:
        raise SpareError(f"{map_path}: no grid module")
    modules = numpy.array([numpy.mean(cells, axis=0) for _, cells in sorted(members.items())])

    # Row sites of the spare area, off every macro and partition
    sites_x, sites_y = row_sites(layout)
    if not len(sites_x):
        raise SpareError(f"{def_path}: no rows")
    core_x1 = max(x + count * step for x, _, count, step in layout.rows)
    blocks = [box(layout, instance, masters) for instance, (master, _) in layout.components.items()
              if masters[master].kind.startswith("BLOCK")]
    if region == "core":
        west = min(x for x, _, _, _ in layout.rows)
        area = "the whole core"
    else:
        edges = [box(layout, instance, masters)[2] for instance, (master, _) in layout.components.items()
                 if master == partition]
        if not edges:
            raise SpareError(f"{def_path}: no instance of {partition} for the east region")
        west = max(edges)
        area = f"the east region, x {west:.3f} to {core_x1:.3f} um"
    keep = (sites_x >= west) & (sites_x <= core_x1)
    for x0, y0, x1, y1 in blocks:
        keep &= ~((sites_x > x0) & (sites_x < x1) & (sites_y > y0) & (sites_y < y1))
    sites_x, sites_y = sites_x[keep], sites_y[keep]
    if not len(sites_x):
        raise SpareError(f"{def_path}: no row site in {area}")
    distance = nearest(sites_x, sites_y, modules[:, 0], modules[:, 1])
    worst = int(numpy.argmax(distance))

    # Spares near the block, from each spare to the nearest cell of the block
    block_cells = [instance for instance, (master, _) in layout.components.items()
                   if instance.startswith(block) and not PHYSICAL.match(master)]
    if not block_cells:
        raise SpareError(f"{def_path}: no cell named {block}*")
    block_centres = numpy.array([centre(instance) for instance in block_cells])
    spare_names = list(spares)
    spare_centres = numpy.array([centre(instance) for instance in spare_names])
    to_block = nearest(spare_centres[:, 0], spare_centres[:, 1], block_centres[:, 0], block_centres[:, 1])

    print(f"Spare reach of {name} ({def_path}, {map_path})")
    print()
    print(f"Spare area {area}: {len(sites_x):,} row sites, {len(modules)} grid modules; "
          f"worst distance from a site centre to the nearest module centre {distance[worst]:.2f} um "
          f"at ({sites_x[worst]:.3f}, {sites_y[worst]:.3f}); "
          f"{100.0 * numpy.mean(distance <= radii[0]):.2f}% of sites within {radii[0]:g} um")
    print()
    print(f"Spares near {block}* ({len(block_cells):,} cells), by the distance from the spare's centre "
          "to the centre of the nearest cell of the block:")
    print()
    rule = f"{'-' * 14} {'-' * 7}" + "".join(f" {'-' * 14}" for _ in radii)
    print(f"{'Kind':<14} {'Spares':>7}" + "".join(f" {'within ' + format(r, 'g') + ' um':>14}" for r in radii))
    print(rule)
    by_kind = collections.defaultdict(list)
    for instance, spread in zip(spare_names, to_block):
        by_kind[short(spares[instance]["cell"])].append(spread)
    totals = [0] * len(radii)
    for kind in sorted(by_kind):
        spreads = numpy.array(by_kind[kind])
        counts = [int((spreads <= r).sum()) for r in radii]
        totals = [t + c for t, c in zip(totals, counts)]
        print(f"{kind:<14} {len(spreads):>7,}" + "".join(f" {c:>14,}" for c in counts))
    print(rule)
    print(f"{'all':<14} {len(spare_names):>7,}" + "".join(f" {t:>14,}" for t in totals))
    print()
    return (f"{name} worst reach {distance[worst]:.2f} um over {len(modules)} modules, "
            + ", ".join(f"{t} spares within {r:g} um of {block}*" for t, r in zip(totals, radii)))


def reach(options, masters):
    lines = []
    for name, def_path, map_path, region, block in options.level:
        if region not in ("core", "east"):
            raise SpareError(f"{name}: region {region}, core or east expected")
        lines.append(reach_level(name, def_path, map_path, region, block, masters, options.partition,
                                 options.within))
    print("Spare reach: " + "; ".join(lines))


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--lef", nargs="+", required=True)
    check_parser.add_argument("--level", nargs=4, action="append", required=True,
                              metavar=("NAME", "DEF", "SPARES", "MAP"))
    reach_parser = commands.add_parser("reach")
    reach_parser.add_argument("--lef", nargs="+", required=True)
    reach_parser.add_argument("--level", nargs=5, action="append", required=True,
                              metavar=("NAME", "DEF", "MAP", "REGION", "BLOCK"))
    reach_parser.add_argument("--partition", default="telemetry_pipe")
    reach_parser.add_argument("--within", type=float, nargs="+", default=[15.0, 30.0])
    options = parser.parse_args(argv[1:])

    label = "check-spares" if options.command == "check" else "report-spares"
    try:
        masters = cell_census.read_lef(options.lef)
        if options.command == "check":
            failed, summary = check(options, masters)
            print(f"{'FAIL' if failed else 'PASS'} check-spares: {summary}")
            sys.exit(1 if failed else 0)
        reach(options, masters)
    except (SpareError, cell_census.CensusError, targets.TargetError, OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv)
